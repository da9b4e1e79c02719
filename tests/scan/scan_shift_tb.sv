`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int CHECKED_BITS = 128;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode, both clocks from their ports at 40 ns and in phase
  always #20 core_clk = ~core_clk;
  always #20 fabric_clk = ~fabric_clk;

  silverbell_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  int expected [CHAINS];
  int longest;
  int cycles;
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  // lag at which the output repeats the input over every compared cycle, or -1
  function automatic int measured_lag(int chain, bit inverted);
    for (int lag = 0; lag + CHECKED_BITS <= cycles; lag++) begin
      bit same = 1'b1;
      for (int cycle = lag; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - lag] ^ inverted)) begin
          same = 1'b0;
          break;
        end
      end
      if (same) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    cycles = longest + CHECKED_BITS + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops are longer than the bench holds", longest);
    end

    // flush a pseudo-random stream through every chain at once
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      lag = measured_lag(chain, 1'b0);
      if (lag == expected[chain]) begin
        $display("chain %0d: %0d flops, data passed", chain, lag);
      end else if (lag >= 0) begin
        $display("FAIL chain %0d: shifts through %0d flops, expected %0d", chain, lag, expected[chain]);
        failures++;
      end else if (measured_lag(chain, 1'b1) >= 0) begin
        $display("FAIL chain %0d: inverts the data", chain);
        failures++;
      end else begin
        $display("FAIL chain %0d: the output never repeats the input", chain);
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "%0d chains failed", failures);
    end
    $display("scan shift passed");
    $finish;
  end

endmodule
