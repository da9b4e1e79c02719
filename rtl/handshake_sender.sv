module handshake_sender #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             send,
  input  logic [WIDTH-1:0] word,
  input  logic             acknowledge,
  output logic             start,
  output logic             busy,
  output logic             request,
  output logic [WIDTH-1:0] held_word
);

  logic acknowledge_sync;
  logic running;

  sync_2ff u_acknowledge_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  // Nothing is loaded in reset or at the first edge after it. The held word must not
  // move while the other side may still capture a request that was up before the reset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign start = send & running & ~request & ~acknowledge_sync;
  assign busy = request | acknowledge_sync;

  // four-phase request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The held word has no reset, so a reset on this side never changes it under a capture.
  always_ff @(posedge clk) begin
    if (start) begin
      held_word <= word;
    end
  end

endmodule
