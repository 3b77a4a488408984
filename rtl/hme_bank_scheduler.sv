module hme_bank_scheduler
  import hme_pkg::*;
(
  input  logic                    query_valid,
  input  logic [WORD_BITS-1:0]    query_word,
  input  logic [TAG_BITS-1:0]     query_tag,
  input  logic                    query_size,
  input  logic [SLOTS-1:0]        query_live,

  input  logic                    sweep_busy,
  input  logic                    sweep_clear_write,
  input  logic                    sweep_write_back,
  input  logic                    sweep_read,
  input  logic [WORD_BITS-1:0]    sweep_word,
  input  logic [WORD_BITS-1:0]    sweep_result_word,
  input  logic [SLOTS-1:0]        sweep_mask,

  input  logic                    insert_write,
  input  logic [WORD_BITS-1:0]    insert_write_word,
  input  logic                    insert_read,
  input  logic [WORD_BITS-1:0]    insert_read_word,
  input  logic [TAG_BITS-1:0]     insert_tag,
  input  logic                    insert_size,
  input  logic [1:0]              insert_slot,

  output logic                    port_free,
  output logic                    insert_ready,
  output logic                    insert_write_grant,

  output logic                    access_valid,
  output logic                    access_write,
  output logic [WORD_BITS-1:0]    access_word,
  output logic [TAG_BITS-1:0]     access_tag,
  output logic                    access_size,
  output logic [SLOTS-1:0]        access_mask
);

  logic sweep_access;

  assign port_free = !query_valid;
  assign sweep_access = sweep_clear_write || sweep_write_back || sweep_read;
  assign insert_write_grant = insert_write && !query_valid && !sweep_access;
  assign insert_ready = !query_valid && !sweep_busy && !insert_write;

  // queries first, then clear or scrub, then insertions
  always_comb begin
    access_valid = 1'b1;
    access_write = 1'b0;
    access_word = insert_read_word;
    access_tag = insert_tag;
    access_size = insert_size;
    access_mask = SLOTS'(1) << insert_slot;
    if (query_valid) begin
      access_word = query_word;
      access_tag = query_tag;
      access_size = query_size;
      access_mask = query_live;
    end else if (sweep_clear_write) begin
      access_write = 1'b1;
      access_word = sweep_word;
    end else if (sweep_write_back) begin
      access_write = 1'b1;
      access_word = sweep_result_word;
    end else if (sweep_read) begin
      access_word = sweep_word;
      access_mask = sweep_mask;
    end else if (insert_write) begin
      access_write = 1'b1;
      access_word = insert_write_word;
    end else if (!insert_read) begin
      access_valid = 1'b0;
    end
  end

endmodule
