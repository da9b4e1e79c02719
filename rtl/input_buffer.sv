module input_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_clear,

  input  logic [47:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        settings_loaded,
  input  logic        settings_enable,
  input  logic [1:0]  settings_reliability_shift,
  input  logic [7:0]  settings_noise_floor,
  input  logic [1:0]  buffer_free,

  output logic        burst_stored,
  output logic        burst_buffer,
  output logic [7:0]  burst_length,
  output logic [2:0]  burst_code,
  output logic        burst_modulation,
  output logic        burst_truncated,
  output logic [1:0]  burst_reliability_shift,
  output logic [7:0]  burst_noise_floor,
  output logic [4:0]  burst_number,
  output logic        dropped_pulse,
  output logic        truncated_pulse,

  input  logic        est_read,
  input  logic        est_buffer,
  input  logic [7:0]  est_address,
  output logic [47:0] est_data,

  input  logic        fe_read,
  input  logic        fe_buffer,
  input  logic [7:0]  fe_address,
  output logic [47:0] fe_data
);

  localparam logic [7:0] MAX_SAMPLES = 8'd160;
  localparam logic [7:0] LAST_DROPPED_INDEX = 8'd85;

  // stream port
  logic       accept;
  logic       in_burst;
  logic       in_burst_next;
  logic       discard_pending;
  logic       discard_next;
  logic       fill_buffer;
  logic       fill_buffer_next;
  logic [7:0] next_index;
  logic [7:0] index_now;
  logic       burst_kept;
  logic       start_allowed;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign index_now = in_burst ? next_index : 8'd0;
  assign burst_kept = ~discard_pending & (index_now > LAST_DROPPED_INDEX);
  assign in_burst_next = accept ? ~s_axis_tlast : in_burst;
  assign discard_next = discard_pending & ~(accept & s_axis_tlast);
  assign fill_buffer_next = fill_buffer ^ (accept & s_axis_tlast & burst_kept);
  assign start_allowed = settings_loaded & settings_enable & (discard_next | buffer_free[fill_buffer_next]);

  // the beats up to the first TLAST after a reset may be the tail of a burst, so they are discarded
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
      in_burst <= 1'b0;
      discard_pending <= 1'b1;
      fill_buffer <= 1'b0;
      next_index <= '0;
    end else begin
      s_axis_tready <= ~port_clear & (in_burst_next | start_allowed);
      in_burst <= in_burst_next;
      discard_pending <= discard_next;
      fill_buffer <= fill_buffer_next;
      if (accept) begin
        next_index <= (index_now == MAX_SAMPLES) ? MAX_SAMPLES : index_now + 8'd1;
      end
    end
  end

  // beat capture
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [7:0]  beat_index;
  logic        beat_buffer;
  logic [3:0]  beat_user;
  logic [47:0] beat_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_index <= '0;
      beat_buffer <= 1'b0;
      beat_user <= '0;
      beat_word <= '0;
    end else begin
      beat_valid <= accept & ~discard_pending;
      beat_first <= ~in_burst;
      beat_last <= s_axis_tlast;
      beat_index <= index_now;
      beat_buffer <= fill_buffer;
      beat_user <= s_axis_tuser;
      beat_word <= s_axis_tdata;
    end
  end

  // burst bookkeeping
  logic [2:0] current_code;
  logic       current_modulation;
  logic [1:0] current_reliability_shift;
  logic [7:0] current_noise_floor;
  logic [4:0] burst_count;
  logic       modulation_now;
  logic       beyond_now;
  logic       end_now;
  logic       dropped_now;

  assign modulation_now = beat_first ? beat_user[3] : current_modulation;
  assign beyond_now = beat_index == MAX_SAMPLES;
  assign end_now = beat_valid & beat_last;
  assign dropped_now = beat_index <= LAST_DROPPED_INDEX;

  // a kept burst has at least 87 beats, so its first-beat captures are settled at its end
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_code <= '0;
      current_modulation <= 1'b0;
      current_reliability_shift <= '0;
      current_noise_floor <= '0;
      burst_count <= '0;
      burst_buffer <= 1'b0;
      burst_length <= '0;
      burst_code <= '0;
      burst_modulation <= 1'b0;
      burst_truncated <= 1'b0;
      burst_reliability_shift <= '0;
      burst_noise_floor <= '0;
      burst_number <= '0;
    end else begin
      if (beat_valid & beat_first) begin
        current_code <= beat_user[2:0];
        current_modulation <= beat_user[3];
        current_reliability_shift <= settings_reliability_shift;
        current_noise_floor <= settings_noise_floor;
      end
      if (end_now) begin
        burst_count <= burst_count + 5'd1;
      end
      if (end_now & ~dropped_now) begin
        burst_buffer <= beat_buffer;
        burst_length <= beyond_now ? MAX_SAMPLES : beat_index + 8'd1;
        burst_code <= current_code;
        burst_modulation <= current_modulation;
        burst_truncated <= beyond_now;
        burst_reliability_shift <= current_reliability_shift;
        burst_noise_floor <= current_noise_floor;
        burst_number <= burst_count;
      end
    end
  end

  // write pipeline: derotator input, turn, write
  logic        rotate_write;
  logic [7:0]  rotate_address;
  logic        rotate_buffer;
  logic [2:0]  rotate_step;
  logic [47:0] rotate_word;
  logic        rotate_stored;
  logic        rotate_dropped;
  logic        rotate_truncated;
  logic        turn_write;
  logic [7:0]  turn_address;
  logic        turn_buffer;
  logic        turn_stored;
  logic        turn_dropped;
  logic        turn_truncated;
  logic        write_enable;
  logic [7:0]  write_address;
  logic        write_buffer;
  logic        write_stored;
  logic        write_dropped;
  logic        write_truncated;
  logic [47:0] write_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rotate_write <= 1'b0;
      rotate_address <= '0;
      rotate_buffer <= 1'b0;
      rotate_step <= '0;
      rotate_word <= '0;
      rotate_stored <= 1'b0;
      rotate_dropped <= 1'b0;
      rotate_truncated <= 1'b0;
      turn_write <= 1'b0;
      turn_address <= '0;
      turn_buffer <= 1'b0;
      turn_stored <= 1'b0;
      turn_dropped <= 1'b0;
      turn_truncated <= 1'b0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_buffer <= 1'b0;
      write_stored <= 1'b0;
      write_dropped <= 1'b0;
      write_truncated <= 1'b0;
      burst_stored <= 1'b0;
      dropped_pulse <= 1'b0;
      truncated_pulse <= 1'b0;
    end else begin
      rotate_write <= beat_valid & ~beyond_now;
      rotate_address <= beat_index;
      rotate_buffer <= beat_buffer;
      rotate_step <= modulation_now ? -beat_index[2:0] : beat_index[2:0];
      rotate_word <= beat_word;
      rotate_stored <= end_now & ~dropped_now;
      rotate_dropped <= end_now & dropped_now;
      rotate_truncated <= end_now & beyond_now;
      turn_write <= rotate_write;
      turn_address <= rotate_address;
      turn_buffer <= rotate_buffer;
      turn_stored <= rotate_stored;
      turn_dropped <= rotate_dropped;
      turn_truncated <= rotate_truncated;
      write_enable <= turn_write;
      write_address <= turn_address;
      write_buffer <= turn_buffer;
      write_stored <= turn_stored;
      write_dropped <= turn_dropped;
      write_truncated <= turn_truncated;
      burst_stored <= write_stored;
      dropped_pulse <= write_dropped;
      truncated_pulse <= write_truncated;
    end
  end

  derotator u_derotator (
    .clk       (clk),
    .reset_n   (reset_n),
    .step      (rotate_step),
    .sample    (rotate_word),
    .derotated (write_data)
  );

  // buffer ports
  logic        buffer_a_write;
  logic        buffer_a_enable;
  logic [7:0]  buffer_a_address;
  logic [47:0] buffer_a_dout;
  logic        buffer_b_write;
  logic        buffer_b_enable;
  logic [7:0]  buffer_b_address;
  logic [47:0] buffer_b_dout;
  logic        est_reads_a;
  logic        est_reads_b;
  logic        fe_reads_a;
  logic        fe_reads_b;

  assign est_reads_a = est_read & ~est_buffer;
  assign est_reads_b = est_read & est_buffer;
  assign fe_reads_a = fe_read & ~fe_buffer;
  assign fe_reads_b = fe_read & fe_buffer;

  assign buffer_a_write = write_enable & ~write_buffer;
  assign buffer_a_enable = buffer_a_write | est_reads_a | fe_reads_a;
  assign buffer_a_address = buffer_a_write ? write_address : (est_reads_a ? est_address : fe_address);

  assign buffer_b_write = write_enable & write_buffer;
  assign buffer_b_enable = buffer_b_write | est_reads_b | fe_reads_b;
  assign buffer_b_address = buffer_b_write ? write_address : (est_reads_b ? est_address : fe_address);

  sram_256x48 u_buffer_a (
    .clk        (clk),
    .enable     (buffer_a_enable),
    .write      (buffer_a_write),
    .address    (buffer_a_address),
    .write_data (write_data),
    .read_data  (buffer_a_dout)
  );

  sram_256x48 u_buffer_b (
    .clk        (clk),
    .enable     (buffer_b_enable),
    .write      (buffer_b_write),
    .address    (buffer_b_address),
    .write_data (write_data),
    .read_data  (buffer_b_dout)
  );

  // read registers sit beside the macro pins, with nothing between
  logic [47:0] buffer_a_read_data;
  logic [47:0] buffer_b_read_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_a_read_data <= '0;
      buffer_b_read_data <= '0;
    end else begin
      buffer_a_read_data <= buffer_a_dout;
      buffer_b_read_data <= buffer_b_dout;
    end
  end

  assign est_data = est_buffer ? buffer_b_read_data : buffer_a_read_data;
  assign fe_data = fe_buffer ? buffer_b_read_data : buffer_a_read_data;

endmodule
