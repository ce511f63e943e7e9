// Tag macro of the scalar cache with valid bits and pseudo-LRU state in flops.
// One owner per cache slot addresses the macro in its A cycle; in the T cycle the four ways are compared, and the
// result steers the bank address. A fill takes two slots: its read slot checks for the line, picks a victim, clears the
// victim's valid bit and keeps the set's tags, and its write slot writes them back with the new tag. The valid bit is
// set again at the end of the write slot's T cycle, when the banks are written. The banks are enabled from the T-cycle
// owner alone, so only the two way bits of the bank address wait for the compare.
module tag_array
  import cfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Slot owners in the A cycle, at most one at a time
  input  logic                     pipe_lookup,
  input  logic [SET_W-1:0]         pipe_set,
  input  logic [TAG_W-1:0]         pipe_tag,
  input  logic                     engine_lookup,
  input  logic [SET_W-1:0]         engine_set,
  input  logic [TAG_W-1:0]         engine_tag,
  input  logic                     fill_read,
  input  logic                     fill_write,
  input  logic [SET_W-1:0]         fill_set,
  input  logic [TAG_W-1:0]         fill_tag,

  // Results in the T cycle
  output logic                     pipe_hit,
  output logic                     engine_tag_valid,
  output logic                     engine_tag_hit,
  output logic                     fill_present,

  // Bank access in the T cycle, and the engine's line in the D cycle
  output logic                     bank_read_quad,
  output logic                     bank_read_line,
  output logic                     bank_write,
  output logic [SET_W-1:0]         bank_set,
  output logic [WAY_W-1:0]         bank_way,
  output logic                     engine_line_valid,

  // Memory test
  input  logic                     clear_valid,
  input  mbist_bus_t               test_bus,
  input  logic                     test_ce,
  output logic                     test_fail
);

  localparam int FIELD_W = 64;

  // Macro port in the A cycle
  logic                    macro_ce;
  logic [SET_W-1:0]        macro_set;
  logic [TAG_W-1:0]        macro_tag;
  logic [WAYS*FIELD_W-1:0] write_data;

  // Each way has a 64-bit field of which the tag uses the low 36 bits; the rest is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS*FIELD_W-1:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_ce = pipe_lookup || engine_lookup || fill_read || fill_write;

  always_comb begin
    macro_set = '0;
    macro_tag = '0;
    if (pipe_lookup) begin
      macro_set = macro_set | pipe_set;
      macro_tag = macro_tag | pipe_tag;
    end
    if (engine_lookup) begin
      macro_set = macro_set | engine_set;
      macro_tag = macro_tag | engine_tag;
    end
    if (fill_read || fill_write) begin
      macro_set = macro_set | fill_set;
      macro_tag = macro_tag | fill_tag;
    end
  end

  // Read-modify-write data: the kept tags with the victim's field replaced
  logic [TAG_W-1:0] kept_tag [WAYS];
  logic [WAY_W-1:0] victim_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_write_field
    logic [TAG_W-1:0] field_tag;

    assign field_tag = (victim_way == WAY_W'(way)) ? fill_tag : kept_tag[way];
    assign write_data[FIELD_W*way +: FIELD_W] = FIELD_W'(field_tag);
  end

  sram_64x256 u_tag_ram (
    .clk       (clk),
    .ce        (macro_ce),
    .we        (fill_write),
    .addr      (macro_set),
    .wdata     (write_data),
    .rdata     (read_data),
    .test_bus  (test_bus),
    .test_ce   (test_ce),
    .test_fail (test_fail)
  );

  // T-cycle owner
  logic             t_pipe;
  logic             t_engine;
  logic             t_fill_read;
  logic             t_fill_write;
  logic [SET_W-1:0] t_set;
  logic [TAG_W-1:0] t_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_pipe <= 1'b0;
      t_engine <= 1'b0;
      t_fill_read <= 1'b0;
      t_fill_write <= 1'b0;
    end else begin
      t_pipe <= pipe_lookup;
      t_engine <= engine_lookup;
      t_fill_read <= fill_read;
      t_fill_write <= fill_write;
    end
  end

  // The valid-bit read and the bank address each have their own copy of the set, so that neither waits on the other's
  // load. A way is compared only for a lookup or a fill's read, so a write slot never hits.
  (* keep *) logic [SET_W-1:0] t_valid_set;
  (* keep *) logic [SET_W-1:0] t_bank_set;
  logic                        t_compare;

  always_ff @(posedge clk) begin
    t_set <= macro_set;
    t_valid_set <= macro_set;
    t_bank_set <= macro_set;
    t_tag <= macro_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_compare <= 1'b0;
    end else begin
      t_compare <= pipe_lookup || engine_lookup || fill_read;
    end
  end

  logic [WAYS-1:0] valid [SETS];
  logic [2:0]      plru [SETS];
  logic [WAYS-1:0] set_valid;

  assign set_valid = valid[t_valid_set];

  // Way compare
  logic [WAYS-1:0]  hit_vector;
  logic [TAG_W-1:0] read_tag [WAYS];
  logic             hit;
  logic [WAY_W-1:0] hit_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign read_tag[way] = read_data[FIELD_W*way +: TAG_W];
    assign hit_vector[way] = t_compare && set_valid[way] && (read_tag[way] == t_tag);
  end

  assign hit = |hit_vector;
  assign hit_way = {hit_vector[3] || hit_vector[2], hit_vector[3] || hit_vector[1]};

  assign pipe_hit = t_pipe && hit;
  assign engine_tag_valid = t_engine;
  assign engine_tag_hit = t_engine && hit;
  assign fill_present = t_fill_read && hit;

  // Bank access. A lookup reads its banks whether or not it hits, and the miss's data is never used. The way bits are an
  // OR of the one-hot hit and the fill's registered victim, which never meet in one cycle.
  logic [WAY_W-1:0] write_way;

  assign write_way = victim_way & {WAY_W{t_fill_write}};

  assign bank_read_quad = t_pipe;
  assign bank_read_line = t_engine;
  assign bank_write = t_fill_write;
  assign bank_set = t_bank_set;
  assign bank_way = {write_way[1] || hit_vector[3] || hit_vector[2], write_way[0] || hit_vector[3] || hit_vector[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_line_valid <= 1'b0;
    end else begin
      engine_line_valid <= t_engine && hit;
    end
  end

  // Victim: the lowest invalid way, else the pseudo-LRU way
  logic [2:0]       set_plru;
  logic [WAY_W-1:0] plru_way;
  logic [WAY_W-1:0] invalid_way;
  logic             any_invalid;
  logic [WAY_W-1:0] new_victim;

  assign set_plru = plru[t_set];
  assign plru_way = set_plru[0] ? {1'b1, set_plru[2]} : {1'b0, set_plru[1]};

  always_comb begin
    invalid_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!set_valid[way]) begin
        invalid_way = WAY_W'(way);
      end
    end
  end

  assign any_invalid = !(&set_valid);
  assign new_victim = any_invalid ? invalid_way : plru_way;

  // Kept set for the fill's write slot
  logic keep_clk;
  logic keep_set;

  assign keep_set = t_fill_read && !hit;

  clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (keep_set),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    victim_way <= new_victim;
    kept_tag <= read_tag;
  end

  // Valid bits, clocked only for a fill's two slots, a clear and reset. In the read slot the victim is cleared
  // unless the line is already present.
  logic valid_clk;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (t_fill_read || t_fill_write || clear_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n || clear_valid) begin
      for (int set = 0; set < SETS; set++) begin
        valid[set] <= '0;
      end
    end else if (t_fill_write) begin
      valid[t_set][victim_way] <= 1'b1;
    end else if (!hit) begin
      valid[t_set][new_victim] <= 1'b0;
    end
  end

  // Replacement state: each tree bit points away from the way last used. The sets are clocked in groups of eight,
  // while the slot in its T cycle addresses the group. The group stays in the write condition as well, so that a
  // wider enable changes nothing.
  localparam int PLRU_GROUP_W = 3;
  localparam int PLRU_GROUPS = SETS >> PLRU_GROUP_W;

  logic             touch;
  logic [WAY_W-1:0] touch_way;
  logic             touch_possible;

  assign touch = ((t_pipe || t_engine) && hit) || t_fill_write;
  assign touch_way = t_fill_write ? victim_way : hit_way;
  assign touch_possible = t_pipe || t_engine || t_fill_write;

  for (genvar group = 0; group < PLRU_GROUPS; group++) begin : g_plru
    logic       plru_clk;
    logic [2:0] group_plru [1 << PLRU_GROUP_W];

    clock_gate u_plru_gate (
      .clk         (clk),
      .enable      ((touch_possible && (t_set[SET_W-1:PLRU_GROUP_W] == (SET_W - PLRU_GROUP_W)'(group))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (plru_clk)
    );

    always_ff @(posedge plru_clk) begin
      if (!rst_n) begin
        for (int set = 0; set < (1 << PLRU_GROUP_W); set++) begin
          group_plru[set] <= '0;
        end
      end else if (touch && (t_set[SET_W-1:PLRU_GROUP_W] == (SET_W - PLRU_GROUP_W)'(group))) begin
        group_plru[t_set[PLRU_GROUP_W-1:0]][0] <= !touch_way[1];
        if (touch_way[1]) begin
          group_plru[t_set[PLRU_GROUP_W-1:0]][2] <= !touch_way[0];
        end else begin
          group_plru[t_set[PLRU_GROUP_W-1:0]][1] <= !touch_way[0];
        end
      end
    end

    for (genvar set = 0; set < (1 << PLRU_GROUP_W); set++) begin : g_set
      assign plru[group * (1 << PLRU_GROUP_W) + set] = group_plru[set];
    end
  end

  // Invariants
  one_user_of_tag_macro : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({pipe_lookup, engine_lookup, fill_read, fill_write}));

  one_hot_hit : assert property (@(posedge clk) disable iff (!rst_n)
    (t_pipe || t_engine || t_fill_read) |-> $onehot0(hit_vector));

  no_access_in_memory_test : assert property (@(posedge clk) disable iff (!rst_n)
    !(test_bus.sel && macro_ce));

endmodule
