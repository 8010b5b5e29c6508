module porpoise_latency_line (
  input  logic       clk,
  input  logic       reset,
  input  logic       fe_valid,
  input  logic       fe_first,
  input  logic       fe_last,
  output logic [3:0] read_enable,
  output logic       read_blank,
  output logic [7:0] read_address,
  output logic       lane_valid,
  output logic [31:0] lane_load,
  output logic [15:0] lane_step,
  output logic [15:0] lane_blank,
  output logic       tag_valid,
  output logic       tag_first,
  output logic [1:0] tag_row
);

  // 568 stages put the read request 573 cycles after the word's pin cycle,
  // so that the output register holds the word 580 cycles after it
  localparam int LINE_DEPTH = 568;
  localparam int TAG_DEPTH = 6;
  localparam int LANE_STAGE = 2;

  // delay of the write pattern
  logic [LINE_DEPTH-1:0] line_valid;
  logic [LINE_DEPTH-1:0] line_first;
  logic                  delayed_valid;
  logic                  delayed_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE_DEPTH-2:0], fe_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_first <= {line_first[LINE_DEPTH-2:0], fe_first};
  end

  assign delayed_valid = line_valid[LINE_DEPTH-1];
  assign delayed_first = line_first[LINE_DEPTH-1];

  // rows written over more than 299 cycles
  // such a row cannot be corrected within the latency, so the read side blanks it: its
  // buffer is never read, which also keeps the reads clear of a later row's writes
  localparam int SPAN_LIMIT = 300;

  logic [1:0] write_pointer;
  logic [1:0] write_row;
  logic       row_open;
  logic [8:0] span;
  logic [3:0] overlong;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      row_open <= 1'b0;
      overlong <= '0;
    end else if (fe_valid && fe_first) begin
      write_pointer <= write_pointer + 2'd1;
      row_open <= 1'b1;
      overlong[write_pointer] <= 1'b0;
    end else if (row_open) begin
      if (fe_valid && fe_last) begin
        row_open <= 1'b0;
      end
      if (span == 9'(SPAN_LIMIT)) begin
        overlong[write_row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fe_valid && fe_first) begin
      write_row <= write_pointer;
      span <= 9'd1;
    end else if (row_open && span != 9'(SPAN_LIMIT)) begin
      span <= span + 9'd1;
    end
  end

  // read side counters
  logic [1:0] row_pointer;
  logic [1:0] read_row;
  logic [1:0] next_row;
  logic       read_valid;
  logic       read_first;
  logic       blank_row;
  logic       next_blank;

  assign next_row = delayed_first ? row_pointer : read_row;
  assign next_blank = delayed_first ? overlong[row_pointer] : blank_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_pointer <= '0;
      read_valid <= 1'b0;
      read_enable <= '0;
      read_blank <= 1'b0;
    end else begin
      if (delayed_valid && delayed_first) begin
        row_pointer <= row_pointer + 2'd1;
      end
      read_valid <= delayed_valid;
      read_blank <= delayed_valid && next_blank;
      for (int b = 0; b < 4; b++) begin
        read_enable[b] <= delayed_valid && next_row == 2'(b) && !next_blank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delayed_valid) begin
      read_row <= next_row;
      blank_row <= next_blank;
      read_first <= delayed_first;
      read_address <= delayed_first ? 8'd0 : read_address + 8'd1;
    end
  end

  // row tags toward the lanes and the output register
  logic [TAG_DEPTH:1]     stage_valid;
  logic [TAG_DEPTH:1]     stage_first;
  logic [TAG_DEPTH:1][1:0] stage_row;
  logic [LANE_STAGE-1:1]   stage_blank;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TAG_DEPTH-1:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[TAG_DEPTH-1:1], read_first};
    stage_row <= {stage_row[TAG_DEPTH-1:1], read_row};
    stage_blank <= read_blank;
  end

  // lane term selects, one-hot by store bank, cleared by reset
  // each lane gets its own copy, kept apart in synthesis, because one register would drive about
  // 2,200 term bits across the lane column through a long buffer chain
  for (genvar k = 0; k < 16; k++) begin : g_lane_select
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        lane_load[2*k +: 2] <= '0;
        lane_step[k] <= 1'b0;
        lane_blank[k] <= 1'b0;
      end else begin
        lane_load[2*k] <= stage_valid[LANE_STAGE-1] && stage_first[LANE_STAGE-1] && !stage_blank[LANE_STAGE-1] && !stage_row[LANE_STAGE-1][0];
        lane_load[2*k+1] <= stage_valid[LANE_STAGE-1] && stage_first[LANE_STAGE-1] && !stage_blank[LANE_STAGE-1] && stage_row[LANE_STAGE-1][0];
        lane_step[k] <= stage_valid[LANE_STAGE-1] && !stage_first[LANE_STAGE-1];
        lane_blank[k] <= stage_valid[LANE_STAGE-1] && stage_first[LANE_STAGE-1] && stage_blank[LANE_STAGE-1];
      end
    end
  end

  assign lane_valid = stage_valid[LANE_STAGE];
  assign tag_valid = stage_valid[TAG_DEPTH];
  assign tag_first = stage_first[TAG_DEPTH];
  assign tag_row = stage_row[TAG_DEPTH];

endmodule
