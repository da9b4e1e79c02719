module acs_select #(
  parameter int SLOTS = 4,
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] value [SLOTS],
  input  logic [SLOTS-1:0] valid,
  output logic [SLOTS-1:0] best,
  output logic [WIDTH-1:0] best_value,
  output logic [WIDTH-1:0] second_value
);

  // a lower slot wins a tie, so the earlier predecessor is kept
  logic [SLOTS-1:0] beaten_by [SLOTS];

  for (genvar first = 0; first < SLOTS; first++) begin : gen_row
    assign beaten_by[first][first] = 1'b0;

    for (genvar other = first + 1; other < SLOTS; other++) begin : gen_pair
      logic first_wins;

      assign first_wins = value[first] <= value[other];
      assign beaten_by[other][first] = valid[first] && (!valid[other] || first_wins);
      assign beaten_by[first][other] = valid[other] && (!valid[first] || !first_wins);
    end
  end

  logic [SLOTS-1:0] second;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_rank
    assign best[slot] = valid[slot] && (beaten_by[slot] == '0);
    assign second[slot] = valid[slot] && (beaten_by[slot] != '0) && ((beaten_by[slot] & (beaten_by[slot] - 1'b1)) == '0);
  end

  always_comb begin
    best_value = '0;
    second_value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      best_value = best_value | (value[slot] & {WIDTH{best[slot]}});
      second_value = second_value | (value[slot] & {WIDTH{second[slot]}});
    end
    if (second == '0) begin
      second_value = '1;
    end
  end

endmodule
