module silverbell_eq #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic [47:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the flow
  assign scan_out = 8'd0;

  // core reset and clocks
  logic port_clear;
  logic core_reset_n;
  logic trellis_clk;
  logic estimator_clk;
  logic traceback_clk;
  logic trellis_clock_enable;
  logic estimator_clock_enable;
  logic traceback_clock_enable;

  reset_sync u_reset_sync (
    .clk         (core_clk),
    .raw_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .port_clear  (port_clear),
    .reset_n     (core_reset_n)
  );

  clock_gate u_gate_trellis (
    .clk         (core_clk),
    .enable      (trellis_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (trellis_clk)
  );

  clock_gate u_gate_estimator (
    .clk         (core_clk),
    .enable      (estimator_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (estimator_clk)
  );

  clock_gate u_gate_traceback (
    .clk         (core_clk),
    .enable      (traceback_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (traceback_clk)
  );

  // configuration
  logic        write_settings;
  logic        register_enable;
  logic [1:0]  register_reliability_shift;
  logic [7:0]  register_noise_floor;
  logic        settings_pending;
  logic        core_loaded;
  logic [15:0] bursts_decoded;
  logic [15:0] bursts_dropped;
  logic [15:0] bursts_truncated;
  logic        settings_loaded;
  logic        settings_enable;
  logic [1:0]  settings_reliability_shift;
  logic [7:0]  settings_noise_floor;
  logic        decoded_pulse;
  logic        dropped_pulse;
  logic        truncated_pulse;

  ahb_config #(.LANES(LANES)) u_ahb_config (
    .fabric_clk        (fabric_clk),
    .fabric_reset_n    (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .write_settings    (write_settings),
    .enable            (register_enable),
    .reliability_shift (register_reliability_shift),
    .noise_floor       (register_noise_floor),
    .settings_pending  (settings_pending),
    .core_loaded       (core_loaded),
    .bursts_decoded    (bursts_decoded),
    .bursts_dropped    (bursts_dropped),
    .bursts_truncated  (bursts_truncated)
  );

  settings_link u_settings_link (
    .fabric_clk                 (fabric_clk),
    .fabric_reset_n             (fabric_rst_n),
    .write_settings             (write_settings),
    .enable                     (register_enable),
    .reliability_shift          (register_reliability_shift),
    .noise_floor                (register_noise_floor),
    .transfer_pending           (settings_pending),
    .core_clk                   (core_clk),
    .core_reset_n               (core_reset_n),
    .settings_loaded            (settings_loaded),
    .settings_enable            (settings_enable),
    .settings_reliability_shift (settings_reliability_shift),
    .settings_noise_floor       (settings_noise_floor)
  );

  status_link u_status_link (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .decoded_pulse    (decoded_pulse),
    .dropped_pulse    (dropped_pulse),
    .truncated_pulse  (truncated_pulse),
    .settings_loaded  (settings_loaded),
    .fabric_clk       (fabric_clk),
    .fabric_reset_n   (fabric_rst_n),
    .bursts_decoded   (bursts_decoded),
    .bursts_dropped   (bursts_dropped),
    .bursts_truncated (bursts_truncated),
    .core_loaded      (core_loaded)
  );

  // input buffers
  logic [1:0]  buffer_free;
  logic        burst_stored;
  logic        burst_buffer;
  logic [7:0]  burst_length;
  logic [2:0]  burst_code;
  logic        burst_modulation;
  logic        burst_truncated;
  logic [1:0]  burst_reliability_shift;
  logic [7:0]  burst_noise_floor;
  logic [4:0]  burst_number;
  logic        est_read;
  logic        est_buffer;
  logic [7:0]  est_address;
  logic [47:0] est_data;
  logic        fe_read;
  logic        fe_buffer;
  logic [7:0]  fe_address;
  logic [47:0] fe_data;

  input_buffer u_input_buffer (
    .clk                        (core_clk),
    .reset_n                    (core_reset_n),
    .port_clear                 (port_clear),
    .s_axis_tdata               (s_axis_tdata),
    .s_axis_tuser               (s_axis_tuser),
    .s_axis_tvalid              (s_axis_tvalid),
    .s_axis_tlast               (s_axis_tlast),
    .s_axis_tready              (s_axis_tready),
    .settings_loaded            (settings_loaded),
    .settings_enable            (settings_enable),
    .settings_reliability_shift (settings_reliability_shift),
    .settings_noise_floor       (settings_noise_floor),
    .buffer_free                (buffer_free),
    .burst_stored               (burst_stored),
    .burst_buffer               (burst_buffer),
    .burst_length               (burst_length),
    .burst_code                 (burst_code),
    .burst_modulation           (burst_modulation),
    .burst_truncated            (burst_truncated),
    .burst_reliability_shift    (burst_reliability_shift),
    .burst_noise_floor          (burst_noise_floor),
    .burst_number               (burst_number),
    .dropped_pulse              (dropped_pulse),
    .truncated_pulse            (truncated_pulse),
    .est_read                   (est_read),
    .est_buffer                 (est_buffer),
    .est_address                (est_address),
    .est_data                   (est_data),
    .fe_read                    (fe_read),
    .fe_buffer                  (fe_buffer),
    .fe_address                 (fe_address),
    .fe_data                    (fe_data)
  );

  // scheduling
  logic        estimator_start;
  logic        estimator_buffer;
  logic [2:0]  estimator_code;
  logic [7:0]  estimator_noise_floor;
  logic        estimator_done;
  logic        estimator_busy;
  logic        trellis_start;
  logic        trellis_buffer;
  logic [7:0]  trellis_length;
  logic        trellis_modulation;
  logic [1:0]  trellis_reliability_shift;
  logic        write_bank;
  logic        trellis_done;
  logic        trellis_busy;
  logic [3:0]  trellis_final_state;
  logic        traceback_start;
  logic        traceback_bank;
  logic [7:0]  traceback_length;
  logic [3:0]  traceback_final_state;
  logic        traceback_modulation;
  logic        traceback_truncated;
  logic [4:0]  traceback_burst_number;
  logic        traceback_busy;

  burst_scheduler u_scheduler (
    .clk                       (core_clk),
    .reset_n                   (core_reset_n),
    .burst_stored              (burst_stored),
    .burst_buffer              (burst_buffer),
    .burst_length              (burst_length),
    .burst_code                (burst_code),
    .burst_modulation          (burst_modulation),
    .burst_truncated           (burst_truncated),
    .burst_reliability_shift   (burst_reliability_shift),
    .burst_noise_floor         (burst_noise_floor),
    .burst_number              (burst_number),
    .buffer_free               (buffer_free),
    .estimator_start           (estimator_start),
    .estimator_buffer          (estimator_buffer),
    .estimator_code            (estimator_code),
    .estimator_noise_floor     (estimator_noise_floor),
    .estimator_done            (estimator_done),
    .estimator_busy            (estimator_busy),
    .trellis_start             (trellis_start),
    .trellis_buffer            (trellis_buffer),
    .trellis_length            (trellis_length),
    .trellis_modulation        (trellis_modulation),
    .trellis_reliability_shift (trellis_reliability_shift),
    .write_bank                (write_bank),
    .trellis_done              (trellis_done),
    .trellis_busy              (trellis_busy),
    .trellis_final_state       (trellis_final_state),
    .traceback_start           (traceback_start),
    .traceback_bank            (traceback_bank),
    .traceback_length          (traceback_length),
    .traceback_final_state     (traceback_final_state),
    .traceback_modulation      (traceback_modulation),
    .traceback_truncated       (traceback_truncated),
    .traceback_burst_number    (traceback_burst_number),
    .traceback_done            (decoded_pulse),
    .traceback_busy            (traceback_busy),
    .trellis_clock_enable      (trellis_clock_enable),
    .estimator_clock_enable    (estimator_clock_enable),
    .traceback_clock_enable    (traceback_clock_enable)
  );

  // burst estimator
  logic        [20:0] w00 [2];
  logic        [20:0] w11 [2];
  logic signed [21:0] w10_re [2];
  logic signed [21:0] w10_im [2];
  logic signed [13:0] g_re [2][2][4];
  logic signed [13:0] g_im [2][2][4];
  logic        [28:0] energy [2];

  burst_estimator u_estimator (
    .clk               (estimator_clk),
    .reset_n           (core_reset_n),
    .start             (estimator_start),
    .start_buffer      (estimator_buffer),
    .start_code        (estimator_code),
    .start_noise_floor (estimator_noise_floor),
    .est_data          (est_data),
    .est_read          (est_read),
    .est_buffer        (est_buffer),
    .est_address       (est_address),
    .done              (estimator_done),
    .busy              (estimator_busy),
    .w00               (w00),
    .w11               (w11),
    .w10_re            (w10_re),
    .w10_im            (w10_im),
    .g_re              (g_re),
    .g_im              (g_im),
    .energy            (energy)
  );

  // parameter set of the burst in the trellis
  logic        [20:0] decode_w00;
  logic        [20:0] decode_w11;
  logic signed [21:0] decode_w10_re;
  logic signed [21:0] decode_w10_im;
  logic signed [13:0] decode_g_re [2][4];
  logic signed [13:0] decode_g_im [2][4];
  logic        [28:0] decode_energy;

  assign decode_w00 = w00[trellis_buffer];
  assign decode_w11 = w11[trellis_buffer];
  assign decode_w10_re = w10_re[trellis_buffer];
  assign decode_w10_im = w10_im[trellis_buffer];
  assign decode_g_re = g_re[trellis_buffer];
  assign decode_g_im = g_im[trellis_buffer];
  assign decode_energy = energy[trellis_buffer];

  // front end and trellis
  logic               z_valid;
  logic               z_take;
  logic signed [13:0] z0_re;
  logic signed [13:0] z0_im;
  logic signed [13:0] z1_re;
  logic signed [13:0] z1_im;
  logic               sv_write;
  logic [7:0]         sv_address;
  logic [47:0]        sv_point;
  logic [31:0]        sv_pred;
  logic [63:0]        sv_margin;

  front_end u_front_end (
    .clk          (trellis_clk),
    .reset_n      (core_reset_n),
    .start        (trellis_start),
    .start_buffer (trellis_buffer),
    .start_length (trellis_length),
    .w00          (decode_w00),
    .w11          (decode_w11),
    .w10_re       (decode_w10_re),
    .w10_im       (decode_w10_im),
    .fe_data      (fe_data),
    .fe_read      (fe_read),
    .fe_buffer    (fe_buffer),
    .fe_address   (fe_address),
    .z_valid      (z_valid),
    .z0_re        (z0_re),
    .z0_im        (z0_im),
    .z1_re        (z1_re),
    .z1_im        (z1_im),
    .z_take       (z_take)
  );

  trellis #(.LANES(LANES)) u_trellis (
    .clk                     (trellis_clk),
    .reset_n                 (core_reset_n),
    .start                   (trellis_start),
    .start_length            (trellis_length),
    .start_modulation        (trellis_modulation),
    .start_reliability_shift (trellis_reliability_shift),
    .g_re                    (decode_g_re),
    .g_im                    (decode_g_im),
    .energy                  (decode_energy),
    .z_valid                 (z_valid),
    .z0_re                   (z0_re),
    .z0_im                   (z0_im),
    .z1_re                   (z1_re),
    .z1_im                   (z1_im),
    .z_take                  (z_take),
    .busy                    (trellis_busy),
    .sv_write                (sv_write),
    .sv_address              (sv_address),
    .sv_point                (sv_point),
    .sv_pred                 (sv_pred),
    .sv_margin               (sv_margin),
    .done                    (trellis_done),
    .final_state             (trellis_final_state)
  );

  // survivor store and traceback
  logic        tb_read;
  logic        tb_bank;
  logic [7:0]  tb_address;
  logic [47:0] tb_point;
  logic [31:0] tb_pred;
  logic [63:0] tb_margin;

  survivor_store u_survivor_store (
    .clk        (core_clk),
    .read_clk   (traceback_clk),
    .reset_n    (core_reset_n),
    .write_bank (write_bank),
    .sv_write   (sv_write),
    .sv_address (sv_address),
    .sv_point   (sv_point),
    .sv_pred    (sv_pred),
    .sv_margin  (sv_margin),
    .tb_read    (tb_read),
    .tb_bank    (tb_bank),
    .tb_address (tb_address),
    .tb_point   (tb_point),
    .tb_pred    (tb_pred),
    .tb_margin  (tb_margin)
  );

  traceback u_traceback (
    .clk                (traceback_clk),
    .reset_n            (core_reset_n),
    .port_clear         (port_clear),
    .start              (traceback_start),
    .start_bank         (traceback_bank),
    .start_length       (traceback_length),
    .start_final_state  (traceback_final_state),
    .start_modulation   (traceback_modulation),
    .start_truncated    (traceback_truncated),
    .start_burst_number (traceback_burst_number),
    .tb_read            (tb_read),
    .tb_bank            (tb_bank),
    .tb_address         (tb_address),
    .tb_point           (tb_point),
    .tb_pred            (tb_pred),
    .tb_margin          (tb_margin),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .busy               (traceback_busy),
    .done               (decoded_pulse)
  );

endmodule
