module porpoise_output_stage (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             tag_valid,
  input  logic             tag_first,
  input  logic [1:0]       tag_row,
  input  logic             fe_locked,
  input  logic [15:0][7:0] lane_data,
  input  logic [15:0][7:0] lane_error,
  input  logic [15:0]      lane_corrected,
  input  logic [15:0]      lane_uncorrectable,
  output logic [127:0]     dec_data,
  output logic             dec_valid,
  output logic [1:0]       dec_row,
  output logic [7:0]       dec_word,
  output logic [7:0]       dec_mfas,
  output logic             dec_locked,
  output logic [15:0]      dec_corrected,
  output logic [15:0]      dec_uncorrectable
);

  localparam int MFAS_BYTE = 6;

  // correction, byte 0 leaves in the top byte
  logic [127:0] corrected_word;

  for (genvar k = 0; k < 16; k++) begin : g_byte
    assign corrected_word[127-8*k -: 8] = lane_data[k] ^ lane_error[k];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_locked <= 1'b0;
    end else begin
      dec_valid <= tag_valid;
      dec_locked <= fe_locked;
    end
  end

  // word registers and multiframe capture
  logic output_clock;

  porpoise_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (tag_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      dec_data <= '0;
      dec_row <= '0;
      dec_word <= '0;
      dec_mfas <= '0;
      dec_corrected <= '0;
      dec_uncorrectable <= '0;
    end else begin
      dec_data <= corrected_word;
      dec_row <= tag_row;
      dec_word <= tag_first ? 8'd0 : dec_word + 8'd1;
      if (tag_first && tag_row == 2'd0) begin
        dec_mfas <= corrected_word[127-8*MFAS_BYTE -: 8];
      end
      dec_corrected <= lane_corrected;
      dec_uncorrectable <= lane_uncorrectable;
    end
  end

endmodule
