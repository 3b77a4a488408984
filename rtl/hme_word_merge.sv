module hme_word_merge
  import hme_pkg::*;
(
  input  logic [127:0]            base,
  input  logic [WAYS-1:0]         put_way,
  input  logic [WAYS-1:0]         clear_way,
  input  logic                    set_link,
  input  logic [NODE_BITS-1:0]    link,
  input  logic [ENTRY_BITS-1:0]   entry,
  output logic [127:0]            word
);

  localparam logic [ENTRY_BITS-1:0] EMPTY_ENTRY = {X_EMPTY, {(ENTRY_BITS-COORD_BITS){1'b0}}};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (put_way[way])
        word[way*ENTRY_BITS +: ENTRY_BITS] = entry;
      else if (clear_way[way])
        word[way*ENTRY_BITS +: ENTRY_BITS] = EMPTY_ENTRY;
      else
        word[way*ENTRY_BITS +: ENTRY_BITS] = base[way*ENTRY_BITS +: ENTRY_BITS];
    end
    word[LINK_LSB +: NODE_BITS] = set_link ? link : base[LINK_LSB +: NODE_BITS];
  end

endmodule
