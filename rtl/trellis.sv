module trellis #(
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

  output logic               busy,
  output logic               sv_write,
  output logic [7:0]         sv_address,
  output logic [47:0]        sv_point,
  output logic [31:0]        sv_pred,
  output logic [63:0]        sv_margin,
  output logic               done,
  output logic [3:0]         final_state
);

  logic clear;
  logic signed [13:0] tap_re [2][4];
  logic signed [13:0] tap_im [2][4];
  logic signed [15:0] tap_triple_re [2][3];
  logic signed [15:0] tap_triple_im [2][3];
  logic signed [16:0] tap_quintuple_re [2][3];
  logic signed [16:0] tap_quintuple_im [2][3];
  logic modulation;
  logic [1:0] reliability_shift;
  logic [28:0] tap_energy;
  logic [30:0] energy_triple;
  logic [33:0] point_energy [LANES][5];
  logic signed [13:0] sample_re [2];
  logic signed [13:0] sample_im [2];
  logic [3:1] tap_enable;
  logic [2:0] issue_slot;
  logic stage7_valid;
  logic [2:0] stage7_slot;

  trellis_control #(
    .LANES (LANES)
  ) u_control (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .start                   (start),
    .start_length            (start_length),
    .start_modulation        (start_modulation),
    .start_reliability_shift (start_reliability_shift),
    .g_re                    (g_re),
    .g_im                    (g_im),
    .energy                  (energy),
    .z_valid                 (z_valid),
    .z0_re                   (z0_re),
    .z0_im                   (z0_im),
    .z1_re                   (z1_re),
    .z1_im                   (z1_im),
    .z_take                  (z_take),
    .sv_write                (sv_write),
    .sv_address              (sv_address),
    .busy                    (busy),
    .done                    (done),
    .clear                   (clear),
    .tap_re                  (tap_re),
    .tap_im                  (tap_im),
    .tap_triple_re           (tap_triple_re),
    .tap_triple_im           (tap_triple_im),
    .tap_quintuple_re        (tap_quintuple_re),
    .tap_quintuple_im        (tap_quintuple_im),
    .modulation              (modulation),
    .reliability_shift       (reliability_shift),
    .tap_energy              (tap_energy),
    .energy_triple           (energy_triple),
    .point_energy            (point_energy),
    .sample_re               (sample_re),
    .sample_im               (sample_im),
    .tap_enable              (tap_enable),
    .issue_slot              (issue_slot),
    .stage7_valid            (stage7_valid),
    .stage7_slot             (stage7_slot)
  );

  logic [17:0] state_metric [16];
  logic [17:0] state_history [16];
  logic [17:0] minimum;
  logic [17:0] candidate [LANES][4];
  logic [5:0] point [LANES][4];
  logic [11:0] history [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [17:0] lane_candidate [4];
    logic [5:0] lane_point [4];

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
      .energy           (tap_energy),
      .energy_triple    (energy_triple),
      .point_energy     (point_energy[lane]),
      .candidate        (lane_candidate),
      .point            (lane_point),
      .history          (history[lane])
    );

    for (genvar subset = 0; subset < 4; subset++) begin : gen_subset
      assign candidate[lane][subset] = lane_candidate[subset];
      assign point[lane][subset] = lane_point[subset];
    end
  end

  acs_state_bank #(
    .LANES (LANES)
  ) u_bank (
    .clk               (clk),
    .reset_n           (reset_n),
    .clear             (clear),
    .modulation        (modulation),
    .reliability_shift (reliability_shift),
    .stage7_valid      (stage7_valid),
    .stage7_slot       (stage7_slot),
    .candidate         (candidate),
    .point             (point),
    .history           (history),
    .state_metric      (state_metric),
    .state_history     (state_history),
    .minimum           (minimum),
    .sv_write          (sv_write),
    .sv_address        (sv_address),
    .sv_point          (sv_point),
    .sv_pred           (sv_pred),
    .sv_margin         (sv_margin),
    .final_state       (final_state)
  );

endmodule
