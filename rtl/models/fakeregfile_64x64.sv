// Current block register file simulation model
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] words [64];

  // Write the masked bits of the addressed word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the word as it was before the edge
  // With both clocks on one net, a read of the word being written returns the old word; an idle cycle holds rdata_out.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

endmodule
