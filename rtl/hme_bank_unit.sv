module hme_bank_unit
  import hme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    mbist_en,
  input  logic                    test_mode,

  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [WORD_BITS-1:0]    access_word,
  input  logic [TAG_BITS-1:0]     access_tag,
  input  logic                    access_size,
  input  logic [SLOTS-1:0]        access_mask,

  input  logic                    data_load,
  input  logic                    data_from_read,
  input  logic [WAYS-1:0]         data_put_way,
  input  logic [WAYS-1:0]         data_clear_way,
  input  logic                    data_set_link,
  input  logic [NODE_BITS-1:0]    data_link,
  input  logic [ENTRY_BITS-1:0]   data_entry,

  output logic [WAYS-1:0]         way_hit,
  output logic [WAYS-1:0]         way_match,
  output logic [WAYS-1:0]         way_empty,
  output logic [127:0]            read_word,

  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic [127:0]            bist_wdata,
  input  logic                    bist_check,
  input  logic [1:0]              bist_expected,
  input  logic                    bist_clear,
  output logic                    bist_fail
);

  logic                    address_valid;
  logic                    address_write;
  logic [WORD_BITS-1:0]    address_word;
  logic [TAG_BITS-1:0]     address_tag;
  logic                    address_size;
  logic [SLOTS-1:0]        address_mask;
  logic [127:0]            write_word;
  logic [TAG_BITS-1:0]     macro_tag;
  logic                    macro_size;
  logic [SLOTS-1:0]        macro_mask;
  logic [127:0]            ram_rdata;
  logic [WAYS-1:0]         compare_hit;
  logic [WAYS-1:0]         compare_match;
  logic [WAYS-1:0]         compare_empty;
  logic [127:0]            merged_word;

  // bank address register
  always_ff @(posedge clk) begin
    if (rst)
      address_valid <= 1'b0;
    else
      address_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    address_write <= access_write;
    address_word <= access_word;
    address_tag <= access_tag;
    address_size <= access_size;
    address_mask <= access_mask;
  end

  // write data register, also the held word of a read-modify-write
  hme_word_merge u_merge (
    .base      (data_from_read ? read_word : write_word),
    .put_way   (data_put_way),
    .clear_way (data_clear_way),
    .set_link  (data_set_link),
    .link      (data_link),
    .entry     (data_entry),
    .word      (merged_word)
  );

  always_ff @(posedge clk) begin
    if (data_load)
      write_word <= merged_word;
  end

  hme_ram_256x128 u_ram (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .test_mode  (test_mode),
    .ce         (address_valid),
    .we         (address_write),
    .addr       (address_word),
    .wdata      (write_word),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (ram_rdata)
  );

  // compare key beside the macro read
  always_ff @(posedge clk) begin
    macro_tag <= address_tag;
    macro_size <= address_size;
    macro_mask <= address_mask;
  end

  // way-hit register: only the collar and the compare sit in front of it, and it loads every cycle because its users track their own reads
  hme_way_compare u_compare (
    .ways  (ram_rdata[WAYS*ENTRY_BITS-1:0]),
    .tag   (macro_tag),
    .size  (macro_size),
    .mask  (macro_mask),
    .hit   (compare_hit),
    .match (compare_match),
    .empty (compare_empty)
  );

  always_ff @(posedge clk) begin
    way_hit <= compare_hit;
    way_match <= compare_match;
    way_empty <= compare_empty;
    read_word <= ram_rdata;
  end

  // sticky fail bit, the expected word repeats one even and one odd bit
  hme_bist_compare #(
    .WIDTH (128)
  ) u_bist_compare (
    .clk      (clk),
    .rst      (rst),
    .check    (bist_check),
    .expected (bist_expected),
    .clear    (bist_clear),
    .rdata    (ram_rdata),
    .fail     (bist_fail)
  );

endmodule
