// Shared sizes and types of the constant-fetch unit
package cfu_pkg;

  // Sizing parameter: lanes resolved per clock on the divergent path (4, 8, 16 or 32)
  localparam int VLANES = 32;

  // Port geometry
  localparam int LANES = 32;
  localparam int WAVE_W = 6;
  localparam int DEST_W = 8;
  localparam int PC_HASH_W = 8;
  localparam int ADDR_W = 48;
  localparam int OFFSET_W = 32;
  localparam int LINE_ADDR_W = ADDR_W - 6;
  localparam int LINE_W = 512;
  localparam int DWORDS_PER_LINE = 16;
  localparam int MISS_SLOTS = 4;
  localparam int MISS_ID_W = 2;

  // Cache geometry: 16 KB, 4 ways, 64 sets of 64-byte lines
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int TAG_W = ADDR_W - 12;
  localparam int BANKS = 8;

  // Reissue queue
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_PTR_W = 6;
  localparam int WAVES = 64;

  // Predictor
  localparam int PRED_ENTRIES = 256;
  localparam int LANE_W = 5;

  // Scan chains, all flops of one clock domain per chain
  localparam int SCAN_CHAINS = 43;

  // Memory test: one fail flag per macro, in this order
  localparam int MACROS = 17;
  localparam int MACRO_TAG = 0;
  localparam int MACRO_BANK0 = 1;
  localparam int MACRO_OFFSET0 = 9;
  localparam int MACRO_ENTRY0 = 13;

  // Divergent path: dword select width and loads in flight in the engine
  localparam int DWORD_W = 4;
  localparam int ENGINE_CONTEXTS = 4;
  localparam int CONTEXT_W = 2;

  // Loads that wait in registers ahead of the engine's next head, and the divergent loads let in while it streams
  localparam int HEAD_BUFFER_PTR_W = 2;
  localparam int HEAD_BUFFER = 1 << HEAD_BUFFER_PTR_W;
  localparam int STREAM_LOADS = 8;

  // Lane groups of the walk, up to eight at VLANES of 4
  localparam int LANE_GROUP_W = 3;

  // Line bits that differ between lanes of one load: the carry out of bit 31 and sum bits 31:6
  localparam int COMPACT_LINE_W = 27;

  // Memory-test bus shared by every macro wrapper
  typedef struct packed {
    logic       sel;
    logic       we;
    logic [7:0] addr;
    logic       wbit;
    logic       compare;
    logic       expect_bit;
  } mbist_bus_t;

endpackage
