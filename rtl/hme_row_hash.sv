module hme_row_hash #(
  parameter int LANES = 3
) (
  input  logic [LANES+6:0][7:0]  pixels,
  output logic [LANES-1:0][31:0] row_hash
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hme_crc32c_pair u_crc (
      .first ({pixels[lane+3], pixels[lane+2], pixels[lane+1], pixels[lane]}),
      .second({pixels[lane+7], pixels[lane+6], pixels[lane+5], pixels[lane+4]}),
      .crc   (row_hash[lane])
    );
  end

endmodule
