module handshake_receiver #(
  parameter int               WIDTH      = 8,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             request,
  input  logic [WIDTH-1:0] held_word,
  input  logic             load_enable,
  output logic             taken,
  output logic             acknowledge,
  output logic [WIDTH-1:0] word
);

  logic request_sync;

  sync_2ff u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_sync)
  );

  assign taken = request_sync & ~acknowledge;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Capture on the rising request. A request taken while load_enable is low is
  // acknowledged without loading its word.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word <= RESET_WORD;
    end else if (taken && load_enable) begin
      word <= held_word;
    end
  end

endmodule
