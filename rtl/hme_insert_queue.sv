module hme_insert_queue
  import hme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic [1:0]                           in_valid,
  input  logic [2*BUCKET_BITS-1:0]             in_bucket,
  input  logic [2*ENTRY_BITS-1:0]              in_entry,
  output logic [1:0]                           drop,

  input  logic [BANKS-1:0]                     bank_ready,
  output logic [1:0]                           dispatch_valid,
  output logic [1:0][2:0]                      dispatch_bank,
  output logic [1:0][3:0]                      dispatch_id,
  output logic [1:0][WORD_BITS-1:0]            dispatch_word,
  output logic [1:0][ENTRY_BITS-1:0]           dispatch_entry,

  input  logic [BANKS-1:0]                     early_retire,
  input  logic [BANKS-1:0][3:0]                early_id,
  input  logic [BANKS-1:0]                     late_retire,
  input  logic [BANKS-1:0][3:0]                late_id,
  input  logic [BANKS-1:0]                     replay,
  input  logic [BANKS-1:0][3:0]                replay_id,

  output logic                                 empty
);

  localparam int DEPTH = INS_CREDITS;
  localparam int KEY_BITS = ENTRY_SLOT_LSB + 2;

  logic [DEPTH-1:0]                    valid;
  logic [DEPTH-1:0]                    waiting;
  logic [BUCKET_BITS-1:0]              bucket [DEPTH];
  logic [ENTRY_BITS-1:0]               entry [DEPTH];
  logic [DEPTH-1:0]                    depends [DEPTH];
  logic [DEPTH-1:0]                    same_bucket [2];
  logic [DEPTH-1:0]                    same_key [2];
  logic [1:0]                          accept;
  logic                                lanes_same_bucket;
  logic                                lanes_equal;
  logic [DEPTH-1:0]                    first_free;
  logic [DEPTH-1:0]                    second_free;
  logic [DEPTH-1:0]                    allocate [2];
  logic [DEPTH-1:0]                    allocate_any;
  logic [DEPTH-1:0]                    retiring;
  logic [DEPTH-1:0]                    returning;
  logic [DEPTH-1:0]                    freeing;
  logic [DEPTH-1:0]                    replaying;
  logic [1:0]                          picked;
  logic [3:0]                          picked_id [2];
  logic [1:0]                          lost;
  logic [DEPTH-1:0]                    ready [2];
  logic [DEPTH-1:0]                    last_pick;
  logic [DEPTH-1:0]                    eligible [2];
  logic [DEPTH-1:0]                    pick [2];

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] vector);
    logic [DEPTH-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      result[index] = vector[index] && !seen;
      seen = seen || vector[index];
    end
    return result;
  endfunction

  // in-flight filter
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < DEPTH; index++) begin
        same_bucket[lane][index] = valid[index] && bucket[index] == in_bucket[lane*BUCKET_BITS +: BUCKET_BITS];
        same_key[lane][index] = same_bucket[lane][index] && entry[index][KEY_BITS-1:0] == in_entry[lane*ENTRY_BITS +: KEY_BITS];
      end
    end
  end

  assign lanes_same_bucket = in_bucket[BUCKET_BITS-1:0] == in_bucket[2*BUCKET_BITS-1:BUCKET_BITS];
  assign lanes_equal = lanes_same_bucket && in_entry[KEY_BITS-1:0] == in_entry[ENTRY_BITS +: KEY_BITS];
  assign drop[0] = in_valid[0] && |same_key[0];
  assign drop[1] = in_valid[1] && (|same_key[1] || (in_valid[0] && lanes_equal));
  assign accept = in_valid & ~drop;

  // places for the new insertions
  assign first_free = lowest(~valid);
  assign second_free = lowest(~valid & ~first_free);
  assign allocate[0] = accept[0] ? first_free : '0;
  assign allocate[1] = accept[1] ? (accept[0] ? second_free : first_free) : '0;
  assign allocate_any = allocate[0] | allocate[1];

  // outcomes reach the queue a cycle late, which only holds a lock and the filter a cycle longer
  always_comb begin
    retiring = '0;
    returning = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (early_retire[bank])
        retiring[early_id[bank]] = 1'b1;
      if (late_retire[bank])
        retiring[late_id[bank]] = 1'b1;
      if (replay[bank])
        returning[replay_id[bank]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freeing <= '0;
      replaying <= '0;
    end else begin
      freeing <= retiring;
      replaying <= returning;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      waiting <= '0;
    end else begin
      valid <= (valid & ~freeing) | allocate_any;
      waiting <= (waiting & ~pick[0] & ~pick[1]) | replaying | allocate_any;
      for (int half = 0; half < 2; half++)
        if (lost[half])
          waiting[dispatch_id[half]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (allocate[lane][index]) begin
          bucket[index] <= in_bucket[lane*BUCKET_BITS +: BUCKET_BITS];
          entry[index] <= in_entry[lane*ENTRY_BITS +: ENTRY_BITS];
        end
      end
    end
  end

  // bucket locks: an insertion waits for every older one to its bucket
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (allocate[0][index])
        depends[index] <= same_bucket[0] & ~freeing;
      else if (allocate[1][index])
        depends[index] <= (same_bucket[1] & ~freeing) | (lanes_same_bucket ? allocate[0] : '0);
      else
        depends[index] <= depends[index] & ~freeing;
    end
  end

  // each half of the banks takes one ready insertion a cycle, in turn from the last one taken.
  // Readiness is registered, so the last picks are masked, and a bank that has turned busy sends its pick back.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++)
      for (int index = 0; index < DEPTH; index++)
        ready[half][index] <= valid[index] && waiting[index] && depends[index] == '0
                           && bank_ready[bucket[index][2:0]] && bucket[index][2] == half[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_pick <= '0;
    else
      last_pick <= pick[0] | pick[1];
  end

  always_comb begin
    for (int half = 0; half < 2; half++)
      eligible[half] = ready[half] & ~last_pick;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    hme_round_robin #(
      .COUNT (DEPTH)
    ) u_choice (
      .clk     (clk),
      .rst     (rst),
      .request (eligible[half]),
      .advance (1'b1),
      .grant   (pick[half]),
      .index   (picked_id[half]),
      .found   (picked[half])
    );
  end

  // an insertion whose bank is taken this cycle goes back to waiting
  always_comb begin
    for (int half = 0; half < 2; half++)
      lost[half] = dispatch_valid[half] && !bank_ready[dispatch_bank[half]];
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [BUCKET_BITS-1:0] picked_bucket;
      picked_bucket = '0;
      dispatch_entry[half] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        if (pick[half][index]) begin
          picked_bucket = picked_bucket | bucket[index];
          dispatch_entry[half] = dispatch_entry[half] | entry[index];
        end
      end
      dispatch_valid[half] = picked[half];
      dispatch_id[half] = picked_id[half];
      dispatch_bank[half] = picked_bucket[2:0];
      dispatch_word[half] = picked_bucket[BUCKET_BITS-1:3];
    end
  end

  assign empty = valid == '0;

endmodule
