// Integer motion estimator
module ime #(
  parameter int COLUMNS = ime_pkg::COLUMNS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  // reference fill
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,
  // current block
  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic [127:0] cur_tdata,
  input  logic         cur_tlast,
  // collocated motion
  input  logic         col_tvalid,
  output logic         col_tready,
  input  logic [63:0]  col_tdata,
  input  logic         col_tlast,
  // final motion write-back
  input  logic         fin_tvalid,
  output logic         fin_tready,
  input  logic [63:0]  fin_tdata,
  input  logic         fin_tlast,
  // result
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast,
  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int TAG_BITS = 23;

  // Resets
  logic rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;
  logic cfg_rst;

  ime_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  ime_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n_sync)
  );

  assign rst = !rst_n_sync;
  assign cfg_rst = !cfg_rst_n_sync;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Configuration domain
  logic              pending;
  logic [7:0]        access_address;
  logic [7:0]        read_data;
  logic              write_strobe;
  logic [7:0]        write_data;
  logic              refused_strobe;
  logic              request;
  logic              acknowledge_cfg;
  logic              busy_cfg;
  logic              configured_cfg;
  logic [3:0]        stream_errors_cfg;
  logic [15:0]       blocks_taken_cfg;
  logic              shadow_merge_only;
  logic [3:0]        shadow_refs;
  logic [2:0]        shadow_merge;
  logic [11:0]       shadow_lambda;
  logic [15:0]       shadow_skip_threshold;
  logic [7:0]        shadow_width;
  logic [7:0]        shadow_height;
  logic [3:0][12:0]  shadow_spatial_scale;
  logic [7:0][12:0]  shadow_col_target;
  logic [7:0][12:0]  shadow_col_ref0;

  ime_ring u_ring (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pending        (pending),
    .access_address (access_address),
    .read_data      (read_data),
    .write_strobe   (write_strobe),
    .write_data     (write_data),
    .refused_strobe (refused_strobe)
  );

  ime_regs u_regs (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .scan_en        (scan_en),
    .access_address (access_address),
    .read_data      (read_data),
    .write_strobe   (write_strobe),
    .write_data     (write_data),
    .refused_strobe (refused_strobe),
    .pending        (pending),
    .request        (request),
    .acknowledge    (acknowledge_cfg),
    .busy           (busy_cfg),
    .configured     (configured_cfg),
    .stream_errors  (stream_errors_cfg),
    .blocks_taken   (blocks_taken_cfg),
    .merge_only     (shadow_merge_only),
    .refs           (shadow_refs),
    .merge          (shadow_merge),
    .lambda         (shadow_lambda),
    .skip_threshold (shadow_skip_threshold),
    .width          (shadow_width),
    .height         (shadow_height),
    .spatial_scale  (shadow_spatial_scale),
    .col_target     (shadow_col_target),
    .col_ref0       (shadow_col_ref0)
  );

  // Configuration transfer
  logic              picture_active;
  logic              commit_taken;
  logic              merge_only;
  logic [1:0]        target_ref;
  logic [2:0]        reference_count;
  logic [2:0]        merge_count;
  logic [11:0]       lambda;
  logic [15:0]       skip_threshold;
  logic [7:0]        width;
  logic [7:0]        height;
  logic [3:0][12:0]  spatial_scale;
  logic [7:0][12:0]  col_target;
  logic [7:0][12:0]  col_ref0;
  logic [3:0]        stream_errors;
  logic [15:0]       blocks_taken;

  ime_cfg_sync u_cfg_sync (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cfg_clk               (cfg_clk),
    .request               (request),
    .acknowledge_cfg       (acknowledge_cfg),
    .picture_active        (picture_active),
    .commit_taken          (commit_taken),
    .shadow_merge_only     (shadow_merge_only),
    .shadow_refs           (shadow_refs),
    .shadow_merge          (shadow_merge),
    .shadow_lambda         (shadow_lambda),
    .shadow_skip_threshold (shadow_skip_threshold),
    .shadow_width          (shadow_width),
    .shadow_height         (shadow_height),
    .shadow_spatial_scale  (shadow_spatial_scale),
    .shadow_col_target     (shadow_col_target),
    .shadow_col_ref0       (shadow_col_ref0),
    .merge_only            (merge_only),
    .target_ref            (target_ref),
    .reference_count       (reference_count),
    .merge_count           (merge_count),
    .lambda                (lambda),
    .skip_threshold        (skip_threshold),
    .width                 (width),
    .height                (height),
    .spatial_scale         (spatial_scale),
    .col_target            (col_target),
    .col_ref0              (col_ref0),
    .stream_errors         (stream_errors),
    .blocks_taken          (blocks_taken),
    .busy_cfg              (busy_cfg),
    .configured_cfg        (configured_cfg),
    .stream_errors_cfg     (stream_errors_cfg),
    .blocks_taken_cfg      (blocks_taken_cfg)
  );

  // Window store
  logic         ref_tready_q;
  logic         ref_error;
  logic         base_load;
  logic [3:0]   base_value;
  logic         limit_load;
  logic [3:0]   limit_value;
  logic         window_ready;
  logic         read_valid;
  logic [6:0]   read_v;
  logic [6:0]   read_u;
  logic         read_wide;
  logic         hub_valid;
  logic [247:0] hub_row;

  ime_window u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ref_tvalid   (ref_tvalid),
    .ref_tready_q (ref_tready_q),
    .ref_tdata    (ref_tdata),
    .ref_tlast    (ref_tlast),
    .ref_error    (ref_error),
    .base_load    (base_load),
    .base_value   (base_value),
    .limit_load   (limit_load),
    .limit_value  (limit_value),
    .window_ready (window_ready),
    .read_valid   (read_valid),
    .read_v       (read_v),
    .read_u       (read_u),
    .read_wide    (read_wide),
    .hub_valid    (hub_valid),
    .hub_row      (hub_row)
  );

  assign ref_tready = ref_tready_q && rst_n_sync;

  // Current block store
  logic         cur_tready_q;
  logic         cur_error;
  logic         block_ready;
  logic         block_release;
  logic [3:0]   read_row;
  logic [127:0] cur_row;

  ime_cur_store u_cur_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cur_tvalid    (cur_tvalid),
    .cur_tready_q  (cur_tready_q),
    .cur_tdata     (cur_tdata),
    .cur_tlast     (cur_tlast),
    .cur_error     (cur_error),
    .block_ready   (block_ready),
    .block_release (block_release),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .cur_row       (cur_row)
  );

  assign cur_tready = cur_tready_q && rst_n_sync;

  // Motion store
  logic         col_tready_q;
  logic         col_error;
  logic         fin_tready_q;
  logic         fin_error;
  logic         result_taken;
  logic [7:0]   block_x;
  logic [7:0]   block_y;
  logic         block_last;
  logic         writeback_valid;
  logic [34:0]  writeback_entry;
  logic [33:0]  writeback_compare;
  logic         prefetch_start;
  logic         neighbours_loaded;
  logic         entry_missing;
  logic [34:0]  a1_entry;
  logic [34:0]  b1_entry;
  logic [34:0]  b0_entry;
  logic [34:0]  b2_entry;
  logic [35:0]  col_entry;
  logic [ime_pkg::NEIGHBOURS-1:0] neighbour_present;
  logic [ime_pkg::NEIGHBOURS-1:0] neighbour_late;
  logic         next_row_odd;

  ime_motion u_motion (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .width              (width),
    .height             (height),
    .picture_start      (commit_taken),
    .picture_active     (picture_active),
    .col_tvalid         (col_tvalid),
    .col_tready_q       (col_tready_q),
    .col_tdata          (col_tdata),
    .col_tlast          (col_tlast),
    .col_error          (col_error),
    .fin_tvalid         (fin_tvalid),
    .fin_tready_q       (fin_tready_q),
    .fin_tdata          (fin_tdata),
    .fin_tlast          (fin_tlast),
    .fin_error          (fin_error),
    .result_taken       (result_taken),
    .result_last        (res_tlast),
    .writeback_x        (block_x),
    .writeback_row_odd  (block_y[0]),
    .writeback_valid    (writeback_valid),
    .writeback_entry    (writeback_entry),
    .writeback_compare  (writeback_compare),
    .prefetch_start     (prefetch_start),
    .neighbours_loaded  (neighbours_loaded),
    .entry_missing      (entry_missing),
    .a1_entry           (a1_entry),
    .b1_entry           (b1_entry),
    .b0_entry           (b0_entry),
    .b2_entry           (b2_entry),
    .col_entry          (col_entry),
    .neighbour_present  (neighbour_present),
    .neighbour_late     (neighbour_late),
    .next_row_odd       (next_row_odd)
  );

  assign col_tready = col_tready_q && rst_n_sync;
  assign fin_tready = fin_tready_q && rst_n_sync;
  assign stream_errors = {fin_error, col_error, cur_error, ref_error};

  // List builder
  logic                early_ready;
  logic                list_start;
  logic [4:0]          merge_scored;
  logic [4:0][31:0]    merge_vector;
  logic [4:0][7:0]     merge_dx;
  logic [4:0][7:0]     merge_dy;
  logic signed [15:0]  pred0_x;
  logic signed [15:0]  pred0_y;
  logic signed [15:0]  pred1_x;
  logic signed [15:0]  pred1_y;
  logic signed [7:0]   origin_x;
  logic signed [7:0]   origin_y;

  ime_lists u_lists (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .target_ref        (target_ref),
    .reference_count   (reference_count),
    .merge_count       (merge_count),
    .spatial_scale     (spatial_scale),
    .col_target        (col_target),
    .col_ref0          (col_ref0),
    .neighbours_loaded (neighbours_loaded),
    .a1_entry          (a1_entry),
    .b1_entry          (b1_entry),
    .b0_entry          (b0_entry),
    .b2_entry          (b2_entry),
    .col_entry         (col_entry),
    .neighbour_present (neighbour_present),
    .neighbour_late    (neighbour_late),
    .next_row_odd      (next_row_odd),
    .writeback_entry   (writeback_entry),
    .writeback_compare (writeback_compare),
    .early_ready       (early_ready),
    .list_start        (list_start),
    .merge_scored      (merge_scored),
    .merge_vector      (merge_vector),
    .merge_dx          (merge_dx),
    .merge_dy          (merge_dy),
    .pred0_x           (pred0_x),
    .pred0_y           (pred0_y),
    .pred1_x           (pred1_x),
    .pred1_y           (pred1_y),
    .origin_x          (origin_x),
    .origin_y          (origin_y)
  );

  // Sequencer
  logic                    row_valid;
  logic                    row_first;
  logic                    row_last;
  logic [COLUMNS-1:0]      column_enable;
  logic                    group_merge;
  logic [2:0]              merge_rate;
  logic signed [7:0]       group_dx;
  logic signed [7:0]       group_dy;
  logic [TAG_BITS-1:0]     group_tag;
  logic                    block_start;
  logic                    block_parity;
  logic                    merge_none;
  logic                    skip;
  logic                    result_allow;
  logic                    result_load;

  ime_seq #(
    .COLUMNS  (COLUMNS),
    .TAG_BITS (TAG_BITS)
  ) u_seq (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .merge_only      (merge_only),
    .merge_count     (merge_count),
    .width           (width),
    .height          (height),
    .commit_taken    (commit_taken),
    .picture_active  (picture_active),
    .early_ready     (early_ready),
    .entry_missing   (entry_missing),
    .writeback_valid (writeback_valid),
    .list_start      (list_start),
    .prefetch_start  (prefetch_start),
    .merge_scored    (merge_scored),
    .merge_dx        (merge_dx),
    .merge_dy        (merge_dy),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .block_ready     (block_ready),
    .block_release   (block_release),
    .read_row        (read_row),
    .window_ready    (window_ready),
    .read_valid      (read_valid),
    .read_v          (read_v),
    .read_u          (read_u),
    .read_wide       (read_wide),
    .base_load       (base_load),
    .base_value      (base_value),
    .limit_load      (limit_load),
    .limit_value     (limit_value),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_last        (row_last),
    .column_enable   (column_enable),
    .group_merge     (group_merge),
    .merge_rate      (merge_rate),
    .group_dx        (group_dx),
    .group_dy        (group_dy),
    .group_tag       (group_tag),
    .block_start     (block_start),
    .block_parity    (block_parity),
    .merge_none      (merge_none),
    .skip            (skip),
    .result_allow    (result_allow),
    .result_loaded   (result_load),
    .block_x         (block_x),
    .block_y         (block_y),
    .block_last      (block_last)
  );

  // SAD array and minimum tree
  logic                    cost_valid;
  logic [COLUMNS-1:0]      cost_enable;
  logic [COLUMNS*18-1:0]   cost;
  logic [COLUMNS*16-1:0]   sad;
  logic [COLUMNS-1:0]      pred_flag;
  logic [TAG_BITS-1:0]     cost_tag;
  logic                    best_valid;
  logic [17:0]             best_cost;
  logic [15:0]             best_sad;
  logic                    best_pred_flag;
  logic [$clog2(COLUMNS)-1:0] best_column;
  logic [TAG_BITS-1:0]     best_tag;

  ime_sad_array #(
    .COLUMNS  (COLUMNS),
    .TAG_BITS (TAG_BITS)
  ) u_sad_array (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .ref_row       (hub_row),
    .cur_row       (cur_row),
    .row_first     (row_first),
    .row_last      (row_last),
    .column_enable (column_enable),
    .group_merge   (group_merge),
    .merge_rate    (merge_rate),
    .group_dx      (group_dx),
    .group_dy      (group_dy),
    .group_tag     (group_tag),
    .pred0_x       (pred0_x),
    .pred0_y       (pred0_y),
    .pred1_x       (pred1_x),
    .pred1_y       (pred1_y),
    .lambda        (lambda),
    .cost_valid    (cost_valid),
    .cost_enable   (cost_enable),
    .cost          (cost),
    .sad           (sad),
    .pred_flag     (pred_flag),
    .cost_tag      (cost_tag)
  );

  ime_min_tree #(
    .COLUMNS  (COLUMNS),
    .TAG_BITS (TAG_BITS)
  ) u_min_tree (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (cost_valid),
    .in_enable      (cost_enable),
    .in_cost        (cost),
    .in_sad         (sad),
    .in_pred_flag   (pred_flag),
    .in_tag         (cost_tag),
    .out_valid      (best_valid),
    .best_cost      (best_cost),
    .best_sad       (best_sad),
    .best_pred_flag (best_pred_flag),
    .best_column    (best_column),
    .out_tag        (best_tag)
  );

  // Decision and result
  logic [90:0] result_data;
  logic        result_last;
  logic        result_full;

  ime_decide #(
    .COLUMNS  (COLUMNS),
    .TAG_BITS (TAG_BITS)
  ) u_decide (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .merge_only     (merge_only),
    .skip_threshold (skip_threshold),
    .target_ref     (target_ref),
    .block_start    (block_start),
    .block_parity   (block_parity),
    .merge_none     (merge_none),
    .merge_vector   (merge_vector),
    .block_x        (block_x),
    .block_y        (block_y),
    .block_last     (block_last),
    .best_valid     (best_valid),
    .best_cost      (best_cost),
    .best_sad       (best_sad),
    .best_pred_flag (best_pred_flag),
    .best_column    (best_column),
    .best_tag       (best_tag),
    .skip           (skip),
    .result_allow   (result_allow),
    .result_full    (result_full),
    .result_load    (result_load),
    .result_data    (result_data),
    .result_last    (result_last)
  );

  ime_result u_result (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (result_load),
    .load_data   (result_data),
    .load_last   (result_last),
    .full        (result_full),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .taken       (result_taken),
    .taken_count (blocks_taken)
  );

