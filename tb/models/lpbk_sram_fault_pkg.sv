package lpbk_sram_fault_pkg;

  // the instance path suffix of the faulty macro, empty for none
  string fault_instance = "";
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 1'b1;

  // A netlist names a flattened macro by one escaped identifier, so the
  // backslash and the closing space are dropped before comparing.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  // Splits a path at its dots.
  function automatic void split_path(string path, ref string parts[$]);
    int from;
    parts.delete();
    from = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        parts.push_back(path.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // The planted name matches the end of the path part by part. A flattening
  // tool may prefix a part it merged (u_lane1 becomes u_u_lane1), so a part
  // also matches one that ends in an underscore and the planted part.
  function automatic bit path_matches(string full_path);
    string path;
    string have[$];
    string want[$];
    int offset;
    path = plain_path(full_path);
    if (fault_instance.len() == 0) begin
      return 1'b0;
    end
    split_path(path, have);
    split_path(fault_instance, want);
    if (have.size() < want.size()) begin
      return 1'b0;
    end
    offset = have.size() - want.size();
    foreach (want[i]) begin
      string part;
      part = have[offset + i];
      if (part != want[i]) begin
        if (part.len() <= want[i].len() + 1) begin
          return 1'b0;
        end
        if (part.substr(part.len() - want[i].len() - 1, part.len() - 1) != {"_", want[i]}) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

endpackage
