module hme_way_compare
  import hme_pkg::*;
(
  input  logic [WAYS*ENTRY_BITS-1:0] ways,
  input  logic [TAG_BITS-1:0]        tag,
  input  logic                       size,
  input  logic [SLOTS-1:0]           mask,
  output logic [WAYS-1:0]            hit,
  output logic [WAYS-1:0]            match,
  output logic [WAYS-1:0]            empty
);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry = ways[way*ENTRY_BITS +: ENTRY_BITS];
      empty[way] = entry[ENTRY_BITS-1:ENTRY_X_LSB] == X_EMPTY;
      match[way] = !empty[way] && mask[entry[ENTRY_SLOT_LSB +: 2]];
      hit[way] = match[way] && entry[ENTRY_SIZE_BIT] == size && entry[TAG_BITS-1:0] == tag;
    end
  end

endmodule
