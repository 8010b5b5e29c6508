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

  // count of each level, zero acting as one
  logic [3:0][7:0] target;

  for (genvar l = 0; l < 4; l++) begin : g_target
    assign target[l] = level_count[l] == 8'd0 ? 8'd1 : level_count[l];
  end

  // one stage per level
  logic [3:0][MATCH_UNITS-1:0] remaining;
  logic [3:0]                  live;
  logic [MATCH_UNITS-1:0]      qualifying;
  logic [3:0]                  total;
  logic signed [8:0]           need;
  logic                        need_reach;
  logic [3:0]                  need_small;
  logic                        complete;
  logic                        final_level;
  logic                        fire;
  logic [MATCH_UNITS-1:0]      after;

  assign remaining[0] = hit;

  always_comb begin
    qualifying = '0;
    for (int l = 0; l < 4; l++) begin
      qualifying = qualifying | (remaining[l] & level_set[l] & {MATCH_UNITS{live[l]}});
    end
  end

  // need is the number of qualifying hits still missing, which may drop below one after
  // the count of the current level is lowered, and then the next hit completes
  assign total = count_ones(qualifying);
  assign need_reach = need <= 9'sd15;
  assign need_small = need <= 9'sd1 ? 4'd1 : need[3:0];
  assign complete = need_reach && total >= need_small;
  assign final_level = level >= last_level;
  assign fire = complete && final_level;

  for (genvar v = 0; v < MATCH_UNITS; v++) begin : g_after
    assign after[v] = need_reach && count_ones(qualifying & earlier[v]) >= need_small;
  end

  // the live stage passes on only the hits after the completing one, and none without a
  // completion, which is harmless because the next stage then stays idle for the word
  for (genvar l = 0; l < 3; l++) begin : g_stage
    logic [MATCH_UNITS-1:0] remaining_q;

    always_ff @(posedge clk) begin
      if (live[l]) begin
        remaining_q <= remaining[l] & after;
      end else begin
        remaining_q <= remaining[l];
      end
    end

    assign remaining[l+1] = remaining_q;
  end

  // a completion of the final level rides to the end, so the trigger keeps one offset
  logic [4:1] fire_stage;
  logic       fire_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      fire_stage <= '0;
      fire_delay <= 1'b0;
      trig_fire <= 1'b0;
    end else begin
      fire_stage[1] <= fire && live[0];
      fire_stage[2] <= fire_stage[1] || (fire && live[1]);
      fire_stage[3] <= fire_stage[2] || (fire && live[2]);
      fire_stage[4] <= fire_stage[3] || (fire && live[3]);
      fire_delay <= fire_stage[4];
      trig_fire <= fire_delay;
    end
  end

  // sequence state
  // an arm write wins over a completion in the same cycle
  logic       restart;
  logic       armed_next;
  logic [1:0] level_next;

  assign restart = arm_write && arm_value;

  always_comb begin
    if (restart) begin
      armed_next = 1'b1;
      level_next = 2'd0;
    end else begin
      armed_next = armed && !arm_write && !fire;
      level_next = complete && !final_level ? level + 2'd1 : level;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      fired <= 1'b0;
      level <= '0;
    end else begin
      armed <= armed_next;
      fired <= !restart && (fired || fire);
      level <= level_next;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_live
    always_ff @(posedge clk) begin
      if (reset) begin
        live[l] <= 1'b0;
      end else begin
        live[l] <= armed_next && level_next == 2'(l);
      end
    end
  end

  // missing count
  // it is kept in registers rather than compared against the count setting, which keeps
  // the compare short, and a count written during a level reaches it two cycles later
  logic signed [8:0] need_base;
  logic [3:0]        consumed;
  logic [7:0]        target_used;
  logic signed [8:0] difference;

  assign need = need_base - 9'(consumed);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      need_base <= 9'(target[0]);
      consumed <= '0;
      target_used <= target[0];
      difference <= '0;
    end else if (complete) begin
      need_base <= 9'(target[level + 2'd1]);
      consumed <= '0;
      target_used <= target[level + 2'd1];
      difference <= '0;
    end else begin
      need_base <= need + difference;
      consumed <= total;
      target_used <= target[level];
      difference <= 9'(target[level]) - 9'(target_used);
    end
  end

endmodule
