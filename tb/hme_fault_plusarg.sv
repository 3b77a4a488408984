package hme_fault_plusarg;

  // TEXT is "all" or instance names separated by colons, each matched
  // against part of the model's instance path
  function automatic bit named(string text, string path);
    int start = 0;
    if (text == "all")
      return 1;
    while (start < text.len()) begin
      int finish = start;
      string name;
      while (finish < text.len() && text[finish] != ":")
        finish++;
      name = text.substr(start, finish - 1);
      for (int place = 0; name.len() != 0 && place + name.len() <= path.len(); place++)
        if (path.substr(place, place + name.len() - 1) == name)
          return 1;
      start = finish + 1;
    end
    return 0;
  endfunction

  // +bist_fault=TEXT gives the named macro models one stuck-at-1 bit
  function automatic bit selected(string path);
    string text;
    if (!$value$plusargs("bist_fault=%s", text))
      return 0;
    return named(text, path);
  endfunction

  // +bist_zero=TEXT gives them one stuck-at-0 bit instead
  function automatic bit zeroed(string path);
    string text;
    if (!$value$plusargs("bist_zero=%s", text))
      return 0;
    return named(text, path);
  endfunction

  // +bist_bridge=TEXT gives them a wired-AND bridge between two adjacent bits
  // instead, which a solid background cannot see
  function automatic bit bridged(string path);
    string text;
    if (!$value$plusargs("bist_bridge=%s", text))
      return 0;
    return named(text, path);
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
