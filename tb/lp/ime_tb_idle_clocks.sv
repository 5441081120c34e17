// Idle column clocks of the low-power build
module ime_tb_idle_clocks;

  localparam int COLUMNS = 16;

  int clock_checks = 0;
  int rate_checks = 0;
  int errors = 0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [49:0] rate_terms;
    logic [49:0] rate_terms_before;
    logic        first;
    logic        first_before;
    bit          watched_before = 1'b0;
    bit          watched;
    bit          idle = 1'b0;

    assign rate_terms = {ime_tb.dut.u_sad_array.g_column[c].u_rate.column_mvd0_x,
                         ime_tb.dut.u_sad_array.g_column[c].u_rate.column_mvd1_x,
                         ime_tb.dut.u_sad_array.g_column[c].u_rate.column_vertical_bins0,
                         ime_tb.dut.u_sad_array.g_column[c].u_rate.column_vertical_bins1,
                         ime_tb.dut.u_sad_array.g_column[c].u_rate.column_merge,
                         ime_tb.dut.u_sad_array.g_column[c].u_rate.column_merge_rate};
    assign first = ime_tb.dut.u_sad_array.g_column[c].u_sad.column_first;

    // Check that an idle column's clock, group start and rate terms stay still
    // The watch is the bench's own: every column in the idle window, and every column but
    // column 0 through a merge-only picture. The first watched cycle lets the drain end.
    always @(posedge ime_tb.clk) begin
      watched = ime_tb.rst_n && (ime_tb.idle_watch || (c != 0 && ime_tb.results_taken < ime_tb.blocks
                && ime_tb.merge_only[ime_tb.block_picture[ime_tb.results_taken]]));
      if (watched && watched_before) begin
        rate_checks++;
        if (rate_terms !== rate_terms_before) begin
          errors++;
          $error("idle clocks: column %0d is idle, but its rate terms changed", c);
        end
        if (first !== first_before) begin
          errors++;
          $error("idle clocks: column %0d is idle, but its group start changed", c);
        end
      end
      watched_before = watched;
      rate_terms_before = rate_terms;
      first_before = first;
    end

    // Sample the watch mid-cycle, so that a column clock edge is judged by the cycle before it
    always @(negedge ime_tb.clk) begin
      idle = watched && watched_before;
      if (idle) begin
        clock_checks++;
      end
    end

    always @(posedge ime_tb.dut.u_sad_array.g_column[c].column_clk) begin
      if (idle) begin
        errors++;
        $error("idle clocks: column %0d is idle, but its clock ran", c);
      end
    end
  end

  // Check that the shared operand registers stay still in the idle window
  bit idle_window = 1'b0;
  bit idle_window_before = 1'b0;
  int operand_checks = 0;

  always @(negedge ime_tb.clk) begin
    idle_window = ime_tb.rst_n && ime_tb.idle_watch && idle_window_before;
    idle_window_before = ime_tb.rst_n && ime_tb.idle_watch;
    if (idle_window) begin
      operand_checks++;
    end
  end

  always @(posedge ime_tb.dut.u_sad_array.operand_clk) begin
    if (idle_window) begin
      errors++;
      $error("idle clocks: every column is idle, but the shared operand registers were clocked");
    end
  end

  // Report the checks
  final begin
    $display("idle clocks: %0d idle column-cycles without a column clock edge, %0d with still rate terms and group start, %0d idle cycles without an operand clock edge, %0d errors",
             clock_checks, rate_checks, operand_checks, errors);
  end

endmodule
