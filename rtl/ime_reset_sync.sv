// Reset synchronizer
module ime_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  // Assert at once and release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Bypass in test mode so that scan controls the reset directly
  // Written as an OR rather than a select: the last stage is already low while rst_n_in is low, and
  // a select let synthesis add the term rst_n_in | stages[1], which sends the raw reset past the
  // synchronizer in functional mode, where test_mode is held at 0.
  assign rst_n_out = stages[1] | (test_mode & rst_n_in);

endmodule
