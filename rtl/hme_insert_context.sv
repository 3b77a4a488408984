module hme_insert_context
  import hme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    dispatch_valid,
  input  logic [3:0]              dispatch_id,
  input  logic [WORD_BITS-1:0]    dispatch_word,
  input  logic [ENTRY_BITS-1:0]   dispatch_entry,

  input  logic [WAYS-1:0]         way_hit,
  input  logic [WAYS-1:0]         way_match,
  input  logic [WAYS-1:0]         way_empty,
  input  logic [127:0]            read_word,

  output logic                    write_request,
  output logic [WORD_BITS-1:0]    write_word,
  input  logic                    write_grant,

  output logic                    data_load,
  output logic                    data_from_read,
  output logic [WAYS-1:0]         data_put_way,
  output logic                    data_set_link,
  output logic [NODE_BITS-1:0]    data_link,
  output logic [ENTRY_BITS-1:0]   data_entry,

  input  logic [SLOTS-1:0][1:0]   slot_rank,
  input  logic                    any_free,

  output logic                    node_request,
  output logic [NODE_BITS-1:0]    node_link,
  output logic [ENTRY_SLOT_LSB+1:0] node_key,
  input  logic                    node_grant,
  input  logic                    node_result,
  input  logic [WAYS-1:0]         node_hit,
  input  logic [WAYS-1:0]         node_match,

  output logic                    slow_request,
  output logic [ENTRY_BITS-1:0]   slow_entry,
  output logic [WAYS-1:0]         slow_empty,
  output logic [2*WAYS-1:0]       slow_slots,
  output logic [NODE_BITS-1:0]    slow_link,
  input  logic                    result_valid,
  input  logic                    result_finish,
  input  logic [1:0]              result_cause,
  input  logic [WAYS-1:0]         result_put_way,
  input  logic                    result_set_link,
  input  logic [NODE_BITS-1:0]    result_link,

  output logic                    early_retire,
  output logic [1:0]              early_cause,
  output logic [3:0]              early_id,
  output logic                    late_retire,
  output logic [1:0]              late_cause,
  output logic [3:0]              late_id,
  output logic                    replay,
  output logic [3:0]              replay_id
);

  typedef enum logic [2:0] {
    POST_IDLE,
    POST_MERGE,
    POST_WRITE,
    POST_NODE,
    POST_NODE_WAIT,
    POST_SLOW
  } post_state_t;

  logic                    address_valid;
  logic [3:0]              address_id;
  logic [WORD_BITS-1:0]    address_word;
  logic [ENTRY_BITS-1:0]   address_entry;
  logic                    macro_valid;
  logic [3:0]              macro_id;
  logic [WORD_BITS-1:0]    macro_word;
  logic [ENTRY_BITS-1:0]   macro_entry;
  logic                    hit_valid;
  logic [3:0]              hit_id;
  logic [WORD_BITS-1:0]    hit_word;
  logic [ENTRY_BITS-1:0]   hit_entry;
  post_state_t             post_state;
  logic [3:0]              post_id;
  logic [WORD_BITS-1:0]    post_word;
  logic [ENTRY_BITS-1:0]   post_entry;
  logic [WAYS-1:0]         post_empty;
  logic [2*WAYS-1:0]       post_slots;
  logic [NODE_BITS-1:0]    post_link;
  logic [NODE_BITS-1:0]    read_link;
  logic                    duplicate;
  logic                    capped;
  logic [WAYS-1:0]         first_empty;
  logic                    accept;
  logic                    bank_write;
  logic                    full;
  logic [1:0]              post_cause;
  logic [2*WAYS-1:0]       read_slots;
  logic [WAYS-1:0]         replace_way;
  logic                    bank_has_empty;
  logic [WAYS-1:0]         first_post_empty;
  logic [WAYS-1:0]         post_put_way;
  logic                    post_set_link;
  logic [NODE_BITS-1:0]    post_new_link;

  // insertions in the bank pipeline, beside the bank unit's stages
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      address_valid <= dispatch_valid;
      macro_valid <= address_valid;
      hit_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_id <= dispatch_id;
    address_word <= dispatch_word;
    address_entry <= dispatch_entry;
    macro_id <= address_id;
    macro_word <= address_word;
    macro_entry <= address_entry;
    hit_id <= macro_id;
    hit_word <= macro_word;
    hit_entry <= macro_entry;
  end

  // decision on the bank word alone
  assign read_link = read_word[LINK_LSB +: NODE_BITS];
  assign duplicate = |way_hit;
  assign capped = |way_match;
  assign first_empty = way_empty & ~(way_empty - WAYS'(1));
  assign full = read_link == '0 && way_empty == '0 && !any_free;

  // with no node free, a full bank word replaces its oldest entry at once. Nodes are freed only by a scrub, so any_free cannot rise meanwhile.
  // The current slot is the newest, so every entry present is older and the replacement always writes.
  always_comb begin
    for (int way = 0; way < WAYS; way++)
      read_slots[2*way +: 2] = read_word[way*ENTRY_BITS + ENTRY_SLOT_LSB +: 2];
  end

  hme_oldest_way #(
    .COUNT (WAYS)
  ) u_oldest (
    .present     ('1),
    .slots       (read_slots),
    .slot_rank   (slot_rank),
    .oldest      (replace_way)
  );

  // a cap match in the bank word settles the outcome without the node, because a bucket never holds two entries of one slot
  assign early_retire = hit_valid && (duplicate || capped);
  assign early_cause = duplicate ? CAUSE_DUPLICATE : CAUSE_CAP;
  assign early_id = hit_id;

  // the held word lives in the bank's write data register, so a second insertion that needs it is sent back to the queue
  assign accept = hit_valid && !early_retire && post_state == POST_IDLE;
  assign replay = hit_valid && !early_retire && post_state != POST_IDLE;
  assign replay_id = hit_id;
  assign bank_write = read_link == '0 && (|way_empty || full);

  // decision after the node read
  assign first_post_empty = post_empty & ~(post_empty - WAYS'(1));
  assign bank_has_empty = |post_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      post_state <= POST_IDLE;
    end else begin
      case (post_state)
        POST_IDLE: begin
          if (accept) begin
            if (bank_write)
              post_state <= POST_MERGE;
            else if (read_link != '0)
              post_state <= POST_NODE;
            else
              post_state <= POST_SLOW;
          end
        end
        POST_MERGE: begin
          if (write_grant)
            post_state <= POST_IDLE;
          else
            post_state <= POST_WRITE;
        end
        POST_WRITE: begin
          if (write_grant)
            post_state <= POST_IDLE;
        end
        POST_NODE: begin
          if (node_grant)
            post_state <= POST_NODE_WAIT;
        end
        POST_NODE_WAIT: begin
          if (node_result) begin
            if (|node_hit || |node_match)
              post_state <= POST_IDLE;
            else if (bank_has_empty)
              post_state <= POST_MERGE;
            else
              post_state <= POST_SLOW;
          end
        end
        POST_SLOW: begin
          if (result_valid && result_finish)
            post_state <= POST_IDLE;
          else if (result_valid)
            post_state <= POST_MERGE;
        end
        default: begin
          post_state <= POST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      post_id <= hit_id;
      post_word <= hit_word;
      post_entry <= hit_entry;
      post_empty <= way_empty;
      post_link <= read_link;
      post_slots <= read_slots;
    end
  end

  // the way to write is kept, and the merge happens with the write request
  always_ff @(posedge clk) begin
    if (accept) begin
      post_put_way <= read_link == '0 && |way_empty ? first_empty : replace_way;
      post_set_link <= 1'b0;
      post_cause <= full ? CAUSE_REPLACED : CAUSE_WRITTEN;
    end else if (post_state == POST_NODE_WAIT) begin
      post_put_way <= first_post_empty;
      post_cause <= CAUSE_WRITTEN;
    end else if (post_state == POST_SLOW && result_valid) begin
      post_put_way <= result_put_way;
      post_set_link <= result_set_link;
      post_new_link <= result_link;
      post_cause <= result_cause;
    end
  end

  assign node_request = post_state == POST_NODE;
  assign node_link = post_link;
  assign node_key = post_entry[ENTRY_SLOT_LSB+1:0];

  // write data register: the bank word is copied at the way-hit stage and merged when the write is asked for
  always_comb begin
    data_load = 1'b0;
    data_from_read = 1'b1;
    data_put_way = '0;
    data_set_link = 1'b0;
    data_link = post_new_link;
    data_entry = post_entry;
    if (hit_valid && post_state == POST_IDLE) begin
      data_load = 1'b1;
    end else if (post_state == POST_MERGE) begin
      data_load = 1'b1;
      data_from_read = 1'b0;
      data_put_way = post_put_way;
      data_set_link = post_set_link;
    end
  end

  assign write_request = post_state == POST_MERGE || post_state == POST_WRITE;
  assign write_word = post_word;

  assign slow_request = post_state == POST_SLOW;
  assign slow_entry = post_entry;
  assign slow_empty = post_empty;
  assign slow_slots = post_slots;
  assign slow_link = post_link;

  // retirement after the write-back or the slow-path outcome
  always_comb begin
    late_retire = 1'b0;
    late_cause = CAUSE_WRITTEN;
    case (post_state)
      POST_MERGE, POST_WRITE: begin
        late_retire = write_grant;
        late_cause = post_cause;
      end
      POST_NODE_WAIT: begin
        late_retire = node_result && (|node_hit || |node_match);
        late_cause = |node_hit ? CAUSE_DUPLICATE : CAUSE_CAP;
      end
      POST_SLOW: begin
        late_retire = result_valid && result_finish;
        late_cause = result_cause;
      end
      default: begin
      end
    endcase
  end
  assign late_id = post_id;

endmodule
