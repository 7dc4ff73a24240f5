// Control clock
module mee_ctl_clock (
  input  logic clk,
  input  logic core_rst_n,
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

  // check that the phase input alternates once the reset pin has been low; the raw pin is used because every flop,
  // the reset pipeline's too, may start at any value
  always_ff @(posedge clk) begin
    phase_q <= ctl_clk_en;
    armed_q <= core_rst_n;
    if (core_rst_n && armed_q && !scan_en) begin
      assert (ctl_clk_en != phase_q);
    end
  end

endmodule
