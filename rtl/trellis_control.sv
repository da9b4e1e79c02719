module trellis_control #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               start,
  input  logic [7:0]         start_length,
  input  logic               start_modulation,
  input  logic [1:0]         start_reliability_shift,
  input  logic signed [13:0] g_re [2][4],
  input  logic signed [13:0] g_im [2][4],
  input  logic [28:0]        energy,

  input  logic               z_valid,
  input  logic signed [13:0] z0_re,
  input  logic signed [13:0] z0_im,
  input  logic signed [13:0] z1_re,
  input  logic signed [13:0] z1_im,
  output logic               z_take,

  input  logic               sv_write,
  input  logic [7:0]         sv_address,

  output logic               busy,
  output logic               done,
  output logic               clear,

  output logic signed [13:0] tap_re [2][4],
  output logic signed [13:0] tap_im [2][4],
  output logic signed [15:0] tap_triple_re [2][3],
  output logic signed [15:0] tap_triple_im [2][3],
  output logic signed [16:0] tap_quintuple_re [2][3],
  output logic signed [16:0] tap_quintuple_im [2][3],
  output logic               modulation,
  output logic [1:0]         reliability_shift,
  output logic [28:0]        tap_energy,
  output logic [30:0]        energy_triple,
  output logic [33:0]        point_energy [LANES][5],

  output logic signed [13:0] sample_re [2],
  output logic signed [13:0] sample_im [2],
  output logic [3:1]         tap_enable,

  output logic [2:0]         issue_slot,
  output logic               stage7_valid,
  output logic [2:0]         stage7_slot
);

  localparam int ISSUE_CYCLES = (16 + LANES - 1) / LANES;
  localparam int STEP_CYCLES = ISSUE_CYCLES + 8;

  assign clear = start;

  // burst parameters
  logic [7:0] length;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      length <= '0;
      modulation <= 1'b0;
      reliability_shift <= '0;
      for (int branch = 0; branch < 2; branch++) begin
        for (int tap = 0; tap < 4; tap++) begin
          tap_re[branch][tap] <= '0;
          tap_im[branch][tap] <= '0;
        end
      end
      tap_energy <= '0;
    end else if (start) begin
      length <= start_length;
      modulation <= start_modulation;
      reliability_shift <= start_reliability_shift;
      for (int branch = 0; branch < 2; branch++) begin
        for (int tap = 0; tap < 4; tap++) begin
          tap_re[branch][tap] <= g_re[branch][tap];
          tap_im[branch][tap] <= g_im[branch][tap];
        end
      end
      tap_energy <= energy;
    end
  end

  // taps 1 to 3 times 3 and 5, shared by the interference rows of every lane
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int branch = 0; branch < 2; branch++) begin
        for (int tap = 0; tap < 3; tap++) begin
          tap_triple_re[branch][tap] <= '0;
          tap_triple_im[branch][tap] <= '0;
          tap_quintuple_re[branch][tap] <= '0;
          tap_quintuple_im[branch][tap] <= '0;
        end
      end
    end else begin
      for (int branch = 0; branch < 2; branch++) begin
        for (int tap = 0; tap < 3; tap++) begin
          tap_triple_re[branch][tap] <= 16'(tap_re[branch][tap+1]) + (16'(tap_re[branch][tap+1]) <<< 1);
          tap_triple_im[branch][tap] <= 16'(tap_im[branch][tap+1]) + (16'(tap_im[branch][tap+1]) <<< 1);
          tap_quintuple_re[branch][tap] <= 17'(tap_re[branch][tap+1]) + (17'(tap_re[branch][tap+1]) <<< 2);
          tap_quintuple_im[branch][tap] <= 17'(tap_im[branch][tap+1]) + (17'(tap_im[branch][tap+1]) <<< 2);
        end
      end
    end
  end

  // E times 3, and E times the point energies 2, 10, 18, 26 and 34 plus the rounding half of a metric.
  // Each lane gets its own copy of the point energies, equal in every cycle, so that the lane's metric
  // selection reads registers placed in its own stage columns: with one copy shared by two lanes, lane 0's
  // selection sat beside the copy in lane 1's rows and its worst path ran about 1,400 um of wire in one
  // cycle (run T, setup at slow -0.401 ns). Synthesis keeps the copies apart (keep_registers in the
  // flow's settings).
  logic [33:0] energy_wide;
  logic [33:0] point_energy_next [5];

  assign energy_wide = 34'(tap_energy);
  assign point_energy_next[0] = (energy_wide << 1) + 34'd2;
  assign point_energy_next[1] = (energy_wide << 3) + (energy_wide << 1) + 34'd2;
  assign point_energy_next[2] = (energy_wide << 4) + (energy_wide << 1) + 34'd2;
  assign point_energy_next[3] = (energy_wide << 4) + (energy_wide << 3) + (energy_wide << 1) + 34'd2;
  assign point_energy_next[4] = (energy_wide << 5) + (energy_wide << 1) + 34'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      energy_triple <= '0;
    end else begin
      energy_triple <= 31'(energy_wide + (energy_wide << 1));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_point_energy
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        for (int index = 0; index < 5; index++) begin
          point_energy[lane][index] <= '0;
        end
      end else begin
        point_energy[lane] <= point_energy_next;
      end
    end
  end

  // step sequencing
  logic [7:0] steps_launched;
  logic step_active;
  logic [4:0] step_cycle;
  logic issue_valid;
  logic launch;

  assign launch = busy && !start && z_valid && (steps_launched != length)
                && (!step_active || (step_cycle == 5'(STEP_CYCLES - 1)));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_launched <= '0;
      step_active <= 1'b0;
      step_cycle <= '0;
      issue_valid <= 1'b0;
      issue_slot <= '0;
      z_take <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      steps_launched <= '0;
      step_active <= 1'b0;
      step_cycle <= '0;
      issue_valid <= 1'b0;
      issue_slot <= '0;
      z_take <= 1'b0;
    end else begin
      z_take <= launch;

      if (launch) begin
        steps_launched <= steps_launched + 1'b1;
        step_active <= 1'b1;
        step_cycle <= '0;
        issue_valid <= 1'b1;
        issue_slot <= '0;
      end else begin
        if (step_active) begin
          step_cycle <= step_cycle + 1'b1;
          step_active <= step_cycle != 5'(STEP_CYCLES - 1);
        end
        if (issue_valid) begin
          issue_valid <= issue_slot != 3'(ISSUE_CYCLES - 1);
          if (issue_slot != 3'(ISSUE_CYCLES - 1)) begin
            issue_slot <= issue_slot + 1'b1;
          end
        end
      end

      // busy stays high while done is asserted, so a gated clock still clears done
      if (done) begin
        busy <= 1'b0;
        done <= 1'b0;
      end else if (busy && sv_write && (sv_address == length - 1'b1)) begin
        done <= 1'b1;
      end
    end
  end

  // whitened sample and tap enables of the step
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int branch = 0; branch < 2; branch++) begin
        sample_re[branch] <= '0;
        sample_im[branch] <= '0;
      end
      tap_enable <= '0;
    end else if (launch) begin
      sample_re[0] <= z0_re;
      sample_im[0] <= z0_im;
      sample_re[1] <= z1_re;
      sample_im[1] <= z1_im;
      tap_enable <= {steps_launched >= 8'd3, steps_launched >= 8'd2, steps_launched != 8'd0};
    end
  end

  // issue slot carried to the add-compare-select stage
  logic [7:1] stage_valid;
  logic [2:0] stage_slot [7:1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      for (int stage = 1; stage < 8; stage++) begin
        stage_slot[stage] <= '0;
      end
    end else if (start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], issue_valid};
      stage_slot[1] <= issue_slot;
      for (int stage = 2; stage < 8; stage++) begin
        stage_slot[stage] <= stage_slot[stage-1];
      end
    end
  end

  assign stage7_valid = stage_valid[7];
  assign stage7_slot = stage_slot[7];

endmodule
