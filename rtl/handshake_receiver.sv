module handshake_receiver #(
  parameter int               WIDTH      = 8,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             request,
  input  logic [WIDTH-1:0] held_word,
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

  // capture on the rising request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word <= RESET_WORD;
    end else if (taken) begin
      word <= held_word;
    end
  end

endmodule
