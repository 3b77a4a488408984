module hme_slice_response
  import hme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 query_valid,
  input  logic [QUERY_ID_BITS-1:0]             query_id,
  input  logic [2:0]                           query_bank,
  input  logic [TAG_BITS-1:0]                  query_tag,
  input  logic                                 query_size,
  input  logic [SLOTS-1:0]                     query_live,

  input  logic [BANKS-1:0][WAYS-1:0]           bank_hit,
  input  logic [BANKS-1:0][127:0]              bank_word,

  output logic                                 node_valid,
  output logic [NODE_BITS-1:0]                 node_address,
  output logic [TAG_BITS-1:0]                  node_tag,
  output logic                                 node_size,
  output logic [SLOTS-1:0]                     node_live,
  input  logic                                 node_result,
  input  logic [WAYS-1:0]                      node_hit,
  input  logic [127:0]                         node_word,

  output logic                                 rsp_valid,
  output logic [QUERY_ID_BITS-1:0]             rsp_id,
  output logic [2:0]                           rsp_count,
  output logic [CANDIDATES*CANDIDATE_BITS-1:0] rsp_data
);

  localparam int BANK_CANDIDATE_BITS = WAYS*CANDIDATE_BITS;

  typedef struct packed {
    logic [QUERY_ID_BITS-1:0]             id;
    logic [2:0]                           count;
    logic [CANDIDATES*CANDIDATE_BITS-1:0] data;
  } response_t;

  logic [2:0]                      stage_valid;
  logic [2:0][QUERY_ID_BITS-1:0]   stage_id;
  logic [2:0][2:0]                 stage_bank;
  logic [2:0][TAG_BITS-1:0]        stage_tag;
  logic [2:0]                      stage_size;
  logic [BANKS-1:0]                stage_bank_select;
  logic [2:0][SLOTS-1:0]           stage_live;
  logic [WAYS-1:0]                 selected_hit;
  logic [127:0]                    selected_word;
  logic [BANK_CANDIDATE_BITS-1:0]  selected_candidates;
  logic [NODE_BITS-1:0]            selected_link;
  logic [2:0]                      node_stage_valid;
  logic [2:0][QUERY_ID_BITS-1:0]   node_stage_id;
  logic [2:0][WAYS-1:0]            node_stage_hit;
  logic [2:0][BANK_CANDIDATE_BITS-1:0] node_stage_candidates;
  logic [BANK_CANDIDATE_BITS-1:0]  node_candidates;
  logic                            bank_valid;
  response_t                       bank_response;
  logic                            node_response_valid;
  response_t                       node_response;
  response_t                       queue [3];
  logic [1:0]                      queue_head;
  logic [1:0]                      queue_tail;
  logic [2:0]                      queue_count;
  logic                            push_node;
  logic                            push_bank;
  response_t                       output_response;
  logic                            output_valid;

  function automatic logic [BANK_CANDIDATE_BITS-1:0] candidates_of(input logic [127:0] word);
    logic [BANK_CANDIDATE_BITS-1:0] result;
    for (int way = 0; way < WAYS; way++) begin
      int base;
      base = way*ENTRY_BITS;
      result[way*CANDIDATE_BITS +: CANDIDATE_BITS] = {word[base + ENTRY_SLOT_LSB +: 2], word[base + ENTRY_Y_LSB +: COORD_BITS],
                                                      word[base + ENTRY_X_LSB +: COORD_BITS]};
    end
    return result;
  endfunction

  function automatic response_t pack(input logic [QUERY_ID_BITS-1:0] id, input logic [2*WAYS-1:0] hits,
                                     input logic [2*BANK_CANDIDATE_BITS-1:0] candidates);
    response_t result;
    logic [CANDIDATES*CANDIDATE_BITS-1:0] data;
    logic [2:0] position;
    data = '0;
    position = '0;
    // every part-select index is a constant. Yosys writes a variable one out as a select with a negative
    // base, and Verilator simulates that select wrongly in the netlist that sign-off checks.
    for (int index = 0; index < 2*WAYS; index++) begin
      for (int place = 0; place <= index; place++) begin
        if (hits[index] && position == 3'(place))
          data[place*CANDIDATE_BITS +: CANDIDATE_BITS] = candidates[index*CANDIDATE_BITS +: CANDIDATE_BITS];
      end
      position = position + 3'(hits[index]);
    end
    result.id = id;
    result.count = position;
    result.data = data;
    return result;
  endfunction

  function automatic logic [1:0] next_place(input logic [1:0] place);
    return place == 2'd2 ? 2'd0 : place + 2'd1;
  endfunction

  // query beside the bank address, macro and way-hit stages
  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[1:0], query_valid};
  end

  always_ff @(posedge clk) begin
    stage_id[0] <= query_id;
    stage_bank[0] <= query_bank;
    stage_tag[0] <= query_tag;
    stage_size[0] <= query_size;
    stage_live[0] <= query_live;
    for (int stage = 1; stage < 3; stage++) begin
      stage_id[stage] <= stage_id[stage-1];
      stage_bank[stage] <= stage_bank[stage-1];
      stage_tag[stage] <= stage_tag[stage-1];
      stage_size[stage] <= stage_size[stage-1];
      stage_live[stage] <= stage_live[stage-1];
    end
  end

  // The bank of the way-hit stage, one-hot, so that the word select is one
  // AND-OR level (the slice's worst path ran through a decoded select).
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++)
      stage_bank_select[bank] <= stage_bank[1] == 3'(bank);
  end

  // bank word of the query
  always_comb begin
    selected_hit = '0;
    selected_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected_hit = selected_hit | (bank_hit[bank] & {WAYS{stage_bank_select[bank]}});
      selected_word = selected_word | (bank_word[bank] & {128{stage_bank_select[bank]}});
    end
  end
  assign selected_candidates = candidates_of(selected_word);
  assign selected_link = selected_word[LINK_LSB +: NODE_BITS];

  assign bank_valid = stage_valid[2] && selected_link == '0;
  assign bank_response = pack(stage_id[2], {WAYS'(0), selected_hit}, {BANK_CANDIDATE_BITS'(0), selected_candidates});

  // a linked node adds its address, read and way-hit stages
  assign node_valid = stage_valid[2] && selected_link != '0;
  assign node_address = selected_link;
  assign node_tag = stage_tag[2];
  assign node_size = stage_size[2];
  assign node_live = stage_live[2];

  always_ff @(posedge clk) begin
    if (rst)
      node_stage_valid <= '0;
    else
      node_stage_valid <= {node_stage_valid[1:0], node_valid};
  end

  always_ff @(posedge clk) begin
    node_stage_id[0] <= stage_id[2];
    node_stage_hit[0] <= selected_hit;
    node_stage_candidates[0] <= selected_candidates;
    for (int stage = 1; stage < 3; stage++) begin
      node_stage_id[stage] <= node_stage_id[stage-1];
      node_stage_hit[stage] <= node_stage_hit[stage-1];
      node_stage_candidates[stage] <= node_stage_candidates[stage-1];
    end
  end

  assign node_candidates = candidates_of(node_word);
  assign node_response_valid = node_stage_valid[2] && node_result;
  assign node_response = pack(node_stage_id[2], {node_hit, node_stage_hit[2]}, {node_candidates, node_stage_candidates[2]});

  // one response leaves a cycle, the older one first. The responses of any window come from queries of a window
  // three cycles longer, so three waiting places are enough.
  always_comb begin
    push_node = 1'b0;
    push_bank = 1'b0;
    output_valid = 1'b1;
    output_response = queue[queue_head];
    if (queue_count != '0) begin
      push_node = node_response_valid;
      push_bank = bank_valid;
    end else if (node_response_valid) begin
      output_response = node_response;
      push_bank = bank_valid;
    end else if (bank_valid) begin
      output_response = bank_response;
    end else begin
      output_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_count != '0)
        queue_head <= next_place(queue_head);
      if (push_node && push_bank)
        queue_tail <= next_place(next_place(queue_tail));
      else if (push_node || push_bank)
        queue_tail <= next_place(queue_tail);
      queue_count <= queue_count - 3'(queue_count != '0) + 3'(push_node) + 3'(push_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (push_node)
      queue[queue_tail] <= node_response;
    if (push_bank)
      queue[push_node ? next_place(queue_tail) : queue_tail] <= bank_response;
  end

  // slice output register
  always_ff @(posedge clk) begin
    if (rst)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= output_valid;
  end

  // The response registers load every cycle, so that output_valid, which
  // waits on the link compare, drives no enable. The top reads them only
  // with rsp_valid.
  always_ff @(posedge clk) begin
    rsp_id <= output_response.id;
    rsp_count <= output_response.count;
    rsp_data <= output_response.data;
  end

endmodule
