// Register file macro of the nonzero FIFO for the head proof, as the
// simulation model behaves, with the depth taken from the package and the
// words in one vector that the proof can name. A read edge without a read
// gives an unknown word, which the proof turns into a free value.
module fakeregfile_128x64
  import diaspore_pkg::*;
(
  output logic [63:0]               rdata_out,
  input  logic [FIFO_ADDR_BITS-1:0] raddr_in,
  input  logic [FIFO_ADDR_BITS-1:0] waddr_in,
  input  logic [63:0]               wdata_in,
  input  logic [63:0]               wmask_in,
  input  logic                      wen_in,
  input  logic                      ren_in,
  input  logic                      wclk,
  input  logic                      rclk
);

  logic [FIFO_DEPTH-1:0][63:0] words_q;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words_q[waddr_in] <= (words_q[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words_q[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
