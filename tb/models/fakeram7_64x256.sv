// Simulation model of the fakeram7_64x256 single-port macro, with a stuck read-data bit.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [255:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [255:0] memory [64];
  logic [255:0] read_word;

  // READ FIRST, THEN WRITE
  always @(posedge clk) begin
    if (ce_in) begin
      read_word <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // STUCK BIT
  // The testbench's choice of instance is looked at on each clock edge, and a
  // fault applies from the second edge after it changes.
  string       path;
  string       seen_instance;
  logic        selected;
  logic [255:0] stuck_mask;
  logic [255:0] stuck_level;

  function automatic string plain(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  // A netlist's escaped name (\g_state[1].u_collar.u_macro ) is compared
  // without its escapes, since both simulators print the plain path.
  function automatic logic faulty(string here);
    string wanted;
    wanted = plain(sram_fault_pkg::stuck_instance);
    if (wanted == sram_fault_pkg::stuck_instance) begin
      return sram_fault_pkg::selects(here);
    end
    if (wanted.len() == 0 || wanted.len() > here.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + wanted.len() <= here.len(); start++) begin
      if (here.substr(start, start + wanted.len() - 1) == wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    seen_instance = "";
    selected = 1'b0;
    stuck_mask = '0;
    stuck_level = '0;
  end

  always @(posedge clk) begin
    if (sram_fault_pkg::stuck_instance != seen_instance) begin
      seen_instance <= sram_fault_pkg::stuck_instance;
      selected <= faulty(path);
    end
    if (selected && sram_fault_pkg::stuck_bit < 256) begin
      stuck_mask <= 256'd1 << sram_fault_pkg::stuck_bit;
      stuck_level <= {256{sram_fault_pkg::stuck_value}} & (256'd1 << sram_fault_pkg::stuck_bit);
    end else begin
      stuck_mask <= '0;
      stuck_level <= '0;
    end
  end

  assign rd_out = (read_word & ~stuck_mask) | stuck_level;

endmodule
