module hme_insert_control
  import hme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic [BANKS-1:0]                     slow_request,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]     slow_entry,
  input  logic [BANKS-1:0][WAYS-1:0]           slow_empty,
  input  logic [BANKS-1:0][2*WAYS-1:0]         slow_slots,
  input  logic [BANKS-1:0][NODE_BITS-1:0]      slow_link,

  output logic                                 result_valid,
  output logic [2:0]                           result_bank,
  output logic                                 result_finish,
  output logic [1:0]                           result_cause,
  output logic [WAYS-1:0]                      result_put_way,
  output logic                                 result_set_link,
  output logic [NODE_BITS-1:0]                 result_link,

  input  logic [SLOTS-1:0][1:0]                slot_rank,

  input  logic                                 any_free,
  input  logic [NODE_BITS-1:0]                 lowest_free,
  output logic                                 node_read,
  output logic                                 node_write,
  output logic                                 node_allocate,
  output logic [NODE_BITS-1:0]                 node_address,
  output logic [TAG_BITS-1:0]                  node_tag,
  output logic                                 node_size,
  output logic [SLOTS-1:0]                     node_mask,
  input  logic                                 node_read_grant,
  input  logic                                 node_write_grant,
  input  logic                                 node_result,
  input  logic [WAYS-1:0]                      node_hit,
  input  logic [WAYS-1:0]                      node_match,
  input  logic [WAYS-1:0]                      node_empty,
  input  logic [127:0]                         node_word,

  output logic                                 data_load,
  output logic                                 data_from_read,
  output logic [WAYS-1:0]                      data_put_way,
  output logic [WAYS-1:0]                      data_clear_way,
  output logic                                 data_set_link,
  output logic [ENTRY_BITS-1:0]                data_entry
);

  typedef enum logic [2:0] {
    SLOW_IDLE,
    SLOW_START,
    SLOW_READ,
    SLOW_WAIT,
    SLOW_DECIDE,
    SLOW_NODE_WRITE,
    SLOW_ALLOCATE,
    SLOW_RESULT
  } slow_state_t;

  slow_state_t             state;
  logic                    found;
  logic [BANKS-1:0]        choice;
  logic [2:0]              chosen;
  logic [2:0]              owner;
  logic [ENTRY_BITS-1:0]   owner_entry;
  logic [WAYS-1:0]         owner_empty;
  logic [2*WAYS-1:0]       owner_slots;
  logic [NODE_BITS-1:0]    owner_link;
  logic [1:0]              current_slot;
  logic [2*WAYS-1:0]       present;
  logic [4*WAYS-1:0]       entry_slots;
  logic [2*WAYS-1:0]       replace_way;
  logic [WAYS-1:0]         first_bank_empty;
  logic [WAYS-1:0]         first_node_empty;
  logic [WAYS-1:0]         seen_hit;
  logic [WAYS-1:0]         seen_match;
  logic [WAYS-1:0]         seen_empty;
  logic [2*WAYS-1:0]       seen_slots;
  logic                    node_write_needed;

  // round-robin choice among the waiting banks
  hme_round_robin #(
    .COUNT (BANKS)
  ) u_choice (
    .clk     (clk),
    .rst     (rst),
    .request (slow_request),
    .advance (state == SLOW_IDLE),
    .grant   (choice),
    .index   (chosen),
    .found   (found)
  );

  always_ff @(posedge clk) begin
    if (state == SLOW_IDLE && found) begin
      owner <= chosen;
      owner_entry <= '0;
      owner_empty <= '0;
      owner_slots <= '0;
      owner_link <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (choice[bank]) begin
          owner_entry <= slow_entry[bank];
          owner_empty <= slow_empty[bank];
          owner_slots <= slow_slots[bank];
          owner_link <= slow_link[bank];
        end
      end
    end
  end

  assign current_slot = owner_entry[ENTRY_SLOT_LSB +: 2];
  assign first_bank_empty = owner_empty & ~(owner_empty - WAYS'(1));
  assign first_node_empty = seen_empty & ~(seen_empty - WAYS'(1));

  // the node's compare results are kept, and the decision follows a cycle later
  always_ff @(posedge clk) begin
    if (state == SLOW_WAIT) begin
      seen_hit <= node_hit;
      seen_match <= node_match;
      seen_empty <= node_empty;
      for (int way = 0; way < WAYS; way++)
        seen_slots[2*way +: 2] <= node_word[way*ENTRY_BITS + ENTRY_SLOT_LSB +: 2];
    end
  end

  // replacement: the first entry of the oldest slot present
  always_comb begin
    entry_slots[2*WAYS-1:0] = owner_slots;
    entry_slots[4*WAYS-1:2*WAYS] = seen_slots;
    present[WAYS-1:0] = ~owner_empty;
    present[2*WAYS-1:WAYS] = owner_link != '0 ? ~seen_empty : '0;
  end

  hme_oldest_way #(
    .COUNT (2*WAYS)
  ) u_oldest (
    .present     (present),
    .slots       (entry_slots),
    .slot_rank   (slot_rank),
    .oldest      (replace_way)
  );

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SLOW_IDLE;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        SLOW_IDLE: begin
          if (found)
            state <= SLOW_START;
        end
        SLOW_START: begin
          if (owner_link != '0)
            state <= SLOW_READ;
          else if (any_free)
            state <= SLOW_ALLOCATE;
          else begin
            state <= SLOW_RESULT;
            result_valid <= 1'b1;
          end
        end
        SLOW_READ: begin
          if (node_read_grant)
            state <= SLOW_WAIT;
        end
        SLOW_WAIT: begin
          if (node_result)
            state <= SLOW_DECIDE;
        end
        SLOW_DECIDE: begin
          if (node_write_needed)
            state <= SLOW_NODE_WRITE;
          else begin
            state <= SLOW_RESULT;
            result_valid <= 1'b1;
          end
        end
        SLOW_NODE_WRITE: begin
          if (node_write_grant) begin
            state <= SLOW_RESULT;
            result_valid <= 1'b1;
          end
        end
        SLOW_ALLOCATE: begin
          if (node_write_grant) begin
            state <= SLOW_RESULT;
            result_valid <= 1'b1;
          end
        end
        SLOW_RESULT: begin
          state <= SLOW_IDLE;
        end
        default: begin
          state <= SLOW_IDLE;
        end
      endcase
    end
  end

  // outcome for the owner bank
  always_ff @(posedge clk) begin
    case (state)
      SLOW_START: begin
        result_finish <= 1'b0;
        result_cause <= CAUSE_REPLACED;
        result_put_way <= replace_way[WAYS-1:0];
        result_set_link <= 1'b0;
      end
      SLOW_DECIDE: begin
        result_set_link <= 1'b0;
        result_put_way <= '0;
        result_finish <= 1'b1;
        if (|seen_hit)
          result_cause <= CAUSE_DUPLICATE;
        else if (|seen_match)
          result_cause <= CAUSE_CAP;
        else if (|owner_empty) begin
          result_finish <= 1'b0;
          result_cause <= CAUSE_WRITTEN;
          result_put_way <= first_bank_empty;
        end else if (|seen_empty)
          result_cause <= CAUSE_WRITTEN;
        else if (replace_way[WAYS-1:0] != '0) begin
          result_finish <= 1'b0;
          result_cause <= CAUSE_REPLACED;
          result_put_way <= replace_way[WAYS-1:0];
        end else
          result_cause <= CAUSE_REPLACED;
      end
      SLOW_ALLOCATE: begin
        result_finish <= 1'b0;
        result_cause <= CAUSE_WRITTEN;
        result_put_way <= '0;
        result_set_link <= 1'b1;
        result_link <= lowest_free;
      end
      default: begin
      end
    endcase
  end

  assign result_bank = owner;

  // chain store access
  assign node_read = state == SLOW_READ;
  assign node_write = state == SLOW_NODE_WRITE || state == SLOW_ALLOCATE;
  assign node_allocate = state == SLOW_ALLOCATE;
  assign node_address = state == SLOW_ALLOCATE ? lowest_free : owner_link;
  assign node_tag = owner_entry[TAG_BITS-1:0];
  assign node_size = owner_entry[ENTRY_SIZE_BIT];
  assign node_mask = SLOTS'(1) << current_slot;

  assign node_write_needed = !(|seen_hit) && !(|seen_match) && !(|owner_empty)
                          && (|seen_empty || replace_way[2*WAYS-1:WAYS] != '0);

  // node word: the allocated node holds the entry in way 0, an existing node is copied when read and merged in place
  always_comb begin
    data_load = 1'b0;
    data_from_read = 1'b1;
    data_put_way = '0;
    data_clear_way = '0;
    data_set_link = 1'b0;
    data_entry = owner_entry;
    if (state == SLOW_START && owner_link == '0 && any_free) begin
      data_load = 1'b1;
      data_from_read = 1'b0;
      data_put_way = 3'b001;
      data_clear_way = 3'b110;
      data_set_link = 1'b1;
    end else if (state == SLOW_WAIT && node_result) begin
      data_load = 1'b1;
    end else if (state == SLOW_DECIDE && node_write_needed) begin
      data_load = 1'b1;
      data_from_read = 1'b0;
      data_put_way = |seen_empty ? first_node_empty : replace_way[2*WAYS-1:WAYS];
    end
  end

endmodule
