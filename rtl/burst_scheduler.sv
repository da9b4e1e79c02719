module burst_scheduler (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       burst_stored,
  input  logic       burst_buffer,
  input  logic [7:0] burst_length,
  input  logic [2:0] burst_code,
  input  logic       burst_modulation,
  input  logic       burst_truncated,
  input  logic [1:0] burst_reliability_shift,
  input  logic [7:0] burst_noise_floor,
  input  logic [4:0] burst_number,
  output logic [1:0] buffer_free,

  output logic       estimator_start,
  output logic       estimator_buffer,
  output logic [2:0] estimator_code,
  output logic [7:0] estimator_noise_floor,
  input  logic       estimator_done,
  input  logic       estimator_busy,

  output logic       trellis_start,
  output logic       trellis_buffer,
  output logic [7:0] trellis_length,
  output logic       trellis_modulation,
  output logic [1:0] trellis_reliability_shift,
  output logic       write_bank,
  input  logic       trellis_done,
  input  logic       trellis_busy,
  input  logic [3:0] trellis_final_state,

  output logic       traceback_start,
  output logic       traceback_bank,
  output logic [7:0] traceback_length,
  output logic [3:0] traceback_final_state,
  output logic       traceback_modulation,
  output logic       traceback_truncated,
  output logic [4:0] traceback_burst_number,
  input  logic       traceback_done,
  input  logic       traceback_busy,

  output logic       trellis_clock_enable,
  output logic       estimator_clock_enable,
  output logic       traceback_clock_enable
);

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_STORED,
    BUFFER_ESTIMATING,
    BUFFER_ESTIMATED,
    BUFFER_DECODING
  } buffer_state_t;

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_WRITING,
    BANK_STORED,
    BANK_TRACING
  } bank_state_t;

  buffer_state_t buffer_state [2];
  buffer_state_t buffer_state_next [2];
  bank_state_t   bank_state [2];
  bank_state_t   bank_state_next [2];
  logic          oldest;

  logic [7:0] buffer_length [2];
  logic [2:0] buffer_code [2];
  logic       buffer_modulation [2];
  logic       buffer_truncated [2];
  logic [1:0] buffer_reliability_shift [2];
  logic [7:0] buffer_noise_floor [2];
  logic [4:0] buffer_number [2];

  logic [7:0] bank_length [2];
  logic [3:0] bank_final_state [2];
  logic       bank_modulation [2];
  logic       bank_truncated [2];
  logic [4:0] bank_number [2];

  logic estimator_idle;
  logic trellis_idle;
  logic traceback_idle;
  logic estimate_ready;
  logic estimate_pick;
  logic decode_ready;
  logic decode_pick;
  logic trace_ready;

  // unit activity as seen from the buffer and bank states
  assign estimator_idle = buffer_state[0] != BUFFER_ESTIMATING && buffer_state[1] != BUFFER_ESTIMATING;
  assign trellis_idle = buffer_state[0] != BUFFER_DECODING && buffer_state[1] != BUFFER_DECODING;
  assign traceback_idle = bank_state[0] != BANK_TRACING && bank_state[1] != BANK_TRACING;

  // Bursts leave each stage in arrival order, so every stage takes the oldest buffer that is
  // ready for it. Banks are written and traced strictly alternately.
  always_comb begin
    estimate_ready = 1'b1;
    estimate_pick = oldest;
    if (buffer_state[oldest] != BUFFER_STORED) begin
      estimate_pick = !oldest;
      estimate_ready = buffer_state[!oldest] == BUFFER_STORED;
    end

    decode_ready = bank_state[!write_bank] == BANK_FREE;
    decode_pick = oldest;
    if (buffer_state[oldest] != BUFFER_ESTIMATED) begin
      decode_pick = !oldest;
      decode_ready = decode_ready && buffer_state[!oldest] == BUFFER_ESTIMATED;
    end

    trace_ready = bank_state[!traceback_bank] == BANK_STORED;
  end

  // buffer states
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_state_next[b] = buffer_state[b];
      case (buffer_state[b])
        BUFFER_FREE: begin
          if (burst_stored && burst_buffer == 1'(b)) begin
            buffer_state_next[b] = BUFFER_STORED;
          end
        end
        BUFFER_STORED: begin
          if (estimator_idle && estimate_ready && estimate_pick == 1'(b)) begin
            buffer_state_next[b] = BUFFER_ESTIMATING;
          end
        end
        BUFFER_ESTIMATING: begin
          if (estimator_done) begin
            buffer_state_next[b] = BUFFER_ESTIMATED;
          end
        end
        BUFFER_ESTIMATED: begin
          if (trellis_idle && decode_ready && decode_pick == 1'(b)) begin
            buffer_state_next[b] = BUFFER_DECODING;
          end
        end
        BUFFER_DECODING: begin
          if (trellis_done) begin
            buffer_state_next[b] = BUFFER_FREE;
          end
        end
      endcase
    end
  end

  // bank states
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_state_next[b] = bank_state[b];
      case (bank_state[b])
        BANK_FREE: begin
          if (trellis_idle && decode_ready && write_bank != 1'(b)) begin
            bank_state_next[b] = BANK_WRITING;
          end
        end
        BANK_WRITING: begin
          if (trellis_done) begin
            bank_state_next[b] = BANK_STORED;
          end
        end
        BANK_STORED: begin
          if (traceback_idle && trace_ready && traceback_bank != 1'(b)) begin
            bank_state_next[b] = BANK_TRACING;
          end
        end
        BANK_TRACING: begin
          if (traceback_done) begin
            bank_state_next[b] = BANK_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      oldest <= 1'b0;
    end else begin
      buffer_state[0] <= buffer_state_next[0];
      buffer_state[1] <= buffer_state_next[1];
      bank_state[0] <= bank_state_next[0];
      bank_state[1] <= bank_state_next[1];
      if (buffer_state_next[oldest] == BUFFER_FREE && buffer_state_next[!oldest] != BUFFER_FREE) begin
        oldest <= !oldest;
      end
    end
  end

  assign buffer_free[0] = buffer_state[0] == BUFFER_FREE;
  assign buffer_free[1] = buffer_state[1] == BUFFER_FREE;

  // burst information
  always_ff @(posedge clk) begin
    if (burst_stored) begin
      buffer_length[burst_buffer] <= burst_length;
      buffer_code[burst_buffer] <= burst_code;
      buffer_modulation[burst_buffer] <= burst_modulation;
      buffer_truncated[burst_buffer] <= burst_truncated;
      buffer_reliability_shift[burst_buffer] <= burst_reliability_shift;
      buffer_noise_floor[burst_buffer] <= burst_noise_floor;
      buffer_number[burst_buffer] <= burst_number;
    end

    if (trellis_idle && decode_ready) begin
      bank_length[!write_bank] <= buffer_length[decode_pick];
      bank_modulation[!write_bank] <= buffer_modulation[decode_pick];
      bank_truncated[!write_bank] <= buffer_truncated[decode_pick];
      bank_number[!write_bank] <= buffer_number[decode_pick];
    end

    if (trellis_done) begin
      bank_final_state[write_bank] <= trellis_final_state;
    end
  end

  // start pulses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimator_start <= 1'b0;
      estimator_buffer <= 1'b0;
      trellis_start <= 1'b0;
      trellis_buffer <= 1'b0;
      write_bank <= 1'b1;
      traceback_start <= 1'b0;
      traceback_bank <= 1'b1;
    end else begin
      estimator_start <= estimator_idle && estimate_ready;
      if (estimator_idle && estimate_ready) begin
        estimator_buffer <= estimate_pick;
      end

      trellis_start <= trellis_idle && decode_ready;
      if (trellis_idle && decode_ready) begin
        trellis_buffer <= decode_pick;
        write_bank <= !write_bank;
      end

      traceback_start <= traceback_idle && trace_ready;
      if (traceback_idle && trace_ready) begin
        traceback_bank <= !traceback_bank;
      end
    end
  end

  // settings of the burst in each unit
  assign estimator_code = buffer_code[estimator_buffer];
  assign estimator_noise_floor = buffer_noise_floor[estimator_buffer];
  assign trellis_length = buffer_length[trellis_buffer];
  assign trellis_modulation = buffer_modulation[trellis_buffer];
  assign trellis_reliability_shift = buffer_reliability_shift[trellis_buffer];
  assign traceback_length = bank_length[traceback_bank];
  assign traceback_final_state = bank_final_state[traceback_bank];
  assign traceback_modulation = bank_modulation[traceback_bank];
  assign traceback_truncated = bank_truncated[traceback_bank];
  assign traceback_burst_number = bank_number[traceback_bank];

  // A gate stays open from its start pulse until the unit's done has been seen and its own busy
  // has fallen, so a registered done always clears before its clock stops.
  assign estimator_clock_enable = !estimator_idle || estimator_busy;
  assign trellis_clock_enable = !trellis_idle || trellis_busy;
  assign traceback_clock_enable = !traceback_idle || traceback_busy;

endmodule
