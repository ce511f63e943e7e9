// 256x64 SRAM macro with its memory-test multiplexer and compare
module sram_256x64
  import cfu_pkg::mbist_bus_t;
(
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // Memory test
  input  mbist_bus_t  test_bus,
  input  logic        test_ce,
  output logic        test_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // Test multiplexer
  assign macro_ce = test_bus.sel ? test_ce : ce;
  assign macro_we = test_bus.sel ? test_bus.we : we;
  assign macro_addr = test_bus.sel ? test_bus.addr : addr;
  assign macro_wdata = test_bus.sel ? {64{test_bus.wbit}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Compare with the solid background
  assign test_fail = test_bus.compare && (rdata != {64{test_bus.expect_bit}});

endmodule
