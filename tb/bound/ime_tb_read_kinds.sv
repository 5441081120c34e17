// First window reads by block kind
module ime_tb_read_kinds;

  int      checked_seen = 0;
  int      exempt_seen = 0;
  longint  reported [int];

  // Name the kind of a block
  function automatic string kind(input int index);
    if (ime_tb.merge_only[ime_tb.block_picture[index]]) begin
      return "merge-only";
    end
    return ime_tb.u_result.expected[index][67] ? "skipped" : "searched";
  endfunction

  // Print one block's read with its start point, as the bench works it out
  task automatic report(input int index);
    string  names [4];
    longint times [4];
    longint read_cycle;
    int     latest;
    names = '{"write-back", "current rows", "reference column", "collocated entry"};
    read_cycle = ime_tb.probed_read[index];
    times[0] = ime_tb.writeback_cycle[index - 1];
    times[1] = ime_tb.rows_cycle[index] + ime_tb.CURRENT_LATENCY;
    times[2] = ime_tb.column_cycle[ime_tb.window_beats[index] / ime_tb.COLUMN_BEATS - 1] + ime_tb.REFERENCE_LATENCY;
    times[3] = ime_tb.entry_cycle[ime_tb.need_entry[index]] + ime_tb.COLLOCATED_LATENCY;
    latest = 0;
    for (int t = 1; t < 4; t++) begin
      if (times[t] > times[latest]) begin
        latest = t;
      end
    end
    $display("read kinds: %s block %0d %s: read at cycle %0d, %0d cycles after its start point (%s), %0d after the write-back",
             ime_tb.loaded_case, index, kind(index), read_cycle, read_cycle - times[latest], names[latest],
             read_cycle - times[0]);
  endtask

  // Pick up each read that the bench has just checked at its probe
  // The bench's tallies restart with every case, and a new read always lies in a later cycle.
  always @(negedge ime_tb.clk) begin
    if (ime_tb.bound_checked[0] < checked_seen) begin
      checked_seen = 0;
    end
    if (ime_tb.bound_checked[0] > checked_seen) begin
      checked_seen = ime_tb.bound_checked[0];
      for (int k = 1; k < ime_tb.blocks; k++) begin
        if (ime_tb.probed_read[k] >= 0 && !(reported.exists(k) && reported[k] == ime_tb.probed_read[k])) begin
          reported[k] = ime_tb.probed_read[k];
          report(k);
        end
      end
    end

    // Name the block that the bench exempted at its write-back
    if (ime_tb.bound_exempt < exempt_seen) begin
      exempt_seen = 0;
    end
    if (ime_tb.bound_exempt > exempt_seen) begin
      exempt_seen = ime_tb.bound_exempt;
      $display("read kinds: %s block %0d %s: no candidate and no read", ime_tb.loaded_case, ime_tb.fin_sent - 1,
               kind(ime_tb.fin_sent - 1));
    end
  end

endmodule
