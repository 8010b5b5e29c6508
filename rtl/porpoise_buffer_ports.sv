module porpoise_buffer_ports (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              fe_valid,
  input  logic [127:0]      fe_data,
  input  logic [7:0]        fe_word,
  input  logic [1:0]        fe_row,
  input  logic [3:0]        read_enable,
  input  logic              read_blank,
  input  logic [3:0][127:0] buffer_read_data,
  output logic [3:0]        buffer_write_enable,
  output logic [7:0]        buffer_write_address,
  output logic [127:0]      buffer_write_data,
  output logic [127:0]      read_word
);

  // write pipeline toward the macro row
  logic [3:0]   early_write_enable;
  logic [7:0]   early_write_address;
  logic [127:0] early_write_data;
  logic         early_write_clock;
  logic         write_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_write_enable <= '0;
      buffer_write_enable <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        early_write_enable[b] <= fe_valid && fe_row == 2'(b);
      end
      buffer_write_enable <= early_write_enable;
    end
  end

  porpoise_clock_gate u_early_write_gate (
    .clk         (clk),
    .enable      (fe_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (early_write_clock)
  );

  always_ff @(posedge early_write_clock) begin
    early_write_address <= fe_word;
    early_write_data <= fe_data;
  end

  porpoise_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((|early_write_enable) | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    buffer_write_address <= early_write_address;
    buffer_write_data <= early_write_data;
  end

  // read capture beside each macro
  logic [3:0]        capture_enable;
  logic [3:0]        select_enable;
  logic              capture_blank;
  logic              select_blank;
  logic [3:0][127:0] offered_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_enable <= '0;
      select_enable <= '0;
      capture_blank <= 1'b0;
      select_blank <= 1'b0;
    end else begin
      capture_enable <= read_enable;
      select_enable <= capture_enable;
      capture_blank <= read_blank;
      select_blank <= capture_blank;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic         capture_clock;
    logic [127:0] capture_data;

    porpoise_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[b] | reset),
      .test_enable (test_enable),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_data <= buffer_read_data[b];
    end

    assign offered_data[b] = {128{select_enable[b]}} & capture_data;
  end

  // read select
  // a blanked word selects no buffer and is loaded as zero
  logic [127:0] selected_data;
  logic         select_clock;

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < 4; b++) begin
      selected_data = selected_data | offered_data[b];
    end
  end

  porpoise_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((|select_enable) | select_blank | reset),
    .test_enable (test_enable),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    read_word <= selected_data;
  end

endmodule
