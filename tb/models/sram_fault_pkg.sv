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

  // Pins of every macro at its last clock edge, in fail-map order, for the testbench's access checks. Each model
  // finds its place from the same tokens that select faults.
  localparam int MACRO_COUNT = 17;

  bit [MACRO_COUNT-1:0] access_enable = '0;
  bit [MACRO_COUNT-1:0] access_write = '0;
  int                   access_address [MACRO_COUNT];

  function automatic int macro_index(string path);
    if (contains(path, "u_tag_ram")) begin
      return 0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (contains(path, $sformatf("g_bank[%0d]", bank))) begin
        return 1 + bank;
      end
    end
    for (int ram = 0; ram < 4; ram++) begin
      if (contains(path, $sformatf("g_offset[%0d]", ram))) begin
        return 9 + ram;
      end
      if (contains(path, $sformatf("g_entry[%0d]", ram))) begin
        return 13 + ram;
      end
    end
    return -1;
  endfunction

  function automatic void note_access(int macro, bit enable, bit write, int address);
    if (macro < 0) begin
      return;
    end
    access_enable[macro] = enable;
    access_write[macro] = write;
    access_address[macro] = address;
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
