module porpoise_fec #(
  parameter int MATCH_UNITS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [127:0] rx_data,
  input  logic         rx_valid,

  output logic [127:0] dec_data,
  output logic         dec_valid,
  output logic [1:0]   dec_row,
  output logic [7:0]   dec_word,
  output logic [7:0]   dec_mfas,
  output logic         dec_locked,
  output logic [15:0]  dec_corrected,
  output logic [15:0]  dec_uncorrectable,

  output logic         trig_fire,

  input  logic [31:0]  ctl_in_data,
  input  logic         ctl_in_valid,
  input  logic         ctl_in_last,
  output logic         ctl_in_ready,
  output logic [31:0]  ctl_out_data,
  output logic         ctl_out_valid,
  output logic         ctl_out_last,
  input  logic         ctl_out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         core_reset;
  logic         test_enable;

  logic         fe_valid;
  logic [127:0] fe_data;
  logic [7:0]   fe_word;
  logic [1:0]   fe_row;
  logic         fe_first;
  logic [15:0]  fe_slice_first;
  logic [15:0]  fe_slice_bank;
  logic         fe_last;
  logic         fe_locked;
  logic         fe_frame_lost;

  logic         loc_valid;
  logic         loc_bank;
  logic [3:0]   loc_codeword;
  logic [71:0]  loc_lambda;
  logic [63:0]  loc_omega;
  logic         loc_uncorrectable;

  // resets, registers, match and trigger
  porpoise_control_plane #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_control_plane (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ctl_in_data       (ctl_in_data),
    .ctl_in_valid      (ctl_in_valid),
    .ctl_in_last       (ctl_in_last),
    .ctl_in_ready      (ctl_in_ready),
    .ctl_out_data      (ctl_out_data),
    .ctl_out_valid     (ctl_out_valid),
    .ctl_out_last      (ctl_out_last),
    .ctl_out_ready     (ctl_out_ready),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_row           (dec_row),
    .dec_word          (dec_word),
    .dec_mfas          (dec_mfas),
    .dec_corrected     (dec_corrected),
    .dec_uncorrectable (dec_uncorrectable),
    .fe_locked         (fe_locked),
    .fe_frame_lost     (fe_frame_lost),
    .core_reset        (core_reset),
    .test_enable       (test_enable),
    .trig_fire         (trig_fire)
  );

  // line input, aligner, descrambler
  porpoise_front_end u_front_end (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (test_enable),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .fe_valid      (fe_valid),
    .fe_data       (fe_data),
    .fe_word       (fe_word),
    .fe_row        (fe_row),
    .fe_first      (fe_first),
    .fe_slice_first (fe_slice_first),
    .fe_slice_bank (fe_slice_bank),
    .fe_last       (fe_last),
    .fe_locked     (fe_locked),
    .fe_frame_lost (fe_frame_lost)
  );

  // syndromes, key equation, root count
  porpoise_decoder_core u_decoder_core (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_enable       (test_enable),
    .fe_valid          (fe_valid),
    .fe_data           (fe_data),
    .fe_word           (fe_word),
    .fe_row            (fe_row),
    .fe_slice_first    (fe_slice_first),
    .fe_slice_bank     (fe_slice_bank),
    .fe_last           (fe_last),
    .loc_valid         (loc_valid),
    .loc_bank          (loc_bank),
    .loc_codeword      (loc_codeword),
    .loc_lambda        (loc_lambda),
    .loc_omega         (loc_omega),
    .loc_uncorrectable (loc_uncorrectable)
  );

  // row buffers, latency line, correction lanes, output tags
  porpoise_back_end u_back_end (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_enable       (test_enable),
    .fe_valid          (fe_valid),
    .fe_data           (fe_data),
    .fe_word           (fe_word),
    .fe_row            (fe_row),
    .fe_first          (fe_first),
    .fe_last           (fe_last),
    .fe_locked         (fe_locked),
    .loc_valid         (loc_valid),
    .loc_bank          (loc_bank),
    .loc_codeword      (loc_codeword),
    .loc_lambda        (loc_lambda),
    .loc_omega         (loc_omega),
    .loc_uncorrectable (loc_uncorrectable),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_row           (dec_row),
    .dec_word          (dec_word),
    .dec_mfas          (dec_mfas),
    .dec_locked        (dec_locked),
    .dec_corrected     (dec_corrected),
    .dec_uncorrectable (dec_uncorrectable)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
