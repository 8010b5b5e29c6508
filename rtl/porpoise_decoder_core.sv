module porpoise_decoder_core (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         fe_valid,
  input  logic [127:0] fe_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   fe_word,
  input  logic [1:0]   fe_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  fe_slice_first,
  input  logic [15:0]  fe_slice_bank,
  input  logic         fe_last,
  output logic         loc_valid,
  output logic         loc_bank,
  output logic [3:0]   loc_codeword,
  output logic [71:0]  loc_lambda,
  output logic [63:0]  loc_omega,
  output logic         loc_uncorrectable
);

  logic [15:0]  read_select_bank0;
  logic [15:0]  read_select_bank1;
  logic         read_bypass;
  logic [127:0] read_data;
  logic         last_iteration;
  logic         last_iteration_slot;
  logic [71:0]  last_iteration_lambda;
  logic         result_valid;
  logic [3:0]   result_codeword;
  logic         result_bank;
  logic [5:0]   result_k;
  logic [63:0]  result_omega;

  // rows alternate between the two syndrome banks
  porpoise_syndrome_array u_syndrome_array (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (test_enable),
    .fe_valid              (fe_valid),
    .fe_data               (fe_data),
    .fe_slice_first        (fe_slice_first),
    .fe_slice_bank         (fe_slice_bank),
    .read_select_bank0     (read_select_bank0),
    .read_select_bank1     (read_select_bank1),
    .read_bypass           (read_bypass),
    .read_data             (read_data)
  );

  porpoise_key_solver u_key_solver (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (test_enable),
    .fe_valid              (fe_valid),
    .fe_last               (fe_last),
    .fe_bank               (fe_row[0]),
    .read_select_bank0     (read_select_bank0),
    .read_select_bank1     (read_select_bank1),
    .read_bypass           (read_bypass),
    .read_data             (read_data),
    .last_iteration        (last_iteration),
    .last_iteration_slot   (last_iteration_slot),
    .last_iteration_lambda (last_iteration_lambda),
    .result_valid          (result_valid),
    .result_codeword       (result_codeword),
    .result_bank           (result_bank),
    .result_k              (result_k),
    .result_omega          (result_omega)
  );

  porpoise_root_counter u_root_counter (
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
    .loc_valid             (loc_valid),
    .loc_bank              (loc_bank),
    .loc_codeword          (loc_codeword),
    .loc_lambda            (loc_lambda),
    .loc_omega             (loc_omega),
    .loc_uncorrectable     (loc_uncorrectable)
  );

endmodule
