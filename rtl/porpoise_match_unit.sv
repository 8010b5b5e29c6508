module porpoise_match_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [5:0]   setting_write,
  input  logic [31:0]  setting_data,
  input  logic [2:0]   setting_select,
  output logic [31:0]  setting_read,
  input  logic         dec_valid,
  input  logic [127:0] dec_data,
  input  logic [1:0]   dec_row,
  input  logic [7:0]   dec_word,
  input  logic [7:0]   dec_mfas,
  input  logic [55:0]  previous_tail,
  output logic         hit,
  output logic [3:0]   key
);

  localparam logic [11:0] LAST_COLUMN = 12'd4073;

  // settings, one clock gate per register
  logic [5:0] setting_clock;

  for (genvar r = 0; r < 6; r++) begin : g_setting_gate
    porpoise_clock_gate u_setting_gate (
      .clk         (clk),
      .enable      (setting_write[r] || reset),
      .test_enable (test_enable),
      .gated_clk   (setting_clock[r])
    );
  end

  logic [3:0][31:0] value_mask;
  logic [11:0]      last_index;
  logic             column_valid;
  logic [1:0]       row;
  logic             enable;
  logic [7:0]       mfas_value;
  logic [7:0]       mfas_mask;

  for (genvar r = 0; r < 4; r++) begin : g_value_mask
    logic [31:0] setting_q;

    always_ff @(posedge setting_clock[r]) begin
      setting_q <= setting_data;
    end

    assign value_mask[r] = setting_q;
  end

  // the column is stored as the index of the field's last byte, counted from zero along
  // the row, because its low bits steer the byte select of every compare
  always_ff @(posedge setting_clock[4]) begin
    last_index <= setting_data[11:0] + 12'd6;
    column_valid <= setting_data[11:0] != 12'd0 && setting_data[11:0] <= LAST_COLUMN;
    row <= setting_data[13:12];
    enable <= setting_data[31];
  end

  always_ff @(posedge setting_clock[5]) begin
    mfas_value <= setting_data[7:0];
    mfas_mask <= setting_data[15:8];
  end

  logic [5:0][31:0] setting_word;

  assign setting_word[0] = value_mask[0];
  assign setting_word[1] = value_mask[1];
  assign setting_word[2] = value_mask[2];
  assign setting_word[3] = value_mask[3];
  assign setting_word[4] = {enable, 17'd0, row, last_index - 12'd6};
  assign setting_word[5] = {16'd0, mfas_mask, mfas_value};
  assign setting_read = setting_select < 3'd6 ? setting_word[setting_select] : '0;

  assign key = last_index[3:0];

  // stage 1
  // the eight field bytes end at byte key of this word and may start in the previous one,
  // so a byte shifter over the last seven bytes of the previous word and this word finds them
  logic [22:0][7:0] window;
  logic [14:0][7:0] shift8;
  logic [10:0][7:0] shift4;
  logic [8:0][7:0]  shift2;
  logic [7:0][7:0]  shift1;
  logic [63:0]      field;
  logic [63:0]      difference;
  logic [7:0]       byte_mismatch;
  logic             qualify;

  assign window = {previous_tail, dec_data};

  for (genvar i = 0; i < 15; i++) begin : g_shift8
    assign shift8[i] = key[3] ? window[i] : window[i+8];
  end

  for (genvar i = 0; i < 11; i++) begin : g_shift4
    assign shift4[i] = key[2] ? shift8[i] : shift8[i+4];
  end

  for (genvar i = 0; i < 9; i++) begin : g_shift2
    assign shift2[i] = key[1] ? shift4[i] : shift4[i+2];
  end

  for (genvar i = 0; i < 8; i++) begin : g_shift1
    assign shift1[i] = key[0] ? shift2[i] : shift2[i+1];
  end

  assign field = shift1;
  assign difference = (field ^ {value_mask[0], value_mask[1]}) & {value_mask[2], value_mask[3]};

  for (genvar j = 0; j < 8; j++) begin : g_byte
    assign byte_mismatch[j] = |difference[8*j +: 8];
  end

  assign qualify = dec_valid
                && enable
                && column_valid
                && dec_row == row
                && dec_word == last_index[11:4]
                && ((dec_mfas ^ mfas_value) & mfas_mask) == 8'd0;

  logic [7:0] mismatch_q;
  logic       qualify_q;

  always_ff @(posedge clk) begin
    mismatch_q <= byte_mismatch;
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      qualify_q <= 1'b0;
      hit <= 1'b0;
    end else begin
      qualify_q <= qualify;
      hit <= qualify_q && mismatch_q == 8'd0;
    end
  end

endmodule
