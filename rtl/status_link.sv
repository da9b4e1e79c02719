module status_link (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        decoded_pulse,
  input  logic        dropped_pulse,
  input  logic        truncated_pulse,
  input  logic        settings_loaded,

  input  logic        fabric_clk,
  input  logic        fabric_reset_n,
  output logic [15:0] bursts_decoded,
  output logic [15:0] bursts_dropped,
  output logic [15:0] bursts_truncated,
  output logic        core_loaded
);

  logic [15:0] decoded_count;
  logic [15:0] dropped_count;
  logic [15:0] truncated_count;
  logic        request;
  logic        acknowledge;
  logic [48:0] held_word;
  logic [48:0] snapshot;

  // burst counters
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decoded_count <= 16'd0;
      dropped_count <= 16'd0;
      truncated_count <= 16'd0;
    end else begin
      decoded_count <= decoded_count + 16'(decoded_pulse);
      dropped_count <= dropped_count + 16'(dropped_pulse);
      truncated_count <= truncated_count + 16'(truncated_pulse);
    end
  end

  // snapshots, one after another
  handshake_sender #(
    .WIDTH (49)
  ) u_sender (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .send        (1'b1),
    .word        ({decoded_count, dropped_count, truncated_count, settings_loaded}),
    .acknowledge (acknowledge),
    .start       (),
    .busy        (),
    .request     (request),
    .held_word   (held_word)
  );

  handshake_receiver #(
    .WIDTH (49)
  ) u_receiver (
    .clk         (fabric_clk),
    .reset_n     (fabric_reset_n),
    .request     (request),
    .held_word   (held_word),
    .load_enable (1'b1),
    .taken       (),
    .acknowledge (acknowledge),
    .word        (snapshot)
  );

  assign bursts_decoded = snapshot[48:33];
  assign bursts_dropped = snapshot[32:17];
  assign bursts_truncated = snapshot[16:1];
  assign core_loaded = snapshot[0];

endmodule
