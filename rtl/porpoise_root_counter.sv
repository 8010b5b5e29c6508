module porpoise_root_counter
  import porpoise_gf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        last_iteration,
  input  logic        last_iteration_slot,
  input  logic [71:0] last_iteration_lambda,
  input  logic        result_valid,
  input  logic [3:0]  result_codeword,
  input  logic        result_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  result_k,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] result_omega,
  output logic        loc_valid,
  output logic        loc_bank,
  output logic [3:0]  loc_codeword,
  output logic [71:0] loc_lambda,
  output logic [63:0] loc_omega,
  output logic        loc_uncorrectable
);

  logic [1:0]  finish;
  logic [71:0] engine_lambda [2];
  logic [63:0] engine_omega [2];
  logic [3:0]  engine_codeword [2];
  logic        engine_bank [2];
  logic        engine_uncorrectable [2];
  logic        output_clk;
  logic        loc_valid_q;
  logic        loc_bank_q;
  logic [3:0]  loc_codeword_q;
  logic [71:0] loc_lambda_q;
  logic [63:0] loc_omega_q;
  logic        loc_uncorrectable_q;

  // one engine per solver slot, slot = codeword bit 0
  for (genvar s = 0; s < 2; s++) begin : g_engine
    logic        load;
    logic        start;
    logic        busy_q;
    logic [3:0]  step_q;
    logic        coefficient_enable;
    logic        count_enable;
    logic        coefficient_clk;
    logic        count_clk;
    logic        hold_clk;
    logic [31:0] root_d;
    logic [71:0] coefficient_q;
    logic [31:0] root_q;
    logic [3:0]  count_q [4];
    logic [3:0]  group_count [4];
    logic [3:0]  count_sum;
    logic [63:0] omega_q;
    logic [3:0]  length_q;
    logic        beyond_q;
    logic [3:0]  codeword_q;
    logic        bank_q;

    assign load = last_iteration && last_iteration_slot == 1'(s);
    assign start = result_valid && result_codeword[0] == 1'(s);

    always_ff @(posedge clk) begin
      if (reset) begin
        busy_q <= 1'b0;
        step_q <= '0;
      end else if (start) begin
        busy_q <= 1'b1;
        step_q <= 4'd1;
      end else if (busy_q) begin
        busy_q <= step_q != 4'd9;
        step_q <= step_q + 4'd1;
      end
    end

    assign coefficient_enable = load || start || (busy_q && step_q <= 4'd7);
    assign count_enable = busy_q && step_q <= 4'd8;
    assign finish[s] = busy_q && step_q == 4'd9;

    porpoise_clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      (coefficient_enable || reset),
      .test_enable (test_enable),
      .gated_clk   (coefficient_clk)
    );

    porpoise_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable || reset),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    porpoise_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (start || reset),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    // evaluation at alpha^0 .. alpha^31 of the scaled locator
    for (genvar j = 0; j < 32; j++) begin : g_position
      logic [7:0] term [9];
      logic [7:0] value;

      for (genvar i = 0; i < 9; i++) begin : g_term
        localparam logic [7:0] POWER = gf_alpha_power(i * j);

        assign term[i] = gf_mul(coefficient_q[8*i +: 8], POWER);
      end

      always_comb begin
        value = '0;
        for (int i = 0; i < 9; i++) begin
          value = value ^ term[i];
        end
      end

      assign root_d[j] = value == 8'h00;
    end

    // steps of alpha^32i, and alpha^31i last, so that the eighth step returns to lambda
    for (genvar i = 0; i < 9; i++) begin : g_coefficient
      localparam logic [7:0] STEP = gf_alpha_power(32 * i);
      localparam logic [7:0] LAST_STEP = gf_alpha_power(31 * i);

      always_ff @(posedge coefficient_clk) begin
        if (load) begin
          coefficient_q[8*i +: 8] <= last_iteration_lambda[8*i +: 8];
        end else if (busy_q && step_q == 4'd7) begin
          coefficient_q[8*i +: 8] <= gf_mul(coefficient_q[8*i +: 8], LAST_STEP);
        end else begin
          coefficient_q[8*i +: 8] <= gf_mul(coefficient_q[8*i +: 8], STEP);
        end
      end
    end

    // alpha^255 of the last group repeats alpha^0
    always_ff @(posedge coefficient_clk) begin
      root_q <= root_d & {!(busy_q && step_q == 4'd7), 31'h7fffffff};
    end

    // root count in four groups of eight positions
    always_comb begin
      for (int g = 0; g < 4; g++) begin
        group_count[g] = '0;
        for (int b = 0; b < 8; b++) begin
          group_count[g] = group_count[g] + 4'(root_q[8*g+b]);
        end
      end
    end

    always_ff @(posedge count_clk) begin
      for (int g = 0; g < 4; g++) begin
        count_q[g] <= (step_q == 4'd1 ? 4'd0 : count_q[g]) + group_count[g];
      end
    end

    always_ff @(posedge hold_clk) begin
      omega_q <= result_omega;
      length_q <= 4'd8 - result_k[4:1];
      beyond_q <= result_k[5];
      codeword_q <= result_codeword;
      bank_q <= result_bank;
    end

    assign count_sum = count_q[0] + count_q[1] + count_q[2] + count_q[3];

    assign engine_lambda[s] = coefficient_q;
    assign engine_omega[s] = omega_q;
    assign engine_codeword[s] = codeword_q;
    assign engine_bank[s] = bank_q;
    assign engine_uncorrectable[s] = beyond_q || count_sum != length_q;
  end

  // locator output, one codeword per strobe
  porpoise_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (finish[0] || finish[1] || reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      loc_valid_q <= 1'b0;
    end else begin
      loc_valid_q <= finish[0] || finish[1];
    end
  end

  always_ff @(posedge output_clk) begin
    loc_bank_q <= finish[1] ? engine_bank[1] : engine_bank[0];
    loc_codeword_q <= finish[1] ? engine_codeword[1] : engine_codeword[0];
    loc_lambda_q <= finish[1] ? engine_lambda[1] : engine_lambda[0];
    loc_omega_q <= finish[1] ? engine_omega[1] : engine_omega[0];
    loc_uncorrectable_q <= finish[1] ? engine_uncorrectable[1] : engine_uncorrectable[0];
  end

  assign loc_valid = loc_valid_q;
  assign loc_bank = loc_bank_q;
  assign loc_codeword = loc_codeword_q;
  assign loc_lambda = loc_lambda_q;
  assign loc_omega = loc_omega_q;
  assign loc_uncorrectable = loc_uncorrectable_q;

endmodule
