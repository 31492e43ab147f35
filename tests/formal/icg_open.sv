// Clock gate cell for the loop adder proof: every gated clock runs, and the
// enable is left on its pins for the proof to compare.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
