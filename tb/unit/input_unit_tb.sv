module input_unit_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_BURSTS = 64;
  localparam int STEP_PERIODS [4] = '{12, 16, 13, 20};

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // design under test
  logic        reset_n;
  logic        port_clear;
  logic [47:0] s_axis_tdata;
  logic [3:0]  s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic        settings_loaded;
  logic        settings_enable;
  logic [1:0]  settings_reliability_shift;
  logic [7:0]  settings_noise_floor;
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
  logic        dropped_pulse;
  logic        truncated_pulse;
  logic        est_read;
  logic        est_buffer;
  logic [7:0]  est_address;
  logic [47:0] est_data;
  logic        fe_read;
  logic        fe_buffer;
  logic [7:0]  fe_address;
  logic [47:0] fe_data;
  logic        estimator_start;
  logic        estimator_buffer;
  logic [2:0]  estimator_code;
  logic [7:0]  estimator_noise_floor;
  logic        estimator_done;
  logic        estimator_busy;
  logic        [20:0] w00 [2];
  logic        [20:0] w11 [2];
  logic signed [21:0] w10_re [2];
  logic signed [21:0] w10_im [2];
  logic signed [13:0] g_re [2][2][4];
  logic signed [13:0] g_im [2][2][4];
  logic        [28:0] energy [2];
  logic        front_start;
  logic        front_buffer;
  logic [7:0]  front_length;
  logic        z_valid;
  logic signed [13:0] z0_re;
  logic signed [13:0] z0_im;
  logic signed [13:0] z1_re;
  logic signed [13:0] z1_im;
  logic        z_take;
  logic        root_start;
  logic [25:0] root_value;
  logic        root_done;
  logic [20:0] root_result;

  input_buffer u_input_buffer (
    .clk                        (clk),
    .reset_n                    (reset_n),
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

  burst_estimator u_estimator (
    .clk               (clk),
    .reset_n           (reset_n),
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

  front_end u_front_end (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (front_start),
    .start_buffer (front_buffer),
    .start_length (front_length),
    .w00          (w00[front_buffer]),
    .w11          (w11[front_buffer]),
    .w10_re       (w10_re[front_buffer]),
    .w10_im       (w10_im[front_buffer]),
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

  rsqrt_serial u_root_check (
    .clk     (clk),
    .reset_n (reset_n),
    .start   (root_start),
    .value   (root_value),
    .done    (root_done),
    .result  (root_result)
  );

  // vectors
  logic [75:0] beats [MAX_BEATS];
  logic [31:0] info [MAX_BURSTS];
  logic [47:0] words [MAX_BURSTS * 160];
  logic [31:0] params [MAX_BURSTS * 21];
  logic [55:0] z_expected [MAX_BURSTS * 160];
  logic [47:0] roots [256];
  logic [31:0] counts [4];

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 25) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  function automatic logic [47:0] buffer_word(input logic buffer, input int address);
    if (buffer) begin
      return u_input_buffer.u_buffer_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    end
    return u_input_buffer.u_buffer_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  // stream driver and port checks
  typedef enum int {RUN, WAIT_IDLE, CLEARING, RESETTING, RELEASING, LOADING, ENABLE_HOLD, FINISHED} stream_t;

  stream_t stream = RESETTING;
  int      beat_pointer = 0;
  int      gap_left = 0;
  int      stream_count = 0;
  bit      held_done = 1'b0;
  bit      tb_in_burst = 1'b0;
  bit      tb_discard = 1'b1;
  bit      tb_next_buffer = 1'b0;
  int      tb_beats = 0;
  bit      last_loaded = 1'b0;
  bit      last_enable = 1'b0;
  logic [1:0] last_free = 2'b00;
  bit      last_clear = 1'b1;
  bit      checking_ready = 1'b0;
  int      epoch = 0;
  int      reset_done_at = -1;
  bit      scheduler_idle;

  initial begin
    reset_n = 1'b0;
    port_clear = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    settings_loaded = 1'b0;
    settings_enable = 1'b1;
    settings_reliability_shift = '0;
    settings_noise_floor = '0;
  end

  always @(posedge clk) begin
    automatic bit accepted = s_axis_tvalid & s_axis_tready;
    automatic logic [75:0] beat;
    automatic bit expect_ready;

    // tready follows the rules one cycle late
    if (checking_ready & ~last_clear) begin
      expect_ready = tb_in_burst | (last_loaded & last_enable & (tb_discard | last_free[tb_next_buffer]));
      check(s_axis_tready == expect_ready, $sformatf("s_axis_tready %0b, expected %0b", s_axis_tready, expect_ready));
    end
    last_loaded = settings_loaded;
    last_enable = settings_enable;
    last_free = buffer_free;
    last_clear = port_clear | ~reset_n;

    if (accepted) begin
      beat = beats[beat_pointer];
      if (!tb_in_burst) begin
        tb_beats = 0;
      end
      tb_beats++;
      tb_in_burst = ~beat[52];
      if (beat[52]) begin
        if (!tb_discard && tb_beats >= 87) begin
          tb_next_buffer = ~tb_next_buffer;
        end
        tb_discard = 1'b0;
      end
      beat_pointer++;
      gap_left = (beat_pointer < counts[0]) ? int'(beats[beat_pointer][70:63]) : 0;
    end

    case (stream)
      RUN: begin
        if (beat_pointer >= counts[0]) begin
          s_axis_tvalid <= 1'b0;
          stream <= FINISHED;
        end else begin
          beat = beats[beat_pointer];
          if (beat[72] && beat_pointer != reset_done_at) begin
            // a core reset inside the burst, once the units have finished earlier bursts
            s_axis_tvalid <= 1'b0;
            if (~s_axis_tvalid & scheduler_idle) begin
              stream <= CLEARING;
              reset_done_at = beat_pointer;
            end
          end else if (beat[71] & ~held_done) begin
            // hold the burst with ENABLE low once its buffer is free, so only ENABLE keeps it out
            s_axis_tvalid <= 1'b0;
            if (~s_axis_tvalid & scheduler_idle) begin
              settings_enable <= 1'b0;
              stream <= ENABLE_HOLD;
              stream_count <= 0;
            end
          end else if (gap_left > 0) begin
            gap_left--;
            s_axis_tvalid <= 1'b0;
          end else begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= beat[47:0];
            s_axis_tuser <= beat[51:48];
            s_axis_tlast <= beat[52];
            settings_reliability_shift <= beat[54:53];
            settings_noise_floor <= beat[62:55];
          end
        end
      end
      ENABLE_HOLD: begin
        // the first beat waits with ENABLE low and must not be taken
        beat = beats[beat_pointer];
        s_axis_tvalid <= stream_count >= 2;
        s_axis_tdata <= beat[47:0];
        s_axis_tuser <= beat[51:48];
        s_axis_tlast <= beat[52];
        settings_reliability_shift <= beat[54:53];
        settings_noise_floor <= beat[62:55];
        check(~accepted, "beat taken while ENABLE was low");
        stream_count <= stream_count + 1;
        if (stream_count == 40) begin
          settings_enable <= 1'b1;
          held_done = 1'b1;
          stream <= RUN;
        end
      end
      CLEARING: begin
        port_clear <= 1'b1;
        stream <= RESETTING;
        stream_count <= 0;
        checking_ready <= 1'b0;
      end
      RESETTING: begin
        reset_n <= 1'b0;
        port_clear <= 1'b1;
        settings_loaded <= 1'b0;
        s_axis_tvalid <= 1'b0;
        stream_count <= stream_count + 1;
        if (stream_count == 8) begin
          port_clear <= 1'b0;
          stream <= RELEASING;
        end
      end
      RELEASING: begin
        reset_n <= 1'b1;
        tb_in_burst = 1'b0;
        tb_discard = 1'b1;
        tb_next_buffer = 1'b0;
        stream <= LOADING;
        stream_count <= 0;
        checking_ready <= 1'b1;
      end
      LOADING: begin
        // offer the rest of the cut burst while settings are missing, and expect nothing taken
        beat = beats[beat_pointer];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat[47:0];
        s_axis_tuser <= beat[51:48];
        s_axis_tlast <= beat[52];
        check(~accepted, "beat taken before settings were loaded");
        stream_count <= stream_count + 1;
        if (stream_count == 20) begin
          settings_loaded <= 1'b1;
          stream <= RUN;
          stream_count <= 0;
        end
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    if (stream == CLEARING) begin
      epoch++;
    end
  end

  // bookkeeping, estimator, front end and a stand-in trellis
  int         info_pointer = 0;
  int         stored_count = 0;
  int         queue_record [2];
  logic       queue_buffer [2];
  int         queue_stored [2];
  bit         queue_estimated [2];
  int         queue_size = 0;
  bit         estimating = 1'b0;
  int         estimating_stored;
  int         estimate_start_time;
  int         estimate_cycles_max = 0;
  bit         decoding = 1'b0;
  int         decode_stored;
  int         decode_length;
  int         decode_index;
  int         decode_wait;
  int         decode_period;
  int         decode_start_time;
  int         first_z_max = 0;
  int         release_wait [2];
  int         dropped_count = 0;
  int         truncated_count = 0;
  int         expected_dropped = 0;
  int         expected_truncated = 0;
  int         bursts_decoded = 0;
  logic [31:0] snapshot [21];

  assign scheduler_idle = (queue_size == 0) & ~estimating & ~decoding & (buffer_free == 2'b11);

  function automatic logic [31:0] set_field(input logic set, input int index);
    if (index == 0) begin
      return 32'(w00[set]);
    end
    if (index == 1) begin
      return 32'(w11[set]);
    end
    if (index == 2) begin
      return 32'(w10_re[set]) & 32'h3fffff;
    end
    if (index == 3) begin
      return 32'(w10_im[set]) & 32'h3fffff;
    end
    if (index == 20) begin
      return 32'(energy[set]);
    end
    if ((index - 4) % 2 == 0) begin
      return 32'(g_re[set][(index - 4) / 8][((index - 4) / 2) % 4]) & 32'h3fff;
    end
    return 32'(g_im[set][(index - 4) / 8][((index - 4) / 2) % 4]) & 32'h3fff;
  endfunction

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_free <= 2'b11;
      estimator_start <= 1'b0;
      front_start <= 1'b0;
      z_take <= 1'b0;
      queue_size = 0;
      estimating = 1'b0;
      decoding = 1'b0;
      release_wait[0] = 0;
      release_wait[1] = 0;
    end else begin
      estimator_start <= 1'b0;
      front_start <= 1'b0;
      z_take <= 1'b0;

      // burst ends, in stream order
      if (dropped_pulse) begin
        dropped_count++;
        check(info_pointer < counts[1] && info[info_pointer][0], $sformatf("unexpected drop, record %0d", info_pointer));
        check(info[info_pointer][31:29] == 3'(epoch), "dropped burst in the wrong epoch");
        check(~burst_stored, "drop and store together");
        info_pointer++;
      end
      if (truncated_pulse) begin
        truncated_count++;
      end
      if (burst_stored) begin
        automatic logic [31:0] record = info[info_pointer];
        check(info_pointer < counts[1] && !record[0], $sformatf("unexpected store, record %0d", info_pointer));
        check(record[31:29] == 3'(epoch), "stored burst in the wrong epoch");
        check(truncated_pulse == record[1], "truncated pulse");
        check(burst_truncated == record[1], "burst_truncated");
        check(burst_length == record[9:2], $sformatf("burst_length %0d, expected %0d", burst_length, record[9:2]));
        check(burst_code == record[12:10], "burst_code");
        check(burst_modulation == record[13], "burst_modulation");
        check(burst_number == record[18:14], $sformatf("burst_number %0d, expected %0d", burst_number, record[18:14]));
        check(burst_reliability_shift == record[20:19], "burst_reliability_shift");
        check(burst_noise_floor == record[28:21], "burst_noise_floor");
        check(buffer_free[burst_buffer], "burst stored into a busy buffer");
        check(burst_buffer == ~tb_next_buffer, "buffers not filled alternately");
        for (int address = 0; address < record[9:2]; address++) begin
          check(buffer_word(burst_buffer, address) == words[stored_count * 160 + address],
                $sformatf("burst %0d derotated word %0d: %h, expected %h", stored_count, address,
                          buffer_word(burst_buffer, address), words[stored_count * 160 + address]));
        end
        buffer_free[burst_buffer] <= 1'b0;
        queue_record[queue_size] = info_pointer;
        queue_buffer[queue_size] = burst_buffer;
        queue_stored[queue_size] = stored_count;
        queue_estimated[queue_size] = 1'b0;
        queue_size++;
        info_pointer++;
        stored_count++;
      end

      // estimator on the oldest stored burst
      if (estimating) begin
        if (estimator_done) begin
          automatic int base = estimating_stored * 21;
          automatic logic set = estimator_buffer;
          automatic int cycles = ($time - estimate_start_time) / 10;
          estimating = 1'b0;
          for (int entry = 0; entry < queue_size; entry++) begin
            if (queue_stored[entry] == estimating_stored) begin
              queue_estimated[entry] = 1'b1;
            end
          end
          if (cycles > estimate_cycles_max) begin
            estimate_cycles_max = cycles;
          end
          check(cycles < 650, $sformatf("estimator took %0d cycles", cycles));
          for (int index = 0; index < 21; index++) begin
            check(set_field(set, index) == params[base + index],
                  $sformatf("burst %0d parameter %0d: %h, expected %h", estimating_stored, index,
                            set_field(set, index), params[base + index]));
            check(set_field(~set, index) == snapshot[index], "the other parameter set changed");
          end
        end else begin
          check(estimator_busy | estimator_start, "estimator not busy before done");
        end
      end else begin
        check(~estimator_busy | estimator_start, "estimator busy while idle");
        for (int entry = 0; entry < queue_size; entry++) begin
          if (!queue_estimated[entry] && !estimating && !estimator_start) begin
            automatic logic [31:0] record = info[queue_record[entry]];
            estimator_start <= 1'b1;
            estimator_buffer <= queue_buffer[entry];
            estimator_code <= record[12:10];
            estimator_noise_floor <= record[28:21];
            estimating = 1'b1;
            estimating_stored = queue_stored[entry];
            estimate_start_time = $time + 10;
            for (int index = 0; index < 21; index++) begin
              snapshot[index] = set_field(~queue_buffer[entry], index);
            end
          end
        end
      end

      // front end on the oldest estimated burst, taken at the pace of a trellis
      if (decoding) begin
        if (decode_wait > 0) begin
          decode_wait--;
        end
        if (decode_wait == 0) begin
          if (decode_index == 0 && !z_valid) begin
            decode_wait = 0;
          end else begin
            automatic logic [55:0] expected = z_expected[decode_stored * 160 + decode_index];
            check(z_valid, $sformatf("burst %0d z(%0d) not ready at a step period of %0d", decode_stored,
                                     decode_index, decode_period));
            check({z1_im, z1_re, z0_im, z0_re} == expected,
                  $sformatf("burst %0d z(%0d): %h, expected %h", decode_stored, decode_index,
                            {z1_im, z1_re, z0_im, z0_re}, expected));
            if (decode_index == 0) begin
              automatic int cycles = ($time - decode_start_time) / 10;
              if (cycles > first_z_max) begin
                first_z_max = cycles;
              end
            end
            z_take <= 1'b1;
            decode_index++;
            decode_wait = decode_period;
            if (decode_index == decode_length) begin
              decoding = 1'b0;
              bursts_decoded++;
              release_wait[fe_buffer] = 1 + ($urandom % 3 == 0 ? $urandom % 400 : 0);
              queue_size--;
              queue_record[0] = queue_record[1];
              queue_buffer[0] = queue_buffer[1];
              queue_stored[0] = queue_stored[1];
              queue_estimated[0] = queue_estimated[1];
            end
          end
        end
      end else if (queue_size > 0 && queue_estimated[0] && !front_start) begin
        decoding = 1'b1;
        decode_stored = queue_stored[0];
        decode_length = int'(info[queue_record[0]][9:2]);
        decode_index = 0;
        decode_wait = 2;
        decode_period = STEP_PERIODS[decode_stored % 4];
        decode_start_time = $time + 10;
        front_start <= 1'b1;
        front_buffer <= queue_buffer[0];
        front_length <= info[queue_record[0]][9:2];
      end

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (release_wait[buffer] > 0) begin
          release_wait[buffer]--;
          if (release_wait[buffer] == 0) begin
            buffer_free[buffer] <= 1'b1;
          end
        end
      end
    end
  end

  // reciprocal square root against the model, one value at a time
  int root_pointer = 0;
  bit root_running = 1'b0;

  always @(posedge clk) begin
    root_start <= 1'b0;
    if (reset_n) begin
      if (root_done) begin
        check(root_result == roots[root_pointer][46:26],
              $sformatf("rsqrt(%0d) = %0d, expected %0d", roots[root_pointer][25:0], root_result,
                        roots[root_pointer][46:26]));
        root_pointer++;
        root_running = 1'b0;
      end
      if (!root_running && !root_start && root_pointer < counts[3]) begin
        root_start <= 1'b1;
        root_value <= roots[root_pointer][25:0];
        root_running = 1'b1;
      end
    end
  end

  string vector_dir;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vector_dir, "/counts.hex"}, counts);
    $readmemh({vector_dir, "/beats.hex"}, beats, 0, counts[0] - 1);
    $readmemh({vector_dir, "/info.hex"}, info, 0, counts[1] - 1);
    $readmemh({vector_dir, "/words.hex"}, words, 0, counts[2] * 160 - 1);
    $readmemh({vector_dir, "/params.hex"}, params, 0, counts[2] * 21 - 1);
    $readmemh({vector_dir, "/z.hex"}, z_expected, 0, counts[2] * 160 - 1);
    $readmemh({vector_dir, "/roots.hex"}, roots, 0, counts[3] - 1);
    for (int index = 0; index < counts[1]; index++) begin
      expected_dropped += int'(info[index][0]);
      expected_truncated += int'(info[index][1]);
    end

    fork
      begin
        wait (stream == FINISHED && scheduler_idle && info_pointer == counts[1] && root_pointer == counts[3]);
        repeat (20) @(posedge clk);
      end
      begin
        #20ms;
        check(1'b0, "time-out");
      end
    join_any

    check(beat_pointer == counts[0], "not every beat was taken");
    check(info_pointer == counts[1], $sformatf("%0d of %0d burst ends seen", info_pointer, counts[1]));
    check(stored_count == counts[2], $sformatf("%0d of %0d bursts stored", stored_count, counts[2]));
    check(bursts_decoded == counts[2], $sformatf("%0d of %0d bursts whitened", bursts_decoded, counts[2]));
    check(dropped_count == expected_dropped, "dropped pulses");
    check(truncated_count == expected_truncated, "truncated pulses");
    check(root_pointer == counts[3], "reciprocal square roots");
    $display("estimator latency %0d cycles at most, first z %0d cycles after start", estimate_cycles_max, first_z_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "input unit bench failed");
    end
    $finish;
  end

endmodule
