module hme_slice_boundary (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   ins_valid,
  input  logic [21:0]  ins_bucket,
  input  logic [79:0]  ins_entry,
  input  logic         qry_valid,
  input  logic [2:0]   qry_id,
  input  logic [10:0]  qry_bucket,
  input  logic [14:0]  qry_tag,
  input  logic         qry_size,
  input  logic [3:0]   qry_live,
  input  logic         ctl_scrub,
  input  logic [1:0]   ctl_slot,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_background,
  input  logic         bist_clear,
  output logic         rsp_valid,
  output logic [2:0]   rsp_id,
  output logic [2:0]   rsp_count,
  output logic [143:0] rsp_data,
  output logic         ctl_busy,
  output logic [1:0]   ctl_retire,
  output logic [3:0]   ctl_cause,
  output logic [9:0]   bist_fail,
  output logic         slice_rst,
  output logic [1:0]   slice_ins_valid,
  output logic [21:0]  slice_ins_bucket,
  output logic [79:0]  slice_ins_entry,
  output logic         slice_qry_valid,
  output logic [2:0]   slice_qry_id,
  output logic [10:0]  slice_qry_bucket,
  output logic [14:0]  slice_qry_tag,
  output logic         slice_qry_size,
  output logic [3:0]   slice_qry_live,
  output logic         slice_ctl_scrub,
  output logic [1:0]   slice_ctl_slot,
  output logic         slice_bist_valid,
  output logic         slice_bist_write,
  output logic [7:0]   slice_bist_addr,
  output logic         slice_bist_data,
  output logic         slice_bist_background,
  output logic         slice_bist_clear,
  input  logic         slice_rsp_valid,
  input  logic [2:0]   slice_rsp_id,
  input  logic [2:0]   slice_rsp_count,
  input  logic [143:0] slice_rsp_data,
  input  logic         slice_ctl_busy,
  input  logic [1:0]   slice_ctl_retire,
  input  logic [3:0]   slice_ctl_cause,
  input  logic [9:0]   slice_bist_fail
);

  // toward the slice
  always_ff @(posedge clk) begin
    slice_rst <= rst;
    slice_ins_bucket <= ins_bucket;
    slice_ins_entry <= ins_entry;
    slice_qry_id <= qry_id;
    slice_qry_bucket <= qry_bucket;
    slice_qry_tag <= qry_tag;
    slice_qry_size <= qry_size;
    slice_qry_live <= qry_live;
    slice_ctl_slot <= ctl_slot;
    slice_bist_write <= bist_write;
    slice_bist_addr <= bist_addr;
    slice_bist_data <= bist_data;
    slice_bist_background <= bist_background;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_ins_valid <= 2'b00;
      slice_qry_valid <= 1'b0;
      slice_ctl_scrub <= 1'b0;
      slice_bist_valid <= 1'b0;
      slice_bist_clear <= 1'b0;
    end else begin
      slice_ins_valid <= ins_valid;
      slice_qry_valid <= qry_valid;
      slice_ctl_scrub <= ctl_scrub;
      slice_bist_valid <= bist_valid;
      slice_bist_clear <= bist_clear;
    end
  end

  // from the slice
  always_ff @(posedge clk) begin
    rsp_id <= slice_rsp_id;
    rsp_count <= slice_rsp_count;
    rsp_data <= slice_rsp_data;
    ctl_cause <= slice_ctl_cause;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      ctl_busy <= 1'b0;
      ctl_retire <= 2'b00;
      bist_fail <= 10'd0;
    end else begin
      rsp_valid <= slice_rsp_valid;
      ctl_busy <= slice_ctl_busy;
      ctl_retire <= slice_ctl_retire;
      bist_fail <= slice_bist_fail;
    end
  end

endmodule
