// Two-flop synchronizer for one level signal
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  // stage1 may go metastable, so nothing but stage2 reads it
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
