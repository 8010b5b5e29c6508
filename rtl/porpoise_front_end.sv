module porpoise_front_end (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic         fe_valid,
  output logic [127:0] fe_data,
  output logic [7:0]   fe_word,
  output logic [1:0]   fe_row,
  output logic         fe_first,
  output logic [15:0]  fe_slice_first,
  output logic [15:0]  fe_slice_bank,
  output logic         fe_last,
  output logic         fe_locked,
  output logic         fe_frame_lost
);

  logic [127:0] line_data;
  logic         line_valid;

  logic         align_valid;
  logic [127:0] align_data;
  logic [7:0]   align_word;
  logic [1:0]   align_row;
  logic         align_frame_start;
  logic         align_locked;
  logic         align_frame_lost;

  porpoise_line_input u_line_input (
    .clk        (clk),
    .reset      (reset),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .line_data  (line_data),
    .line_valid (line_valid)
  );

  porpoise_frame_aligner u_frame_aligner (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .line_data         (line_data),
    .line_valid        (line_valid),
    .align_valid       (align_valid),
    .align_data        (align_data),
    .align_word        (align_word),
    .align_row         (align_row),
    .align_frame_start (align_frame_start),
    .align_locked      (align_locked),
    .align_frame_lost  (align_frame_lost)
  );

  porpoise_descrambler u_descrambler (
    .clk               (clk),
    .reset             (reset),
    .align_valid       (align_valid),
    .align_data        (align_data),
    .align_word        (align_word),
    .align_row         (align_row),
    .align_frame_start (align_frame_start),
    .align_locked      (align_locked),
    .align_frame_lost  (align_frame_lost),
    .fe_valid          (fe_valid),
    .fe_data           (fe_data),
    .fe_word           (fe_word),
    .fe_row            (fe_row),
    .fe_first          (fe_first),
    .fe_slice_first    (fe_slice_first),
    .fe_slice_bank     (fe_slice_bank),
    .fe_last           (fe_last),
    .fe_locked         (fe_locked),
    .fe_frame_lost     (fe_frame_lost)
  );

endmodule
