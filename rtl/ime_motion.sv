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
  input  logic [7:0]  writeback_column,
  output logic        writeback_valid,
  output logic [34:0] writeback_entry,
  // neighbours of the next block
  input  logic        prefetch_start,
  output logic        neighbours_loaded,
  output logic [34:0] b1_entry,
  output logic [34:0] b0_entry,
  output logic [34:0] b2_entry,
  output logic [35:0] col_entry,
  output logic        next_first_column,
  output logic        next_first_row,
  output logic        next_last_column,
  output logic        next_entry_present
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_B1,
    FETCH_B0,
    FETCH_COL
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [7:0]   next_x;
  logic [7:0]   next_y;
  logic         loaded;
  logic         above_read;
  logic         above_enable;
  logic [7:0]   above_address;
  logic [63:0]  above_data;
  logic         capture_b1;
  logic         capture_b0;
  logic         capture_col;
  logic         b1_clk;
  logic         b0_clk;
  logic         b2_clk;
  logic         col_entry_clk;

  logic         col_accept;
  logic         col_held;
  logic         col_held_next;
  logic         col_read;
  logic         col_write;
  logic         col_enable;
  logic [7:0]   col_address;
  logic [63:0]  col_data;
  logic         col_input_clk;
  logic [35:0]  col_held_entry;
  logic [7:0]   col_held_x;
  logic [7:0]   accept_x;
  logic [7:0]   accept_y;
  logic         accept_done;
  logic         accept_done_next;
  logic         accept_row_end;
  logic [15:0]  accept_count;
  logic [15:0]  accept_count_next;
  logic [15:0]  written_count;
  logic [15:0]  read_count;
  logic [15:0]  read_count_next;
  logic [16:0]  read_limit;
  logic         space_hold;
  logic         space_accept;
  logic         col_present;
  logic         col_space;

  logic         fin_accept;
  logic         owed_last;
  logic         fin_clk;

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

  always_ff @(posedge fin_clk) begin
    writeback_entry <= fin_tdata[34:0];
  end

  // Track the next block
  always_ff @(posedge clk) begin
    if (rst) begin
      next_x <= '0;
      next_y <= '0;
    end else if (picture_start) begin
      next_x <= '0;
      next_y <= '0;
    end else if (prefetch_start) begin
      if (next_x == width - 8'd1) begin
        next_x <= '0;
        next_y <= next_y + 8'd1;
      end else begin
        next_x <= next_x + 8'd1;
      end
    end
  end

  // Register the position flags, which settle long before the fetch completes
  always_ff @(posedge clk) begin
    next_first_column <= next_x == 8'd0;
    next_first_row <= next_y == 8'd0;
    next_last_column <= next_x == width - 8'd1;
  end

  // Fetch B1, B0 and the collocated entry in turn
  // The write-back owns the above-row port in its cycle, and the fetch waits for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      loaded <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (picture_start || prefetch_start) begin
            fetch_state <= FETCH_B1;
            loaded <= 1'b0;
          end else if (capture_col) begin
            loaded <= 1'b1;
          end
        end
        FETCH_B1: begin
          if (above_read) begin
            fetch_state <= FETCH_B0;
          end
        end
        FETCH_B0: begin
          if (above_read) begin
            fetch_state <= FETCH_COL;
          end
        end
        default: begin
          if (col_read) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  assign above_read = (fetch_state == FETCH_B1 || fetch_state == FETCH_B0) && !writeback_valid;
  assign above_enable = above_read || writeback_valid;
  assign above_address = writeback_valid ? writeback_column
                       : (fetch_state == FETCH_B1) ? next_x : next_x + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_b1 <= 1'b0;
      capture_b0 <= 1'b0;
      capture_col <= 1'b0;
      neighbours_loaded <= 1'b0;
    end else begin
      capture_b1 <= above_read && fetch_state == FETCH_B1;
      capture_b0 <= above_read && fetch_state == FETCH_B0;
      capture_col <= col_read;
      neighbours_loaded <= capture_col;
    end
  end

  assign next_entry_present = loaded || capture_col || col_present;

  // Above-row memory
  ime_sram_256x64 u_above (
    .clk        (clk),
    .enable     (above_enable),
    .write      (writeback_valid),
    .address    (above_address),
    .write_data ({29'd0, writeback_entry}),
    .read_data  (above_data)
  );

  // Hold the neighbours
  // B2 of the next block is B1 of this one, kept before the write-back overwrites its entry.
  ime_clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (capture_b1),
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
    .enable      (prefetch_start),
    .test_enable (scan_en),
    .gated_clk   (b2_clk)
  );

  ime_clock_gate u_col_entry_gate (
    .clk         (clk),
    .enable      (capture_col),
    .test_enable (scan_en),
    .gated_clk   (col_entry_clk)
  );

  always_ff @(posedge b1_clk) begin
    b1_entry <= above_data[34:0];
  end

  always_ff @(posedge b0_clk) begin
    b0_entry <= above_data[34:0];
  end

  always_ff @(posedge b2_clk) begin
    b2_entry <= b1_entry;
  end

  always_ff @(posedge col_entry_clk) begin
    col_entry <= col_data[35:0];
  end

  // Accept collocated entries within one row of the reader
  // Entry e of the picture goes to address e mod W once entry e - W has been read.
  assign col_accept = col_tvalid && col_tready_q;
  assign accept_row_end = accept_x == width - 8'd1;
  assign col_read = fetch_state == FETCH_COL && col_present;
  assign col_write = col_held && !col_read;
  assign col_enable = col_read || col_write;
  assign col_address = col_read ? next_x : col_held_x;
  assign col_present = read_count < written_count;

  // Prepare the room test for both outcomes of the handshake, so that col_tvalid meets only the
  // final select on its way to the ready register
  // The test uses the read count before this cycle's read, which opens the room one cycle late
  // but keeps the count's increment off the path.
  assign col_held_next = col_accept || (col_held && !col_write);
  assign accept_count_next = picture_start ? 16'd0 : accept_count + 16'(col_accept);
  assign read_count_next = picture_start ? 16'd0 : read_count + 16'(col_read);
  assign accept_done_next = picture_start ? 1'b0 : accept_done || (col_accept && accept_row_end && accept_y == height - 8'd1);
  assign read_limit = 17'(read_count) + 17'(width);
  assign space_hold = picture_start || 17'(accept_count) < read_limit;
  assign space_accept = picture_start || 17'(accept_count) + 17'd1 < read_limit;
  assign col_space = col_accept ? space_accept : space_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_tready_q <= 1'b0;
      col_held <= 1'b0;
      accept_x <= '0;
      accept_y <= '0;
      accept_done <= 1'b0;
      accept_count <= '0;
      written_count <= '0;
      read_count <= '0;
      col_error <= 1'b0;
    end else begin
      col_tready_q <= picture_active && !accept_done_next && col_space && !col_held_next;
      col_held <= col_held_next;
      accept_done <= accept_done_next;
      accept_count <= accept_count_next;
      read_count <= read_count_next;
      if (picture_start) begin
        accept_x <= '0;
        accept_y <= '0;
        written_count <= '0;
      end else begin
        if (col_accept) begin
          accept_x <= accept_row_end ? 8'd0 : accept_x + 8'd1;
          if (accept_row_end) begin
            accept_y <= accept_y + 8'd1;
          end
        end
        if (col_write) begin
          written_count <= written_count + 16'd1;
        end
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
    col_held_x <= accept_x;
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

endmodule
