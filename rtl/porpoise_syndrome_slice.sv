module porpoise_syndrome_slice
  import porpoise_gf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         valid,
  input  logic         first,
  input  logic         bank,
  input  logic [7:0]   data,
  output logic [127:0] syndrome_bank0,
  output logic [127:0] syndrome_bank1,
  output logic [127:0] syndrome_next
);

  logic [127:0] previous;

  // horner step on the bank of this row, word 0 loads
  for (genvar i = 0; i < 16; i++) begin : g_syndrome
    localparam logic [7:0] ROOT = gf_alpha_power(i);

    assign previous[8*i +: 8] = (syndrome_bank0[8*i +: 8] & {8{!first && !bank}})
                              | (syndrome_bank1[8*i +: 8] & {8{!first && bank}});
    assign syndrome_next[8*i +: 8] = gf_mul(previous[8*i +: 8], ROOT) ^ data;
  end

  // one clock gate per bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         load;
    logic         gated_clk;
    logic [127:0] syndrome_q;

    assign load = valid && (bank == 1'(b));

    porpoise_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load || reset),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    // no reset, since word 0 of every row loads the bank
    always_ff @(posedge gated_clk) begin
      syndrome_q <= syndrome_next;
    end
  end

  assign syndrome_bank0 = g_bank[0].syndrome_q;
  assign syndrome_bank1 = g_bank[1].syndrome_q;

endmodule
