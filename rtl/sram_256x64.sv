module sram_256x64 #(
  parameter int USED_BITS = 64
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [USED_BITS-1:0] write_data,
  output logic [USED_BITS-1:0] read_data
);

  logic [63:0] din;
  logic [63:0] dout;
  logic [63:0] bit_mask;

  // unused bits are masked on write and never read
  assign din = 64'(write_data);
  assign bit_mask = {{(64-USED_BITS){1'b0}}, {USED_BITS{1'b1}}};
  assign read_data = dout[USED_BITS-1:0];

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
