module porpoise_syndrome_array (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         fe_valid,
  input  logic [127:0] fe_data,
  input  logic [15:0]  fe_slice_first,
  input  logic [15:0]  fe_slice_bank,
  input  logic [15:0]  read_select_bank0,
  input  logic [15:0]  read_select_bank1,
  input  logic         read_bypass,
  output logic [127:0] read_data
);

  logic [127:0] syndrome_bank0 [16];
  logic [127:0] syndrome_bank1 [16];
  logic [127:0] syndrome_next [16];

  for (genvar k = 0; k < 16; k++) begin : g_slice
    porpoise_syndrome_slice u_syndrome_slice (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (test_enable),
      .valid          (fe_valid),
      .first          (fe_slice_first[k]),
      .bank           (fe_slice_bank[k]),
      .data           (fe_data[127-8*k -: 8]),
      .syndrome_bank0 (syndrome_bank0[k]),
      .syndrome_bank1 (syndrome_bank1[k]),
      .syndrome_next  (syndrome_next[k])
    );
  end

  // read mux toward the solver
  // codeword 0 is loaded in the cycle of the row's last byte, so it is taken from the accumulator input
  always_comb begin
    read_data = syndrome_next[0] & {128{read_bypass}};
    for (int k = 0; k < 16; k++) begin
      read_data = read_data | (syndrome_bank0[k] & {128{read_select_bank0[k]}});
      read_data = read_data | (syndrome_bank1[k] & {128{read_select_bank1[k]}});
    end
  end

endmodule
