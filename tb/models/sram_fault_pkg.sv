// Single-bit read fault for the SRAM models, selected by instance path
package sram_fault_pkg;

  bit    fault_on = 1'b0;
  string fault_instance = "";
  int    fault_addr = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;

  // Netlists escape flattened names, so drop backslashes and spaces to make
  // RTL and gate-level paths compare alike.
  function automatic string normalise(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(string path, string token);
    string wanted;
    wanted = normalise(token);
    if (wanted.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + wanted.len() <= path.len(); i++) begin
      if (path.substr(i, i + wanted.len() - 1) == wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // True when a read of this word of this model must return the fault value
  function automatic bit hits(string path, int address, int width);
    if (!fault_on || address != fault_addr) begin
      return 1'b0;
    end
    if (fault_bit < 0 || fault_bit >= width) begin
      return 1'b0;
    end
    return contains(path, fault_instance);
  endfunction

endpackage
