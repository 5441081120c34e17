// Bin count of one mvd component
module ime_mvd_bins (
  input  logic signed [16:0] mvd,
  output logic [5:0]         bin_count
);

  logic [16:0] magnitude;

  assign magnitude = mvd[16] ? 17'(-mvd) : 17'(mvd);

  // Count 1 for zero, else 3 plus twice the leading one's position
  always_comb begin
    bin_count = 6'd1;
    for (int b = 0; b < 17; b++) begin
      if (magnitude[b]) begin
        bin_count = 6'(3 + 2 * b);
      end
    end
  end

endmodule
