// Model of the fakeram7_64x28 macro: whole-word write, one-cycle read, output held while idle
module fakeram7_64x28 (
  output logic [27:0]  rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [27:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [27:0] mem [0:63];

  // Instance path for fault selection, and the macro's place in the access record
  string path;
  int    macro;

  initial begin
    path = sram_fault_pkg::normalise($sformatf("%m"));
    macro = sram_fault_pkg::macro_index(path);
  end

  function automatic logic [27:0] read_word(logic [5:0] address);
    logic [27:0] word;
    word = mem[address];
    if (sram_fault_pkg::hits(path, int'(address), 28)) begin
      word[sram_fault_pkg::fault_bit] = sram_fault_pkg::fault_value;
    end
    return word;
  endfunction

  // Pins as this edge takes them
  always @(posedge clk) begin
    sram_fault_pkg::note_access(macro, ce_in, we_in, int'(addr_in));
  end

  // A write cycle returns the word as it was before the write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word(addr_in);
    end
  end

endmodule
