package hme_macro_watch;

  // clock edges at every macro clock pin
  longint unsigned clock_edges = 0;

  // words written while the bench runs MBIST
  bit bist_armed = 0;
  int unsigned pattern_errors = 0;
  string pattern_message = "";
  int unsigned pairs_checked [string];

  function automatic void start_bist();
    bist_armed = 1;
    pattern_errors = 0;
    pattern_message = "";
    pairs_checked.delete();
  endfunction

  function automatic logic [127:0] mask_of(int width);
    return width >= 128 ? {128{1'b1}} : (128'd1 << width) - 128'd1;
  endfunction

  // A march element writes one pattern value at every address, and the two
  // words of an address pair (addresses that differ in bit 0) follow each
  // other. Under the solid background both carry the value in every bit.
  // Under the checkerboard every bit differs from its neighbours in the word
  // and from the same bit in the other word. Which phase comes first is free.
  function automatic void written_pair(string path, logic [127:0] first, logic [127:0] second, int width);
    logic [127:0] mask;
    logic [127:0] alternate;
    bit solid;
    bit checkerboard;

    mask = mask_of(width);
    alternate = {64{2'b01}} & mask;
    solid = (first === 128'd0 || first === mask) && second === first;
    checkerboard = (first === alternate || first === (~alternate & mask)) && second === (~first & mask);
    pairs_checked[path]++;
    if (!solid && !checkerboard) begin
      if (pattern_errors == 0)
        pattern_message = $sformatf("%s took %0h and then %0h at an address pair", path, first, second);
      pattern_errors++;
    end
  endfunction

endpackage
