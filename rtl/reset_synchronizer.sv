// Reset synchronizer turning a raw reset pin into one domain's synchronous reset.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,      // raw pin, asynchronous
  output logic reset       // synchronous, active high
);

  logic first_stage;
  logic second_stage;

  // Plain flops on both stages because the kit's scan flops have no
  // asynchronous reset, so the reset also asserts through the two stages.
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
