module derotator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [2:0]  step,
  input  logic [47:0] sample,
  output logic [47:0] derotated
);

  logic signed [11:0] part [4];
  logic signed [12:0] turned_re [2];
  logic signed [12:0] turned_im [2];
  logic               turned_odd;
  logic signed [13:0] odd_re [2];
  logic signed [13:0] odd_im [2];
  logic signed [21:0] scaled_re [2];
  logic signed [21:0] scaled_im [2];
  logic signed [13:0] rounded_re [2];
  logic signed [13:0] rounded_im [2];
  logic        [11:0] limited [4];

  function automatic logic [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7ff;
    end
    if (value < -14'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [21:0] scale_181(input logic signed [12:0] value);
    logic signed [21:0] wide;
    wide = 22'(value);
    return (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide + 22'sd128;
  endfunction

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      part[index] = sample[12*index +: 12];
    end
  end

  // quarter turns first, so -2048 negated needs a thirteenth bit
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      turned_odd <= 1'b0;
      for (int branch = 0; branch < 2; branch++) begin
        turned_re[branch] <= '0;
        turned_im[branch] <= '0;
      end
    end else begin
      turned_odd <= step[0];
      for (int branch = 0; branch < 2; branch++) begin
        case (step[2:1])
          2'd0: begin
            turned_re[branch] <= 13'(part[2*branch]);
            turned_im[branch] <= 13'(part[2*branch+1]);
          end
          2'd1: begin
            turned_re[branch] <= 13'(part[2*branch+1]);
            turned_im[branch] <= -13'(part[2*branch]);
          end
          2'd2: begin
            turned_re[branch] <= -13'(part[2*branch]);
            turned_im[branch] <= -13'(part[2*branch+1]);
          end
          default: begin
            turned_re[branch] <= -13'(part[2*branch+1]);
            turned_im[branch] <= 13'(part[2*branch]);
          end
        endcase
      end
    end
  end

  // odd steps turn by 45 degrees with the 1/sqrt(2) gain folded in, even steps scale by 181/256
  always_comb begin
    for (int branch = 0; branch < 2; branch++) begin
      odd_re[branch] = (14'(turned_re[branch]) + 14'(turned_im[branch]) + 14'sd1) >>> 1;
      odd_im[branch] = (14'(turned_im[branch]) - 14'(turned_re[branch]) + 14'sd1) >>> 1;
      scaled_re[branch] = scale_181(turned_re[branch]);
      scaled_im[branch] = scale_181(turned_im[branch]);
      rounded_re[branch] = turned_odd ? odd_re[branch] : 14'(scaled_re[branch] >>> 8);
      rounded_im[branch] = turned_odd ? odd_im[branch] : 14'(scaled_im[branch] >>> 8);
      limited[2*branch] = saturate_12(rounded_re[branch]);
      limited[2*branch+1] = saturate_12(rounded_im[branch]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      derotated <= '0;
    end else begin
      derotated <= {limited[3], limited[2], limited[1], limited[0]};
    end
  end

endmodule
