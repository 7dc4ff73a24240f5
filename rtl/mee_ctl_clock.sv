// Control clock
module mee_ctl_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_clk_en,
  input  logic scan_en,
  output logic ctl_clk
);

  logic phase_q;
  logic armed_q;

  // one gate on the core tree, so both clocks share it and stay balanced
  mee_clock_gate u_gate (
    .clk         (clk),
    .enable      (ctl_clk_en),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // check that the phase input alternates
  always_ff @(posedge clk) begin
    phase_q <= ctl_clk_en;
    armed_q <= rst_n;
    if (rst_n && armed_q && !scan_en) begin
      assert (ctl_clk_en != phase_q);
    end
  end

endmodule
