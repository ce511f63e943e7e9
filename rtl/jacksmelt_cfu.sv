// Scalar constant-fetch unit with wave-uniform load speculation
module jacksmelt_cfu
  import cfu_pkg::*;
(
  // Clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     hresetn,

  // Loads from the issue stage
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [WAVE_W-1:0]        req_wave,
  input  logic [DEST_W-1:0]        req_dest,
  input  logic [PC_HASH_W-1:0]     req_pc_hash,
  input  logic [ADDR_W-1:0]        req_base,
  input  logic [LANES-1:0]         req_mask,
  input  logic [LANES*32-1:0]      req_offset,

  // Scalar results
  output logic                     sres_valid,
  output logic [WAVE_W-1:0]        sres_wave,
  output logic [DEST_W-1:0]        sres_dest,
  output logic [LANES-1:0]         sres_lanes,
  output logic [1:0]               sres_word,
  output logic [127:0]             sres_data,

  // Vector results
  output logic                     vres_valid,
  output logic [WAVE_W-1:0]        vres_wave,
  output logic [DEST_W-1:0]        vres_dest,
  output logic [LANES-1:0]         vres_lanes,
  output logic [LANES*32-1:0]      vres_data,

  // Squashes to the issue stage
  output logic                     squash_valid,
  output logic [WAVE_W-1:0]        squash_wave,
  output logic [DEST_W-1:0]        squash_dest,

  // Miss requests and line fills
  output logic                     miss_valid,
  input  logic                     miss_ready,
  output logic [MISS_ID_W-1:0]     miss_id,
  output logic [LINE_ADDR_W-1:0]   miss_addr,
  input  logic                     fill_valid,
  input  logic [MISS_ID_W-1:0]     fill_id,
  input  logic [LINE_W-1:0]        fill_data,

  // AHB-Lite register port
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic                     hresp,
  output logic [31:0]              hrdata,

  // Scan, stitched after placement
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule
