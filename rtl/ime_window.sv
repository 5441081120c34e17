// Window store and alignment hub
module ime_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ref_tvalid,
  output logic         ref_tready_q,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,
  output logic         ref_error,
  input  logic         base_load,
  input  logic [3:0]   base_value,
  input  logic         limit_load,
  input  logic [3:0]   limit_value,
  output logic         window_ready,
  input  logic         read_valid,
  input  logic [6:0]   read_v,
  input  logic [6:0]   read_u,
  input  logic         read_wide,
  output logic         hub_valid,
  output logic [247:0] hub_row
);

  localparam int BANKS = 4;
  localparam int FIFO_DEPTH = 4;
  localparam int WORDS = 3;
  localparam int WINDOW_COLUMNS = 7;
  localparam int FIRST_LIMIT = 7;
  localparam int LIMIT_LEAD = 8;
  localparam logic [6:0] LAST_ROW = 7'd127;

  // Column counters run modulo 16. The fill stays within nine columns of the base and of the
  // limit, so their differences are exact.
  localparam int COLUMN_BITS = 4;

  logic                          push;
  logic                          fill_write;
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [2:0]                    fifo_count;
  logic [2:0]                    fifo_count_next;
  logic [FIFO_DEPTH-1:0][127:0]  fifo_data;
  logic [6:0]                    input_row;
  logic [COLUMN_BITS-1:0]        input_column;
  logic [COLUMN_BITS-1:0]        column_after_push;
  logic [2:0]                    fifo_left;
  logic                          room_hold;
  logic                          room_push;
  logic [6:0]                    fill_row;
  logic [COLUMN_BITS-1:0]        fill_column;
  logic [COLUMN_BITS-1:0]        fill_lead;
  logic [COLUMN_BITS-1:0]        base;
  logic [COLUMN_BITS-1:0]        limit;
  logic [COLUMN_BITS-1:0]        limit_next;

  logic [2:0]                    first_slot;
  logic [3:0]                    read_offset;
  logic                          second_word;
  logic                          third_word;
  logic [BANKS-1:0]              read_use;
  logic [BANKS-1:0][7:0]         read_address;
  logic [1:0]                    fill_bank;
  logic [7:0]                    fill_address;
  logic [BANKS-1:0]              fill_select;

  logic                          address_clk;
  logic                          write_data_clk;
  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0][7:0]         bank_address;
  logic [127:0]                  write_data;
  logic [BANKS-1:0][127:0]       bank_data;

  logic                          request_valid;
  logic                          request_wide;
  logic [3:0]                    request_offset;
  logic [1:0]                    request_bank;
  logic                          access_valid;
  logic                          access_wide;
  logic [3:0]                    access_offset;
  logic [1:0]                    access_bank;
  logic [WORDS-1:0][127:0]       words;
  logic [WORDS*128-1:0]          shifted;
  logic                          hub_low_clk;
  logic                          hub_high_clk;
  logic [127:0]                  hub_low;
  logic [119:0]                  hub_high;

  assign push = ref_tvalid && ref_tready_q;

  // Store accepted beats
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_data;

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= ref_tdata;
    end

    assign fifo_data[i] = entry_data;
  end

  // Count accepted rows and columns
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      input_row <= '0;
      input_column <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
      input_row <= input_row + 1'b1;
      if (input_row == LAST_ROW) begin
        input_column <= input_column + 1'b1;
      end
    end
  end

  // Flag a misplaced tlast
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_error <= 1'b0;
    end else if (push && ref_tlast != (input_row == LAST_ROW)) begin
      ref_error <= 1'b1;
    end
  end

  // Take the base of the next block and the highest column that the fill may write
  assign limit_next = limit_load ? limit_value : limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
      limit <= COLUMN_BITS'(FIRST_LIMIT);
    end else begin
      if (base_load) begin
        base <= base_value;
      end
      limit <= limit_next;
    end
  end

  // Offer the next beat only with room and within the fill limit
  // Both outcomes of this cycle's handshake are prepared, so that ref_tvalid meets only the
  // final select on its way to the ready register. The input column is at most one beyond the
  // limit, which leaves a difference of 15.
  assign fifo_count_next = fifo_count + 3'(push) - 3'(fill_write);
  assign fifo_left = fifo_count - 3'(fill_write);
  assign column_after_push = (input_row == LAST_ROW) ? input_column + 1'b1 : input_column;
  assign room_hold = fifo_left < 3'(FIFO_DEPTH) && COLUMN_BITS'(limit_next - input_column) <= COLUMN_BITS'(LIMIT_LEAD);
  assign room_push = fifo_left < 3'(FIFO_DEPTH - 1)
                     && COLUMN_BITS'(limit_next - column_after_push) <= COLUMN_BITS'(LIMIT_LEAD);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      ref_tready_q <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      ref_tready_q <= push ? room_push : room_hold;
    end
  end

  // Report a complete window
  assign fill_lead = fill_column - base;
  assign window_ready = fill_lead >= COLUMN_BITS'(WINDOW_COLUMNS);

  // Decode the read into word columns
  assign read_offset = read_u[3:0];
  assign first_slot = base[2:0] + read_u[6:4];
  assign second_word = read_wide || read_offset != 4'd0;
  assign third_word = read_wide && read_offset >= 4'd2;

  // Map word columns and the fill beat to banks
  assign fill_bank = fill_column[1:0];
  assign fill_address = {fill_row, fill_column[2]};

  for (genvar k = 0; k < BANKS; k++) begin : g_select
    logic [1:0] word;
    logic [2:0] slot;

    assign word = 2'(k) - first_slot[1:0];
    assign slot = first_slot + {1'b0, word};
    assign read_use[k] = read_valid && (word == 2'd0 || (word == 2'd1 && second_word) || (word == 2'd2 && third_word));
    assign read_address[k] = {read_v, slot[2]};
    assign fill_select[k] = fill_write && fill_bank == 2'(k);
  end

  // Write the head beat only where no read takes its bank
  assign fill_write = fifo_count != 3'd0 && !read_use[fill_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      fill_row <= '0;
      fill_column <= '0;
    end else if (fill_write) begin
      read_pointer <= read_pointer + 1'b1;
      fill_row <= fill_row + 1'b1;
      if (fill_row == LAST_ROW) begin
        fill_column <= fill_column + 1'b1;
      end
    end
  end

  // Register the bank requests
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= read_use | fill_select;
      bank_write <= fill_select;
    end
  end

  ime_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_valid || fifo_count != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      bank_address[k] <= read_use[k] ? read_address[k] : fill_address;
    end
  end

  ime_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= fifo_data[read_pointer];
  end

  // Window banks
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    ime_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (write_data),
      .read_data  (bank_data[k])
    );
  end

  // Carry the alignment to the bank outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      hub_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
      access_valid <= request_valid;
      hub_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_wide <= read_wide;
    request_offset <= read_offset;
    request_bank <= first_slot[1:0];
    access_wide <= request_wide;
    access_offset <= request_offset;
    access_bank <= request_bank;
  end

  // Order the banks by word column and shift to the first sample
  for (genvar j = 0; j < WORDS; j++) begin : g_word
    logic [1:0] bank;

    assign bank = access_bank + 2'(j);
    assign words[j] = bank_data[bank];
  end

  assign shifted = words >> {access_offset, 3'b000};

  // Hub register
  // Samples 16 to 30 load only for a wide read, so a merge candidate leaves them still.
  ime_clock_gate u_hub_low_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (hub_low_clk)
  );

  ime_clock_gate u_hub_high_gate (
    .clk         (clk),
    .enable      (access_valid && access_wide),
    .test_enable (scan_en),
    .gated_clk   (hub_high_clk)
  );

  always_ff @(posedge hub_low_clk) begin
    hub_low <= shifted[127:0];
  end

  always_ff @(posedge hub_high_clk) begin
    hub_high <= shifted[247:128];
  end

  assign hub_row = {hub_high, hub_low};

`ifndef SYNTHESIS
  // Check requests and the fill against the window
  read_in_window: assert property (@(posedge clk) disable iff (rst)
    read_valid |-> window_ready && read_u <= (read_wide ? 7'd81 : 7'd96));

  fill_within_limit: assert property (@(posedge clk) disable iff (rst)
    fill_write |-> COLUMN_BITS'(limit - fill_column) <= COLUMN_BITS'(LIMIT_LEAD));

  fill_outside_reads: assert property (@(posedge clk) disable iff (rst)
    fill_write && read_valid |-> fill_lead == COLUMN_BITS'(WINDOW_COLUMNS));

  fill_counters_in_range: assert property (@(posedge clk) disable iff (rst)
    fifo_count <= 3'(FIFO_DEPTH) && fill_lead <= COLUMN_BITS'(WINDOW_COLUMNS + 1)
    && COLUMN_BITS'(limit + 1'b1 - input_column) <= COLUMN_BITS'(LIMIT_LEAD + 1));

  limit_moves_forward: assert property (@(posedge clk) disable iff (rst)
    limit_load |-> COLUMN_BITS'(limit_value - limit) <= COLUMN_BITS'(LIMIT_LEAD));

  // A reset clears the requests in flight, so the latency is checked only where no reset lies
  // within the last WINDOW_LATENCY edges
  logic [ime_pkg::WINDOW_LATENCY-1:0] reset_trail;

  always_ff @(posedge clk) begin
    reset_trail <= {reset_trail[ime_pkg::WINDOW_LATENCY-2:0], rst};
  end

  hub_latency: assert property (@(posedge clk) disable iff (rst)
    reset_trail == '0 |-> hub_valid == $past(read_valid, ime_pkg::WINDOW_LATENCY));
`endif

endmodule
