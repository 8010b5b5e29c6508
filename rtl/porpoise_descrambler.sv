module porpoise_descrambler (
  input  logic         clk,
  input  logic         reset,
  input  logic         align_valid,
  input  logic [127:0] align_data,
  input  logic [7:0]   align_word,
  input  logic [1:0]   align_row,
  input  logic         align_frame_start,
  input  logic         align_locked,
  input  logic         align_frame_lost,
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

  localparam int STATE_BITS = 16;
  localparam int WORD_BITS = 128;
  localparam int MASK_COUNT = WORD_BITS + STATE_BITS;
  localparam int FRAME_START_BITS = 80;
  localparam logic [7:0] LAST_WORD = 8'd254;

  typedef logic [STATE_BITS-1:0] tap_mask;

  // state bit i holds keystream bit n+i, and mask j marks the state bits whose sum is bit n+j
  function automatic logic [MASK_COUNT*STATE_BITS-1:0] keystream_masks();
    logic [MASK_COUNT*STATE_BITS-1:0] masks;
    masks = '0;
    for (int j = 0; j < MASK_COUNT; j++) begin
      if (j < STATE_BITS) begin
        masks[STATE_BITS*j+j] = 1'b1;
      end else begin
        masks[STATE_BITS*j +: STATE_BITS] = masks[STATE_BITS*(j-1) +: STATE_BITS]
                                          ^ masks[STATE_BITS*(j-3) +: STATE_BITS]
                                          ^ masks[STATE_BITS*(j-12) +: STATE_BITS]
                                          ^ masks[STATE_BITS*(j-16) +: STATE_BITS];
      end
    end
    return masks;
  endfunction

  localparam logic [MASK_COUNT*STATE_BITS-1:0] MASKS = keystream_masks();

  // frame word 0 starts from the all-ones state at its byte 6 and leaves the fas bytes clear
  function automatic logic [WORD_BITS-1:0] frame_start_key();
    logic [WORD_BITS-1:0] key;
    key = '0;
    for (int j = 0; j < FRAME_START_BITS; j++) begin
      key[FRAME_START_BITS-1-j] = ^MASKS[STATE_BITS*j +: STATE_BITS];
    end
    return key;
  endfunction

  function automatic tap_mask frame_start_state();
    tap_mask state;
    for (int i = 0; i < STATE_BITS; i++) begin
      state[i] = ^MASKS[STATE_BITS*(FRAME_START_BITS+i) +: STATE_BITS];
    end
    return state;
  endfunction

  localparam logic [WORD_BITS-1:0] FRAME_KEY = frame_start_key();
  localparam tap_mask FRAME_STATE = frame_start_state();

  // keystream of one word
  tap_mask              keystream_state;
  tap_mask              advanced_state;
  logic [WORD_BITS-1:0] keystream;
  logic [WORD_BITS-1:0] word_key;

  for (genvar j = 0; j < WORD_BITS; j++) begin : g_keystream
    assign keystream[WORD_BITS-1-j] = ^(keystream_state & MASKS[STATE_BITS*j +: STATE_BITS]);
  end

  for (genvar i = 0; i < STATE_BITS; i++) begin : g_advance
    assign advanced_state[i] = ^(keystream_state & MASKS[STATE_BITS*(WORD_BITS+i) +: STATE_BITS]);
  end

  assign word_key = align_frame_start ? FRAME_KEY : keystream;

  // admission always begins at frame word 0, which loads the state, so it needs no reset
  always_ff @(posedge clk) begin
    if (align_valid) begin
      if (align_frame_start) begin
        keystream_state <= FRAME_STATE;
      end else begin
        keystream_state <= advanced_state;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    fe_data <= align_data ^ word_key;
    fe_word <= align_word;
    fe_row <= align_row;
    fe_first <= align_word == 8'd0;
    fe_last <= align_word == LAST_WORD;
  end

  // one copy of the row controls for each syndrome slice; keep stops synthesis from merging them,
  // since a single register would drive all 4,096 accumulator selects through a long buffer chain
  for (genvar k = 0; k < 16; k++) begin : g_slice_control
    (* keep *) always_ff @(posedge clk) begin
      fe_slice_first[k] <= align_word == 8'd0;
      fe_slice_bank[k] <= align_row[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_valid <= 1'b0;
      fe_locked <= 1'b0;
      fe_frame_lost <= 1'b0;
    end else begin
      fe_valid <= align_valid;
      fe_locked <= align_locked;
      fe_frame_lost <= align_frame_lost;
    end
  end

endmodule
