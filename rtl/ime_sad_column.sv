// SAD column
module ime_sad_column (
  input  logic         clk,
  input  logic         first,
  input  logic [127:0] reference_samples,
  input  logic [127:0] current_samples,
  output logic [15:0]  sad
);

  localparam int SAMPLES = 16;
  localparam int PAIRS = SAMPLES / 2;
  localparam int QUARTERS = SAMPLES / 4;

  logic [127:0]              reference_q;
  logic [127:0]              current_q;
  logic [SAMPLES-1:0][7:0]   difference;
  logic [PAIRS-1:0][8:0]     pair_sum;
  logic [QUARTERS-1:0][9:0]  quarter_sum;
  logic [QUARTERS-1:0][9:0]  quarter_sum_q;
  logic [10:0]               half_sum_low;
  logic [10:0]               half_sum_high;
  logic [11:0]               row_sum;

  // Register the operands
  always_ff @(posedge clk) begin
    reference_q <= reference_samples;
    current_q <= current_samples;
  end

  // Take absolute differences
  for (genvar i = 0; i < SAMPLES; i++) begin : g_sample
    logic [7:0] reference_sample;
    logic [7:0] current_sample;

    assign reference_sample = reference_q[8*i +: 8];
    assign current_sample = current_q[8*i +: 8];
    assign difference[i] = reference_sample > current_sample ? reference_sample - current_sample : current_sample - reference_sample;
  end

  // Add four differences at a time
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign pair_sum[p] = 9'(difference[2*p]) + 9'(difference[2*p+1]);
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    assign quarter_sum[q] = 10'(pair_sum[2*q]) + 10'(pair_sum[2*q+1]);
  end

  always_ff @(posedge clk) begin
    quarter_sum_q <= quarter_sum;
  end

  // Accumulate the rows
  assign half_sum_low = 11'(quarter_sum_q[0]) + 11'(quarter_sum_q[1]);
  assign half_sum_high = 11'(quarter_sum_q[2]) + 11'(quarter_sum_q[3]);
  assign row_sum = 12'(half_sum_low) + 12'(half_sum_high);

  always_ff @(posedge clk) begin
    if (first) begin
      sad <= 16'(row_sum);
    end else begin
      sad <= sad + 16'(row_sum);
    end
  end

endmodule
