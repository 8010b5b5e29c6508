module porpoise_solver_element
  import porpoise_gf_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       enable,
  input  logic       load,
  input  logic [7:0] load_value,
  input  logic [7:0] scale,
  input  logic [7:0] discrepancy,
  input  logic       swap,
  input  logic [7:0] delta_above,
  output logic [7:0] delta_next,
  output logic [7:0] delta,
  output logic [7:0] delta_hold
);

  logic       gated_clk;
  logic [7:0] delta_q;
  logic [7:0] theta_q;
  logic [7:0] delta_hold_q;
  logic [7:0] theta_hold_q;

  porpoise_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable || reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign delta_next = gf_mul(scale, delta_above) ^ gf_mul(discrepancy, theta_hold_q);

  // the two slots alternate between the hold and the update register
  always_ff @(posedge gated_clk) begin
    delta_hold_q <= load ? load_value : delta_q;
    theta_hold_q <= load ? load_value : theta_q;
    delta_q <= delta_next;
    theta_q <= swap ? delta_above : theta_hold_q;
  end

  assign delta = delta_q;
  assign delta_hold = delta_hold_q;

endmodule
