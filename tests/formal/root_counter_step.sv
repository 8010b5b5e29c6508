module root_counter_step (
  input logic        clk,
  input logic        reset,
  input logic        test_enable,
  input logic        last_iteration,
  input logic        last_iteration_slot,
  input logic [71:0] last_iteration_lambda,
  input logic        result_valid,
  input logic [3:0]  result_codeword,
  input logic        result_bank,
  input logic [5:0]  result_k,
  input logic [63:0] result_omega
);

  logic        loc_valid [2];
  logic        loc_bank [2];
  logic [3:0]  loc_codeword [2];
  logic [71:0] loc_lambda [2];
  logic [63:0] loc_omega [2];
  logic        loc_uncorrectable [2];

  porpoise_root_counter original (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (test_enable),
    .last_iteration        (last_iteration),
    .last_iteration_slot   (last_iteration_slot),
    .last_iteration_lambda (last_iteration_lambda),
    .result_valid          (result_valid),
    .result_codeword       (result_codeword),
    .result_bank           (result_bank),
    .result_k              (result_k),
    .result_omega          (result_omega),
    .loc_valid             (loc_valid[0]),
    .loc_bank              (loc_bank[0]),
    .loc_codeword          (loc_codeword[0]),
    .loc_lambda            (loc_lambda[0]),
    .loc_omega             (loc_omega[0]),
    .loc_uncorrectable     (loc_uncorrectable[0])
  );

  porpoise_root_counter mutant (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (test_enable),
    .last_iteration        (last_iteration),
    .last_iteration_slot   (last_iteration_slot),
    .last_iteration_lambda (last_iteration_lambda),
    .result_valid          (result_valid),
    .result_codeword       (result_codeword),
    .result_bank           (result_bank),
    .result_k              (result_k),
    .result_omega          (result_omega),
    .loc_valid             (loc_valid[1]),
    .loc_bank              (loc_bank[1]),
    .loc_codeword          (loc_codeword[1]),
    .loc_lambda            (loc_lambda[1]),
    .loc_omega             (loc_omega[1]),
    .loc_uncorrectable     (loc_uncorrectable[1])
  );

  // state of both copies
  logic [1:0] same_engine;

  for (genvar s = 0; s < 2; s++) begin : g_engine
    logic same_control;
    logic same_data;
    logic same_gates;
    logic same_count;
    logic counting;

    assign same_control = original.g_engine[s].busy_q == mutant.g_engine[s].busy_q
                       && original.g_engine[s].step_q == mutant.g_engine[s].step_q;

    assign same_data = original.g_engine[s].coefficient_q == mutant.g_engine[s].coefficient_q
                    && original.g_engine[s].root_q == mutant.g_engine[s].root_q
                    && original.g_engine[s].omega_q == mutant.g_engine[s].omega_q
                    && original.g_engine[s].length_q == mutant.g_engine[s].length_q
                    && original.g_engine[s].beyond_q == mutant.g_engine[s].beyond_q
                    && original.g_engine[s].codeword_q == mutant.g_engine[s].codeword_q
                    && original.g_engine[s].bank_q == mutant.g_engine[s].bank_q;

    assign same_gates = original.g_engine[s].u_coefficient_gate.u_icg.open_q
                        == mutant.g_engine[s].u_coefficient_gate.u_icg.open_q
                     && original.g_engine[s].u_count_gate.u_icg.open_q == mutant.g_engine[s].u_count_gate.u_icg.open_q
                     && original.g_engine[s].u_hold_gate.u_icg.open_q == mutant.g_engine[s].u_hold_gate.u_icg.open_q;

    assign same_count = original.g_engine[s].count_q[0] == mutant.g_engine[s].count_q[0]
                     && original.g_engine[s].count_q[1] == mutant.g_engine[s].count_q[1]
                     && original.g_engine[s].count_q[2] == mutant.g_engine[s].count_q[2]
                     && original.g_engine[s].count_q[3] == mutant.g_engine[s].count_q[3];

    // the mutated compare is in engine 1, whose count may differ outside steps 2 to 9
    assign counting = original.g_engine[s].busy_q
                   && original.g_engine[s].step_q >= 4'd2
                   && original.g_engine[s].step_q <= 4'd9;

    assign same_engine[s] = same_control && same_data && same_gates && (same_count || (s == 1 && !counting));
  end

  logic same_output;

  assign same_output = loc_valid[0] == loc_valid[1]
                    && loc_bank[0] == loc_bank[1]
                    && loc_codeword[0] == loc_codeword[1]
                    && loc_lambda[0] == loc_lambda[1]
                    && loc_omega[0] == loc_omega[1]
                    && loc_uncorrectable[0] == loc_uncorrectable[1];

  logic same_state;

  assign same_state = &same_engine && same_output
                   && original.u_output_gate.u_icg.open_q == mutant.u_output_gate.u_icg.open_q;

  // Both copies start in one state, any state in which a counting engine's counts agree. The clock starts low
  // because the formal model keeps a sampled clock per register, unknown in the first step, so an edge there could
  // reach one copy and not the other.
  (* gclk *) logic formal_clock;
  logic first_step = 1'b1;

  always_ff @(posedge formal_clock) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (same_state);
      assume (!clk);
    end
    assert (same_state);
    assert (same_output);
  end

endmodule
