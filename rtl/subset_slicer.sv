module subset_slicer (
  input  logic signed [29:0] combined_re,
  input  logic signed [29:0] combined_im,
  input  logic [28:0]        energy,
  input  logic [30:0]        energy_triple,
  input  logic               modulation,
  output logic [2:0]         point_re [4],
  output logic [2:0]         point_im [4],
  output logic [4:0]         energy_select [4]
);

  // coordinate codes: bit 2 negative, bits 1:0 magnitude 1, 3 or 5
  localparam logic [2:0] MINUS_FIVE = 3'b110;
  localparam logic [2:0] MINUS_THREE = 3'b101;
  localparam logic [2:0] MINUS_ONE = 3'b100;
  localparam logic [2:0] PLUS_ONE = 3'b000;
  localparam logic [2:0] PLUS_THREE = 3'b001;
  localparam logic [2:0] PLUS_FIVE = 3'b010;

  logic signed [31:0] threshold [4];

  assign threshold[0] = -$signed({1'b0, energy_triple});
  assign threshold[1] = -$signed({3'b0, energy});
  assign threshold[2] = $signed({3'b0, energy});
  assign threshold[3] = $signed({1'b0, energy_triple});

  // decision levels at -3E, -E, E and 3E on each axis
  logic [3:0] above_re;
  logic [3:0] above_im;

  for (genvar level = 0; level < 4; level++) begin : gen_level
    assign above_re[level] = 32'(combined_re) >= threshold[level];
    assign above_im[level] = 32'(combined_im) >= threshold[level];
  end

  function automatic logic [2:0] nearest(logic [3:0] above, logic odd_class, logic wide);
    if (!odd_class) begin
      if (above[2]) begin
        return PLUS_THREE;
      end else if (above[0] || !wide) begin
        return MINUS_ONE;
      end else begin
        return MINUS_FIVE;
      end
    end else begin
      if (above[3] && wide) begin
        return PLUS_FIVE;
      end else if (above[1]) begin
        return PLUS_ONE;
      end else begin
        return MINUS_THREE;
      end
    end
  endfunction

  // corner tie-break: compare the projections on both axes
  logic signed [30:0] total;
  logic signed [30:0] difference;
  logic total_positive;
  logic total_negative;
  logic difference_positive;
  logic difference_negative;

  assign total = 31'(combined_re) + 31'(combined_im);
  assign difference = 31'(combined_re) - 31'(combined_im);
  assign total_negative = total[30];
  assign total_positive = !total[30] && (total != '0);
  assign difference_negative = difference[30];
  assign difference_positive = !difference[30] && (difference != '0);

  for (genvar subset = 0; subset < 4; subset++) begin : gen_subset
    localparam bit CLASS_RE = subset[1];
    localparam bit CLASS_IM = subset[0];
    localparam logic [2:0] CORNER_RE = CLASS_RE ? PLUS_FIVE : MINUS_FIVE;
    localparam logic [2:0] CORNER_IM = CLASS_IM ? PLUS_FIVE : MINUS_FIVE;

    logic [2:0] nearest_re;
    logic [2:0] nearest_im;
    logic at_corner;
    logic keep_re;

    assign nearest_re = nearest(above_re, CLASS_RE, modulation);
    assign nearest_im = nearest(above_im, CLASS_IM, modulation);
    assign at_corner = (nearest_re == CORNER_RE) && (nearest_im == CORNER_IM);

    // keep the axis whose projection is larger, the other moves to magnitude 1
    if (subset == 0) begin : gen_keep
      assign keep_re = !difference_positive;
    end else if (subset == 1) begin : gen_keep
      assign keep_re = !total_positive;
    end else if (subset == 2) begin : gen_keep
      assign keep_re = !total_negative;
    end else begin : gen_keep
      assign keep_re = !difference_negative;
    end

    assign point_re[subset] = (at_corner && !keep_re) ? {CORNER_RE[2], 2'b00} : nearest_re;
    assign point_im[subset] = (at_corner && keep_re) ? {CORNER_IM[2], 2'b00} : nearest_im;

    // point energy 2, 10, 18, 26 or 34 from the magnitudes 1, 3 and 5 of both axes
    logic [1:0] magnitude_re;
    logic [1:0] magnitude_im;

    assign magnitude_re = point_re[subset][1:0];
    assign magnitude_im = point_im[subset][1:0];
    assign energy_select[subset][0] = (magnitude_re == 2'd0) && (magnitude_im == 2'd0);
    assign energy_select[subset][1] = ({magnitude_re, magnitude_im} == 4'b0001) || ({magnitude_re, magnitude_im} == 4'b0100);
    assign energy_select[subset][2] = (magnitude_re == 2'd1) && (magnitude_im == 2'd1);
    assign energy_select[subset][3] = ({magnitude_re, magnitude_im} == 4'b0010) || ({magnitude_re, magnitude_im} == 4'b1000);
    assign energy_select[subset][4] = ({magnitude_re, magnitude_im} == 4'b0110) || ({magnitude_re, magnitude_im} == 4'b1001);
  end

endmodule
