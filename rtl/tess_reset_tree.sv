// Registered core reset tree
module tess_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic reset_early
);

  // pin register, then one stage for fan-out
  logic reset_pin_q;

  always_ff @(posedge clk) begin
    reset_pin_q <= ~rst_n;
    rst <= reset_pin_q;
  end

  // The reset as the pin and the pin register see it, two edges ahead of rst. Ports that
  // accept transfers close on it, so that none is taken while rst is on its way to the
  // logic behind them. With rst it spans every edge from the first that samples rst_n low
  // to the last at which rst is high.
  assign reset_early = ~rst_n | reset_pin_q;

endmodule
