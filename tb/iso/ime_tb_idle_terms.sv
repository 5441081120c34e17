// Idle column terms of the isolation revisions
module ime_tb_idle_terms;

  localparam int COLUMNS = 16;

  int clock_checks = 0;
  int term_checks = 0;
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

    // Check that an idle column's isolated terms stay still
    // A column is idle in the bench's idle window, and every column but column 0 is idle while a
    // merge-only picture runs. The first idle cycle is not judged, so that a drain can end.
    always @(posedge ime_tb.clk) begin
      watched = ime_tb.rst_n && (ime_tb.idle_watch || (c != 0 && ime_tb.results_taken < ime_tb.blocks
                && ime_tb.merge_only[ime_tb.block_picture[ime_tb.results_taken]]));
      if (watched && watched_before) begin
        term_checks++;
        if (rate_terms !== rate_terms_before) begin
          errors++;
          $error("idle terms: column %0d is idle, but its rate terms changed", c);
        end
        if (first !== first_before) begin
          errors++;
          $error("idle terms: column %0d is idle, but its group start changed", c);
        end
      end
      watched_before = watched;
      rate_terms_before = rate_terms;
      first_before = first;
    end

    // Sample the watch mid-cycle, so that a clock edge is judged by the cycle before it
    always @(negedge ime_tb.clk) begin
      idle = watched && watched_before;
      if (idle) begin
        clock_checks++;
      end
    end

    always @(posedge ime_tb.dut.u_sad_array.g_column[c].column_clk) begin
      if (idle) begin
        errors++;
        $error("idle terms: column %0d is idle, but its clock ran", c);
      end
    end
  end

  // Report the checks
  final begin
    $display("idle terms: %0d idle column-cycles without a column clock edge, %0d with still rate terms and group start, %0d errors",
             clock_checks, term_checks, errors);
  end

endmodule
