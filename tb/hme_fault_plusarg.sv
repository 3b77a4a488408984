package hme_fault_plusarg;

  // a macro model is faulty when +bist_fault=TEXT names part of its instance path
  function automatic bit selected(string path);
    string text;
    if (!$value$plusargs("bist_fault=%s", text))
      return 0;
    if (text == "all")
      return 1;
    for (int start = 0; start + text.len() <= path.len(); start++)
      if (path.substr(start, start + text.len() - 1) == text)
        return 1;
    return 0;
  endfunction

  function automatic int unsigned path_hash(string path);
    int unsigned value = 32'h811c9dc5;
    for (int index = 0; index < path.len(); index++)
      value = (value ^ path[index]) * 32'h01000193;
    return value;
  endfunction

  function automatic int bit_of(string path, int width);
    return int'(path_hash(path) % width);
  endfunction

  function automatic int addr_of(string path, int depth);
    return int'((path_hash(path) >> 12) % depth);
  endfunction

endpackage
