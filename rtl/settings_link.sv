module settings_link (
  input  logic       fabric_clk,
  input  logic       fabric_reset_n,
  input  logic       write_settings,
  input  logic       enable,
  input  logic [1:0] reliability_shift,
  input  logic [7:0] noise_floor,
  output logic       transfer_pending,

  input  logic       core_clk,
  input  logic       core_reset_n,
  output logic       settings_loaded,
  output logic       settings_enable,
  output logic [1:0] settings_reliability_shift,
  output logic [7:0] settings_noise_floor
);

  localparam logic [10:0] RESET_WORD = {8'h10, 2'd0, 1'b1};

  logic        loaded_sync;
  logic        queued;
  logic        send;
  logic        start;
  logic        busy;
  logic        request;
  logic        acknowledge;
  logic        taken;
  logic [10:0] held_word;
  logic [10:0] core_word;
  logic        flushed_1;
  logic        flushed_2;
  logic        armed;

  // fabric side
  sync_2ff u_loaded_sync (
    .clk     (fabric_clk),
    .reset_n (fabric_reset_n),
    .d       (settings_loaded),
    .q       (loaded_sync)
  );

  // A fabric reset sets queued, so the reset values are sent again.
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      queued <= 1'b1;
    end else if (write_settings) begin
      queued <= 1'b1;
    end else if (start) begin
      queued <= 1'b0;
    end
  end

  assign send = queued | ~loaded_sync;
  assign transfer_pending = send | busy;

  handshake_sender #(
    .WIDTH (11)
  ) u_sender (
    .clk         (fabric_clk),
    .reset_n     (fabric_reset_n),
    .send        (send),
    .word        ({noise_floor, reliability_shift, enable}),
    .acknowledge (acknowledge),
    .start       (start),
    .busy        (busy),
    .request     (request),
    .held_word   (held_word)
  );

  // core side
  handshake_receiver #(
    .WIDTH      (11),
    .RESET_WORD (RESET_WORD)
  ) u_receiver (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .request     (request),
    .held_word   (held_word),
    .load_enable (armed),
    .taken       (taken),
    .acknowledge (acknowledge),
    .word        (core_word)
  );

  // After a core reset the core loads only a word that the fabric captured after
  // the release. A request seen while the synchronizer is still flushing, or
  // before the request has been seen low once after that, was raised before the
  // release: it is acknowledged without loading. settings_loaded stays low, so
  // the fabric sends again with its registers' current values. A fabric reset
  // leaves armed set.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flushed_1 <= 1'b0;
      flushed_2 <= 1'b0;
      armed <= 1'b0;
    end else begin
      flushed_1 <= 1'b1;
      flushed_2 <= flushed_1;
      if (flushed_2 && !acknowledge && !taken) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settings_loaded <= 1'b0;
    end else if (taken && armed) begin
      settings_loaded <= 1'b1;
    end
  end

  assign settings_noise_floor = core_word[10:3];
  assign settings_reliability_shift = core_word[2:1];
  assign settings_enable = core_word[0];

endmodule
