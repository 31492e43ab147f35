// Core event to a toggle that the cfg side samples
module event_toggle (
  input  logic clk,
  input  logic rst,
  input  logic event_pulse,
  output logic toggle
);

  logic [1:0] owed_q;
  logic       flipped_q;
  logic       flip;
  logic       owe_more;
  logic       owe_less;

  // The cfg side samples on every other core edge, so the toggle flips at most every second cycle and events
  // that come closer wait in a small count.
  assign flip = (event_pulse | (owed_q != 2'd0)) & ~flipped_q;
  assign owe_more = event_pulse & ~flip & (owed_q != 2'd3);
  assign owe_less = ~event_pulse & flip;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 2'd0;
      flipped_q <= 1'b0;
      toggle <= 1'b0;
    end else begin
      owed_q <= owed_q + 2'(owe_more) - 2'(owe_less);
      flipped_q <= flip;
      toggle <= toggle ^ flip;
    end
  end

endmodule
