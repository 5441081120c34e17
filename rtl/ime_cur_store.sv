// Current block store
module ime_cur_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // current block stream
  input  logic         cur_tvalid,
  output logic         cur_tready_q,
  input  logic [127:0] cur_tdata,
  input  logic         cur_tlast,
  output logic         cur_error,
  // block handshake with the sequencer
  output logic         block_ready,
  input  logic         block_release,
  // row read, answered WINDOW_LATENCY cycles later
  input  logic         read_valid,
  input  logic [3:0]   read_row,
  output logic [127:0] cur_row
);

  localparam logic [3:0] LAST_ROW = 4'd15;

  logic         accept;
  logic         accept_slot;
  logic [3:0]   accept_row;
  logic         accept_slot_next;
  logic [1:0]   full;
  logic [1:0]   full_next;
  logic [1:0]   stored;
  logic         read_slot;
  logic         input_clk;
  logic         write_valid;
  logic         write_slot;
  logic [3:0]   write_row;
  logic [127:0] write_data;
  logic         request_valid;
  logic [4:0]   request_address;
  logic [127:0] read_data;
  logic         row_load;
  logic         row_clk;

  assign accept = cur_tvalid && cur_tready_q;

  // Register the accepted row
  ime_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_data <= cur_tdata;
    write_slot <= accept_slot;
    write_row <= accept_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  // Step through the rows and slots
  // A slot is full from the acceptance of its row 15 until its block is released.
  always_comb begin
    full_next = full;
    if (accept && accept_row == LAST_ROW) begin
      full_next[accept_slot] = 1'b1;
    end
    if (block_release) begin
      full_next[read_slot] = 1'b0;
    end
  end

  assign accept_slot_next = accept_slot ^ (accept && accept_row == LAST_ROW);

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_slot <= 1'b0;
      accept_row <= '0;
      full <= '0;
      cur_tready_q <= 1'b1;
    end else begin
      if (accept) begin
        accept_row <= accept_row + 4'd1;
      end
      accept_slot <= accept_slot_next;
      full <= full_next;
      cur_tready_q <= !full_next[accept_slot_next];
    end
  end

  // Flag a misplaced tlast
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_error <= 1'b0;
    end else if (accept && cur_tlast != (accept_row == LAST_ROW)) begin
      cur_error <= 1'b1;
    end
  end

  // Mark a block ready once its last row is written
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      read_slot <= 1'b0;
    end else begin
      if (write_valid && write_row == LAST_ROW) begin
        stored[write_slot] <= 1'b1;
      end
      if (block_release) begin
        stored[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  assign block_ready = stored[read_slot];

  // Register the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= {read_slot, read_row};
  end

  // Register files, left and right half rows
  ime_regfile_64x64 u_left (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({1'b0, write_slot, write_row}),
    .write_data    (write_data[63:0]),
    .read_enable   (request_valid),
    .read_address  ({1'b0, request_address}),
    .read_data     (read_data[63:0])
  );

  ime_regfile_64x64 u_right (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({1'b0, write_slot, write_row}),
    .write_data    (write_data[127:64]),
    .read_enable   (request_valid),
    .read_address  ({1'b0, request_address}),
    .read_data     (read_data[127:64])
  );

  // Register the row for the columns
  always_ff @(posedge clk) begin
    if (rst) begin
      row_load <= 1'b0;
    end else begin
      row_load <= request_valid;
    end
  end

  ime_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    cur_row <= read_data;
  end

`ifndef SYNTHESIS
  // Read only stored rows
  read_stored_row: assert property (@(posedge clk) disable iff (rst)
    read_valid |-> block_ready);

  release_stored_block: assert property (@(posedge clk) disable iff (rst)
    block_release |-> block_ready);
`endif

endmodule
