module porpoise_key_solver (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         fe_valid,
  input  logic         fe_last,
  input  logic         fe_bank,
  output logic [15:0]  read_select_bank0,
  output logic [15:0]  read_select_bank1,
  output logic         read_bypass,
  input  logic [127:0] read_data,
  output logic         last_iteration,
  output logic         last_iteration_slot,
  output logic [71:0]  last_iteration_lambda,
  output logic         result_valid,
  output logic [3:0]   result_codeword,
  output logic         result_bank,
  output logic [5:0]   result_k,
  output logic [63:0]  result_omega
);

  logic        start;
  logic [7:0]  schedule_q;
  logic        schedule_busy_q;
  logic [7:0]  next_step;
  logic        prefetch;
  logic [3:0]  prefetch_codeword;
  logic        row_bank_q;
  logic        load_q;
  logic [3:0]  load_codeword_q;
  logic [15:0] read_select_bank0_q;
  logic [15:0] read_select_bank1_q;
  logic        load;
  logic [3:0]  load_codeword;
  logic        load_bank;

  logic        solver_enable;
  logic        control_clk;
  logic [7:0]  load_value [25];
  logic [7:0]  delta_next [25];
  logic [7:0]  delta [25];
  logic [7:0]  delta_hold [26];
  logic [7:0]  gamma_q;
  logic [7:0]  gamma_hold_q;
  logic [5:0]  k_q;
  logic [5:0]  k_hold_q;
  logic        swap_q;
  logic [3:0]  iteration_q;
  logic [3:0]  iteration_hold_q;
  logic [3:0]  codeword_q;
  logic [3:0]  codeword_hold_q;
  logic        bank_q;
  logic        bank_hold_q;
  logic        active_q;
  logic        active_hold_q;
  logic        done_q;

  assign start = fe_valid && fe_last;

  // codeword loads at steps 0, 1, 32, 33 and so on up to 224, 225 after the row's last word
  assign next_step = start ? 8'd1 : schedule_q + 8'd1;
  assign prefetch = (start || schedule_busy_q) && next_step[4:1] == 4'd0;
  assign prefetch_codeword = {next_step[7:5], next_step[0]};
  assign load_bank = start ? fe_bank : row_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule_q <= '0;
      schedule_busy_q <= 1'b0;
      row_bank_q <= 1'b0;
      load_q <= 1'b0;
      load_codeword_q <= '0;
      read_select_bank0_q <= '0;
      read_select_bank1_q <= '0;
    end else begin
      if (start || schedule_busy_q) begin
        schedule_q <= next_step;
      end
      schedule_busy_q <= start || (schedule_busy_q && schedule_q != 8'd225);
      row_bank_q <= load_bank;
      load_q <= prefetch;
      load_codeword_q <= prefetch_codeword;
      for (int k = 0; k < 16; k++) begin
        read_select_bank0_q[k] <= prefetch && !load_bank && prefetch_codeword == 4'(k);
        read_select_bank1_q[k] <= prefetch && load_bank && prefetch_codeword == 4'(k);
      end
    end
  end

  assign read_select_bank0 = read_select_bank0_q;
  assign read_select_bank1 = read_select_bank1_q;
  assign read_bypass = start;

  assign load = start || load_q;
  assign load_codeword = start ? 4'd0 : load_codeword_q;

  // initial delta and theta
  for (genvar i = 0; i < 25; i++) begin : g_load_value
    if (i < 16) begin : g_syndrome
      assign load_value[i] = read_data[8*i +: 8];
    end else begin : g_constant
      assign load_value[i] = (i == 24) ? 8'h01 : 8'h00;
    end
  end

  assign solver_enable = load || active_q || active_hold_q;

  // processing elements
  // element 0's hold register doubles as the discrepancy register, broadcast with the scale to all 50 multipliers
  assign delta_hold[25] = '0;

  for (genvar i = 0; i < 25; i++) begin : g_element
    porpoise_solver_element u_solver_element (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .enable      (solver_enable),
      .load        (load),
      .load_value  (load_value[i]),
      .scale       (gamma_hold_q),
      .discrepancy (delta_hold[0]),
      .swap        (swap_q),
      .delta_above (delta_hold[i+1]),
      .delta_next  (delta_next[i]),
      .delta       (delta[i]),
      .delta_hold  (delta_hold[i])
    );
  end

  // slot state, travels with the elements' registers
  porpoise_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (solver_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    gamma_hold_q <= load ? 8'h01 : gamma_q;
    k_hold_q <= load ? '0 : k_q;
    swap_q <= load ? (load_value[0] != 8'h00) : (delta[0] != 8'h00 && !k_q[5]);
    iteration_hold_q <= load ? '0 : iteration_q;
    codeword_hold_q <= load ? load_codeword : codeword_q;
    bank_hold_q <= load ? load_bank : bank_q;
    gamma_q <= swap_q ? delta_hold[0] : gamma_hold_q;
    k_q <= swap_q ? ~k_hold_q : k_hold_q + 6'd1;
    iteration_q <= iteration_hold_q + 4'd1;
    codeword_q <= codeword_hold_q;
    bank_q <= bank_hold_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_hold_q <= 1'b0;
      active_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      active_hold_q <= load || (active_q && !done_q);
      active_q <= active_hold_q;
      done_q <= last_iteration;
    end
  end

  // lambda leaves from the multipliers of the sixteenth iteration, so the root counter evaluates it from its own register
  // in the cycle the result is complete
  assign last_iteration = active_hold_q && iteration_hold_q == 4'd15;
  assign last_iteration_slot = codeword_hold_q[0];

  for (genvar i = 0; i < 9; i++) begin : g_lambda
    assign last_iteration_lambda[8*i +: 8] = delta_next[8+i];
  end

  // results, valid for one cycle after the sixteenth iteration
  assign result_valid = done_q;
  assign result_codeword = codeword_q;
  assign result_bank = bank_q;
  assign result_k = k_q;

  for (genvar i = 0; i < 8; i++) begin : g_omega
    assign result_omega[8*i +: 8] = delta[i];
  end

endmodule
