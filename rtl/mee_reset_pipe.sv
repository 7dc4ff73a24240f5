// Reset pipeline
module mee_reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // clear at once, release after the last stage
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = stage[STAGES-1];

endmodule
