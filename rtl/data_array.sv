// Eight data banks; bank b holds dwords 2b and 2b+1 of every line at address {set, way}
module data_array
  import cfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Bank access in the slot's T cycle
  input  logic                 read_quad,
  input  logic [1:0]           quad,
  input  logic                 read_line,
  input  logic                 write_line,
  input  logic [SET_W-1:0]     set,
  input  logic [WAY_W-1:0]     way,
  input  logic [LINE_W-1:0]    write_data,

  // Raw bank outputs in the D cycle
  output logic [LINE_W-1:0]    bank_line,

  // Memory test
  input  mbist_bus_t           test_bus,
  input  logic [BANKS-1:0]     test_ce,
  output logic [BANKS-1:0]     test_fail
);

  localparam int BANK_W = LINE_W / BANKS;

  logic [7:0] bank_address;

  assign bank_address = {set, way};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_ce;

    // A uniform load enables only the two banks of its quad
    assign bank_ce = write_line || read_line || (read_quad && (quad == 2'(bank / 2)));

    sram_256x64 u_bank_ram (
      .clk       (clk),
      .ce        (bank_ce),
      .we        (write_line),
      .addr      (bank_address),
      .wdata     (write_data[BANK_W*bank +: BANK_W]),
      .rdata     (bank_line[BANK_W*bank +: BANK_W]),
      .test_bus  (test_bus),
      .test_ce   (test_ce[bank]),
      .test_fail (test_fail[bank])
    );
  end

  one_user_of_banks : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({read_quad, read_line, write_line}));

endmodule
