// SAD and cost array
module ime_sad_array #(
  parameter int COLUMNS  = ime_pkg::COLUMNS,
  parameter int TAG_BITS = 24
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   row_valid,
  input  logic [247:0]           ref_row,
  input  logic [127:0]           cur_row,
  input  logic                   row_first,
  input  logic                   row_last,
  input  logic [COLUMNS-1:0]     column_enable,
  input  logic                   group_merge,
  input  logic [2:0]             merge_rate,
  input  logic signed [7:0]      group_dx,
  input  logic signed [7:0]      group_dy,
  input  logic [TAG_BITS-1:0]    group_tag,
  input  logic signed [15:0]     pred0_x,
  input  logic signed [15:0]     pred0_y,
  input  logic signed [15:0]     pred1_x,
  input  logic signed [15:0]     pred1_y,
  input  logic [11:0]            lambda,
  output logic                   cost_valid,
  output logic [COLUMNS-1:0]     cost_enable,
  output logic [COLUMNS*18-1:0]  cost,
  output logic [COLUMNS*16-1:0]  sad,
  output logic [COLUMNS-1:0]     pred_flag,
  output logic [TAG_BITS-1:0]    cost_tag
);

  // Cycles from row_last to cost_valid
  localparam int COST_LATENCY = 4;

  localparam int DRAIN_CYCLES = COST_LATENCY - 1;
  localparam int FIRST_DELAY = 2;
  localparam int GROUP_ROWS = 16;

  logic [FIRST_DELAY-1:0]   first_delay;
  logic [COST_LATENCY-1:0]  last_delay;
  logic                     group_clk;
  logic                     rate_clk;
  logic signed [16:0]       group_dx_quarter;
  logic signed [16:0]       group_dy_quarter;
  logic signed [16:0]       column0_mvd0_x;
  logic signed [16:0]       column0_mvd1_x;
  logic signed [16:0]       mvd0_y;
  logic signed [16:0]       mvd1_y;
  logic [5:0]               vertical_bins0;
  logic [5:0]               vertical_bins1;
  logic [5:0]               vertical_bins0_q;
  logic [5:0]               vertical_bins1_q;
  logic                     merge_early;
  logic                     merge_late;
  logic [2:0]               merge_rate_early;
  logic [2:0]               merge_rate_late;

  // Delay the group marks
  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[FIRST_DELAY-2:0], row_valid && row_first};
      last_delay <= {last_delay[COST_LATENCY-2:0], row_valid && row_last};
    end
  end

  assign cost_valid = last_delay[COST_LATENCY-1];

  // Capture the tag and enables at the group's end
  ime_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (row_valid && row_last),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    cost_tag <= group_tag;
    cost_enable <= column_enable;
  end

  // Compute the rate terms that every column shares
  // The group inputs hold for all 16 rows, so these registers and the columns' rate stages settle
  // long before the last row's SAD arrives.
  assign group_dx_quarter = 17'(group_dx) * 17'sd4;
  assign group_dy_quarter = 17'(group_dy) * 17'sd4;

  ime_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    column0_mvd0_x <= group_dx_quarter - 17'(pred0_x);
    column0_mvd1_x <= group_dx_quarter - 17'(pred1_x);
    mvd0_y <= group_dy_quarter - 17'(pred0_y);
    mvd1_y <= group_dy_quarter - 17'(pred1_y);
    merge_early <= group_merge;
    merge_rate_early <= merge_rate;
  end

  ime_mvd_bins u_vertical_bins0 (
    .mvd       (mvd0_y),
    .bin_count (vertical_bins0)
  );

  ime_mvd_bins u_vertical_bins1 (
    .mvd       (mvd1_y),
    .bin_count (vertical_bins1)
  );

  always_ff @(posedge rate_clk) begin
    vertical_bins0_q <= vertical_bins0;
    vertical_bins1_q <= vertical_bins1;
    merge_late <= merge_early;
    merge_rate_late <= merge_rate_early;
  end

  // Columns
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                    active;
    logic [DRAIN_CYCLES-1:0] drain;
    logic                    column_clk;
    logic [15:0]             column_sad;

    assign active = row_valid && column_enable[c];

    // Keep the column clock running until the group's cost is out
    always_ff @(posedge clk) begin
      if (rst) begin
        drain <= '0;
      end else begin
        drain <= {drain[DRAIN_CYCLES-2:0], active};
      end
    end

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (active || drain != '0),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    ime_sad_column u_sad (
      .clk               (column_clk),
      .first             (first_delay[FIRST_DELAY-1]),
      .reference_samples (ref_row[8*c +: 128]),
      .current_samples   (cur_row),
      .sad               (column_sad)
    );

    ime_rate #(
      .COLUMN (c)
    ) u_rate (
      .clk            (column_clk),
      .column0_mvd0_x (column0_mvd0_x),
      .column0_mvd1_x (column0_mvd1_x),
      .vertical_bins0 (vertical_bins0_q),
      .vertical_bins1 (vertical_bins1_q),
      .merge          (merge_late),
      .merge_rate     (merge_rate_late),
      .lambda         (lambda),
      .sad            (column_sad),
      .cost           (cost[18*c +: 18]),
      .sad_result     (sad[16*c +: 16]),
      .pred_flag      (pred_flag[c])
    );
  end

`ifndef SYNTHESIS
  // Check the group framing
  rows_contiguous: assert property (@(posedge clk) disable iff (rst)
    row_valid && !row_last |=> row_valid && !row_first);

  group_length: assert property (@(posedge clk) disable iff (rst)
    row_valid && row_last |-> $past(row_valid && row_first, GROUP_ROWS - 1));

  group_start: assert property (@(posedge clk) disable iff (rst)
    row_valid && row_first |-> $past(!row_valid || row_last));
`endif

endmodule
