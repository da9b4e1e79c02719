module lane_compare_tb;

  parameter int LANES = 2;

  localparam int ISSUE_CYCLES = (16 + LANES - 1) / LANES;
  localparam int STEP_CYCLES = ISSUE_CYCLES + 8;

  // a lane reads its step and burst inputs at most six cycles after the issue, and the trellis holds
  // them longer, so only a state whose inputs stay for seven cycles is compared
  localparam int READ_CYCLES = 7;

  // cycles from the issue to the combine, the branch metric register and the outputs
  localparam int COMBINE_DELAY = 1;
  localparam int METRIC_DELAY = 5;
  localparam int OUTPUT_DELAY = 6;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  // lane inputs, shared by every lane as in the trellis
  logic [2:0] issue_slot;
  logic [17:0] state_metric [16];
  logic [17:0] state_history [16];
  logic [17:0] minimum;
  logic [3:1] tap_enable;
  logic signed [13:0] tap_re [2][4];
  logic signed [13:0] tap_im [2][4];
  logic signed [15:0] tap_triple_re [2][3];
  logic signed [15:0] tap_triple_im [2][3];
  logic signed [16:0] tap_quintuple_re [2][3];
  logic signed [16:0] tap_quintuple_im [2][3];
  logic signed [13:0] sample_re [2];
  logic signed [13:0] sample_im [2];
  logic modulation;
  logic [28:0] energy;
  logic [30:0] energy_triple;
  logic [33:0] point_energy [5];

  logic [17:0] candidate [LANES][4];
  logic [5:0] point [LANES][4];
  logic [11:0] history [LANES];
  logic [17:0] expected_candidate [LANES][4];
  logic [5:0] expected_point [LANES][4];
  logic [11:0] expected_history [LANES];
  logic [3:0] clamp [LANES];
  logic [3:0] saturated [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [17:0] lane_candidate [4];
    logic [5:0] lane_point [4];
    logic [17:0] reference_candidate [4];
    logic [5:0] reference_point [4];

    transition_lane #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_lane (
      .clk              (clk),
      .reset_n          (reset_n),
      .issue_slot       (issue_slot),
      .state_metric     (state_metric),
      .state_history    (state_history),
      .minimum          (minimum),
      .tap_enable       (tap_enable),
      .tap_re           (tap_re),
      .tap_im           (tap_im),
      .tap_triple_re    (tap_triple_re),
      .tap_triple_im    (tap_triple_im),
      .tap_quintuple_re (tap_quintuple_re),
      .tap_quintuple_im (tap_quintuple_im),
      .sample_re        (sample_re),
      .sample_im        (sample_im),
      .modulation       (modulation),
      .energy           (energy),
      .energy_triple    (energy_triple),
      .point_energy     (point_energy),
      .candidate        (lane_candidate),
      .point            (lane_point),
      .history          (history[lane])
    );

    reference_transition_lane #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_reference (
      .clk              (clk),
      .reset_n          (reset_n),
      .issue_slot       (issue_slot),
      .state_metric     (state_metric),
      .state_history    (state_history),
      .minimum          (minimum),
      .tap_enable       (tap_enable),
      .tap_re           (tap_re),
      .tap_im           (tap_im),
      .tap_triple_re    (tap_triple_re),
      .tap_triple_im    (tap_triple_im),
      .tap_quintuple_re (tap_quintuple_re),
      .tap_quintuple_im (tap_quintuple_im),
      .sample_re        (sample_re),
      .sample_im        (sample_im),
      .modulation       (modulation),
      .energy           (energy),
      .energy_triple    (energy_triple),
      .point_energy     (point_energy),
      .candidate        (reference_candidate),
      .point            (reference_point),
      .history          (expected_history[lane])
    );

    for (genvar subset = 0; subset < 4; subset++) begin : gen_subset
      assign candidate[lane][subset] = lane_candidate[subset];
      assign point[lane][subset] = lane_point[subset];
      assign expected_candidate[lane][subset] = reference_candidate[subset];
      assign expected_point[lane][subset] = reference_point[subset];
    end

    // coverage is taken from the reference, whose stages stay fixed
    assign clamp[lane] = u_reference.u_combine.clamp;
    assign saturated[lane] = u_reference.stage5_saturated;
  end

  // splitmix64, so that a seed gives the same stimulus on every simulator
  longint unsigned random_state;

  function automatic longint unsigned draw();
    longint unsigned mixed;
    random_state = random_state + 64'h9e3779b97f4a7c15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 64'(limit));
  endfunction

  // value classes, the first four being those of the edge bursts
  localparam int ANY = 0;
  localparam int SMALL = 1;
  localparam int FULL_SCALE = 2;
  localparam int MID_SCALE = 3;
  localparam int NEAR_ZERO = 4;
  localparam int ZERO = 5;

  function automatic logic signed [13:0] draw_value(int class_index);
    case (class_index)
      ANY: return 14'(draw());
      SMALL: return 14'(below(256) - 128);
      FULL_SCALE: return (below(2) == 0) ? 14'(8191 - below(4)) : 14'(-8192 + below(4));
      MID_SCALE: return 14'(below(4096) - 2048);
      NEAR_ZERO: return 14'(below(16) - 8);
      default: return '0;
    endcase
  endfunction

  // a coordinate code with magnitude 1, 3 or 5 and either sign
  function automatic logic [2:0] draw_coordinate();
    return {1'(below(2)), 2'(below(3))};
  endfunction

  // burst: taps, their multiples and the tap-0 energy as the trellis control forms them
  localparam int EDGE_BURST = 2;
  localparam int CHANNEL_BURST = 3;

  int burst_style;
  int burst_steps;
  int sample_class [2][2];

  task automatic new_burst();
    bit noiseless;
    int full_axis;
    int tap_class [2][2][4];
    int tap0_re;
    int tap0_im;
    logic [33:0] energy_wide;

    // styles 0 and 1 give that branch tap 0 near full scale on one axis and full-scale samples, so
    // that a clamped residual can still meet a subset point with a metric below saturation
    burst_style = below(4);
    full_axis = below(2);

    // a noiseless channel burst without interference puts y exactly on the slicer's thresholds
    noiseless = (below(2) == 0);
    for (int branch = 0; branch < 2; branch++) begin
      for (int axis = 0; axis < 2; axis++) begin
        if (burst_style == EDGE_BURST) begin
          sample_class[branch][axis] = below(4);
          for (int tap = 0; tap < 4; tap++) begin
            tap_class[branch][axis][tap] = below(4);
          end
        end else if (burst_style == CHANNEL_BURST) begin
          sample_class[branch][axis] = noiseless ? ZERO : (below(2) == 0) ? SMALL : NEAR_ZERO;
          tap_class[branch][axis][0] = MID_SCALE;
          for (int tap = 1; tap < 4; tap++) begin
            tap_class[branch][axis][tap] = noiseless ? ZERO : (below(4) == 0) ? SMALL : NEAR_ZERO;
          end
        end else if (branch == burst_style) begin
          sample_class[branch][axis] = (below(4) == 0) ? ANY : FULL_SCALE;
          tap_class[branch][axis][0] = (axis == full_axis) ? FULL_SCALE : SMALL;
          for (int tap = 1; tap < 4; tap++) begin
            tap_class[branch][axis][tap] = (below(2) == 0) ? SMALL : MID_SCALE;
          end
        end else begin
          sample_class[branch][axis] = NEAR_ZERO;
          for (int tap = 0; tap < 4; tap++) begin
            tap_class[branch][axis][tap] = NEAR_ZERO;
          end
        end
      end
    end

    energy_wide = '0;
    for (int branch = 0; branch < 2; branch++) begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_re[branch][tap] = draw_value(tap_class[branch][0][tap]);
        tap_im[branch][tap] = draw_value(tap_class[branch][1][tap]);
      end
      for (int tap = 0; tap < 3; tap++) begin
        tap_triple_re[branch][tap] = 16'(tap_re[branch][tap+1]) * 16'sd3;
        tap_triple_im[branch][tap] = 16'(tap_im[branch][tap+1]) * 16'sd3;
        tap_quintuple_re[branch][tap] = 17'(tap_re[branch][tap+1]) * 17'sd5;
        tap_quintuple_im[branch][tap] = 17'(tap_im[branch][tap+1]) * 17'sd5;
      end
      tap0_re = tap_re[branch][0];
      tap0_im = tap_im[branch][0];
      energy_wide += 34'(tap0_re * tap0_re + tap0_im * tap0_im);
    end

    energy = 29'(energy_wide);
    energy_triple = 31'(energy_wide * 3);
    point_energy[0] = energy_wide * 2 + 2;
    point_energy[1] = energy_wide * 10 + 2;
    point_energy[2] = energy_wide * 18 + 2;
    point_energy[3] = energy_wide * 26 + 2;
    point_energy[4] = energy_wide * 34 + 2;
    modulation = 1'(below(2));
    burst_steps = 1 + below(8);
  endtask

  function automatic logic signed [13:0] saturate(int value);
    if (value > 8191) begin
      return 14'sh1fff;
    end
    if (value < -8192) begin
      return -14'sh2000;
    end
    return 14'(value);
  endfunction

  // step: whitened sample, tap enables and the previous step's minimum
  int step_left;

  task automatic new_step();
    int levels;
    int point_re;
    int point_im;
    int product_re;
    int product_im;
    int enables;

    if (burst_steps == 0) begin
      new_burst();
    end
    burst_steps--;

    // a channel burst's sample is tap 0 times a constellation point plus noise
    levels = modulation ? 6 : 4;
    point_re = 2 * below(levels) - levels + 1;
    point_im = 2 * below(levels) - levels + 1;
    for (int branch = 0; branch < 2; branch++) begin
      sample_re[branch] = draw_value(sample_class[branch][0]);
      sample_im[branch] = draw_value(sample_class[branch][1]);
      if (burst_style == CHANNEL_BURST) begin
        product_re = tap_re[branch][0] * point_re - tap_im[branch][0] * point_im;
        product_im = tap_re[branch][0] * point_im + tap_im[branch][0] * point_re;
        sample_re[branch] = saturate(product_re + sample_re[branch]);
        sample_im[branch] = saturate(product_im + sample_im[branch]);
      end
    end

    // enables as in a burst's steps: none, tap 1, taps 1 to 2, then all three
    enables = below(8);
    tap_enable = (enables > 3) ? 3'b111 : 3'((1 << enables) - 1);

    case (below(3))
      0: minimum = '0;
      1: minimum = 18'(below(1 << 12));
      default: minimum = 18'(draw());
    endcase
    step_left = STEP_CYCLES;
  endtask

  // issue: a slot and a state bank whose metrics lie at or above the minimum
  task automatic new_issue();
    issue_slot = 3'(below(ISSUE_CYCLES));
    for (int state = 0; state < 16; state++) begin
      if (below(2) == 0) begin
        state_metric[state] = 18'(int'(minimum) + below(1 << 14));
        if (state_metric[state] < minimum) begin
          state_metric[state] = '1;
        end
      end else begin
        state_metric[state] = 18'(int'(minimum) + below((1 << 18) - int'(minimum)));
      end
      state_history[state] = {draw_coordinate(), draw_coordinate(), draw_coordinate(),
                              draw_coordinate(), draw_coordinate(), draw_coordinate()};
    end
  endtask

  // per issue, kept until its outputs appear
  localparam int KEPT = 16;

  bit issue_compared [KEPT];
  bit issue_clamped [LANES][KEPT];
  bit issue_unsaturated [LANES][KEPT];

  function automatic int entry(longint issue, int delay);
    return int'((issue + KEPT - delay) % KEPT);
  endfunction

  longint compared [LANES];
  longint unsaturated [LANES];
  longint clamped [LANES];
  longint clamped_unsaturated [LANES];
  longint mismatches [LANES];

  task automatic compare(int lane, longint issue);
    bit same;
    same = (history[lane] === expected_history[lane]);
    for (int subset = 0; subset < 4; subset++) begin
      same &= (candidate[lane][subset] === expected_candidate[lane][subset]);
      same &= (point[lane][subset] === expected_point[lane][subset]);
    end
    compared[lane]++;
    if (!same) begin
      mismatches[lane]++;
      if (mismatches[lane] <= 5) begin
        $write("FAIL LANES %0d lane %0d issue %0d: candidates %h %h %h %h points %h %h %h %h history %h",
               LANES, lane, issue, candidate[lane][0], candidate[lane][1], candidate[lane][2],
               candidate[lane][3], point[lane][0], point[lane][1], point[lane][2], point[lane][3],
               history[lane]);
        $display(", expected %h %h %h %h %h %h %h %h %h", expected_candidate[lane][0],
                 expected_candidate[lane][1], expected_candidate[lane][2], expected_candidate[lane][3],
                 expected_point[lane][0], expected_point[lane][1], expected_point[lane][2],
                 expected_point[lane][3], expected_history[lane]);
      end
    end
  endtask

  initial begin
    longint unsigned seed;
    longint cycles;
    bit failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    random_state = seed;
    for (int lane = 0; lane < LANES; lane++) begin
      compared[lane] = 0;
      unsaturated[lane] = 0;
      clamped[lane] = 0;
      clamped_unsaturated[lane] = 0;
      mismatches[lane] = 0;
    end

    burst_steps = 0;
    new_step();
    new_issue();
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // issue n is applied before clock edge n, so its outputs stand after edge n + 6
    for (longint issue = 0; issue < cycles; issue++) begin
      if (step_left == 0) begin
        new_step();
      end
      new_issue();
      issue_compared[entry(issue, 0)] = (step_left >= READ_CYCLES);
      step_left--;

      @(negedge clk);

      for (int lane = 0; lane < LANES; lane++) begin
        issue_clamped[lane][entry(issue, COMBINE_DELAY)] = (clamp[lane] != '0);
        issue_unsaturated[lane][entry(issue, METRIC_DELAY)] = (saturated[lane] != '1);
        if (issue >= OUTPUT_DELAY && issue_compared[entry(issue, OUTPUT_DELAY)]) begin
          compare(lane, issue - OUTPUT_DELAY);
          if (issue_unsaturated[lane][entry(issue, OUTPUT_DELAY)]) begin
            unsaturated[lane]++;
          end
          if (issue_clamped[lane][entry(issue, OUTPUT_DELAY)]) begin
            clamped[lane]++;
            if (issue_unsaturated[lane][entry(issue, OUTPUT_DELAY)]) begin
              clamped_unsaturated[lane]++;
            end
          end
        end
      end
    end

    failed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      $write("LANES %0d lane %0d: seed %0d, %0d cycles, %0d states compared, %0d below saturation, ",
             LANES, lane, seed, cycles, compared[lane], unsaturated[lane]);
      $display("%0d clamped, %0d clamped below saturation, %0d mismatches", clamped[lane],
               clamped_unsaturated[lane], mismatches[lane]);
      if (unsaturated[lane] == 0) begin
        $display("FAIL LANES %0d lane %0d: no metric below saturation", LANES, lane);
      end
      if (clamped[lane] == 0) begin
        $display("FAIL LANES %0d lane %0d: no clamped residual", LANES, lane);
      end
      if (clamped_unsaturated[lane] == 0) begin
        $display("FAIL LANES %0d lane %0d: no clamped residual with a metric below saturation", LANES, lane);
      end
      if (mismatches[lane] != 0 || unsaturated[lane] == 0 || clamped[lane] == 0
          || clamped_unsaturated[lane] == 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $fatal(1, "lane comparison failed");
    end
    $finish;
  end

endmodule
