// Motion store and neighbour prefetch
module ime_motion (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // picture
  input  logic [7:0]  width,
  input  logic [7:0]  height,
  input  logic        picture_start,
  input  logic        picture_active,
  // collocated stream
  input  logic        col_tvalid,
  output logic        col_tready_q,
  input  logic [63:0] col_tdata,
  input  logic        col_tlast,
  output logic        col_error,
  // write-back stream
  input  logic        fin_tvalid,
  output logic        fin_tready_q,
  input  logic [63:0] fin_tdata,
  input  logic        fin_tlast,
  output logic        fin_error,
  input  logic        result_taken,
  input  logic        result_last,
  input  logic [7:0]  writeback_x,
  input  logic        writeback_row_odd,
  output logic        writeback_valid,
  output logic [34:0] writeback_entry,
  output logic [33:0] writeback_compare,
  // neighbours of the next block
  input  logic        prefetch_start,
  output logic        neighbours_loaded,
  output logic        entry_missing,
  output logic [34:0] a1_entry,
  output logic [34:0] b1_entry,
  output logic [34:0] b0_entry,
  output logic [34:0] b2_entry,
  output logic [35:0] col_entry,
  output logic [ime_pkg::NEIGHBOURS-1:0] neighbour_present,
  output logic [ime_pkg::NEIGHBOURS-1:0] neighbour_late,
  output logic        next_row_odd
);

  import ime_pkg::NEIGHBOUR_A1;
  import ime_pkg::NEIGHBOUR_B1;
  import ime_pkg::NEIGHBOUR_B0;
  import ime_pkg::NEIGHBOUR_A0;
  import ime_pkg::NEIGHBOUR_B2;

  typedef enum logic [1:0] {
    ABOVE_DONE,
    ABOVE_B2,
    ABOVE_B1,
    ABOVE_B0
  } above_step_t;

  typedef enum logic [1:0] {
    COL_DONE,
    COL_CENTRE,
    COL_BOTTOM
  } col_step_t;

  logic         fin_accept;
  logic         owed_last;
  logic         fin_clk;

  logic [7:0]   next_x;
  logic [7:0]   next_y;
  logic [15:0]  next_index;
  logic [7:0]   previous_x;
  logic [7:0]   previous_y;
  logic         previous_valid;
  logic         fetch_start;
  logic         fetch_begin;
  logic         fetch_waiting;
  logic         next_upper;
  logic         right_inside;
  logic         below_inside;

  above_step_t  above_step;
  logic         above_read;
  logic         above_write;
  logic         above_enable;
  logic         above_target_clk;
  logic [7:0]   above_target;
  logic [7:0]   above_address;
  logic [63:0]  above_data;
  logic         capture_b2;
  logic         capture_b1;
  logic         capture_b0;

  logic         q0_clk;
  logic         q1_clk;
  logic         q3_clk;
  logic [34:0]  q0_motion;
  logic [34:0]  q1_motion;
  logic [34:0]  q3_motion;
  logic         a1_clk;
  logic         b1_clk;
  logic         b0_clk;
  logic         b2_clk;
  logic         b1_load;
  logic         b2_load;

  col_step_t    col_step;
  logic         bottom_clk;
  logic         bottom_used;
  logic [2:0]   bottom_offset;
  logic [7:0]   width_less_two;
  logic [15:0]  bottom_index;
  logic         col_read;
  logic         centre_read;
  logic         bottom_read;
  logic         capture_centre;
  logic         capture_bottom;
  logic         col_entry_clk;

  logic         col_accept;
  logic         col_held;
  logic         col_held_next;
  logic         col_write;
  logic         col_enable;
  logic [7:0]   col_address;
  logic [63:0]  col_data;
  logic         col_input_clk;
  logic [35:0]  col_held_entry;
  logic [8:0]   accept_position;
  logic [6:0]   accept_tree_row;
  logic         accept_row_end;
  logic         accept_last_row;
  logic         accept_half_row;
  logic         accept_done;
  logic         accept_done_next;
  logic [8:0]   ring_used;
  logic [15:0]  written_count;
  logic         space_hold;
  logic         space_accept;
  logic         col_space;

  // Accept the write-back that is owed
  assign fin_accept = fin_tvalid && fin_tready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_tready_q <= 1'b0;
      owed_last <= 1'b0;
      writeback_valid <= 1'b0;
      fin_error <= 1'b0;
    end else begin
      if (result_taken) begin
        fin_tready_q <= 1'b1;
        owed_last <= result_last;
      end else if (fin_accept) begin
        fin_tready_q <= 1'b0;
      end
      writeback_valid <= fin_accept;
      if (fin_accept && fin_tlast != owed_last) begin
        fin_error <= 1'b1;
      end
    end
  end

  ime_clock_gate u_fin_gate (
    .clk         (clk),
    .enable      (fin_accept),
    .test_enable (scan_en),
    .gated_clk   (fin_clk)
  );

  // Keep a second copy for the list builder's compares, which halves the load on each bit of
  // the write-back's path to the pruning
  always_ff @(posedge fin_clk) begin
    writeback_entry <= fin_tdata[34:0];
    writeback_compare <= fin_tdata[33:0];
  end

  // Keep the latest write-back of each quadrant but q2
  ime_clock_gate u_q0_gate (
    .clk         (clk),
    .enable      (writeback_valid && !writeback_row_odd && !writeback_x[0]),
    .test_enable (scan_en),
    .gated_clk   (q0_clk)
  );

  ime_clock_gate u_q1_gate (
    .clk         (clk),
    .enable      (writeback_valid && !writeback_row_odd && writeback_x[0]),
    .test_enable (scan_en),
    .gated_clk   (q1_clk)
  );

  ime_clock_gate u_q3_gate (
    .clk         (clk),
    .enable      (writeback_valid && writeback_row_odd && writeback_x[0]),
    .test_enable (scan_en),
    .gated_clk   (q3_clk)
  );

  always_ff @(posedge q0_clk) begin
    q0_motion <= writeback_entry;
  end

  always_ff @(posedge q1_clk) begin
    q1_motion <= writeback_entry;
  end

  always_ff @(posedge q3_clk) begin
    q3_motion <= writeback_entry;
  end

  // Track the next block and the one before it in block order
  assign fetch_start = picture_start || prefetch_start;

  always_ff @(posedge clk) begin
    if (rst || picture_start) begin
      next_x <= '0;
      next_y <= '0;
      next_index <= '0;
      previous_valid <= 1'b0;
    end else if (prefetch_start) begin
      next_x <= ime_pkg::successor(next_x, next_y, width, height).x;
      next_y <= ime_pkg::successor(next_x, next_y, width, height).y;
      next_index <= next_index + 16'd1;
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      previous_x <= next_x;
      previous_y <= next_y;
    end
  end

  // Find the neighbours inside the picture and before the block
  // The block just finished is late: its motion arrives with the write-back and is taken from
  // there. A0 is never in a register, because only a q0 has it, and then it is that block.
  assign next_upper = !next_y[0];
  assign right_inside = 9'(next_x) + 9'd1 < 9'(width);
  assign below_inside = 9'(next_y) + 9'd1 < 9'(height);
  assign next_row_odd = next_y[0];

  always_comb begin
    neighbour_present[NEIGHBOUR_A1] = next_x != 8'd0;
    neighbour_present[NEIGHBOUR_A0] = next_upper && !next_x[0] && next_x != 8'd0 && below_inside;
    neighbour_present[NEIGHBOUR_B1] = next_y != 8'd0;
    neighbour_present[NEIGHBOUR_B0] = next_y != 8'd0 && right_inside && !(next_y[0] && next_x[0]);
    neighbour_present[NEIGHBOUR_B2] = next_x != 8'd0 && next_y != 8'd0;
    neighbour_late[NEIGHBOUR_A1] = previous_valid && previous_y == next_y && previous_x + 8'd1 == next_x;
    neighbour_late[NEIGHBOUR_A0] = previous_valid && previous_y == next_y + 8'd1 && previous_x + 8'd1 == next_x;
    neighbour_late[NEIGHBOUR_B1] = previous_valid && previous_y + 8'd1 == next_y && previous_x == next_x;
    neighbour_late[NEIGHBOUR_B0] = previous_valid && previous_y + 8'd1 == next_y && previous_x == next_x + 8'd1;
    neighbour_late[NEIGHBOUR_B2] = 1'b0;
  end

  // Fetch the above-row entries of an upper block, B2 first
  // B2 of a q0 is the entry that the write-back of the block before it overwrites, so the reads
  // are made in the first cycles of that block, well before its write-back. A write-back still
  // owns the port in its cycle. Each read address is registered a cycle ahead, the first one
  // while the fetch begins.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_begin <= 1'b0;
      above_step <= ABOVE_DONE;
    end else begin
      fetch_begin <= fetch_start;
      if (fetch_start) begin
        above_step <= ABOVE_B2;
      end else if (!next_upper) begin
        above_step <= ABOVE_DONE;
      end else if (above_read) begin
        case (above_step)
          ABOVE_B2: above_step <= ABOVE_B1;
          ABOVE_B1: above_step <= ABOVE_B0;
          default: above_step <= ABOVE_DONE;
        endcase
      end
    end
  end

  assign above_write = writeback_valid && writeback_row_odd;
  assign above_read = above_step != ABOVE_DONE && next_upper && !fetch_begin && !above_write;
  assign above_enable = above_read || above_write;
  assign above_address = above_write ? writeback_x : above_target;

  ime_clock_gate u_above_target_gate (
    .clk         (clk),
    .enable      (fetch_begin || above_read),
    .test_enable (scan_en),
    .gated_clk   (above_target_clk)
  );

  always_ff @(posedge above_target_clk) begin
    if (fetch_begin) begin
      above_target <= next_x - 8'd1;
    end else if (above_step == ABOVE_B2) begin
      above_target <= next_x;
    end else begin
      above_target <= next_x + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_b2 <= 1'b0;
      capture_b1 <= 1'b0;
      capture_b0 <= 1'b0;
    end else begin
      capture_b2 <= above_read && above_step == ABOVE_B2;
      capture_b1 <= above_read && above_step == ABOVE_B1;
      capture_b0 <= above_read && above_step == ABOVE_B0;
    end
  end

  // Above-row memory
  ime_sram_256x64 u_above (
    .clk        (clk),
    .enable     (above_enable),
    .write      (above_write),
    .address    (above_address),
    .write_data ({29'd0, writeback_entry}),
    .read_data  (above_data)
  );

  // Hold the neighbours
  // A lower block takes B1 and B2 from its own tree block's registers; every block but a q1 or
  // q3, whose A1 is always late, takes A1 from the left tree block's q1 or q3.
  assign b1_load = capture_b1 || (fetch_begin && !next_upper);
  assign b2_load = capture_b2 || (fetch_begin && !next_upper);

  ime_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (fetch_begin),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  ime_clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (b1_load),
    .test_enable (scan_en),
    .gated_clk   (b1_clk)
  );

  ime_clock_gate u_b0_gate (
    .clk         (clk),
    .enable      (capture_b0),
    .test_enable (scan_en),
    .gated_clk   (b0_clk)
  );

  ime_clock_gate u_b2_gate (
    .clk         (clk),
    .enable      (b2_load),
    .test_enable (scan_en),
    .gated_clk   (b2_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_entry <= next_upper ? q1_motion : q3_motion;
  end

  always_ff @(posedge b1_clk) begin
    if (capture_b1) begin
      b1_entry <= above_data[34:0];
    end else begin
      b1_entry <= next_x[0] ? q1_motion : q0_motion;
    end
  end

  always_ff @(posedge b0_clk) begin
    b0_entry <= above_data[34:0];
  end

  always_ff @(posedge b2_clk) begin
    if (capture_b2) begin
      b2_entry <= above_data[34:0];
    end else begin
      b2_entry <= next_x[0] ? q0_motion : q1_motion;
    end
  end

  // Fetch the collocated entries, the centre first and then the bottom-right
  // A q0 or q1 whose bottom-right block lies in the picture uses that block's entry when it is
  // inter: for a q0 its own q3, three entries on; for a q1 the next tree block's q2, five
  // entries on, or four when that tree block is half width.
  ime_clock_gate u_bottom_gate (
    .clk         (clk),
    .enable      (fetch_begin),
    .test_enable (scan_en),
    .gated_clk   (bottom_clk)
  );

  // The next tree block is full width when x + 2 < W; for an odd x, W >= 2
  assign width_less_two = width - 8'd2;

  always_comb begin
    if (!next_x[0]) begin
      bottom_offset = 3'd3;
    end else if (next_x < width_less_two) begin
      bottom_offset = 3'd5;
    end else begin
      bottom_offset = 3'd4;
    end
  end

  always_ff @(posedge bottom_clk) begin
    bottom_index <= next_index + 16'(bottom_offset);
  end

  assign bottom_used = next_upper && right_inside && below_inside;
  assign centre_read = col_step == COL_CENTRE && !col_held && next_index < written_count;
  assign bottom_read = col_step == COL_BOTTOM && !col_held && bottom_index < written_count;
  assign col_read = centre_read || bottom_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_step <= COL_DONE;
      capture_centre <= 1'b0;
      capture_bottom <= 1'b0;
    end else begin
      if (fetch_start) begin
        col_step <= COL_CENTRE;
      end else if (centre_read) begin
        col_step <= bottom_used ? COL_BOTTOM : COL_DONE;
      end else if (bottom_read) begin
        col_step <= COL_DONE;
      end
      capture_centre <= centre_read;
      capture_bottom <= bottom_read;
    end
  end

  // Flag a fetch that waits for a collocated entry not yet sent
  // The flag is a cycle late, which only lets a result go a cycle early while the entry is
  // already in, and the bound then counts from that entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_missing <= 1'b0;
    end else begin
      entry_missing <= (col_step == COL_CENTRE && next_index >= written_count)
                       || (col_step == COL_BOTTOM && bottom_index >= written_count);
    end
  end

  ime_clock_gate u_col_entry_gate (
    .clk         (clk),
    .enable      (capture_centre || capture_bottom),
    .test_enable (scan_en),
    .gated_clk   (col_entry_clk)
  );

  // Replace the centre entry by an inter bottom-right entry
  always_ff @(posedge col_entry_clk) begin
    if (capture_centre || col_data[35]) begin
      col_entry <= col_data[35:0];
    end
  end

  // Report the neighbours once both fetches are done and their last data is held
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_waiting <= 1'b0;
      neighbours_loaded <= 1'b0;
    end else begin
      neighbours_loaded <= fetch_waiting && above_step == ABOVE_DONE && col_step == COL_DONE;
      if (fetch_start) begin
        fetch_waiting <= 1'b1;
      end else if (above_step == ABOVE_DONE && col_step == COL_DONE) begin
        fetch_waiting <= 1'b0;
      end
    end
  end

  // Accept collocated entries into the ring
  // Entry e of the picture goes to address e mod 256 once entry e - 256 has been read as the
  // centre of its own block, which is its last use. An accepted entry is written in the next
  // cycle and a read waits for it, so that the address comes from registers alone. Entries
  // arrive at most every other cycle, which leaves the reads every other cycle.
  assign col_accept = col_tvalid && col_tready_q;
  assign col_write = col_held;
  assign col_enable = col_read || col_write;
  assign col_address = col_held ? written_count[7:0] : (col_step == COL_BOTTOM) ? bottom_index[7:0] : next_index[7:0];

  // Prepare the room test for both outcomes of the handshake, so that col_tvalid meets only the
  // final select on its way to the ready register
  // The ring holds the entries written and not yet read as a centre, and the held entry takes
  // one more place. The count is taken before this cycle's read, which opens the room one
  // cycle late but keeps the read off the path.
  assign col_held_next = col_accept;
  assign accept_done_next = picture_start ? 1'b0 : accept_done || (col_accept && accept_row_end && accept_last_row);
  assign space_hold = picture_start || ring_used < (col_held ? 9'd255 : 9'd256);
  assign space_accept = picture_start || ring_used < (col_held ? 9'd254 : 9'd255);
  assign col_space = col_accept ? space_accept : space_hold;

  // Register the place of the next entry in its row of tree blocks
  // Entries are accepted at most every other cycle, so the flags have settled by the next one.
  assign accept_half_row = 9'({accept_tree_row, 1'b0}) + 9'd1 >= 9'(height);

  always_ff @(posedge clk) begin
    accept_last_row <= 9'({accept_tree_row, 1'b0}) + 9'd2 >= 9'(height);
    accept_row_end <= accept_position + 9'd1 == (accept_half_row ? 9'(width) : {width, 1'b0});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_tready_q <= 1'b0;
      col_held <= 1'b0;
      accept_position <= '0;
      accept_tree_row <= '0;
      accept_done <= 1'b0;
      written_count <= '0;
      ring_used <= '0;
      col_error <= 1'b0;
    end else begin
      col_tready_q <= picture_active && !accept_done_next && col_space && !col_held_next;
      col_held <= col_held_next;
      accept_done <= accept_done_next;
      if (picture_start) begin
        accept_position <= '0;
        accept_tree_row <= '0;
        written_count <= '0;
        ring_used <= '0;
      end else begin
        if (col_accept) begin
          accept_position <= accept_row_end ? 9'd0 : accept_position + 9'd1;
          if (accept_row_end) begin
            accept_tree_row <= accept_tree_row + 7'd1;
          end
        end
        if (col_write) begin
          written_count <= written_count + 16'd1;
        end
        ring_used <= ring_used + 9'(col_write) - 9'(centre_read);
      end
      if (col_accept && col_tlast != accept_row_end) begin
        col_error <= 1'b1;
      end
    end
  end

  ime_clock_gate u_col_input_gate (
    .clk         (clk),
    .enable      (col_accept),
    .test_enable (scan_en),
    .gated_clk   (col_input_clk)
  );

  always_ff @(posedge col_input_clk) begin
    col_held_entry <= col_tdata[35:0];
  end

  // Collocated memory
  ime_sram_256x64 u_collocated (
    .clk        (clk),
    .enable     (col_enable),
    .write      (col_write),
    .address    (col_address),
    .write_data ({28'd0, col_held_entry}),
    .read_data  (col_data)
  );

`ifndef SYNTHESIS
  // Check the neighbour table
  // A late neighbour comes first in its group (A0 before A1, B0 before B1 before B2), so every
  // earlier position of the group is absent; the list builder relies on it.
  late_is_present: assert property (@(posedge clk) disable iff (rst)
    neighbours_loaded |-> (neighbour_late & ~neighbour_present) == '0);

  late_first_of_group: assert property (@(posedge clk) disable iff (rst)
    neighbours_loaded |-> (!neighbour_late[NEIGHBOUR_A1] || !neighbour_present[NEIGHBOUR_A0])
                          && (!neighbour_late[NEIGHBOUR_B1] || !neighbour_present[NEIGHBOUR_B0]));

  one_late_neighbour: assert property (@(posedge clk) disable iff (rst)
    neighbours_loaded |-> $onehot0(neighbour_late));

  late_where_no_register: assert property (@(posedge clk) disable iff (rst)
    neighbours_loaded |-> (!neighbour_present[NEIGHBOUR_A0] || neighbour_late[NEIGHBOUR_A0])
                          && (!neighbour_present[NEIGHBOUR_A1] || !next_x[0] || neighbour_late[NEIGHBOUR_A1])
                          && (!neighbour_present[NEIGHBOUR_A1] || !next_upper || below_inside || neighbour_late[NEIGHBOUR_A1])
                          && (!neighbour_present[NEIGHBOUR_B0] || next_upper || neighbour_late[NEIGHBOUR_B0])
                          && (!neighbour_present[NEIGHBOUR_B1] || next_upper || next_x[0] || right_inside
                              || neighbour_late[NEIGHBOUR_B1]));

  // Check that B2 is read before the write-back that overwrites it
  above_before_writeback: assert property (@(posedge clk) disable iff (rst)
    writeback_valid |-> above_step == ABOVE_DONE && !fetch_start);

  // Check the ring
  ring_room: assert property (@(posedge clk) disable iff (rst)
    col_write |-> ring_used < 9'd256);

  ring_read_present: assert property (@(posedge clk) disable iff (rst)
    col_read |-> (centre_read ? next_index : bottom_index) < written_count);

  neighbours_before_next: assert property (@(posedge clk) disable iff (rst)
    fetch_start |-> !fetch_waiting || neighbours_loaded);
`endif

endmodule
