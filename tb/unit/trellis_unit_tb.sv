module trellis_unit_tb;

  parameter int LANES = 2;

  localparam int STEP_CYCLES = (16 + LANES - 1) / LANES + 8;
  localparam int MAX_LENGTH = 160;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  // latch-based clock gate as in the top, enabled by start or busy
  logic gate_enable;
  logic gate_open;
  logic gated_clk;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gated_clk = clk & gate_open;

  logic start = 1'b0;
  logic [7:0] start_length = '0;
  logic start_modulation = 1'b0;
  logic [1:0] start_reliability_shift = '0;
  logic signed [13:0] g_re [2][4];
  logic signed [13:0] g_im [2][4];
  logic [28:0] energy = '0;
  logic z_valid = 1'b0;
  logic signed [13:0] z0_re = '0;
  logic signed [13:0] z0_im = '0;
  logic signed [13:0] z1_re = '0;
  logic signed [13:0] z1_im = '0;
  logic z_take;
  logic busy;
  logic sv_write;
  logic [7:0] sv_address;
  logic [47:0] sv_point;
  logic [31:0] sv_pred;
  logic [63:0] sv_margin;
  logic done;
  logic [3:0] final_state;

  assign gate_enable = start | busy;

  trellis #(
    .LANES (LANES)
  ) dut (
    .clk                     (gated_clk),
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
    .busy                    (busy),
    .sv_write                (sv_write),
    .sv_address              (sv_address),
    .sv_point                (sv_point),
    .sv_pred                 (sv_pred),
    .sv_margin               (sv_margin),
    .done                    (done),
    .final_state             (final_state)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  int sample [MAX_LENGTH][4];
  logic [47:0] expected_point [MAX_LENGTH];
  logic [31:0] expected_pred [MAX_LENGTH];
  logic [63:0] expected_margin [MAX_LENGTH];

  initial begin
    string path;
    int file;
    int cases;
    int count;
    int number;
    int case_modulation;
    int case_shift;
    int case_length;
    int value;
    int sample_parts [4];
    int expected_final;
    bit stall;
    int next_sample;
    int written;
    int last_write;
    int cycle;
    int wait_cycles;
    bit finished;

    for (int branch = 0; branch < 2; branch++) begin
      for (int tap = 0; tap < 4; tap++) begin
        g_re[branch][tap] = '0;
        g_im[branch][tap] = '0;
      end
    end

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = $fscanf(file, "%d", cases);
    if (count != 1 || cases < 1) begin
      $fatal(1, "no cases in %s", path);
    end

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      count = $fscanf(file, " case %d %d %d %d", number, case_modulation, case_shift, case_length);
      if (count != 4 || case_length > MAX_LENGTH) begin
        $fatal(1, "bad case header %0d", index);
      end
      for (int part = 0; part < 2; part++) begin
        for (int branch = 0; branch < 2; branch++) begin
          for (int tap = 0; tap < 4; tap++) begin
            count = $fscanf(file, "%d", value);
            if (count != 1) begin
              $fatal(1, "bad taps in case %0d", index);
            end
            if (part == 0) begin
              g_re[branch][tap] = 14'(value);
            end else begin
              g_im[branch][tap] = 14'(value);
            end
          end
        end
      end
      count = $fscanf(file, "%d", value);
      if (count != 1) begin
        $fatal(1, "bad energy in case %0d", index);
      end
      energy = 29'(value);
      for (int step = 0; step < case_length; step++) begin
        count = $fscanf(file, "%d %d %d %d", sample_parts[0], sample_parts[1], sample_parts[2], sample_parts[3]);
        if (count != 4) begin
          $fatal(1, "bad sample in case %0d", index);
        end
        for (int part = 0; part < 4; part++) begin
          sample[step][part] = sample_parts[part];
        end
      end
      for (int step = 0; step < case_length; step++) begin
        count = $fscanf(file, "%h %h %h", expected_point[step], expected_pred[step], expected_margin[step]);
        if (count != 3) begin
          $fatal(1, "bad survivor word in case %0d", index);
        end
      end
      count = $fscanf(file, "%d", expected_final);
      if (count != 1) begin
        $fatal(1, "bad final state in case %0d", index);
      end

      // every third case stalls the whitened samples
      stall = (index % 3 == 2);

      start = 1'b1;
      start_length = 8'(case_length);
      start_modulation = 1'(case_modulation);
      start_reliability_shift = 2'(case_shift);
      next_sample = 0;
      written = 0;
      last_write = -1;
      cycle = 0;
      wait_cycles = 0;
      finished = 1'b0;
      z_valid = 1'b0;
      @(negedge clk);
      start = 1'b0;

      while (!finished && cycle < 40 * MAX_LENGTH * STEP_CYCLES) begin
        // whitened sample source
        if (z_take) begin
          next_sample++;
          z_valid = 1'b0;
          wait_cycles = stall ? $urandom_range(0, 2 * STEP_CYCLES) : 0;
        end
        if (!z_valid && next_sample < case_length) begin
          if (wait_cycles == 0) begin
            z_valid = 1'b1;
            z0_re = 14'(sample[next_sample][0]);
            z0_im = 14'(sample[next_sample][1]);
            z1_re = 14'(sample[next_sample][2]);
            z1_im = 14'(sample[next_sample][3]);
          end else begin
            wait_cycles--;
          end
        end

        if (sv_write) begin
          check(int'(sv_address) == written, $sformatf("case %0d address %0d expected %0d", number, sv_address, written));
          if (written < case_length) begin
            check(sv_point == expected_point[written], $sformatf("case %0d step %0d points %h expected %h", number, written, sv_point, expected_point[written]));
            check(sv_pred == expected_pred[written], $sformatf("case %0d step %0d predecessors %h expected %h", number, written, sv_pred, expected_pred[written]));
            check(sv_margin == expected_margin[written], $sformatf("case %0d step %0d margins %h expected %h", number, written, sv_margin, expected_margin[written]));
          end
          if (!stall && last_write >= 0) begin
            check(cycle - last_write == STEP_CYCLES, $sformatf("case %0d step %0d took %0d cycles", number, written, cycle - last_write));
          end
          last_write = cycle;
          written++;
        end

        if (done) begin
          check(written == case_length, $sformatf("case %0d done after %0d of %0d steps", number, written, case_length));
          check(int'(final_state) == expected_final, $sformatf("case %0d final state %0d expected %0d", number, final_state, expected_final));
          @(negedge clk);
          cycle++;
          check(!done && !busy, $sformatf("case %0d done or busy held after done", number));
          finished = 1'b1;
        end

        @(negedge clk);
        cycle++;
      end
      check(finished, $sformatf("case %0d never finished", number));
      z_valid = 1'b0;
      repeat ($urandom_range(1, 5)) @(negedge clk);
    end

    $fclose(file);
    $display("LANES %0d: %0d passed, %0d failed", LANES, passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "trellis unit test failed");
    end
    $finish;
  end

endmodule
