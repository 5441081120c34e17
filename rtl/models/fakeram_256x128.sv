// Window bank simulation model
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] words [256];

  // Replace the addressed word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // Read the word as it was before the edge
  // A write cycle also reads and shows the old word. An idle cycle holds rd_out.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
