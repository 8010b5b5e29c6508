module porpoise_frame_aligner (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [127:0] line_data,
  input  logic         line_valid,
  output logic         align_valid,
  output logic [127:0] align_data,
  output logic [7:0]   align_word,
  output logic [1:0]   align_row,
  output logic         align_frame_start,
  output logic         align_locked,
  output logic         align_frame_lost
);

  localparam logic [7:0] OA1 = 8'hf6;
  localparam logic [7:0] OA2 = 8'h28;
  localparam logic [7:0] LAST_WORD = 8'd254;
  localparam logic [2:0] LAST_MISS = 3'd4;

  // window of the two latest valid words
  logic         window_clock;
  logic [127:0] recent_word;
  logic [119:0] prior_word;
  logic         window_filled;

  porpoise_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (line_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    recent_word <= line_data;
    prior_word <= recent_word[119:0];
  end

  // the window reads as zero until the first valid word after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      window_filled <= 1'b0;
    end else if (line_valid) begin
      window_filled <= 1'b1;
    end
  end

  // fas search
  logic [247:80] search_window;
  logic [18:1]   byte_oa1;
  logic [21:4]   byte_oa2;
  logic [16:1]   fas_hit;

  assign search_window = {recent_word[119:0], line_data[127:80]};

  for (genvar j = 1; j <= 18; j++) begin : g_oa1_byte
    assign byte_oa1[j] = search_window[255-8*j -: 8] == OA1;
  end

  for (genvar j = 4; j <= 21; j++) begin : g_oa2_byte
    assign byte_oa2[j] = search_window[255-8*j -: 8] == OA2;
  end

  for (genvar o = 1; o <= 16; o++) begin : g_fas_hit
    assign fas_hit[o] = byte_oa1[o] & byte_oa1[o+1] & byte_oa1[o+2] & byte_oa2[o+3] & byte_oa2[o+4] & byte_oa2[o+5];
  end

  // stage 1
  logic         search_valid;
  logic [16:1]  search_hits;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    search_hits <= fas_hit & {1'b1, {15{window_filled}}};
  end

  // alignment state
  logic         state_search;
  logic         state_confirm;
  logic         state_inframe;
  logic [16:1]  offset;
  logic [7:0]   word_count;
  logic [1:0]   row_count;
  logic [2:0]   miss_count;

  logic [16:1]  earlier_hit;
  logic [16:1]  lowest_hit;
  logic         any_hit;
  logic         offset_hit;
  logic         frame_check;
  logic         miss;
  logic         loss;
  logic         searching;
  logic         admit;
  logic         row_end;

  assign earlier_hit[1] = 1'b0;

  for (genvar o = 2; o <= 16; o++) begin : g_earlier_hit
    assign earlier_hit[o] = |search_hits[o-1:1];
  end

  assign lowest_hit = search_hits & ~earlier_hit;
  assign any_hit = |search_hits;
  assign offset_hit = |(search_hits & offset);
  assign frame_check = word_count == 8'd0 && row_count == 2'd0;
  assign miss = frame_check & ~offset_hit;
  assign loss = state_inframe & miss & (miss_count == LAST_MISS);
  assign searching = state_search | (state_confirm & miss) | loss;
  assign admit = (state_confirm & frame_check & offset_hit) | (state_inframe & ~loss);
  assign row_end = word_count == LAST_WORD;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_search <= 1'b1;
      state_confirm <= 1'b0;
      state_inframe <= 1'b0;
    end else if (search_valid) begin
      if (searching) begin
        state_search <= ~any_hit;
        state_confirm <= any_hit;
        state_inframe <= 1'b0;
      end else if (state_confirm & frame_check) begin
        state_confirm <= 1'b0;
        state_inframe <= 1'b1;
      end
    end
  end

  // counters are meaningful only after a hit has loaded them
  always_ff @(posedge clk) begin
    if (search_valid) begin
      if (searching) begin
        offset <= lowest_hit;
        word_count <= 8'd1;
        row_count <= 2'd0;
      end else if (row_end) begin
        word_count <= 8'd0;
        row_count <= row_count + 2'd1;
      end else begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid & frame_check) begin
      if (offset_hit) begin
        miss_count <= 3'd0;
      end else begin
        miss_count <= miss_count + 3'd1;
      end
    end
  end

  // rotation
  logic [247:0] rotation_window;
  logic [127:0] rotated;

  assign rotation_window = {prior_word, recent_word};

  always_comb begin
    rotated = '0;
    for (int o = 1; o <= 16; o++) begin
      rotated = rotated | ({128{offset[o]}} & rotation_window[255-8*o -: 128]);
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    align_data <= rotated;
    align_word <= word_count;
    align_row <= row_count;
    align_frame_start <= frame_check;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid <= 1'b0;
      align_frame_lost <= 1'b0;
    end else begin
      align_valid <= search_valid & admit;
      align_frame_lost <= search_valid & loss;
    end
  end

  assign align_locked = state_inframe;

endmodule
