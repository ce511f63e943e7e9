// Core reset: asserted asynchronously, released on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both stages need an asynchronous clear, which the kit's scan flops lack, so
  // they map to the non-scan DFFASRHQNx1 and stay out of the scan chains.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
