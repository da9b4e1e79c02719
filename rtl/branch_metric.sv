module branch_metric (
  input  logic [28:0]        energy_residual,
  input  logic signed [29:0] combined_re,
  input  logic signed [29:0] combined_im,
  input  logic [2:0]         point_re,
  input  logic [2:0]         point_im,
  input  logic [4:0]         energy_select,
  input  logic [33:0]        point_energy [5],
  output logic [15:0]        metric,
  output logic               saturated
);

  localparam int WIDTH = 36;

  // energy of the point times E, plus the rounding half, selected one-hot
  logic [1:0] magnitude_re;
  logic [1:0] magnitude_im;
  logic [33:0] selected_energy;

  assign magnitude_re = point_re[1:0];
  assign magnitude_im = point_im[1:0];

  always_comb begin
    selected_energy = '0;
    for (int index = 0; index < 5; index++) begin
      selected_energy = selected_energy | (point_energy[index] & {34{energy_select[index]}});
    end
  end

  // -2 v y as two shifted rows of y, negated when v is positive
  function automatic logic [WIDTH-1:0] scaled_row(logic signed [29:0] value, int shift, logic enable, logic negate);
    logic signed [WIDTH-1:0] row;
    row = (WIDTH'(value) <<< shift) & {WIDTH{enable}};
    return row ^ {WIDTH{negate}};
  endfunction

  logic negate_re;
  logic negate_im;
  logic [WIDTH-1:0] rows [4];

  assign negate_re = !point_re[2];
  assign negate_im = !point_im[2];
  assign rows[0] = scaled_row(combined_re, 1, 1'b1, negate_re);
  assign rows[1] = scaled_row(combined_re, magnitude_re[1] ? 3 : 2, magnitude_re != 2'd0, negate_re);
  assign rows[2] = scaled_row(combined_im, 1, 1'b1, negate_im);
  assign rows[3] = scaled_row(combined_im, magnitude_im[1] ? 3 : 2, magnitude_im != 2'd0, negate_im);

  logic [WIDTH-1:0] distance;

  assign distance = WIDTH'(energy_residual) + WIDTH'(selected_energy)
                  + rows[0] + rows[1] + rows[2] + rows[3]
                  + WIDTH'({negate_re, 1'b0}) + WIDTH'({negate_im, 1'b0});

  // the distance is never negative, so any bit above 17 saturates the metric
  assign metric = distance[17:2];
  assign saturated = distance[WIDTH-1:18] != '0;

endmodule
