module hme_crc32c_pair (
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic [31:0] crc
);

  // The byte fed first sits in bits 7:0. The register after two words is
  // Z^2(first) ^ Z(second) ^ Z^2(0xFFFFFFFF), Z being four zero bytes.
  localparam logic [31:0] OFFSET = 32'h8C28B28A;

  logic [31:0] first_shifted;
  logic [31:0] second_shifted;

  hme_crc32c_shift #(.WORDS(2)) u_first (
    .value  (first),
    .shifted(first_shifted)
  );

  hme_crc32c_shift #(.WORDS(1)) u_second (
    .value  (second),
    .shifted(second_shifted)
  );

  assign crc = first_shifted ^ second_shifted ^ OFFSET;

endmodule
