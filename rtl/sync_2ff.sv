module sync_2ff (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
