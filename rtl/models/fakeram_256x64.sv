// Motion memory simulation model
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] words [256];

  // Replace the addressed word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // Read the word as it was before the edge
  // A write cycle also reads, so rd_out shows the old word after a write; an idle cycle holds rd_out.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
