// Simulation model of the fakeregfile_128x64 two-port register file, with a stuck read-data bit.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_word;

  // READ PORT
  // A read and a write of one word on the same edge return the old word,
  // because the write below lands after every read of that edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // STUCK BIT
  // The testbench's choice of instance is looked at on each clock edge, and a
  // fault applies from the second edge after it changes.
  string       path;
  string       seen_instance;
  logic        selected;
  logic [63:0] stuck_mask;
  logic [63:0] stuck_level;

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

  always @(posedge rclk) begin
    if (sram_fault_pkg::stuck_instance != seen_instance) begin
      seen_instance <= sram_fault_pkg::stuck_instance;
      selected <= faulty(path);
    end
    if (selected && sram_fault_pkg::stuck_bit < 64) begin
      stuck_mask <= 64'd1 << sram_fault_pkg::stuck_bit;
      stuck_level <= {64{sram_fault_pkg::stuck_value}} & (64'd1 << sram_fault_pkg::stuck_bit);
    end else begin
      stuck_mask <= '0;
      stuck_level <= '0;
    end
  end

  assign rdata_out = (read_word & ~stuck_mask) | stuck_level;

endmodule
