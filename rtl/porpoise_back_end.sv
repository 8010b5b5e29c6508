module porpoise_back_end
  import porpoise_gf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         fe_valid,
  input  logic [127:0] fe_data,
  input  logic [7:0]   fe_word,
  input  logic [1:0]   fe_row,
  input  logic         fe_first,
  input  logic         fe_last,
  input  logic         fe_locked,
  input  logic         loc_valid,
  input  logic         loc_bank,
  input  logic [3:0]   loc_codeword,
  input  logic [71:0]  loc_lambda,
  input  logic [63:0]  loc_omega,
  input  logic         loc_uncorrectable,
  output logic [127:0] dec_data,
  output logic         dec_valid,
  output logic [1:0]   dec_row,
  output logic [7:0]   dec_word,
  output logic [7:0]   dec_mfas,
  output logic         dec_locked,
  output logic [15:0]  dec_corrected,
  output logic [15:0]  dec_uncorrectable
);

  // latency line and read side
  logic [3:0] read_enable;
  logic       read_blank;
  logic [7:0] read_address;
  logic       lane_valid;
  logic [31:0] lane_load;
  logic [15:0] lane_step;
  logic [15:0] lane_blank;
  logic       tag_valid;
  logic       tag_first;
  logic [1:0] tag_row;

  porpoise_latency_line u_latency_line (
    .clk          (clk),
    .reset        (reset),
    .fe_valid     (fe_valid),
    .fe_first     (fe_first),
    .fe_last      (fe_last),
    .read_enable  (read_enable),
    .read_blank   (read_blank),
    .read_address (read_address),
    .lane_valid   (lane_valid),
    .lane_load    (lane_load),
    .lane_step    (lane_step),
    .lane_blank   (lane_blank),
    .tag_valid    (tag_valid),
    .tag_first    (tag_first),
    .tag_row      (tag_row)
  );

  // row buffers
  logic [3:0]        buffer_write_enable;
  logic [7:0]        buffer_write_address;
  logic [127:0]      buffer_write_data;
  logic [3:0][127:0] buffer_read_data;
  logic [127:0]      read_word;

  porpoise_buffer_ports u_buffer_ports (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (test_enable),
    .fe_valid             (fe_valid),
    .fe_data              (fe_data),
    .fe_word              (fe_word),
    .fe_row               (fe_row),
    .read_enable          (read_enable),
    .read_blank           (read_blank),
    .buffer_read_data     (buffer_read_data),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .read_word            (read_word)
  );

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    porpoise_row_buffer u_row_buffer (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .write_enable  (buffer_write_enable[b]),
      .write_address (buffer_write_address),
      .write_data    (buffer_write_data),
      .read_data     (buffer_read_data[b])
    );
  end

  // chien terms of position 254 (x = alpha), shared by the store banks of every lane
  logic [71:0] start_lambda;
  logic [63:0] start_omega;

  for (genvar i = 0; i < 9; i++) begin : g_start_lambda
    assign start_lambda[8*i +: 8] = gf_scale(loc_lambda[8*i +: 8], i);
  end

  for (genvar i = 0; i < 8; i++) begin : g_start_omega
    assign start_omega[8*i +: 8] = gf_scale(loc_omega[8*i +: 8], i + 16);
  end

  // correction lanes, lane k takes byte k
  logic [15:0][7:0] lane_data;
  logic [15:0][7:0] lane_error;
  logic [15:0]      lane_corrected;
  logic [15:0]      lane_uncorrectable;

  for (genvar k = 0; k < 16; k++) begin : g_lane
    porpoise_correction_lane #(
      .CODEWORD (k)
    ) u_correction_lane (
      .clk                (clk),
      .reset              (reset),
      .test_enable        (test_enable),
      .loc_valid          (loc_valid),
      .loc_bank           (loc_bank),
      .loc_codeword       (loc_codeword),
      .start_lambda       (start_lambda),
      .start_omega        (start_omega),
      .loc_uncorrectable  (loc_uncorrectable),
      .lane_valid         (lane_valid),
      .lane_load          (lane_load[2*k +: 2]),
      .lane_step          (lane_step[k]),
      .lane_blank         (lane_blank[k]),
      .read_byte          (read_word[127-8*k -: 8]),
      .lane_data          (lane_data[k]),
      .lane_error         (lane_error[k]),
      .lane_corrected     (lane_corrected[k]),
      .lane_uncorrectable (lane_uncorrectable[k])
    );
  end

  // output registers and tags
  porpoise_output_stage u_output_stage (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .tag_valid          (tag_valid),
    .tag_first          (tag_first),
    .tag_row            (tag_row),
    .fe_locked          (fe_locked),
    .lane_data          (lane_data),
    .lane_error         (lane_error),
    .lane_corrected     (lane_corrected),
    .lane_uncorrectable (lane_uncorrectable),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .dec_row            (dec_row),
    .dec_word           (dec_word),
    .dec_mfas           (dec_mfas),
    .dec_locked         (dec_locked),
    .dec_corrected      (dec_corrected),
    .dec_uncorrectable  (dec_uncorrectable)
  );

endmodule
