// Clock and reset of the head proof on the solver's global clock: core_clk
// toggles on every step, and reset is held over the first cycles.
module clock_rules (
  input wire clk,
  input wire rst
);

  reg [2:0] steps = 3'd0;

  always @($global_clock) begin
    if (steps != 3'd7) steps <= steps + 3'd1;
    if (steps != 3'd0) assume (clk != $past(clk));
    if (steps < 3'd5) assume (rst);
  end

endmodule