`ifndef SYNTHESIS
  // Check the left-neighbour bound
  // The first window read of block n + 1 comes within 8 cycles of the latest of: the write-back
  // of block n, 4 cycles after n + 1's last current row, 8 cycles after the last reference beat
  // of the last column that it reads, and 16 cycles after the last collocated entry that it
  // needs. A picture's first block is exempt. A merge-only block with no scored candidate makes
  // no read, and its start ends the check instead.
  localparam int CUR_LATENCY = 4;
  localparam int REF_LATENCY = 8;
  localparam int COL_LATENCY = 16;
  localparam int BOUND_CYCLES = 8;
  localparam int BEATS = 128;

  int cycle;
  int blocks_started;
  int picture_blocks;
  int cur_rows;
  int cur_time [4];
  int ref_beats;
  int ref_time [64];
  int col_entries;
  int col_time [1024];
  int row_start;
  bit bound_armed;
  bit bound_set;
  int bound_writeback;
  int bound_block;
  int bound_column;
  int bound_entry;
  int bound_deadline;
  ime_pkg::successor_t bound_next;

  assign bound_next = ime_pkg::successor(block_x, block_y, width, height);

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      blocks_started <= 0;
      picture_blocks <= 0;
      cur_rows <= 0;
      ref_beats <= 0;
      col_entries <= 0;
      row_start <= 0;
      bound_armed <= 1'b0;
      bound_set <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      // Note the handshakes
      if (cur_tvalid && cur_tready) begin
        cur_rows <= cur_rows + 1;
        if (cur_rows % 16 == 15) begin
          cur_time[(cur_rows / 16) % 4] <= cycle;
        end
      end
      if (ref_tvalid && ref_tready) begin
        ref_beats <= ref_beats + 1;
        if (ref_beats % BEATS == BEATS - 1) begin
          ref_time[(ref_beats / BEATS) % 64] <= cycle;
        end
      end
      if (commit_taken) begin
        col_entries <= 0;
        picture_blocks <= 0;
      end else begin
        if (col_tvalid && col_tready) begin
          col_entries <= col_entries + 1;
          col_time[col_entries % 1024] <= cycle;
        end
        if (block_start) begin
          picture_blocks <= picture_blocks + 1;
        end
      end
      if (block_start) begin
        blocks_started <= blocks_started + 1;
      end

      // Arm at a write-back with the next block's needs
      if (fin_tvalid && fin_tready) begin
        if (bound_next.row_end) begin
          row_start <= row_start + int'(width) + 6;
        end
        if (!block_last) begin
          bound_armed <= 1'b1;
          bound_set <= 1'b0;
          bound_writeback <= cycle;
          bound_block <= blocks_started;
          bound_column <= (bound_next.row_end ? row_start + int'(width) + 6 : row_start) + int'(bound_next.x) + 6;
          bound_entry <= picture_blocks;
          if (bound_next.y[0] == 1'b0 && int'(bound_next.x) + 1 < int'(width) && int'(bound_next.y) + 1 < int'(height)) begin
            if (bound_next.x[0] == 1'b0) begin
              bound_entry <= picture_blocks + 3;
            end else if (int'(bound_next.x) + 2 < int'(width)) begin
              bound_entry <= picture_blocks + 5;
            end else begin
              bound_entry <= picture_blocks + 4;
            end
          end
        end
      end

      // Fix the deadline once every input of the next block is in
      if (bound_armed && !bound_set && cur_rows / 16 > bound_block && ref_beats / BEATS > bound_column
          && col_entries > bound_entry) begin
        bound_set <= 1'b1;
        bound_deadline <= bound_writeback;
        if (cur_time[bound_block % 4] + CUR_LATENCY > bound_writeback) begin
          bound_deadline <= cur_time[bound_block % 4] + CUR_LATENCY;
        end
        if (ref_time[bound_column % 64] + REF_LATENCY > bound_writeback
            && ref_time[bound_column % 64] + REF_LATENCY > cur_time[bound_block % 4] + CUR_LATENCY) begin
          bound_deadline <= ref_time[bound_column % 64] + REF_LATENCY;
        end
        if (col_time[bound_entry % 1024] + COL_LATENCY > bound_writeback
            && col_time[bound_entry % 1024] + COL_LATENCY > cur_time[bound_block % 4] + CUR_LATENCY
            && col_time[bound_entry % 1024] + COL_LATENCY > ref_time[bound_column % 64] + REF_LATENCY) begin
          bound_deadline <= col_time[bound_entry % 1024] + COL_LATENCY;
        end
      end

      if (bound_armed && (read_valid || (block_start && merge_none && merge_only))) begin
        bound_armed <= 1'b0;
      end
    end
  end

  writeback_to_first_read: assert property (@(posedge clk) disable iff (rst)
    bound_armed && bound_set |-> cycle <= bound_deadline + BOUND_CYCLES);

  inputs_before_first_read: assert property (@(posedge clk) disable iff (rst)
    bound_armed && (read_valid || (block_start && merge_none && merge_only)) |-> bound_set);

  // Check that the rows reach the array together
  rows_with_hub: assert property (@(posedge clk) disable iff (rst)
    row_valid == hub_valid);

  // Check stream stability on both sides
  result_stable: assert property (@(posedge clk) disable iff (rst)
    res_tvalid && !res_tready |=> res_tvalid && $stable(res_tdata) && $stable(res_tlast));

  reference_stable: assert property (@(posedge clk) disable iff (rst)
    ref_tvalid && !ref_tready |=> ref_tvalid && $stable(ref_tdata) && $stable(ref_tlast));

  current_stable: assert property (@(posedge clk) disable iff (rst)
    cur_tvalid && !cur_tready |=> cur_tvalid && $stable(cur_tdata) && $stable(cur_tlast));

  collocated_stable: assert property (@(posedge clk) disable iff (rst)
    col_tvalid && !col_tready |=> col_tvalid && $stable(col_tdata) && $stable(col_tlast));

  writeback_stable: assert property (@(posedge clk) disable iff (rst)
    fin_tvalid && !fin_tready |=> fin_tvalid && $stable(fin_tdata) && $stable(fin_tlast));
`endif

endmodule
