module survivor_store (
  input  logic        clk,
  input  logic        read_clk,
  input  logic        reset_n,

  input  logic        write_bank,
  input  logic        sv_write,
  input  logic [7:0]  sv_address,
  input  logic [47:0] sv_point,
  input  logic [31:0] sv_pred,
  input  logic [63:0] sv_margin,

  input  logic        tb_read,
  input  logic        tb_bank,
  input  logic [7:0]  tb_address,
  output logic [47:0] tb_point,
  output logic [31:0] tb_pred,
  output logic [63:0] tb_margin
);

  logic       write_bank0;
  logic       write_bank1;
  logic       enable_bank0;
  logic       enable_bank1;
  logic [7:0] address_bank0;
  logic [7:0] address_bank1;

  logic [47:0] point_dout_bank0;
  logic [47:0] point_dout_bank1;
  logic [31:0] pred_dout_bank0;
  logic [31:0] pred_dout_bank1;
  logic [63:0] margin_dout_bank0;
  logic [63:0] margin_dout_bank1;

  logic [47:0] point_read_bank0;
  logic [47:0] point_read_bank1;
  logic [31:0] pred_read_bank0;
  logic [31:0] pred_read_bank1;
  logic [63:0] margin_read_bank0;
  logic [63:0] margin_read_bank1;

  // bank requests
  assign write_bank0 = sv_write && !write_bank;
  assign write_bank1 = sv_write && write_bank;
  assign enable_bank0 = write_bank0 || (tb_read && !tb_bank);
  assign enable_bank1 = write_bank1 || (tb_read && tb_bank);
  assign address_bank0 = write_bank0 ? sv_address : tb_address;
  assign address_bank1 = write_bank1 ? sv_address : tb_address;

  // bank 0
  sram_256x64 #(.USED_BITS(48)) u_point_bank0 (
    .clk        (clk),
    .enable     (enable_bank0),
    .write      (write_bank0),
    .address    (address_bank0),
    .write_data (sv_point),
    .read_data  (point_dout_bank0)
  );

  sram_256x64 #(.USED_BITS(32)) u_pred_bank0 (
    .clk        (clk),
    .enable     (enable_bank0),
    .write      (write_bank0),
    .address    (address_bank0),
    .write_data (sv_pred),
    .read_data  (pred_dout_bank0)
  );

  sram_256x64 #(.USED_BITS(64)) u_margin_bank0 (
    .clk        (clk),
    .enable     (enable_bank0),
    .write      (write_bank0),
    .address    (address_bank0),
    .write_data (sv_margin),
    .read_data  (margin_dout_bank0)
  );

  // bank 1
  sram_256x64 #(.USED_BITS(48)) u_point_bank1 (
    .clk        (clk),
    .enable     (enable_bank1),
    .write      (write_bank1),
    .address    (address_bank1),
    .write_data (sv_point),
    .read_data  (point_dout_bank1)
  );

  sram_256x64 #(.USED_BITS(32)) u_pred_bank1 (
    .clk        (clk),
    .enable     (enable_bank1),
    .write      (write_bank1),
    .address    (address_bank1),
    .write_data (sv_pred),
    .read_data  (pred_dout_bank1)
  );

  sram_256x64 #(.USED_BITS(64)) u_margin_bank1 (
    .clk        (clk),
    .enable     (enable_bank1),
    .write      (write_bank1),
    .address    (address_bank1),
    .write_data (sv_margin),
    .read_data  (margin_dout_bank1)
  );

  // read registers beside the pins
  // They load every cycle because an idle macro holds its last output, and they run on the
  // traceback clock so that they stop between bursts.
  always_ff @(posedge read_clk or negedge reset_n) begin
    if (!reset_n) begin
      point_read_bank0 <= '0;
      point_read_bank1 <= '0;
      pred_read_bank0 <= '0;
      pred_read_bank1 <= '0;
      margin_read_bank0 <= '0;
      margin_read_bank1 <= '0;
    end else begin
      point_read_bank0 <= point_dout_bank0;
      point_read_bank1 <= point_dout_bank1;
      pred_read_bank0 <= pred_dout_bank0;
      pred_read_bank1 <= pred_dout_bank1;
      margin_read_bank0 <= margin_dout_bank0;
      margin_read_bank1 <= margin_dout_bank1;
    end
  end

  // bank select
  assign tb_point = tb_bank ? point_read_bank1 : point_read_bank0;
  assign tb_pred = tb_bank ? pred_read_bank1 : pred_read_bank0;
  assign tb_margin = tb_bank ? margin_read_bank1 : margin_read_bank0;

endmodule
