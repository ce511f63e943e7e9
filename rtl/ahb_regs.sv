// AHB-Lite register port for the memory test, on the fabric clock.
//
// CTRL.RUN is a level that goes to the core domain as the run request. The core's done comes back through a
// synchronizer, and on its rising edge we sample the fail map, which the core holds while done is high. The sample is
// committed to the STATUS and FAIL copies only after done is seen high one clock past the sample, so a core reset in the
// middle of the crossing leaves the copies cleared instead of showing done with a partly cleared map.
module ahb_regs
  import cfu_pkg::MACROS;
(
  input  logic              hclk,
  input  logic              hresetn,

  // AHB-Lite slave
  // Byte lane bits, the BUSY/IDLE split of htrans and all but bit 0 of hwdata are not needed
  input  logic              hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  // Memory test in the core domain
  output logic              run_request,
  input  logic              done,
  input  logic [MACROS-1:0] fail_map
);

  localparam logic [1:0] CTRL = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;
  localparam logic [1:0] FAIL = 2'd2;

  // Address phase
  logic       transfer;
  logic       legal;
  logic [1:0] word;

  assign transfer = hsel && hready && htrans[1];
  assign word = haddr[3:2];
  assign legal = haddr[11:4] == 8'd0 && word != 2'd3 && hsize == 3'b010;

  // Data phase
  logic       ctrl_write;
  logic       read_active;
  logic [1:0] read_word;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write <= 1'b0;
      read_active <= 1'b0;
      read_word <= CTRL;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      ctrl_write <= transfer && legal && hwrite && word == CTRL;
      read_active <= transfer && legal && !hwrite;
      read_word <= word;
      error_first <= transfer && !legal;
      error_second <= error_first;
    end
  end

  // Two-cycle ERROR response
  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

  // CTRL
  logic run;
  logic run_start;

  assign run_start = ctrl_write && hwdata[0] && !run;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      run <= 1'b0;
    end else if (ctrl_write) begin
      run <= hwdata[0];
    end
  end

  assign run_request = run;

  // Done crossing
  logic done_sync;
  logic done_seen;
  logic done_rise;

  sync_2ff u_done_sync (
    .clk (hclk),
    .d   (done),
    .q   (done_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  assign done_rise = done_sync && !done_seen;

  // Fail map sample and commit
  logic              capturing;
  logic [1:0]        confirm_count;
  logic [MACROS-1:0] fail_sample;
  logic              status_done;
  logic [MACROS-1:0] status_fail;

  // A rise of done while RUN is low answers no current request (a fabric reset cleared it), so it is ignored
  always_ff @(posedge hclk) begin
    if (!hresetn || run_start) begin
      capturing <= 1'b0;
      confirm_count <= 2'd0;
      status_done <= 1'b0;
      status_fail <= '0;
    end else if (done_rise && run) begin
      capturing <= 1'b1;
      confirm_count <= 2'd0;
    end else if (capturing) begin
      if (!done_sync) begin
        capturing <= 1'b0;
      end else if (confirm_count == 2'd2) begin
        capturing <= 1'b0;
        status_done <= 1'b1;
        status_fail <= fail_sample;
      end else begin
        confirm_count <= confirm_count + 2'd1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (done_rise) begin
      fail_sample <= fail_map;
    end
  end

  // Read data, zero outside an OKAY read
  always_comb begin
    hrdata = '0;
    if (read_active) begin
      case (read_word)
        CTRL: hrdata[0] = run;
        STATUS: hrdata[0] = status_done;
        FAIL: hrdata[MACROS-1:0] = status_fail;
        default: hrdata = '0;
      endcase
    end
  end

endmodule
