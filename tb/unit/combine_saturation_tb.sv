module combine_saturation_tb;

  localparam int WIDTH = 19;
  localparam longint VALUES = longint'(1) << WIDTH;

  logic [WIDTH-1:0] residual_re [2];
  logic [WIDTH-1:0] residual_im [2];
  logic signed [13:0] tap_re [2];
  logic signed [13:0] tap_im [2];
  logic [29:0] combined_re [3];
  logic [29:0] combined_im [3];
  logic [28:0] energy [3];

  residual_combine #(
    .WIDTH (WIDTH)
  ) dut (
    .residual_re (residual_re),
    .residual_im (residual_im),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .combined_re (combined_re),
    .combined_im (combined_im),
    .energy      (energy)
  );

  // the lane residual saturates once to 14 signed bits
  function automatic longint saturate(logic [WIDTH-1:0] value);
    longint full;
    full = longint'($signed(value));
    if (full > 8191) begin
      return 8191;
    end
    if (full < -8192) begin
      return -8192;
    end
    return full;
  endfunction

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

  // taps: any, full scale of either sign, or small
  function automatic logic signed [13:0] draw_tap();
    case (below(4))
      0: return 14'sh1fff;
      1: return -14'sh2000;
      2: return 14'(below(256) - 128);
      default: return 14'(draw());
    endcase
  endfunction

  // other components: in range, at either limit, one past it, or anywhere in 19 bits
  function automatic logic [WIDTH-1:0] draw_component();
    case (below(6))
      0: return WIDTH'(8191 + below(2));
      1: return WIDTH'(-8193 + below(2));
      2: return WIDTH'(below(16384) - 8192);
      default: return WIDTH'(draw());
    endcase
  endfunction

  initial begin
    longint unsigned seed;
    logic [WIDTH-1:0] component [4];
    longint multiplicand [4];
    longint value [4];
    longint expected_re;
    longint expected_im;
    longint expected_energy;
    logic [29:0] sum_re;
    logic [29:0] sum_im;
    logic [28:0] sum_energy;
    longint checks;
    longint clamped;
    longint mismatches;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    checks = 0;
    clamped = 0;
    mismatches = 0;

    // pass 0 isolates the swept component behind unit taps, pass 1 mixes it with random taps and
    // components
    for (int swept = 0; swept < 4; swept++) begin
      for (longint code = 0; code < VALUES; code++) begin
        for (int pass = 0; pass < 2; pass++) begin
          for (int index = 0; index < 4; index++) begin
            component[index] = (pass == 0) ? '0 : draw_component();
            multiplicand[index] = (pass == 0) ? 1 : longint'(draw_tap());
          end
          component[swept] = WIDTH'(code);

          residual_re[0] = component[0];
          residual_im[0] = component[1];
          residual_re[1] = component[2];
          residual_im[1] = component[3];
          tap_re[0] = 14'(multiplicand[0]);
          tap_im[0] = 14'(multiplicand[1]);
          tap_re[1] = 14'(multiplicand[2]);
          tap_im[1] = 14'(multiplicand[3]);

          // y = sum of conj(G) e', R = sum of |e'|^2
          for (int index = 0; index < 4; index++) begin
            value[index] = saturate(component[index]);
          end
          expected_re = multiplicand[0] * value[0] + multiplicand[1] * value[1]
                      + multiplicand[2] * value[2] + multiplicand[3] * value[3];
          expected_im = multiplicand[0] * value[1] - multiplicand[1] * value[0]
                      + multiplicand[2] * value[3] - multiplicand[3] * value[2];
          expected_energy = value[0] * value[0] + value[1] * value[1]
                          + value[2] * value[2] + value[3] * value[3];

          #1;

          // the exact sums fit 30 and 29 bits, so the rows may wrap and still compare exactly
          sum_re = combined_re[0] + combined_re[1] + combined_re[2];
          sum_im = combined_im[0] + combined_im[1] + combined_im[2];
          sum_energy = energy[0] + energy[1] + energy[2];
          checks++;
          if (value[swept] != longint'($signed(component[swept]))) begin
            clamped++;
          end
          if (sum_re !== 30'(expected_re) || sum_im !== 30'(expected_im)
              || sum_energy !== 29'(expected_energy)) begin
            mismatches++;
            if (mismatches <= 5) begin
              $display("FAIL component %0d at %0d, pass %0d: combine %0d %0d energy %0d, expected %0d %0d %0d",
                       swept, $signed(component[swept]), pass, $signed(sum_re), $signed(sum_im), sum_energy,
                       expected_re, expected_im, expected_energy);
            end
          end
        end
      end
    end

    if (checks != 8 * VALUES || clamped != 8 * (VALUES - 16384)) begin
      $display("FAIL %0d checks and %0d clamped, expected %0d and %0d", checks, clamped, 8 * VALUES,
               8 * (VALUES - 16384));
    end
    $display("residual combine: seed %0d, %0d checks, %0d clamped, %0d mismatches", seed, checks, clamped,
             mismatches);
    if (mismatches != 0 || checks != 8 * VALUES || clamped != 8 * (VALUES - 16384)) begin
      $fatal(1, "residual combine check failed");
    end
    $finish;
  end

endmodule
