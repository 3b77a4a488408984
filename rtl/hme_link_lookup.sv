module hme_link_lookup
  import hme_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scrub_start,
  input  logic [255:0]                     free_map,
  input  logic [BANKS-1:0]                 request,
  input  logic [BANKS-1:0][NODE_BITS-1:0]  link,
  output logic [BANKS-1:0]                 ready,
  output logic [BANKS-1:0]                 free
);

  logic [BANKS-1:0]                 stored_valid;
  logic [BANKS-1:0][NODE_BITS-1:0]  stored_link;
  logic [BANKS-1:0]                 waiting;
  logic                             found;
  logic [BANKS-1:0]                 choice;
  logic [2:0]                       chosen;
  logic                             asked;
  logic [2:0]                       asked_bank;
  logic [NODE_BITS-1:0]             asked_link;

  // one free-map lookup a cycle serves the eight bank passes, which retry their word until the answer is stored
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ready[bank] = stored_valid[bank] && stored_link[bank] == link[bank];
      waiting[bank] = request[bank] && !ready[bank] && !(asked && asked_bank == 3'(bank));
    end
  end

  hme_round_robin #(
    .COUNT (BANKS)
  ) u_choice (
    .clk     (clk),
    .rst     (rst),
    .request (waiting),
    .advance (1'b1),
    .grant   (choice),
    .index   (chosen),
    .found   (found)
  );

  // the choice and the map lookup take a cycle each
  always_ff @(posedge clk) begin
    if (rst || scrub_start) begin
      asked <= 1'b0;
      stored_valid <= '0;
    end else begin
      asked <= found;
      if (asked)
        stored_valid[asked_bank] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    asked_bank <= chosen;
    asked_link <= '0;
    for (int bank = 0; bank < BANKS; bank++)
      if (choice[bank])
        asked_link <= link[bank];
    if (asked) begin
      stored_link[asked_bank] <= asked_link;
      free[asked_bank] <= free_map[asked_link];
    end
  end

endmodule
