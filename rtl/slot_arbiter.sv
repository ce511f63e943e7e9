// Cache slot arbiter for the divergent engine and the fill writer.
// A slot whose stage A holds no uniform lookup is free and goes to a waiting engine or fill writer, alternating when
// both wait. A user that is passed over claims a slot: the claim drops req_ready at the next edge, so the slot three
// clocks later reaches stage A empty. Claims already on their way are counted, so one wait makes one claim.
module slot_arbiter (
  input  logic clk,
  input  logic rst_n,

  // Slot state in the A cycle, from flops
  input  logic pipe_owned,
  input  logic engine_request,
  input  logic fill_request,

  output logic engine_grant,
  output logic fill_grant,
  output logic slot_claim
);

  logic fill_turn;
  logic slot_free;
  logic both_request;

  assign slot_free = !pipe_owned;
  assign both_request = engine_request && fill_request;
  assign engine_grant = slot_free && engine_request && !(fill_request && fill_turn);
  assign fill_grant = slot_free && fill_request && !(engine_request && !fill_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_turn <= 1'b0;
    end else if (slot_free && both_request) begin
      fill_turn <= !fill_turn;
    end
  end

  // Claims for waiting users, less the forced slots still to come
  logic [1:0] claim_history;
  logic [1:0] waiting;
  logic [1:0] claims_coming;

  assign waiting = 2'(engine_request && !engine_grant) + 2'(fill_request && !fill_grant);
  assign claims_coming = 2'(claim_history[0]) + 2'(claim_history[1]);
  assign slot_claim = waiting > claims_coming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_history <= '0;
    end else begin
      claim_history <= {claim_history[0], slot_claim};
    end
  end

  one_user_per_slot : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({pipe_owned, engine_grant, fill_grant}));

endmodule
