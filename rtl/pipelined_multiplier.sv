module pipelined_multiplier #(
  parameter int A_BITS = 25,
  parameter int B_BITS = 14,
  parameter int OUT_BITS = 48
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic signed [A_BITS-1:0]   a,
  input  logic signed [B_BITS-1:0]   b,
  output logic        [OUT_BITS-1:0] product_sum,
  output logic        [OUT_BITS-1:0] product_carry
);

  localparam int GROUPS = (B_BITS + 1) / 2;
  localparam int ROWS = GROUPS + 2;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // the sign of each row is inverted and the borrow it leaves is one constant row
  function automatic logic [OUT_BITS-1:0] sign_constant();
    logic [OUT_BITS-1:0] total;
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total - (OUT_BITS'(1) << (2 * group + A_BITS));
    end
    return total;
  endfunction

  // radix-4 Booth rows, each digit -2 to 2 times a
  logic [B_BITS:0]       b_extended;
  logic [OUT_BITS-1:0]   rows [ROWS];
  logic [OUT_BITS-1:0]   negate_row;

  assign b_extended = {b[B_BITS-1], b};

  always_comb begin
    negate_row = '0;
    for (int group = 0; group < GROUPS; group++) begin
      logic       low;
      logic       middle;
      logic       high;
      logic       one;
      logic       two;
      logic [A_BITS:0] magnitude;
      logic [A_BITS:0] selected;

      low = (group == 0) ? 1'b0 : b_extended[2*group-1];
      middle = b_extended[2*group];
      high = b_extended[2*group+1];
      one = middle ^ low;
      two = (high & ~middle & ~low) | (~high & middle & low);
      if (one) begin
        magnitude = {a[A_BITS-1], a};
      end else if (two) begin
        magnitude = {a, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = magnitude ^ {(A_BITS + 1){high}};
      rows[group] = OUT_BITS'({~selected[A_BITS], selected[A_BITS-1:0]}) << (2 * group);
      negate_row[2*group] = high;
    end
    rows[GROUPS] = negate_row;
    rows[GROUPS+1] = sign_constant();
  end

  // carry-save reduction to two rows, carries out of the top bit are dropped
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    logic [OUT_BITS-1:0] level_rows [rows_after(level)];

    if (level == 0) begin : gen_first
      assign level_rows = rows;
    end else begin : gen_reduce
      localparam int IN_ROWS = rows_after(level - 1);
      localparam int TRIPLES = IN_ROWS / 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : gen_triple
        logic [OUT_BITS-1:0] x;
        logic [OUT_BITS-1:0] y;
        logic [OUT_BITS-1:0] z;

        assign x = gen_level[level-1].level_rows[3*triple];
        assign y = gen_level[level-1].level_rows[3*triple+1];
        assign z = gen_level[level-1].level_rows[3*triple+2];
        assign level_rows[2*triple] = x ^ y ^ z;
        assign level_rows[2*triple+1] = {(x[OUT_BITS-2:0] & y[OUT_BITS-2:0]) | (x[OUT_BITS-2:0] & z[OUT_BITS-2:0])
                                         | (y[OUT_BITS-2:0] & z[OUT_BITS-2:0]), 1'b0};
      end

      for (genvar row = 3 * TRIPLES; row < IN_ROWS; row++) begin : gen_pass
        assign level_rows[row-TRIPLES] = gen_level[level-1].level_rows[row];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_sum <= '0;
      product_carry <= '0;
    end else begin
      product_sum <= gen_level[LEVELS].level_rows[0];
      product_carry <= gen_level[LEVELS].level_rows[1];
    end
  end

endmodule
