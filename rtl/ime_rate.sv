// Rate and cost of one column
module ime_rate #(
  parameter int COLUMN = 0
) (
  input  logic               clk,
  input  logic signed [16:0] column0_mvd0_x,
  input  logic signed [16:0] column0_mvd1_x,
  input  logic [5:0]         vertical_bins0,
  input  logic [5:0]         vertical_bins1,
  input  logic               merge,
  input  logic [2:0]         merge_rate,
  input  logic [11:0]        lambda,
  input  logic [15:0]        sad,
  output logic [17:0]        cost,
  output logic [15:0]        sad_result,
  output logic               pred_flag
);

  logic signed [16:0] mvd0_x;
  logic signed [16:0] mvd1_x;
  logic [5:0]         horizontal_bins0;
  logic [5:0]         horizontal_bins1;
  logic [5:0]         horizontal_bins0_q;
  logic [5:0]         horizontal_bins1_q;
  logic [6:0]         bins0;
  logic [6:0]         bins1;
  logic               prefer1;
  logic [6:0]         rate;
  logic               rate_pred_flag;
  logic [18:0]        weighted_rate;
  logic [14:0]        rate_cost;
  logic               cost_pred_flag;

  // Count the horizontal bins of this column
  assign mvd0_x = column0_mvd0_x + 17'(4 * COLUMN);
  assign mvd1_x = column0_mvd1_x + 17'(4 * COLUMN);

  ime_mvd_bins u_bins0 (
    .mvd       (mvd0_x),
    .bin_count (horizontal_bins0)
  );

  ime_mvd_bins u_bins1 (
    .mvd       (mvd1_x),
    .bin_count (horizontal_bins1)
  );

  always_ff @(posedge clk) begin
    horizontal_bins0_q <= horizontal_bins0;
    horizontal_bins1_q <= horizontal_bins1;
  end

  // Choose the predictor with fewer bins
  assign bins0 = 7'(horizontal_bins0_q) + 7'(vertical_bins0);
  assign bins1 = 7'(horizontal_bins1_q) + 7'(vertical_bins1);
  assign prefer1 = bins1 < bins0;

  always_ff @(posedge clk) begin
    if (merge) begin
      rate <= 7'(merge_rate);
      rate_pred_flag <= 1'b0;
    end else begin
      rate <= (prefer1 ? bins1 : bins0) + 7'd1;
      rate_pred_flag <= prefer1;
    end
  end

  // Weight the rate by lambda
  assign weighted_rate = 19'(lambda) * 19'(rate) + 19'd8;

  always_ff @(posedge clk) begin
    rate_cost <= weighted_rate[18:4];
    cost_pred_flag <= rate_pred_flag;
  end

  // Add the rate cost to the SAD
  // The cost stays below 2^17 (SAD at most 65,280, rate cost at most 17,148), so it never reaches
  // the 18-bit saturation value.
  always_ff @(posedge clk) begin
    cost <= 18'(sad) + 18'(rate_cost);
    sad_result <= sad;
    pred_flag <= cost_pred_flag;
  end

endmodule
