module porpoise_register_file #(
  parameter int MATCH_UNITS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_enable,
  input  logic                             request,
  input  logic                             request_write,
  input  logic [11:0]                      request_address,
  input  logic [31:0]                      request_data,
  output logic                             acknowledge,
  output logic                             response_error,
  output logic [31:0]                      response_data,
  input  logic                             fe_locked,
  input  logic                             fe_frame_lost,
  input  logic                             dec_valid,
  input  logic [7:0]                       dec_word,
  input  logic [15:0]                      dec_corrected,
  input  logic [15:0]                      dec_uncorrectable,
  output logic [31:0]                      setting_data,
  output logic [2:0]                       setting_select,
  output logic [MATCH_UNITS-1:0][5:0]      match_write,
  input  logic [MATCH_UNITS-1:0][31:0]     match_read,
  output logic [3:0][MATCH_UNITS-1:0]      level_set,
  output logic [3:0][7:0]                  level_count,
  output logic [1:0]                       last_level,
  output logic                             arm_write,
  output logic                             arm_value,
  input  logic                             armed,
  input  logic                             fired,
  input  logic [1:0]                       current_level
);

  localparam logic [31:0] ID_VALUE = 32'h5046_4543;
  localparam logic [31:0] CONFIG_VALUE = {6'd0, 10'd580, 4'd0, 4'd4, 8'(MATCH_UNITS)};
  localparam int MATCH_REGISTERS = 6;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = '0;
    for (int i = 0; i < 16; i++) begin
      count_ones = count_ones + 5'(bits[i]);
    end
  endfunction

  // handshake, core side
  // an access loads the request fields, decodes them in the next cycle and executes in the
  // cycle after that, which leaves the address decode and the read select a cycle each
  logic request_seen;
  logic start;
  logic decode;
  logic execute;

  porpoise_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign start = request_seen && !decode && !execute && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode <= 1'b0;
      execute <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      decode <= start;
      execute <= decode;
      if (execute) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // request fields
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
    end
  end

  // the data doubles as the write bus, which must be zero while the gated settings reset
  always_ff @(posedge clk) begin
    if (reset) begin
      access_data <= '0;
    end else if (start) begin
      access_data <= request_data;
    end
  end

  // address decode
  logic                   global_block;
  logic                   trigger_block;
  logic                   match_register;
  logic                   read_only;
  logic [2:0]             counter_select;
  logic [3:0]             level_select;
  logic [MATCH_UNITS-1:0] match_select;
  logic                   mapped;

  assign global_block = access_address[11:3] == 9'h000;
  assign trigger_block = access_address[11:3] == 9'h002;
  assign match_register = access_address[11:8] == 4'h1 && access_address[2:0] < 3'(MATCH_REGISTERS);
  assign read_only = global_block && access_address[2:0] < 3'd3;

  for (genvar c = 0; c < 3; c++) begin : g_counter_select
    assign counter_select[c] = global_block && access_address[2:0] == 3'(c + 3);
  end

  for (genvar l = 0; l < 4; l++) begin : g_level_select
    assign level_select[l] = trigger_block && access_address[2:0] == 3'(l + 1);
  end

  for (genvar u = 0; u < MATCH_UNITS; u++) begin : g_match_select
    assign match_select[u] = match_register && access_address[7:3] == 5'(u);
  end

  assign mapped = read_only || (|counter_select) || (trigger_block && access_address[2:0] < 3'd5) || (|match_select);

  logic                   select_id;
  logic                   select_config;
  logic                   select_status;
  logic [2:0]             select_counter;
  logic                   select_control;
  logic [3:0]             select_level;
  logic [MATCH_UNITS-1:0] select_match;
  logic                   error;

  always_ff @(posedge clk) begin
    if (decode) begin
      select_id <= global_block && access_address[2:0] == 3'd0;
      select_config <= global_block && access_address[2:0] == 3'd1;
      select_status <= global_block && access_address[2:0] == 3'd2;
      select_counter <= counter_select;
      select_control <= trigger_block && access_address[2:0] == 3'd0;
      select_level <= level_select;
      select_match <= match_select;
      error <= !mapped || (access_write && read_only);
    end
  end

  logic write;

  assign write = execute && access_write && !error;
  assign setting_data = access_data;
  assign setting_select = access_address[2:0];

  for (genvar u = 0; u < MATCH_UNITS; u++) begin : g_match_write
    for (genvar r = 0; r < MATCH_REGISTERS; r++) begin : g_register
      assign match_write[u][r] = write && select_match[u] && access_address[2:0] == 3'(r);
    end
  end

  assign arm_write = write && select_control;
  assign arm_value = access_data[0];

  // trigger settings
  logic control_clock;

  porpoise_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((write && select_control) || reset),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    last_level <= setting_data[9:8];
  end

  for (genvar l = 0; l < 4; l++) begin : g_level
    logic level_clock;

    porpoise_clock_gate u_level_gate (
      .clk         (clk),
      .enable      ((write && select_level[l]) || reset),
      .test_enable (test_enable),
      .gated_clk   (level_clock)
    );

    logic [MATCH_UNITS-1:0] set_q;
    logic [7:0]             count_q;

    always_ff @(posedge level_clock) begin
      set_q <= setting_data[MATCH_UNITS-1:0];
      count_q <= setting_data[23:16];
    end

    assign level_set[l] = set_q;
    assign level_count[l] = count_q;
  end

  // counter increments
  logic [4:0]      corrected_amount;
  logic [4:0]      uncorrectable_amount;
  logic [2:0][4:0] amount;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_amount <= '0;
      uncorrectable_amount <= '0;
    end else begin
      corrected_amount <= dec_valid ? count_ones(dec_corrected) : 5'd0;
      uncorrectable_amount <= (dec_valid && dec_word == 8'd0) ? count_ones(dec_uncorrectable) : 5'd0;
    end
  end

  assign amount[0] = corrected_amount;
  assign amount[1] = uncorrectable_amount;
  assign amount[2] = {4'd0, fe_frame_lost};

  // saturating counters
  // a clear leaves the increment of its own cycle
  logic [2:0][31:0] count;

  for (genvar c = 0; c < 3; c++) begin : g_counter
    logic        clear;
    logic        counter_clock;
    logic [31:0] count_q;
    logic [8:0]  low_sum;
    logic [24:0] carry;
    logic [31:0] sum;

    assign clear = write && select_counter[c];

    // the upper 24 bits only increment, so their carries come from the register alone
    // and the add stays short
    assign low_sum = {1'b0, count_q[7:0]} + 9'(amount[c]);
    assign carry[0] = low_sum[8];
    assign sum[7:0] = low_sum[7:0];

    for (genvar i = 0; i < 24; i++) begin : g_high
      assign carry[i+1] = low_sum[8] && &count_q[8 +: i+1];
      assign sum[8+i] = count_q[8+i] ^ carry[i];
    end

    porpoise_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (clear || (|amount[c]) || reset),
      .test_enable (test_enable),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        count_q <= '0;
      end else if (clear) begin
        count_q <= 32'(amount[c]);
      end else if (carry[24]) begin
        count_q <= '1;
      end else begin
        count_q <= sum;
      end
    end

    assign count[c] = count_q;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = ({32{select_id}} & ID_VALUE)
               | ({32{select_config}} & CONFIG_VALUE)
               | ({32{select_status}} & {26'd0, current_level, 1'b0, fired, armed, fe_locked})
               | ({32{select_control}} & {22'd0, last_level, 7'd0, armed});
    for (int c = 0; c < 3; c++) begin
      read_value = read_value | ({32{select_counter[c]}} & count[c]);
    end
    for (int l = 0; l < 4; l++) begin
      read_value = read_value | ({32{select_level[l]}} & {8'd0, level_count[l], 16'(level_set[l])});
    end
    for (int u = 0; u < MATCH_UNITS; u++) begin
      read_value = read_value | ({32{select_match[u]}} & match_read[u]);
    end
  end

  // held for the fabric side without a reset, since it is sampled after the acknowledge is seen there
  always_ff @(posedge clk) begin
    if (execute && !reset) begin
      response_error <= error;
      response_data <= read_value;
    end
  end

endmodule
