module acs_state_bank #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        clear,
  input  logic        modulation,
  input  logic [1:0]  reliability_shift,

  input  logic        stage7_valid,
  input  logic [2:0]  stage7_slot,
  input  logic [17:0] candidate [LANES][4],
  input  logic [5:0]  point [LANES][4],
  input  logic [11:0] history [LANES],

  output logic [17:0] state_metric [16],
  output logic [17:0] state_history [16],
  output logic [17:0] minimum,

  output logic        sv_write,
  output logic [7:0]  sv_address,
  output logic [47:0] sv_point,
  output logic [31:0] sv_pred,
  output logic [63:0] sv_margin,
  output logic [3:0]  final_state
);

  // a lane count of 3 lets two groups of predecessors share a cycle, so it needs two accumulator sets
  localparam int SETS = (LANES == 3) ? 2 : 1;
  localparam bit MERGE = (LANES < 4);
  localparam int SLOTS = MERGE ? LANES + 2 : LANES;
  localparam int FIRST_LANE_SLOT = MERGE ? 2 : 0;

  // stage 7: which predecessors the lanes hold
  logic [LANES-1:0] lane_valid;
  logic [1:0] lane_group [LANES];
  logic [1:0] lane_oldest [LANES];
  logic [LANES-1:0] lane_in_set [SETS];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_state
    logic [4:0] state;

    assign state = 5'(LANES) * 5'(stage7_slot) + 5'(lane);
    assign lane_valid[lane] = stage7_valid && !state[4];
    assign lane_group[lane] = state[3:2];
    assign lane_oldest[lane] = state[1:0];

    for (genvar set = 0; set < SETS; set++) begin : gen_set
      assign lane_in_set[set][lane] = lane_valid[lane] && ((SETS == 1) || (lane_group[lane][0] == 1'(set)));
    end
  end

  logic [SETS-1:0] set_active;
  logic [SETS-1:0] set_first;
  logic [SETS-1:0] set_last;
  logic [1:0] set_group [SETS];

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      set_active[set] = lane_in_set[set] != '0;
      set_first[set] = 1'b0;
      set_last[set] = 1'b0;
      set_group[set] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_in_set[set][lane]) begin
          set_first[set] = set_first[set] || (lane_oldest[lane] == 2'd0);
          set_last[set] = set_last[set] || (lane_oldest[lane] == 2'd3);
          set_group[set] = lane_group[lane];
        end
      end
    end
  end

  // stage 7: running add-compare-select, one accumulator per successor of a group
  logic [17:0] accumulator_best [SETS][4];
  logic [17:0] accumulator_second [SETS][4];
  logic [1:0] accumulator_pred [SETS][4];
  logic [5:0] accumulator_point [SETS][4];
  logic [11:0] accumulator_history [SETS][4];

  for (genvar set = 0; set < SETS; set++) begin : gen_accumulator_set
    for (genvar newest = 0; newest < 4; newest++) begin : gen_successor
      logic [17:0] slot_value [SLOTS];
      logic [SLOTS-1:0] slot_valid;
      logic [SLOTS-1:0] slot_best;
      logic [17:0] best_value;
      logic [17:0] second_value;
      logic [1:0] best_pred;
      logic [5:0] best_point;
      logic [11:0] best_history;

      if (MERGE) begin : gen_merge
        assign slot_value[0] = accumulator_best[set][newest];
        assign slot_value[1] = accumulator_second[set][newest];
        assign slot_valid[1:0] = {2{!set_first[set]}};
      end

      for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_slot
        assign slot_value[FIRST_LANE_SLOT+lane] = candidate[lane][newest];
        assign slot_valid[FIRST_LANE_SLOT+lane] = lane_in_set[set][lane];
      end

      acs_select #(
        .SLOTS (SLOTS),
        .WIDTH (18)
      ) u_select (
        .value        (slot_value),
        .valid        (slot_valid),
        .best         (slot_best),
        .best_value   (best_value),
        .second_value (second_value)
      );

      always_comb begin
        best_pred = '0;
        best_point = '0;
        best_history = '0;
        if (MERGE && slot_best[0]) begin
          best_pred = accumulator_pred[set][newest];
          best_point = accumulator_point[set][newest];
          best_history = accumulator_history[set][newest];
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (slot_best[FIRST_LANE_SLOT+lane]) begin
            best_pred = best_pred | lane_oldest[lane];
            best_point = best_point | point[lane][newest];
            best_history = best_history | history[lane];
          end
        end
      end

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          accumulator_best[set][newest] <= '0;
          accumulator_second[set][newest] <= '0;
          accumulator_pred[set][newest] <= '0;
          accumulator_point[set][newest] <= '0;
          accumulator_history[set][newest] <= '0;
        end else if (set_active[set]) begin
          accumulator_best[set][newest] <= best_value;
          accumulator_second[set][newest] <= second_value;
          accumulator_pred[set][newest] <= best_pred;
          accumulator_point[set][newest] <= best_point;
          accumulator_history[set][newest] <= best_history;
        end
      end
    end
  end

  logic writeback_valid;
  logic writeback_set;
  logic [1:0] writeback_group;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
      writeback_set <= 1'b0;
      writeback_group <= '0;
    end else if (clear) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= set_last != '0;
      writeback_set <= (SETS == 2) && set_last[SETS-1];
      writeback_group <= set_last[0] ? set_group[0] : set_group[SETS-1];
    end
  end

  // stage 8: write-back of the finished group
  logic [17:0] final_best [4];
  logic [17:0] final_second [4];
  logic [1:0] final_pred [4];
  logic [5:0] final_point [4];
  logic [11:0] final_history [4];

  always_comb begin
    for (int newest = 0; newest < 4; newest++) begin
      final_best[newest] = accumulator_best[0][newest];
      final_second[newest] = accumulator_second[0][newest];
      final_pred[newest] = accumulator_pred[0][newest];
      final_point[newest] = accumulator_point[0][newest];
      final_history[newest] = accumulator_history[0][newest];
      if (writeback_set) begin
        final_best[newest] = accumulator_best[SETS-1][newest];
        final_second[newest] = accumulator_second[SETS-1][newest];
        final_pred[newest] = accumulator_pred[SETS-1][newest];
        final_point[newest] = accumulator_point[SETS-1][newest];
        final_history[newest] = accumulator_history[SETS-1][newest];
      end
    end
  end

  // point within its subset, in label order: increasing I, then increasing Q, 32QAM skips the corner
  function automatic logic [1:0] class_position(logic [2:0] code, logic odd_class, logic wide);
    if (!wide) begin
      return code[2] ? 2'd0 : 2'd1;
    end else if (!odd_class) begin
      return code[2] ? ((code[1:0] == 2'd2) ? 2'd0 : 2'd1) : 2'd2;
    end
    return code[2] ? 2'd0 : ((code[1:0] == 2'd0) ? 2'd1 : 2'd2);
  endfunction

  function automatic logic [2:0] point_index(logic [5:0] code, logic [1:0] subset, logic wide);
    logic [1:0] position_re;
    logic [1:0] position_im;
    logic [3:0] raw;
    logic [3:0] corner;
    position_re = class_position(code[5:3], subset[1], wide);
    position_im = class_position(code[2:0], subset[0], wide);
    if (!wide) begin
      return {1'b0, position_re[0], position_im[0]};
    end
    raw = 4'(3 * position_re) + 4'(position_im);
    corner = (subset[1] ? 4'd6 : 4'd0) + (subset[0] ? 4'd2 : 4'd0);
    return 3'(raw - ((raw > corner) ? 4'd1 : 4'd0));
  endfunction

  logic [3:0] final_margin [4];
  logic [2:0] final_index [4];

  for (genvar newest = 0; newest < 4; newest++) begin : gen_final
    logic [18:0] rounded;
    logic [14:0] shifted;

    assign rounded = 19'(final_second[newest] - final_best[newest]) + (19'd8 << reliability_shift);
    assign shifted = 15'(rounded >> (4 + reliability_shift));
    assign final_margin[newest] = (shifted > 15'd15) ? 4'd15 : shifted[3:0];
    assign final_index[newest] = point_index(final_point[newest], 2'(newest), modulation);
  end

  // lowest metric of the step, ties to the lower state index
  logic [17:0] running_minimum;
  logic [3:0] running_state;
  logic [4:0] minimum_beaten [5];
  logic [17:0] next_minimum;
  logic [3:0] next_state;

  always_comb begin
    logic earlier_wins;
    for (int first = 0; first < 5; first++) begin
      minimum_beaten[first] = '0;
    end
    for (int first = 0; first < 4; first++) begin
      for (int other = 0; other < 4; other++) begin
        if (other > first) begin
          earlier_wins = final_best[first] <= final_best[other];
          minimum_beaten[other][first] = earlier_wins;
          minimum_beaten[first][other] = !earlier_wins;
        end
      end
      // slot 4 holds the minimum of earlier groups, whose state 4c + u has the lower index when c is not above this one
      if (running_state[3:2] <= 2'(first)) begin
        earlier_wins = running_minimum <= final_best[first];
      end else begin
        earlier_wins = running_minimum < final_best[first];
      end
      earlier_wins = earlier_wins && (writeback_group != 2'd0);
      minimum_beaten[first][4] = earlier_wins;
      minimum_beaten[4][first] = !earlier_wins;
    end
    next_minimum = running_minimum;
    next_state = running_state;
    for (int first = 0; first < 4; first++) begin
      if (minimum_beaten[first] == '0) begin
        next_minimum = final_best[first];
        next_state = {2'(first), writeback_group};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running_minimum <= '0;
      running_state <= '0;
    end else if (clear) begin
      running_minimum <= '0;
      running_state <= '0;
    end else if (writeback_valid) begin
      running_minimum <= next_minimum;
      running_state <= next_state;
    end
  end

  assign minimum = running_minimum;
  assign final_state = running_state;

  // state registers and the survivor word of the step
  // a history holds s(k-1) in bits 5:0, s(k-2) in 11:6 and s(k-3) in 17:12, each as its I and Q coordinate codes
  logic [17:0] bank_metric [16];
  logic [17:0] bank_history [16];
  logic [2:0] survivor_point [16];
  logic [1:0] survivor_pred [16];
  logic [3:0] survivor_margin [16];

  for (genvar state = 0; state < 16; state++) begin : gen_state
    localparam int NEWEST = state / 4;
    localparam int OLDER = state % 4;

    logic write;

    assign write = writeback_valid && (writeback_group == 2'(OLDER));

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_metric[state] <= '0;
        bank_history[state] <= '0;
        survivor_point[state] <= '0;
        survivor_pred[state] <= '0;
        survivor_margin[state] <= '0;
      end else if (clear) begin
        bank_metric[state] <= '0;
      end else if (write) begin
        bank_metric[state] <= final_best[NEWEST];
        bank_history[state] <= {final_history[NEWEST], final_point[NEWEST]};
        survivor_point[state] <= final_index[NEWEST];
        survivor_pred[state] <= final_pred[NEWEST];
        survivor_margin[state] <= final_margin[NEWEST];
      end
    end

    assign sv_point[3*state+:3] = survivor_point[state];
    assign sv_pred[2*state+:2] = survivor_pred[state];
    assign sv_margin[4*state+:4] = survivor_margin[state];
  end

  assign state_metric = bank_metric;
  assign state_history = bank_history;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sv_write <= 1'b0;
      sv_address <= '0;
    end else if (clear) begin
      sv_write <= 1'b0;
      sv_address <= '0;
    end else begin
      sv_write <= writeback_valid && (writeback_group == 2'd3);
      if (sv_write) begin
        sv_address <= sv_address + 1'b1;
      end
    end
  end

endmodule
