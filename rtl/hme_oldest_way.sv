module hme_oldest_way
  import hme_pkg::*;
#(
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0]       present,
  input  logic [2*COUNT-1:0]     slots,
  input  logic [SLOTS-1:0][1:0]  slot_rank,
  output logic [COUNT-1:0]       oldest
);

  logic [COUNT-1:0][1:0] rank;

  // the first present entry of the lowest rank, by pairwise compares
  always_comb begin
    for (int index = 0; index < COUNT; index++)
      rank[index] = slot_rank[slots[2*index +: 2]];
    for (int index = 0; index < COUNT; index++) begin
      oldest[index] = present[index];
      for (int other = 0; other < COUNT; other++) begin
        if (other < index && present[other] && rank[other] <= rank[index])
          oldest[index] = 1'b0;
        if (other > index && present[other] && rank[other] < rank[index])
          oldest[index] = 1'b0;
      end
    end
  end

endmodule
