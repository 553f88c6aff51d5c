// Stuck-bit injection shared by the macro simulation models and the testbench.
package sram_fault_pkg;

  string stuck_instance = "";   // part of a model's %m path; empty for none
  int unsigned stuck_bit = 0;
  bit stuck_value = 1'b0;

  function automatic bit selects(string path);
    int unsigned width;
    width = stuck_instance.len();
    if (width == 0 || width > path.len())
      return 1'b0;
    for (int unsigned start = 0; start + width <= path.len(); start++) begin
      if (path.substr(start, start + width - 1) == stuck_instance)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
