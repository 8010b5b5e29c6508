module porpoise_control_plane #(
  parameter int MATCH_UNITS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  ctl_in_data,
  input  logic         ctl_in_valid,
  input  logic         ctl_in_last,
  output logic         ctl_in_ready,
  output logic [31:0]  ctl_out_data,
  output logic         ctl_out_valid,
  output logic         ctl_out_last,
  input  logic         ctl_out_ready,
  input  logic         dec_valid,
  input  logic [127:0] dec_data,
  input  logic [1:0]   dec_row,
  input  logic [7:0]   dec_word,
  input  logic [7:0]   dec_mfas,
  input  logic [15:0]  dec_corrected,
  input  logic [15:0]  dec_uncorrectable,
  input  logic         fe_locked,
  input  logic         fe_frame_lost,
  output logic         core_reset,
  output logic         test_enable,
  output logic         trig_fire
);

  // resets
  logic fabric_reset;

  porpoise_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  porpoise_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .reset_n   (fabric_rst_n),
    .test_mode (test_mode),
    .reset     (fabric_reset)
  );

  assign test_enable = scan_en || test_mode;

  // packets on the fabric side
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  porpoise_control_interface u_control_interface (
    .clk             (fabric_clk),
    .reset           (fabric_reset),
    .core_reset      (core_reset),
    .ctl_in_data     (ctl_in_data),
    .ctl_in_valid    (ctl_in_valid),
    .ctl_in_last     (ctl_in_last),
    .ctl_in_ready    (ctl_in_ready),
    .ctl_out_data    (ctl_out_data),
    .ctl_out_valid   (ctl_out_valid),
    .ctl_out_last    (ctl_out_last),
    .ctl_out_ready   (ctl_out_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // registers on the core side
  logic [31:0]                         setting_data;
  logic [2:0]                          setting_select;
  logic [MATCH_UNITS-1:0][5:0]         match_write;
  logic [MATCH_UNITS-1:0][31:0]        match_read;
  logic [3:0][MATCH_UNITS-1:0]         level_set;
  logic [3:0][7:0]                     level_count;
  logic [1:0]                          last_level;
  logic                                arm_write;
  logic                                arm_value;
  logic                                armed;
  logic                                fired;
  logic [1:0]                          current_level;

  porpoise_register_file #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_register_file (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_enable       (test_enable),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_data     (response_data),
    .fe_locked         (fe_locked),
    .fe_frame_lost     (fe_frame_lost),
    .dec_valid         (dec_valid),
    .dec_word          (dec_word),
    .dec_corrected     (dec_corrected),
    .dec_uncorrectable (dec_uncorrectable),
    .setting_data      (setting_data),
    .setting_select    (setting_select),
    .match_write       (match_write),
    .match_read        (match_read),
    .level_set         (level_set),
    .level_count       (level_count),
    .last_level        (last_level),
    .arm_write         (arm_write),
    .arm_value         (arm_value),
    .armed             (armed),
    .fired             (fired),
    .current_level     (current_level)
  );

  // last seven bytes of the previous output word, for fields that straddle two words
  logic        tail_clock;
  logic [55:0] previous_tail;

  porpoise_clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (dec_valid || core_reset),
    .test_enable (test_enable),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    previous_tail <= dec_data[55:0];
  end

  // match units
  logic [MATCH_UNITS-1:0]      hit;
  logic [MATCH_UNITS-1:0][3:0] key;

  for (genvar u = 0; u < MATCH_UNITS; u++) begin : g_match
    porpoise_match_unit u_match_unit (
      .clk            (core_clk),
      .reset          (core_reset),
      .test_enable    (test_enable),
      .setting_write  (match_write[u]),
      .setting_data   (setting_data),
      .setting_select (setting_select),
      .setting_read   (match_read[u]),
      .dec_valid      (dec_valid),
      .dec_data       (dec_data),
      .dec_row        (dec_row),
      .dec_word       (dec_word),
      .dec_mfas       (dec_mfas),
      .previous_tail  (previous_tail),
      .hit            (hit[u]),
      .key            (key[u])
    );
  end

  // trigger
  porpoise_trigger_sequencer #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_trigger_sequencer (
    .clk         (core_clk),
    .reset       (core_reset),
    .hit         (hit),
    .key         (key),
    .level_set   (level_set),
    .level_count (level_count),
    .last_level  (last_level),
    .arm_write   (arm_write),
    .arm_value   (arm_value),
    .armed       (armed),
    .fired       (fired),
    .level       (current_level),
    .trig_fire   (trig_fire)
  );

endmodule
