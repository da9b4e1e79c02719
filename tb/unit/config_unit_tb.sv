`timescale 1ns/1ps

module config_unit_tb;

  localparam int LANES = 3;
  localparam logic [10:0] RESET_WORD = {8'h10, 2'd0, 1'b1};

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_NOISE_FLOOR = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_DECODED = 8'h10;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h14;
  localparam logic [7:0] ADDRESS_TRUNCATED = 8'h18;
  localparam logic [7:0] ADDRESS_LANES = 8'h1C;

  localparam int KIND_CORE = 0;
  localparam int KIND_FABRIC = 1;
  localparam int KIND_BOTH = 2;

  // clocks
  real core_period = 7.5;
  real fabric_period = 15.0;
  real core_stretch = 0.0;
  real fabric_stretch = 0.0;
  real core_edge_time = 0.0;
  real drive_delay = 0.1;
  real reset_scale = 1.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL at %0.3f ns (core %0.2f ns, fabric %0.2f ns): %s", $realtime, core_period, fabric_period, what);
      end
    end
  endfunction

  // clock generators

  initial begin
    forever begin
      #(core_period / 2.0 + core_stretch);
      core_stretch = 0.0;
      if (!core_clk) begin
        core_edge_time = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(fabric_period / 2.0 + fabric_stretch);
      fabric_stretch = 0.0;
      fabric_clk = ~fabric_clk;
    end
  end

  function automatic real slower_period();
    return (core_period > fabric_period) ? core_period : fabric_period;
  endfunction

  function automatic real random_fraction();
    return real'($urandom_range(0, 9999)) / 10000.0;
  endfunction

  // minimum reset lengths under test, in cycles of each clock
  real core_reset_core_cycles = 8.0;
  real core_reset_fabric_cycles = 4.0;
  real fabric_reset_fabric_cycles = 4.0;
  real fabric_reset_core_cycles = 4.0;

  function automatic real core_reset_length();
    real length = core_reset_core_cycles * core_period;
    if (core_reset_fabric_cycles * fabric_period > length) begin
      length = core_reset_fabric_cycles * fabric_period;
    end
    return length * reset_scale;
  endfunction

  function automatic real fabric_reset_length();
    real length = fabric_reset_fabric_cycles * fabric_period;
    if (fabric_reset_core_cycles * core_period > length) begin
      length = fabric_reset_core_cycles * core_period;
    end
    return length * reset_scale;
  endfunction

  // design under test
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        port_clear;
  logic        core_reset_n;

  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        other_slave_wait = 1'b0;

  logic        write_settings;
  logic        enable;
  logic [1:0]  reliability_shift;
  logic [7:0]  noise_floor;
  logic        settings_pending;
  logic        core_loaded;
  logic [15:0] bursts_decoded;
  logic [15:0] bursts_dropped;
  logic [15:0] bursts_truncated;

  logic        settings_loaded;
  logic        settings_enable;
  logic [1:0]  settings_reliability_shift;
  logic [7:0]  settings_noise_floor;

  logic        decoded_pulse = 1'b0;
  logic        dropped_pulse = 1'b0;
  logic        truncated_pulse = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  reset_sync u_reset_sync (
    .clk         (core_clk),
    .raw_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .port_clear  (port_clear),
    .reset_n     (core_reset_n)
  );

  ahb_config #(
    .LANES (LANES)
  ) u_ahb_config (
    .fabric_clk       (fabric_clk),
    .fabric_reset_n   (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .write_settings   (write_settings),
    .enable           (enable),
    .reliability_shift(reliability_shift),
    .noise_floor      (noise_floor),
    .settings_pending (settings_pending),
    .core_loaded      (core_loaded),
    .bursts_decoded   (bursts_decoded),
    .bursts_dropped   (bursts_dropped),
    .bursts_truncated (bursts_truncated)
  );

  settings_link u_settings_link (
    .fabric_clk                 (fabric_clk),
    .fabric_reset_n             (fabric_rst_n),
    .write_settings             (write_settings),
    .enable                     (enable),
    .reliability_shift          (reliability_shift),
    .noise_floor                (noise_floor),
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

  logic [10:0] register_word;
  logic [10:0] core_word;

  assign register_word = {noise_floor, reliability_shift, enable};
  assign core_word = {settings_noise_floor, settings_reliability_shift, settings_enable};

  // expected register contents
  logic [10:0] expected_word = RESET_WORD;

  // Every word the fabric registers held, in order. The core may only ever hold one of
  // them, never an older one than it held before, and the reset word while not loaded.
  logic [10:0] word_history[$];
  int          word_index = 0;

  always @(negedge fabric_clk) begin
    if (word_history.size() == 0 || word_history[word_history.size() - 1] != register_word) begin
      word_history.push_back(register_word);
    end
  end

  always @(negedge core_clk) begin
    if (settings_loaded) begin
      int found;
      found = -1;
      for (int position = word_index; position < word_history.size(); position++) begin
        if (word_history[position] == core_word) begin
          found = position;
          break;
        end
      end
      check(found >= 0, $sformatf("core holds %03h, which is not a complete register word at or after the one it held", core_word));
      if (found >= 0) begin
        word_index = found;
      end
    end else begin
      check(core_word == RESET_WORD, "core word is the reset word while settings_loaded is low");
    end
  end

  // After a core reset the first word that the core loads must hold every write whose data
  // phase ended before the pin rose: the registers' word at the release or a later one.
  // The time from the release to that load is kept, in core cycles, for the report.
  bit          awaiting_first_load = 1'b0;
  bit          first_load_seen = 1'b0;
  logic [10:0] first_load_word = 11'd0;
  logic [10:0] words_since_release[$];
  real         release_time = 0.0;
  real         load_time = 0.0;
  real         longest_first_load = 0.0;

  always @(posedge core_rst_n) begin
    if (!scan_mode) begin
      awaiting_first_load = 1'b1;
      first_load_seen = 1'b0;
      release_time = $realtime;
      words_since_release.delete();
      words_since_release.push_back(register_word);
    end
  end

  always @(register_word) begin
    if (awaiting_first_load) begin
      words_since_release.push_back(register_word);
    end
  end

  always @(posedge settings_loaded) begin
    load_time = $realtime;
  end

  always @(negedge core_clk) begin
    if (awaiting_first_load && settings_loaded) begin
      bit found = 1'b0;
      foreach (words_since_release[position]) begin
        if (words_since_release[position] == core_word) begin
          found = 1'b1;
        end
      end
      check(found, $sformatf("first word loaded after a core reset is %03h; the registers held %03h at the release",
                             core_word, words_since_release[0]));
      awaiting_first_load = 1'b0;
      first_load_seen = 1'b1;
      first_load_word = core_word;
      if ((load_time - release_time) / core_period > longest_first_load) begin
        longest_first_load = (load_time - release_time) / core_period;
      end
    end
  end

  // A capture is safe only if the held word was stable for the two receiver cycles that a
  // request launched with it needs to cross. The held word is sampled mid-cycle half a cycle
  // and one and a half cycles before each capture, and both samples must equal the word taken.
  // Signals of one domain are sampled mid-cycle of their own clock, where they are stable,
  // because the order of processes at a clock edge is not fixed in Verilator.
  bit          settings_taken = 1'b0;
  logic [10:0] settings_held_late = 11'd0;
  logic [10:0] settings_held_early = 11'd0;
  bit          status_taken = 1'b0;
  logic [48:0] status_held_late = 49'd0;
  logic [48:0] status_held_early = 49'd0;

  always @(negedge core_clk) begin
    if (settings_taken && settings_loaded) begin
      check(core_word == settings_held_late && core_word == settings_held_early,
            $sformatf("settings capture of %03h while the held word changed (%03h, %03h before)",
                      core_word, settings_held_late, settings_held_early));
    end
    settings_held_early = settings_held_late;
    settings_held_late = u_settings_link.held_word;
    settings_taken = u_settings_link.taken;
  end

  always @(negedge fabric_clk) begin
    if (status_taken && fabric_rst_n) begin
      check(u_status_link.snapshot == status_held_late && u_status_link.snapshot == status_held_early,
            "status capture while the held snapshot changed");
    end
    status_held_early = status_held_late;
    status_held_late = u_status_link.held_word;
    status_taken = u_status_link.u_receiver.taken;
  end

  // counter model and snapshot history
  bit          pulses_on = 1'b0;
  int          pulse_odds = 3;
  logic [15:0] model_decoded = 16'd0;
  logic [15:0] model_dropped = 16'd0;
  logic [15:0] model_truncated = 16'd0;
  logic [48:0] status_history[$];
  int          status_index = 0;
  bit          status_cleared = 1'b1;

  always @(posedge core_clk) begin
    #(drive_delay);
    if (pulses_on && core_reset_n) begin
      decoded_pulse = ($urandom_range(0, pulse_odds) == 0);
      dropped_pulse = ($urandom_range(0, pulse_odds) == 0);
      truncated_pulse = ($urandom_range(0, pulse_odds) == 0);
    end else begin
      decoded_pulse = 1'b0;
      dropped_pulse = 1'b0;
      truncated_pulse = 1'b0;
    end
  end

  // The counters after an edge are the sum when reset_n was high on both sides of it.
  bit [2:0] pulses_before = 3'd0;
  bit       reset_n_before = 1'b0;

  always @(negedge core_clk) begin
    logic [48:0] tuple;
    if (reset_n_before && core_reset_n) begin
      model_decoded = model_decoded + 16'(pulses_before[2]);
      model_dropped = model_dropped + 16'(pulses_before[1]);
      model_truncated = model_truncated + 16'(pulses_before[0]);
    end else begin
      model_decoded = 16'd0;
      model_dropped = 16'd0;
      model_truncated = 16'd0;
    end
    reset_n_before = core_reset_n;
    pulses_before = {decoded_pulse, dropped_pulse, truncated_pulse};
    tuple = {model_decoded, model_dropped, model_truncated, settings_loaded};
    if (status_history.size() == 0 || status_history[status_history.size() - 1] != tuple) begin
      status_history.push_back(tuple);
    end
  end

  always @(negedge fabric_rst_n) begin
    status_cleared = 1'b1;
  end

  always @(negedge fabric_clk) begin
    logic [48:0] tuple;
    tuple = {bursts_decoded, bursts_dropped, bursts_truncated, core_loaded};
    if (fabric_rst_n && !(status_cleared && tuple == 49'd0)) begin
      int found;
      found = -1;
      status_cleared = 1'b0;
      for (int position = status_index; position < status_history.size(); position++) begin
        if (status_history[position] == tuple) begin
          found = position;
          break;
        end
      end
      check(found >= 0, $sformatf("status snapshot %013h is not a state the core counters passed through, in order", tuple));
      if (found >= 0) begin
        status_index = found;
      end
    end
  end

  // reset synchronizer outputs move only with core_clk, and reset_n trails port_clear by a cycle
  logic clear_before = 1'b0;

  always @(port_clear or core_reset_n) begin
    if (!scan_mode) begin
      check($realtime == core_edge_time, "reset synchronizer output changed away from a core_clk edge");
    end
  end

  always @(negedge core_clk) begin
    if (!scan_mode) begin
      check(core_reset_n == ~clear_before, "reset_n follows port_clear by one core cycle");
    end
    clear_before = port_clear;
  end

  int write_count = 0;

  always @(negedge fabric_clk) begin
    if (write_settings) begin
      write_count++;
    end
  end

  // AHB-Lite master
  typedef struct {
    bit        select;
    bit        write;
    bit [1:0]  trans;
    bit [2:0]  size;
    bit [7:0]  address;
    bit [31:0] data;
  } transfer_t;

  typedef struct {
    bit        error;
    bit [31:0] data;
    int        waits;
    bit        wait_response;
  } response_t;

  transfer_t transfers[$];
  response_t responses[$];

  function automatic transfer_t word_transfer(input bit write, input bit [7:0] address, input bit [31:0] data);
    transfer_t transfer;
    transfer.select = 1'b1;
    transfer.write = write;
    transfer.trans = 2'b10;
    transfer.size = 3'b010;
    transfer.address = address;
    transfer.data = data;
    return transfer;
  endfunction

  task automatic drive_address(input int position);
    if (position < transfers.size()) begin
      ahb_hsel = transfers[position].select;
      ahb_hwrite = transfers[position].write;
      ahb_htrans = transfers[position].trans;
      ahb_hsize = transfers[position].size;
      ahb_haddr = transfers[position].address;
    end else begin
      ahb_hsel = 1'b0;
      ahb_hwrite = 1'($urandom());
      ahb_htrans = 2'b00;
      ahb_hsize = 3'($urandom());
      ahb_haddr = 8'($urandom());
    end
  endtask

  // Drives the queued transfers back to back, the data phase of one under the address
  // phase of the next, and returns just after the edge that ends the last data phase.
  task automatic run_transfers();
    int presented = 0;
    int in_data = -1;
    bit ready;
    bit error;
    bit [31:0] data;
    response_t response;
    responses.delete();
    response.waits = 0;
    response.wait_response = 1'b1;
    drive_address(presented);
    forever begin
      // sample mid-cycle, drive after the edge
      @(negedge fabric_clk);
      ready = ahb_hready;
      error = ahb_hresp;
      data = ahb_hrdata;
      @(posedge fabric_clk);
      #(drive_delay);
      if (ready) begin
        if (in_data >= 0) begin
          response.error = error;
          response.data = data;
          responses.push_back(response);
        end
        response.waits = 0;
        response.wait_response = 1'b1;
        if (presented < transfers.size()) begin
          in_data = presented;
          presented++;
        end else begin
          in_data = -1;
        end
        ahb_hwdata = (in_data >= 0) ? transfers[in_data].data : $urandom();
        drive_address(presented);
        if (in_data < 0) begin
          break;
        end
      end else begin
        response.waits++;
        if (!error) begin
          response.wait_response = 1'b0;
        end
      end
    end
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] value);
    transfers = {word_transfer(1'b0, address, 32'd0)};
    run_transfers();
    check(!responses[0].error && responses[0].waits == 0, $sformatf("read of %02h is a zero-wait OKAY", address));
    value = responses[0].data;
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] value);
    transfers = {word_transfer(1'b1, address, value)};
    run_transfers();
    check(!responses[0].error && responses[0].waits == 0, $sformatf("write of %02h is a zero-wait OKAY", address));
    if (address == ADDRESS_CTRL) begin
      expected_word[0] = value[0];
      expected_word[2:1] = value[5:4];
    end else if (address == ADDRESS_NOISE_FLOOR) begin
      expected_word[10:3] = value[7:0];
    end
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] actual;
    read_register(address, actual);
    check(actual == value, $sformatf("register %02h reads %08h, expected %08h", address, actual, value));
  endtask

  function automatic bit [31:0] ctrl_value(input logic [10:0] word);
    return {26'd0, word[2:1], 3'd0, word[0]};
  endfunction

  function automatic bit [31:0] noise_value(input logic [10:0] word);
    return {24'd0, word[10:3]};
  endfunction

  // Polls STATUS until nothing is pending and the snapshot says the core is loaded. Whenever
  // STATUS shows nothing pending, the core must already hold the register word.
  task automatic settle(input string context_name);
    bit [31:0] status = 32'd0;
    int polls = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      if (!status[0]) begin
        check(settings_loaded && core_word == register_word,
              $sformatf("%s: SETTINGS_PENDING is low only once the core holds the register word", context_name));
      end
      polls++;
    end while (status != 32'h2 && polls < 200);
    check(status == 32'h2, $sformatf("%s: STATUS settles to 0x2, reads %08h", context_name, status));
    check(register_word == expected_word, $sformatf("%s: registers hold %03h, expected %03h", context_name, register_word, expected_word));
    check(settings_loaded && core_word == expected_word,
          $sformatf("%s: core holds %03h (loaded %0b), expected %03h", context_name, core_word, settings_loaded, expected_word));
  endtask

  task automatic wait_snapshots();
    #(12.0 * (core_period + fabric_period));
    @(posedge fabric_clk);
  endtask

  task automatic expect_counters(input string context_name);
    expect_register(ADDRESS_DECODED, {16'd0, model_decoded});
    expect_register(ADDRESS_DROPPED, {16'd0, model_dropped});
    expect_register(ADDRESS_TRUNCATED, {16'd0, model_truncated});
    check(bursts_decoded == model_decoded && bursts_dropped == model_dropped && bursts_truncated == model_truncated,
          $sformatf("%s: counters arrive", context_name));
  endtask

  function automatic void trim_histories();
    for (int position = 0; position < word_index; position++) begin
      void'(word_history.pop_front());
    end
    word_index = 0;
    for (int position = 0; position < status_index; position++) begin
      void'(status_history.pop_front());
    end
    status_index = 0;
  endfunction

  // resets
  task automatic core_reset_pulse(input real length);
    real start = $realtime;
    core_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    #0.001;
    check(!core_reset_n && !settings_loaded, "core reset clears settings_loaded");
    if ($realtime < start + length) begin
      #(start + length - $realtime);
    end
    core_rst_n = 1'b1;
  endtask

  // The chip's controller releases fabric_rst_n just after a fabric_clk edge. An access
  // presented at the same time is sampled by the first edge after release.
  task automatic fabric_reset_pulse(input real length, input bit first_access);
    bit [7:0] value = 8'($urandom());
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    expected_word = RESET_WORD;
    #(length);
    @(posedge fabric_clk);
    #(drive_delay);
    fabric_rst_n = 1'b1;
    if (first_access) begin
      transfers = {word_transfer(1'b1, ADDRESS_NOISE_FLOOR, {24'($urandom()), value}),
                   word_transfer(1'b0, ADDRESS_NOISE_FLOOR, 32'd0),
                   word_transfer(1'b0, ADDRESS_CTRL, 32'd0)};
      run_transfers();
      check(responses[0].error == 1'b0 && responses[0].waits == 0, "write in the first cycle after fabric reset is taken");
      check(responses[1].data == {24'd0, value}, "read after that write returns it");
      check(responses[2].data == ctrl_value(RESET_WORD), "CTRL is back at its reset value");
      expected_word[10:3] = value;
    end
  endtask

  task automatic start_clocks(input real core_ns, input real fabric_ns);
    core_period = core_ns;
    fabric_period = fabric_ns;
    core_stretch = random_fraction() * core_ns;
    fabric_stretch = random_fraction() * fabric_ns;
    #(2.0 * slower_period());
  endtask

  // tests
  task automatic power_up();
    bit [31:0] value;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    expected_word = RESET_WORD;
    #(core_reset_length() + fabric_reset_length());
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #(drive_delay);
    fabric_rst_n = 1'b1;
    transfers = {word_transfer(1'b0, ADDRESS_CTRL, 32'd0), word_transfer(1'b0, ADDRESS_STATUS, 32'd0)};
    run_transfers();
    check(responses[0].data == 32'h1, "CTRL reads its reset value in the first cycle after fabric reset");
    check(responses[1].data == 32'h1, "STATUS reads 0x1 after fabric reset, the resend being queued");
    expect_register(ADDRESS_ID, 32'h5342_4551);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h10);
    expect_register(ADDRESS_DECODED, 32'd0);
    expect_register(ADDRESS_DROPPED, 32'd0);
    expect_register(ADDRESS_TRUNCATED, 32'd0);
    expect_register(ADDRESS_LANES, LANES);
    settle("power-up");
    read_register(ADDRESS_STATUS, value);
    check(value == 32'h2, "STATUS reads 0x2 once settled");
  endtask

  task automatic read_write_test();
    int count;
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CTRL, 32'h31);
    settle("CTRL all ones");
    write_register(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_CTRL, 32'h0);
    settle("CTRL zero");
    write_register(ADDRESS_NOISE_FLOOR, 32'hFFFF_FF5A);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h5A);
    settle("NOISE_FLOOR");
    write_register(ADDRESS_CTRL, 32'hFFFF_FFEE);
    expect_register(ADDRESS_CTRL, 32'h20);
    write_register(ADDRESS_NOISE_FLOOR, 32'h0000_00A5);
    settle("CTRL then NOISE_FLOOR");

    // read after write in consecutive cycles
    count = write_count;
    transfers = {word_transfer(1'b1, ADDRESS_CTRL, 32'h0000_0011),
                 word_transfer(1'b0, ADDRESS_CTRL, 32'd0),
                 word_transfer(1'b1, ADDRESS_NOISE_FLOOR, 32'h0000_003C),
                 word_transfer(1'b0, ADDRESS_NOISE_FLOOR, 32'd0),
                 word_transfer(1'b1, ADDRESS_CTRL, 32'h0000_0020),
                 word_transfer(1'b0, ADDRESS_CTRL, 32'd0),
                 word_transfer(1'b0, ADDRESS_ID, 32'd0)};
    run_transfers();
    check(responses[1].data == 32'h11, "read of CTRL in the cycle after its write");
    check(responses[3].data == 32'h3C, "read of NOISE_FLOOR in the cycle after its write");
    check(responses[5].data == 32'h20, "second read of CTRL in the cycle after its write");
    check(responses[6].data == 32'h5342_4551, "ID read back to back");
    check(write_count == count + 3, "every write queues a settings transfer");
    expected_word = {8'h3C, 2'd2, 1'b0};
    settle("back-to-back writes");
  endtask

  task automatic error_test();
    transfer_t bad[$];
    transfer_t transfer;
    int count;
    bit [10:0] previous_word;

    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        for (int write = 0; write < 2; write++) begin
          transfer = word_transfer(1'(write), (size & 1) ? ADDRESS_NOISE_FLOOR : ADDRESS_CTRL, $urandom());
          transfer.size = 3'(size);
          bad.push_back(transfer);
        end
      end
    end
    for (int low = 1; low < 4; low++) begin
      for (int write = 0; write < 2; write++) begin
        bad.push_back(word_transfer(1'(write), ADDRESS_CTRL + 8'(low), $urandom()));
        bad.push_back(word_transfer(1'(write), ADDRESS_NOISE_FLOOR + 8'(low), $urandom()));
      end
    end
    for (int high = 1; high < 8; high++) begin
      for (int write = 0; write < 2; write++) begin
        bad.push_back(word_transfer(1'(write), {3'(high), 5'(4 * $urandom_range(0, 7))}, $urandom()));
      end
    end
    bad.push_back(word_transfer(1'b1, ADDRESS_ID, $urandom()));
    bad.push_back(word_transfer(1'b1, ADDRESS_STATUS, $urandom()));
    bad.push_back(word_transfer(1'b1, ADDRESS_DECODED, $urandom()));
    bad.push_back(word_transfer(1'b1, ADDRESS_DROPPED, $urandom()));
    bad.push_back(word_transfer(1'b1, ADDRESS_TRUNCATED, $urandom()));
    bad.push_back(word_transfer(1'b1, ADDRESS_LANES, $urandom()));

    foreach (bad[position]) begin
      previous_word = register_word;
      count = write_count;
      // the transfer after the error is held in its address phase and taken in the second cycle
      transfers = {bad[position], word_transfer(1'b0, ADDRESS_CTRL, 32'd0)};
      run_transfers();
      check(responses[0].error && responses[0].waits == 1 && responses[0].wait_response,
            $sformatf("two-cycle ERROR for %s of %02h size %0d", bad[position].write ? "write" : "read",
                      bad[position].address, bad[position].size));
      check(!responses[1].error && responses[1].waits == 0 && responses[1].data == ctrl_value(previous_word),
            "transfer after an ERROR completes normally");
      check(register_word == previous_word && write_count == count, "an ERROR changes nothing");
    end
    read_register(ADDRESS_STATUS, transfer.data);
    check(transfer.data == 32'h2, "no settings transfer after ERROR responses");
  endtask

  task automatic idle_test();
    transfer_t transfer;
    bit [10:0] previous_word = register_word;
    int count = write_count;
    for (int trans = 0; trans < 2; trans++) begin
      transfer = word_transfer(1'b1, ADDRESS_CTRL, ~ctrl_value(previous_word));
      transfer.trans = 2'(trans);
      transfers = {transfer};
      run_transfers();
      check(!responses[0].error && responses[0].waits == 0, $sformatf("htrans %0d gets a zero-wait OKAY", trans));
    end
    transfer = word_transfer(1'b1, ADDRESS_CTRL, ~ctrl_value(previous_word));
    transfer.select = 1'b0;
    transfers = {transfer};
    run_transfers();
    check(!responses[0].error && responses[0].waits == 0, "unselected transfer gets no ERROR");

    // another slave stretches its data phase while this slave sees an address phase
    @(posedge fabric_clk);
    #(drive_delay);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    ahb_haddr = ADDRESS_CTRL;
    @(posedge fabric_clk);
    #(drive_delay);
    other_slave_wait = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = ~ctrl_value(previous_word);
    repeat (2) @(posedge fabric_clk);

    // a stalled address phase that would be an error
    #(drive_delay);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b000;
    ahb_haddr = ADDRESS_ID;
    @(posedge fabric_clk);
    #(drive_delay);
    other_slave_wait = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge fabric_clk);
    check(!ahb_hresp && ahb_hreadyout, "a stalled address phase gets no response");
    @(negedge fabric_clk);
    check(!ahb_hresp && ahb_hreadyout, "a stalled address phase gets no response");
    @(posedge fabric_clk);
    check(register_word == previous_word && write_count == count, "IDLE, BUSY, unselected and stalled transfers change nothing");
  endtask

  task automatic reset_sync_test();
    bit [3:0] clear_seen;
    bit [3:0] reset_seen;

    // assertion latency
    @(negedge core_clk);
    #(random_fraction() * core_period * 0.4);
    core_rst_n = 1'b0;
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      @(posedge core_clk);
      #0.001;
      clear_seen[edge_count] = port_clear;
      reset_seen[edge_count] = core_reset_n;
    end
    check(clear_seen == 4'b1100 && reset_seen == 4'b0111, "core reset assertion takes three and four core edges");
    #(core_reset_length());
    @(negedge core_clk);
    #(random_fraction() * core_period * 0.4);
    core_rst_n = 1'b1;
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      @(posedge core_clk);
      #0.001;
      clear_seen[edge_count] = port_clear;
      reset_seen[edge_count] = core_reset_n;
    end
    check(clear_seen == 4'b0011 && reset_seen == 4'b1000, "core reset release takes three and four core edges");
    settle("after core reset");

    // scan bypass
    scan_mode = 1'b1;
    #0.001;
    check(!port_clear && core_reset_n, "scan_mode holds port_clear low");
    #(core_period * 1.3);
    core_rst_n = 1'b0;
    #0.001;
    check(!core_reset_n && !port_clear, "scan_mode passes the raw reset assertion at once");
    #(core_reset_length());
    core_rst_n = 1'b1;
    #0.001;
    check(core_reset_n && !port_clear, "scan_mode passes the raw reset release at once");
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    scan_mode = 1'b0;
    settle("after scan-mode reset");
  endtask

  // Writes made while the core is held in reset (case A) and writes racing the reset's
  // assertion (case C). The first word that the core loads after the release must be the
  // registers' word, and with ENABLE = 0 in it.
  task automatic expect_first_load(input string context_name);
    settle(context_name);
    check(first_load_seen && first_load_word == expected_word,
          $sformatf("%s: first word loaded after the release is %03h (seen %0b), registers hold %03h",
                    context_name, first_load_word, first_load_seen, expected_word));
  endtask

  task automatic core_reset_write_test();
    real start;
    real hold;
    logic [10:0] next_word;

    // case A: CTRL written 1 to 11 fabric cycles after the pin falls, data phase ending at
    // least two fabric cycles before the release
    for (int offset = 1; offset <= 11; offset++) begin
      write_register(ADDRESS_CTRL, 32'h1);
      settle("case A setup");
      @(posedge fabric_clk);
      #(random_fraction() * fabric_period);
      start = $realtime;
      hold = real'($urandom_range(24, 48)) * core_period;
      if (hold < core_reset_length()) begin
        hold = core_reset_length();
      end
      core_rst_n = 1'b0;
      repeat (offset) @(posedge fabric_clk);
      #(drive_delay);
      write_register(ADDRESS_CTRL, (offset % 2 == 0) ? 32'h0 : 32'h20);
      repeat (2) @(posedge fabric_clk);
      #(random_fraction() * fabric_period);
      if ($realtime < start + hold) begin
        #(start + hold - $realtime);
      end
      core_rst_n = 1'b1;
      expect_first_load($sformatf("case A, write %0d fabric cycles into the reset", offset));
    end

    // case C: CTRL then, in the next cycle, NOISE_FLOOR (or CTRL with ENABLE = 0); the pin
    // falls from two fabric cycles before to one after the end of the first data phase
    for (int variant = 0; variant < 2; variant++) begin
      for (int step = 0; step < 12; step++) begin
        write_register(ADDRESS_CTRL, 32'h1);
        write_register(ADDRESS_NOISE_FLOOR, 32'($urandom_range(0, 99)));
        settle("case C setup");
        next_word = expected_word;
        next_word[2:1] = 2'($urandom_range(1, 3));
        if (variant == 0) begin
          transfers = {word_transfer(1'b1, ADDRESS_CTRL, ctrl_value(next_word)),
                       word_transfer(1'b1, ADDRESS_NOISE_FLOOR, 32'($urandom_range(150, 249)))};
        end else begin
          transfers = {word_transfer(1'b1, ADDRESS_CTRL, ctrl_value(next_word)),
                       word_transfer(1'b1, ADDRESS_CTRL, 32'h0)};
        end
        @(posedge fabric_clk);
        #(drive_delay);
        fork
          run_transfers();
          begin
            #((real'(step) + random_fraction()) * fabric_period / 4.0);
            core_reset_pulse(core_reset_length());
          end
        join
        if (variant == 0) begin
          expected_word[2:0] = next_word[2:0];
          expected_word[10:3] = transfers[1].data[7:0];
        end else begin
          expected_word[2:0] = 3'd0;
        end
        expect_first_load($sformatf("case C, variant %0d, pin falls %0.2f fabric cycles after the first address phase",
                                    variant, real'(step) / 4.0));
      end
    end
  endtask

  task automatic counter_test();
    bit [31:0] value;
    pulses_on = 1'b1;
    #(300.0 * slower_period());
    pulses_on = 1'b0;
    wait_snapshots();
    expect_counters("random pulses");

    // a core reset alone clears the counters
    core_reset_pulse(core_reset_length());
    #(8.0 * slower_period());
    settle("counter reset");
    wait_snapshots();
    expect_counters("after core reset");
    read_register(ADDRESS_DECODED, value);
    check(value == 32'd0, "core reset clears BURSTS_DECODED");
  endtask

  task automatic wrap_test();
    pulse_odds = 0;
    pulses_on = 1'b1;
    repeat (65540) @(posedge core_clk);
    pulses_on = 1'b0;
    pulse_odds = 3;
    wait_snapshots();
    expect_counters("wrap");
    check(model_decoded < 16'd100, "counters wrapped past 0xFFFF");
  endtask

  // One settings transfer with a reset of one or both domains at a given offset after the
  // write that starts it, from a random start state.
  task automatic reset_trial(input int kind, input real offset);
    logic [10:0] next_word;
    bit first_access = 1'($urandom());
    bit two_writes = 1'($urandom());
    string name = (kind == KIND_CORE) ? "core reset" : (kind == KIND_FABRIC) ? "fabric reset" : "both resets";

    trim_histories();
    core_stretch = random_fraction() * core_period;
    fabric_stretch = random_fraction() * fabric_period;
    pulses_on = 1'b1;
    do begin
      next_word = 11'($urandom());
    end while (next_word == expected_word || next_word == RESET_WORD);
    repeat ($urandom_range(0, 3)) @(posedge fabric_clk);

    if (two_writes) begin
      transfers = {word_transfer(1'b1, ADDRESS_NOISE_FLOOR, noise_value(next_word)),
                   word_transfer(1'b1, ADDRESS_CTRL, ctrl_value(next_word))};
    end else begin
      next_word[10:3] = expected_word[10:3];
      transfers = {word_transfer(1'b1, ADDRESS_CTRL, ctrl_value(next_word))};
    end
    run_transfers();
    expected_word = next_word;
    #(offset);

    case (kind)
      KIND_CORE: begin
        core_reset_pulse(core_reset_length());
      end
      KIND_FABRIC: begin
        fabric_reset_pulse(fabric_reset_length(), first_access);
      end
      default: begin
        fork
          core_reset_pulse(core_reset_length());
          begin
            #(random_fraction() * core_period);
            fabric_reset_pulse(fabric_reset_length(), first_access);
          end
        join
      end
    endcase

    #(8.0 * slower_period());
    pulses_on = 1'b0;
    settle($sformatf("%s at %0.2f ns", name, offset));
    wait_snapshots();
    expect_counters(name);
  endtask

  task automatic sweep();
    real step = ((core_period < fabric_period) ? core_period : fabric_period) / 2.0;
    real span = 10.0 * (core_period + fabric_period);
    real offset = 0.0;
    while (offset < span) begin
      for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
        reset_trial(kind, offset + random_fraction() * step);
      end
      offset += step;
    end
  endtask

  task automatic fabric_reset_test();
    write_register(ADDRESS_CTRL, 32'h30);
    write_register(ADDRESS_NOISE_FLOOR, 32'hC3);
    settle("before fabric reset");
    fabric_reset_pulse(fabric_reset_length(), 1'b0);
    settle("fabric reset returns the core to the reset word");
    expect_register(ADDRESS_CTRL, 32'h1);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h10);
  endtask

  // clock pairs as core and fabric periods in ns
  real ratios[7][2] = '{'{7.5, 15.0}, '{15.0, 7.5}, '{7.5, 7.5}, '{7.5, 37.3}, '{31.1, 7.7}, '{11.3, 13.9}, '{9.1, 5.3}};

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_scale=%f", reset_scale));
    void'($value$plusargs("core_reset_core_cycles=%f", core_reset_core_cycles));
    void'($value$plusargs("core_reset_fabric_cycles=%f", core_reset_fabric_cycles));
    void'($value$plusargs("fabric_reset_fabric_cycles=%f", fabric_reset_fabric_cycles));
    void'($value$plusargs("fabric_reset_core_cycles=%f", fabric_reset_core_cycles));
    void'($urandom(seed));
    $display("config unit bench, seed %0d, core reset %0.1f core or %0.1f fabric cycles, fabric reset %0.1f fabric or %0.1f core cycles, scaled by %0.2f",
             seed, core_reset_core_cycles, core_reset_fabric_cycles, fabric_reset_fabric_cycles, fabric_reset_core_cycles, reset_scale);

    foreach (ratios[index]) begin
      start_clocks(ratios[index][0], ratios[index][1]);
      power_up();
      read_write_test();
      error_test();
      idle_test();
      reset_sync_test();
      core_reset_write_test();
      fabric_reset_test();
      counter_test();
      if (index == 0) begin
        wrap_test();
      end
      sweep();
      $display("core %0.2f ns, fabric %0.2f ns: %0d checks passed, %0d failed so far; core reset release to settings_loaded at most %0.1f core cycles",
               core_period, fabric_period, passed, failed, longest_first_load);
      longest_first_load = 0.0;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "config unit bench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog: bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
