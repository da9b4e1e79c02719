module rsqrt_serial (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [25:0] value,
  output logic        done,
  output logic [20:0] result
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    ROOT
  } phase_t;

  phase_t      phase;
  logic [5:0]  count;
  logic [25:0] divisor;
  logic [25:0] remainder;
  logic [41:0] radicand;
  logic [26:0] partial;
  logic [26:0] subtrahend;
  logic [27:0] difference;
  logic        fits;

  // quotient of 2^40 by the divisor, one bit a cycle, then its square root two bits a cycle
  always_comb begin
    if (phase == ROOT) begin
      partial = {remainder[24:0], radicand[41:40]};
      subtrahend = {4'd0, result, 2'b01};
    end else begin
      partial = {remainder[25:0], count == 6'd40};
      subtrahend = {1'b0, divisor};
    end
    difference = {1'b0, partial} - {1'b0, subtrahend};
    fits = ~difference[27];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      count <= '0;
      divisor <= '0;
      remainder <= '0;
      radicand <= '0;
      result <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DIVIDE;
            count <= 6'd40;
            divisor <= (value == 26'd0) ? 26'd1 : value;
            remainder <= '0;
            radicand <= '0;
          end
        end
        DIVIDE: begin
          remainder <= fits ? difference[25:0] : partial[25:0];
          radicand <= {radicand[40:0], fits};
          if (count == 6'd0) begin
            phase <= ROOT;
            count <= 6'd20;
            remainder <= '0;
            result <= '0;
          end else begin
            count <= count - 6'd1;
          end
        end
        default: begin
          remainder <= fits ? difference[25:0] : partial[25:0];
          radicand <= {radicand[39:0], 2'b00};
          result <= {result[19:0], fits};
          if (count == 6'd0) begin
            phase <= IDLE;
            done <= 1'b1;
          end else begin
            count <= count - 6'd1;
          end
        end
      endcase
    end
  end

endmodule
