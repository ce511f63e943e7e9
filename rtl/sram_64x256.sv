// 64x256 SRAM macro with its memory-test multiplexer and compare
module sram_64x256
  import cfu_pkg::mbist_bus_t;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  // Memory test
  /* verilator lint_off UNUSEDSIGNAL */
  input  mbist_bus_t   test_bus,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_ce,
  output logic         test_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  // Test multiplexer
  assign macro_ce = test_bus.sel ? test_ce : ce;
  assign macro_we = test_bus.sel ? test_bus.we : we;
  assign macro_addr = test_bus.sel ? test_bus.addr[5:0] : addr;
  assign macro_wdata = test_bus.sel ? {256{test_bus.wbit}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Compare with the solid background
  assign test_fail = test_bus.compare && (rdata != {256{test_bus.expect_bit}});

endmodule
