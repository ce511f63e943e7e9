// Line-to-lane crossbar: each lane takes one of the 16 dwords of a line
module line_crossbar
  import cfu_pkg::*;
#(
  parameter int LANES_OUT = VLANES
) (
  input  logic [LINE_W-1:0]              line,
  input  logic [LANES_OUT*DWORD_W-1:0]   dword_index,
  output logic [LANES_OUT*32-1:0]        lane_data
);

  logic [31:0] dwords [DWORDS_PER_LINE];

  for (genvar dword = 0; dword < DWORDS_PER_LINE; dword++) begin : g_dword
    assign dwords[dword] = line[32*dword +: 32];
  end

  // One 16:1 multiplexer per lane
  for (genvar lane = 0; lane < LANES_OUT; lane++) begin : g_lane
    assign lane_data[32*lane +: 32] = dwords[dword_index[DWORD_W*lane +: DWORD_W]];
  end

endmodule
