`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real FABRIC_PERIOD = 15.0;
  localparam int BURST_BEATS = 87;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic [47:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;

  wire [23:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  silverbell_eq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int failures = 0;
  int core_edges = 0;
  int fabric_edges = 0;
  int words_seen = 0;
  int reads_seen = 0;
  logic core_judged = 1'b0;
  logic fabric_judged = 1'b0;
  logic read_phase = 1'b0;
  logic [7:0] read_address = '0;

  task automatic report(input string what);
    failures++;
    if (failures <= 20)
      $display("UNKNOWN at %0.1f ns: %s", $realtime, what);
  endtask

  // outputs are judged in the middle of each cycle
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b1;
    core_edges++;
    #(CORE_PERIOD / 2.0 - 0.5);
    if (core_judged) begin
      if ($isunknown(s_axis_tready))
        report($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        report($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        report($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        report($sformatf("m_axis_tdata is %h while m_axis_tvalid is high", m_axis_tdata));
      if ($isunknown(scan_out))
        report($sformatf("scan_out is %b", scan_out));
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        words_seen++;
    end
    #0.5;
    core_clk = 1'b0;
  end

  always begin
    #(FABRIC_PERIOD / 2.0);
    fabric_clk = 1'b1;
    fabric_edges++;
    #(FABRIC_PERIOD / 2.0 - 0.5);
    if (fabric_judged) begin
      if ($isunknown(ahb_hreadyout))
        report($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        report($sformatf("ahb_hresp is %b", ahb_hresp));
      if (read_phase && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
        report($sformatf("ahb_hrdata is %h in the data phase of a read of %h", ahb_hrdata, read_address));
      if (read_phase)
        reads_seen++;
    end
    #0.5;
    fabric_clk = 1'b0;
  end

  task automatic core_wait(input int edges);
    int target;
    target = core_edges + edges;
    wait (core_edges >= target);
  endtask

  task automatic fabric_wait(input int edges);
    int target;
    target = fabric_edges + edges;
    wait (fabric_edges >= target);
  endtask

  // Both resets are low from time zero for their minimum of 60 ns. The core reset covers eight
  // core edges, and the fabric reset is released just after the first fabric edge past 60 ns.
  initial begin : core_reset
    core_wait(8);
    #(CORE_PERIOD * 0.6);
    core_rst_n = 1'b1;
  end

  initial begin : fabric_reset
    fabric_wait(5);
    #1.0;
    fabric_rst_n = 1'b1;
  end

  // the port flops are cleared by the fourth core edge and the slave at once
  initial begin : judging
    core_wait(4);
    #1.0;
    core_judged = 1'b1;
  end

  initial begin : fabric_judging
    fabric_wait(1);
    #1.0;
    fabric_judged = 1'b1;
  end

  // every register read back to back from the first fabric cycle after the release
  initial begin : bus
    wait (fabric_rst_n);
    for (int index = 0; index < 8; index++) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_haddr = 8'(4 * index);
      fabric_wait(1);
      #1.0;
      read_phase = 1'b1;
      read_address = 8'(4 * index);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_haddr = 8'h20;
    fabric_wait(1);
    #1.0;
    read_phase = 1'b0;
  end

  // A discarded burst and one decoded burst of a constant sample, so every unit runs once. The
  // first burst after a core reset is always discarded.
  task automatic send_burst(input int beats);
    int beat;
    logic accepted;
    beat = 0;
    while (beat < beats) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {4{12'sd300}};
      s_axis_tlast = beat == beats - 1;
      #(CORE_PERIOD - 1.0);
      accepted = s_axis_tready === 1'b1;
      core_wait(1);
      #0.5;
      if (accepted)
        beat++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin : main
    core_wait(40);
    #0.5;
    send_burst(1);
    send_burst(BURST_BEATS);
    core_wait(6000);
    if (reads_seen != 8)
      report($sformatf("%0d register reads completed, expected 8", reads_seen));
    if (words_seen != BURST_BEATS)
      report($sformatf("%0d decisions left, expected %0d", words_seen, BURST_BEATS));
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish(0);
    end
    $display("XCHECK FAIL: %0d unknown outputs", failures);
    $fatal(1);
  end

  initial begin : watchdog
    #200000;
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
