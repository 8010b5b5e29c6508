module porpoise_trigger_sequencer #(
  parameter int MATCH_UNITS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [MATCH_UNITS-1:0]           hit,
  input  logic [MATCH_UNITS-1:0][3:0]      key,
  input  logic [3:0][MATCH_UNITS-1:0]      level_set,
  input  logic [3:0][7:0]                  level_count,
  input  logic [1:0]                       last_level,
  input  logic                             arm_write,
  input  logic                             arm_value,
  output logic                             armed,
  output logic                             fired,
  output logic [1:0]                       level,
  output logic                             trig_fire
);

  localparam int SLOTS = 2;

  function automatic logic [3:0] count_ones(input logic [MATCH_UNITS-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < MATCH_UNITS; i++) begin
      count_ones = count_ones + 4'(bits[i]);
    end
  endfunction

  // hit order within a word
  // hits count in key order, ties by unit index, and the order is registered because the
  // keys also steer the byte selects of the match units and reach here late
  logic [MATCH_UNITS-1:0][MATCH_UNITS-1:0] earlier;

  for (genvar v = 0; v < MATCH_UNITS; v++) begin : g_order
    for (genvar u = 0; u < MATCH_UNITS; u++) begin : g_unit
      if (u < v) begin : g_lower
        logic before_q;

        always_ff @(posedge clk) begin
          before_q <= key[u] <= key[v];
        end

        assign earlier[v][u] = before_q;
      end else if (u > v) begin : g_higher
        assign earlier[v][u] = !g_order[u].g_unit[v].g_lower.before_q;
      end else begin : g_self
        assign earlier[v][u] = 1'b0;
      end
    end
  end

  // level settings as the sequencer sees them
  // a count change reaches the missing count two cycles after the write, so the set is
  // delayed by two cycles as well, and a level starts from the count of the cycle before,
  // so that every word meets one whole setting
  logic [3:0][MATCH_UNITS-1:0] set_delayed;
  logic [3:0][MATCH_UNITS-1:0] set_used;
  logic [3:0][7:0]             count_delayed;
  logic [3:0][7:0]             target;
  logic [3:0][7:0]             target_delayed;

  always_ff @(posedge clk) begin
    set_delayed <= level_set;
    set_used <= set_delayed;
    count_delayed <= level_count;
  end

  // count of each level, zero acting as one
  for (genvar l = 0; l < 4; l++) begin : g_target
    assign target[l] = level_count[l] == 8'd0 ? 8'd1 : level_count[l];
    assign target_delayed[l] = count_delayed[l] == 8'd0 ? 8'd1 : count_delayed[l];
  end

  // sequence slots
  // slot 0 is the current sequence. An arm write hands the old sequence to slot 1, which
  // finishes the words whose hits were already past stage 0, and a disarm lets slot 0 finish
  // them itself. The window marks the stages that still hold such words.
  logic [SLOTS-1:0][3:0]             live;
  logic [SLOTS-1:0][3:0]             window;
  logic [SLOTS-1:0][1:0]             slot_level;
  logic [SLOTS-1:0][3:0]             active;
  logic [SLOTS-1:0][MATCH_UNITS-1:0] qualifying;
  logic [SLOTS-1:0][3:0]             total;
  logic [SLOTS-1:0][8:0]             need;
  logic [SLOTS-1:0]                  need_reach;
  logic [SLOTS-1:0][3:0]             need_small;
  logic [SLOTS-1:0]                  complete;
  logic [SLOTS-1:0]                  final_level;
  logic [SLOTS-1:0]                  fire;
  logic [SLOTS-1:0][MATCH_UNITS-1:0] after;
  logic [SLOTS-1:0]                  draining;
  logic [1:0]                        last_held;
  logic [3:0][MATCH_UNITS-1:0]       remaining;

  assign remaining[0] = hit;
  assign draining[0] = window[0] != 4'b1111;
  assign draining[1] = 1'b1;

  // need is the number of qualifying hits still missing, which may drop below one after
  // the count of the current level is lowered, and then the next hit completes
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign active[s] = live[s] & window[s];

    always_comb begin
      qualifying[s] = '0;
      for (int l = 0; l < 4; l++) begin
        qualifying[s] = qualifying[s] | (remaining[l] & set_used[l] & {MATCH_UNITS{active[s][l]}});
      end
    end

    assign total[s] = count_ones(qualifying[s]);
    assign need_reach[s] = $signed(need[s]) <= 9'sd15;
    assign need_small[s] = $signed(need[s]) <= 9'sd1 ? 4'd1 : need[s][3:0];
    assign complete[s] = need_reach[s] && total[s] >= need_small[s];
    assign final_level[s] = slot_level[s] >= (draining[s] ? last_held : last_level);
    assign fire[s] = complete[s] && final_level[s];

    for (genvar v = 0; v < MATCH_UNITS; v++) begin : g_after
      assign after[s][v] = need_reach[s] && count_ones(qualifying[s] & earlier[v]) >= need_small[s];
    end
  end

  // one stage per level
  // the live stage passes on only the hits after the completing one, and none without a
  // completion, which is harmless because the next stage then stays idle for the word
  for (genvar l = 0; l < 3; l++) begin : g_stage
    logic [MATCH_UNITS-1:0] remaining_q;

    always_ff @(posedge clk) begin
      if (active[0][l]) begin
        remaining_q <= remaining[l] & after[0];
      end else if (active[1][l]) begin
        remaining_q <= remaining[l] & after[1];
      end else begin
        remaining_q <= remaining[l];
      end
    end

    assign remaining[l+1] = remaining_q;
  end

  // a completion of the final level rides to the end, so the trigger keeps one offset
  logic [3:0] fire_at;
  logic [4:1] fire_stage;
  logic       fire_delay;

  for (genvar l = 0; l < 4; l++) begin : g_fire_at
    assign fire_at[l] = (fire[0] && active[0][l]) || (fire[1] && active[1][l]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fire_stage <= '0;
      fire_delay <= 1'b0;
      trig_fire <= 1'b0;
    end else begin
      fire_stage[1] <= fire_at[0];
      fire_stage[2] <= fire_stage[1] || fire_at[1];
      fire_stage[3] <= fire_stage[2] || fire_at[2];
      fire_stage[4] <= fire_stage[3] || fire_at[3];
      fire_delay <= fire_stage[4];
      trig_fire <= fire_delay;
    end
  end

  // missing count
  // it is kept in registers rather than compared against the count setting, which keeps
  // the compare short, and a count written during a level reaches it two cycles later
  logic [SLOTS-1:0][8:0] need_base;
  logic [SLOTS-1:0][3:0] consumed;
  logic [SLOTS-1:0][7:0] target_used;
  logic [SLOTS-1:0][8:0] difference;

  logic [SLOTS-1:0][3:0] live_step;
  logic [SLOTS-1:0][1:0] level_step;
  logic [SLOTS-1:0][3:0] window_step;
  logic [SLOTS-1:0][8:0] need_base_step;
  logic [SLOTS-1:0][3:0] consumed_step;
  logic [SLOTS-1:0][7:0] target_used_step;
  logic [SLOTS-1:0][8:0] difference_step;

  for (genvar s = 0; s < SLOTS; s++) begin : g_step
    logic [1:0] level_up;

    assign need[s] = need_base[s] - 9'(consumed[s]);
    assign level_up = slot_level[s] + 2'd1;

    always_comb begin
      if (fire[s]) begin
        live_step[s] = '0;
        level_step[s] = slot_level[s];
      end else if (complete[s]) begin
        live_step[s] = {live[s][2:0], 1'b0};
        level_step[s] = level_up;
      end else begin
        live_step[s] = live[s];
        level_step[s] = slot_level[s];
      end

      if (complete[s]) begin
        need_base_step[s] = 9'(target_delayed[level_up]);
        consumed_step[s] = '0;
        target_used_step[s] = target[level_up];
        difference_step[s] = 9'(target[level_up]) - 9'(target_delayed[level_up]);
      end else begin
        need_base_step[s] = need[s] + difference[s];
        consumed_step[s] = total[s];
        target_used_step[s] = target[slot_level[s]];
        difference_step[s] = 9'(target[slot_level[s]]) - 9'(target_used[s]);
      end
    end

    assign window_step[s] = {window[s][2:0], 1'b0};
  end

  // sequence state
  logic restart;
  logic stop;

  assign restart = arm_write && arm_value;
  assign stop = arm_write && !arm_value;

  always_ff @(posedge clk) begin
    if (arm_write) begin
      last_held <= last_level;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
      window <= {4'b0000, 4'b1111};
      slot_level <= '0;
    end else begin
      if (restart) begin
        live[1] <= live_step[0];
        window[1] <= (draining[0] ? window_step[0] : 4'b1111) & 4'b1110;
        slot_level[1] <= level_step[0];
      end else begin
        live[1] <= live_step[1];
        window[1] <= window_step[1];
        slot_level[1] <= level_step[1];
      end

      if (restart) begin
        live[0] <= 4'b0001;
        window[0] <= 4'b1111;
        slot_level[0] <= '0;
      end else if (stop) begin
        live[0] <= live_step[0];
        window[0] <= (draining[0] ? window_step[0] : 4'b1111) & 4'b1110;
        slot_level[0] <= level_step[0];
      end else if (window[0] == 4'b1000) begin
        live[0] <= '0;
        window[0] <= 4'b1111;
        slot_level[0] <= level_step[0];
      end else begin
        live[0] <= live_step[0];
        window[0] <= draining[0] ? window_step[0] : 4'b1111;
        slot_level[0] <= level_step[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      fired <= 1'b0;
    end else begin
      armed <= restart || (armed && !stop && !fire[0]);
      fired <= !restart && (fired || fire[0]);
    end
  end

  assign level = slot_level[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      need_base <= '0;
      consumed <= '0;
      target_used <= '0;
      difference <= '0;
    end else begin
      if (restart) begin
        need_base[1] <= need_base_step[0];
        consumed[1] <= consumed_step[0];
        target_used[1] <= target_used_step[0];
        difference[1] <= difference_step[0];
      end else begin
        need_base[1] <= need_base_step[1];
        consumed[1] <= consumed_step[1];
        target_used[1] <= target_used_step[1];
        difference[1] <= difference_step[1];
      end

      if (restart) begin
        need_base[0] <= 9'(target_delayed[0]);
        consumed[0] <= '0;
        target_used[0] <= target[0];
        difference[0] <= 9'(target[0]) - 9'(target_delayed[0]);
      end else begin
        need_base[0] <= need_base_step[0];
        consumed[0] <= consumed_step[0];
        target_used[0] <= target_used_step[0];
        difference[0] <= difference_step[0];
      end
    end
  end

  // arm writes execute through the four-phase control handshake, whose synchronizers put
  // them more than four cycles apart, so an arm write never finds an old sequence still
  // finishing
  always_ff @(posedge clk) begin
    if (!reset && arm_write) begin
      assert (window[1] == 4'b0000 && !draining[0]);
    end
  end

endmodule
