// Merge and AMVP list builder
module ime_lists (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  // configuration
  input  logic [1:0]              target_ref,
  input  logic [2:0]              reference_count,
  input  logic [2:0]              merge_count,
  input  logic [7:0]              width,
  input  logic [3:0][12:0]        spatial_scale,
  input  logic [7:0][12:0]        col_target,
  input  logic [7:0][12:0]        col_ref0,
  // neighbours of the next block
  input  logic                    neighbours_loaded,
  input  logic [34:0]             b1_entry,
  input  logic [34:0]             b0_entry,
  input  logic [34:0]             b2_entry,
  input  logic [35:0]             col_entry,
  input  logic                    next_first_column,
  input  logic                    next_first_row,
  input  logic                    next_last_column,
  input  logic [34:0]             writeback_entry,
  // control
  output logic                    early_ready,
  input  logic                    list_start,
  // merge list, valid two cycles after list_start
  output logic [4:0]              merge_scored,
  output logic [4:0][31:0]        merge_vector,
  output logic [4:0][7:0]         merge_dx,
  output logic [4:0][7:0]         merge_dy,
  // AMVP list and search origin, valid three cycles after list_start
  output logic signed [15:0]      pred0_x,
  output logic signed [15:0]      pred0_y,
  output logic signed [15:0]      pred1_x,
  output logic signed [15:0]      pred1_y,
  output logic signed [7:0]       origin_x,
  output logic signed [7:0]       origin_y
);

  localparam logic [12:0] UNIT_FACTOR = 13'd256;

  localparam logic [1:0] PRODUCT_MERGE_TEMPORAL = 2'd0;
  localparam logic [1:0] PRODUCT_AMVP_TEMPORAL = 2'd1;
  localparam logic [1:0] PRODUCT_ABOVE = 2'd2;
  localparam logic [1:0] PRODUCT_LATE = 2'd3;

  localparam int SOURCES = 5;

  logic [1:0]  amvp_phase;

  // Neighbour availability and the place of the write-back
  // The write-back is the next block's A1, or its B1 (pictures one block wide) or B0 (pictures
  // two blocks wide, at a row start), where it is forwarded instead of the stale above-row entry.
  logic        late_is_a1;
  logic        late_is_b1;
  logic        late_is_b0;
  logic        late_is_above;
  logic        b1_available;
  logic        b0_available;
  logic        b2_available;
  logic        col_available;
  logic        flags_clk;

  ime_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (neighbours_loaded),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    late_is_a1 <= !next_first_column;
    late_is_b1 <= width == 8'd1 && !next_first_row;
    late_is_b0 <= width == 8'd2 && next_first_column && !next_first_row;
    b1_available <= !next_first_row && b1_entry[34];
    b0_available <= !next_first_row && !next_last_column && b0_entry[34];
    b2_available <= !next_first_row && !next_first_column && b2_entry[34];
    col_available <= col_entry[35];
  end

  assign late_is_above = late_is_b1 || late_is_b0;

  // Early stage: above predictors without the write-back
  logic [4:0]  early_phase;
  logic        early_clk;
  logic        first_found;
  logic [31:0] first_vector;
  logic        second_found;
  logic [31:0] second_vector;
  logic [1:0]  second_ref;
  logic        first_found_next;
  logic [31:0] first_vector_next;
  logic        second_found_next;
  logic [33:0] second_entry_next;
  logic [2:0][33:0] early_entries;
  logic [2:0]       early_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_phase <= '0;
      early_ready <= 1'b0;
    end else begin
      early_phase <= {early_phase[3:0], neighbours_loaded};
      if (early_phase[4]) begin
        early_ready <= 1'b1;
      end else if (list_start) begin
        early_ready <= 1'b0;
      end
    end
  end

  // Search B0, B1 and B2 in order, leaving out the entry the write-back replaces
  assign early_entries = {b2_entry[33:0], b1_entry[33:0], b0_entry[33:0]};
  assign early_available = {b2_available, b1_available && !late_is_b1, b0_available && !late_is_b0};

  always_comb begin
    first_found_next = 1'b0;
    first_vector_next = '0;
    second_found_next = 1'b0;
    second_entry_next = '0;
    for (int k = 2; k >= 0; k--) begin
      if (early_available[k] && early_entries[k][33:32] == target_ref) begin
        first_found_next = 1'b1;
        first_vector_next = early_entries[k][31:0];
      end
      if (early_available[k]) begin
        second_found_next = 1'b1;
        second_entry_next = early_entries[k];
      end
    end
  end

  ime_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (early_phase[0]),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    first_found <= first_found_next;
    first_vector <= first_vector_next;
    second_found <= second_found_next;
    second_vector <= second_entry_next[31:0];
    second_ref <= second_entry_next[33:32];
  end

  // Scaling multiply, one for the four products of a block
  // Stage one forms four 13x4 partial products per component, one for each nibble of the vector;
  // stage two adds them with the rounding constant. sign(p) * ((abs(p) + 127) >> 8) equals
  // (p + 127 + sign bit) >>> 8, where the sign bit is that of the factor times the vector (a zero
  // product rounds to zero either way).
  logic              multiply_start;
  logic              early_start;
  logic              operand_clk;
  logic [1:0]        operand_product;
  logic [12:0]       operand_factor;
  logic [31:0]       operand_vector;
  logic [1:0]        early_product;
  logic [12:0]       early_factor;
  logic [31:0]       early_vector;
  logic [12:0]       late_factor;
  logic [12:0]       multiply_factor;
  logic [31:0]       multiply_vector;
  logic              multiply_clk;
  logic              product_valid;
  logic [1:0]        product_kind;
  logic [1:0][3:0][16:0] partial;
  logic [1:0]        product_sign;
  logic [1:0][15:0]  scaled;

  // Register the operands of the early products a cycle ahead
  // The multiplier then sees one select between these registers and the write-back, whose own
  // factor needs only its reference index.
  always_comb begin
    early_product = PRODUCT_MERGE_TEMPORAL;
    early_factor = col_ref0[col_entry[34:32]];
    early_vector = col_entry[31:0];
    if (early_phase[1]) begin
      early_product = PRODUCT_AMVP_TEMPORAL;
      early_factor = col_target[col_entry[34:32]];
    end else if (early_phase[2]) begin
      early_product = PRODUCT_ABOVE;
      early_factor = (second_ref == target_ref) ? UNIT_FACTOR : spatial_scale[second_ref];
      early_vector = second_vector;
    end
  end

  ime_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (early_phase[0] || early_phase[1] || early_phase[2]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_product <= early_product;
    operand_factor <= early_factor;
    operand_vector <= early_vector;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_start <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      early_start <= early_phase[0] || early_phase[1] || early_phase[2];
      product_valid <= multiply_start;
    end
  end

  // Start an early product or the write-back's
  assign multiply_start = list_start || early_start;
  assign late_factor = (writeback_entry[33:32] == target_ref) ? UNIT_FACTOR : spatial_scale[writeback_entry[33:32]];
  assign multiply_factor = early_start ? operand_factor : late_factor;
  assign multiply_vector = early_start ? operand_vector : writeback_entry[31:0];

  ime_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_start),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [12:0]       factor;
    logic signed [15:0]       value;
    logic signed [3:0][16:0]  nibble_product;
    logic signed [29:0]       sum;
    logic signed [21:0]       rounded;

    assign factor = multiply_factor;
    assign value = multiply_vector[16*c +: 16];

    // Multiply by each nibble, the top one signed
    for (genvar n = 0; n < 4; n++) begin : g_nibble
      logic signed [4:0] digit;

      if (n == 3) begin : g_signed
        assign digit = 5'($signed(value[15:12]));
      end else begin : g_unsigned
        assign digit = {1'b0, value[4*n +: 4]};
      end

      assign nibble_product[n] = factor * digit;
    end

    always_ff @(posedge multiply_clk) begin
      partial[c] <= nibble_product;
      product_sign[c] <= factor[12] ^ value[15];
    end

    assign sum = (30'($signed(partial[c][3])) <<< 12) + (30'($signed(partial[c][2])) <<< 8)
                 + (30'($signed(partial[c][1])) <<< 4) + 30'($signed(partial[c][0]))
                 + 30'sd127 + 30'(product_sign[c]);
    assign rounded = 22'(sum >>> 8);

    // Clip to the vector range
    always_comb begin
      if (rounded > 22'sd32767) begin
        scaled[c] = 16'h7FFF;
      end else if (rounded < -22'sd32768) begin
        scaled[c] = 16'h8000;
      end else begin
        scaled[c] = rounded[15:0];
      end
    end
  end

  always_ff @(posedge multiply_clk) begin
    product_kind <= early_start ? operand_product : PRODUCT_LATE;
  end

  // Hold the products
  logic [3:0]        product_clk;
  logic [3:0][31:0]  product;

  for (genvar k = 0; k < 4; k++) begin : g_product
    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (product_valid && product_kind == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (product_clk[k])
    );

    always_ff @(posedge product_clk[k]) begin
      product[k] <= {scaled[1], scaled[0]};
    end
  end

  // Round a component and test it against the window
  function automatic logic [8:0] round_inside(input logic [15:0] component, input int limit);
    logic signed [15:0] value;
    logic signed [8:0]  sum;
    logic               in_window;
    value = component;
    in_window = value >= 16'(-4 * limit - 2) && value <= 16'(4 * limit + 1);
    sum = value[8:0] + 9'sd2;
    return {in_window, 8'(sum >>> 2)};
  endfunction

  // Merge list: prune, rank and fill with zero candidates
  // The pruning and the rounding of each source are registered in the cycle of list_start, and
  // the ranking fills the slots in the next cycle, well before the search origin is ready.
  logic [SOURCES-1:0][31:0] source_vector;
  logic [SOURCES-1:0][1:0]  source_ref;
  logic [SOURCES-1:0]       kept_next;
  logic [SOURCES-1:0]       kept;
  logic [33:0]              a1;
  logic [33:0]              b1;
  logic [33:0]              b0;
  logic                     a1_available;
  logic                     b1_merge_available;
  logic                     b0_merge_available;
  logic [SOURCES-1:0][2:0]  rank;
  logic [2:0]               kept_count;
  logic                     prune_clk;
  logic                     list_clk;
  logic [SOURCES-1:0][8:0]  round_x_next;
  logic [SOURCES-1:0][8:0]  round_y_next;
  logic [SOURCES-1:0]       scored_next;
  logic [SOURCES-1:0][7:0]  source_dx;
  logic [SOURCES-1:0][7:0]  source_dy;
  logic [SOURCES-1:0]       source_scored;

  assign a1 = writeback_entry[33:0];
  assign b1 = late_is_b1 ? writeback_entry[33:0] : b1_entry[33:0];
  assign b0 = late_is_b0 ? writeback_entry[33:0] : b0_entry[33:0];
  assign a1_available = late_is_a1 && writeback_entry[34];
  assign b1_merge_available = late_is_b1 ? writeback_entry[34] : b1_available;
  assign b0_merge_available = late_is_b0 ? writeback_entry[34] : b0_available;

  assign kept_next[0] = a1_available;
  assign kept_next[1] = b1_merge_available && !(a1_available && a1[33:0] == b1[33:0]);
  assign kept_next[2] = b0_merge_available && !(b1_merge_available && b1[33:0] == b0[33:0]);
  assign kept_next[3] = b2_available && !(a1_available && a1[33:0] == b2_entry[33:0])
                        && !(b1_merge_available && b1[33:0] == b2_entry[33:0]);
  assign kept_next[4] = col_available;

  assign source_vector = {product[PRODUCT_MERGE_TEMPORAL], b2_entry[31:0], b0[31:0], b1[31:0], a1[31:0]};
  assign source_ref = {2'd0, b2_entry[33:32], b0[33:32], b1[33:32], a1[33:32]};

  // Round each source and test it
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign round_x_next[s] = round_inside(source_vector[s][15:0], 48);
    assign round_y_next[s] = round_inside(source_vector[s][31:16], 56);
    assign scored_next[s] = source_ref[s] == target_ref && round_x_next[s][8] && round_y_next[s][8];
  end

  ime_clock_gate u_prune_gate (
    .clk         (clk),
    .enable      (list_start),
    .test_enable (scan_en),
    .gated_clk   (prune_clk)
  );

  always_ff @(posedge prune_clk) begin
    kept <= kept_next;
    source_scored <= scored_next;
    for (int s = 0; s < SOURCES; s++) begin
      source_dx[s] <= round_x_next[s][7:0];
      source_dy[s] <= round_y_next[s][7:0];
    end
  end

  // Rank the kept sources
  for (genvar s = 0; s < SOURCES; s++) begin : g_rank
    if (s == 0) begin : g_first
      assign rank[s] = 3'd0;
    end else begin : g_later
      assign rank[s] = rank[s-1] + 3'(kept[s-1]);
    end
  end

  assign kept_count = rank[SOURCES-1] + 3'(kept[SOURCES-1]);

  ime_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (amvp_phase[0]),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  for (genvar i = 0; i < 5; i++) begin : g_slot
    logic [31:0] vector;
    logic [7:0]  slot_dx;
    logic [7:0]  slot_dy;
    logic        scored;
    logic [2:0]  zero_index;

    // Pick the source ranked i, or a zero candidate past the kept ones
    // A zero candidate lies at the window centre, so only its reference index decides.
    always_comb begin
      zero_index = 3'(i) - kept_count;
      vector = '0;
      slot_dx = '0;
      slot_dy = '0;
      scored = ((zero_index < reference_count) ? zero_index[1:0] : 2'd0) == target_ref;
      for (int s = 0; s < SOURCES; s++) begin
        if (kept[s] && rank[s] == 3'(i)) begin
          vector = source_vector[s];
          slot_dx = source_dx[s];
          slot_dy = source_dy[s];
          scored = source_scored[s];
        end
      end
    end

    always_ff @(posedge list_clk) begin
      merge_vector[i] <= vector;
      merge_dx[i] <= slot_dx;
      merge_dy[i] <= slot_dy;
      merge_scored[i] <= 3'(i) < merge_count && scored;
    end
  end

  // AMVP list, two cycles after list_start when the late product is ready
  logic        amvp_clk;
  logic        left_scaled;
  logic        late_above;
  logic        late_first;
  logic        first_pass_found;
  logic [31:0] first_pass;
  logic        second_pass_found;
  logic [31:0] second_pass;
  logic        left_exists;
  logic [31:0] left;
  logic        above_exists;
  logic [31:0] above;
  logic        differ;
  logic        above_listed;
  logic        temporal_exists;
  logic [31:0] temporal;
  logic [31:0] predictor0;
  logic [31:0] predictor1;
  logic signed [16:0] round0_x;
  logic signed [16:0] round0_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      amvp_phase <= '0;
    end else begin
      amvp_phase <= {amvp_phase[0], list_start};
    end
  end

  assign left_scaled = a1_available;
  assign late_above = late_is_above && writeback_entry[34];
  assign late_first = late_above && writeback_entry[33:32] == target_ref;
  assign first_pass_found = late_first || first_found;
  assign first_pass = late_first ? writeback_entry[31:0] : first_vector;
  assign second_pass_found = late_above || second_found;
  assign second_pass = late_above ? product[PRODUCT_LATE] : product[PRODUCT_ABOVE];

  assign left_exists = left_scaled || first_pass_found;
  assign left = left_scaled ? product[PRODUCT_LATE] : first_pass;
  assign above_exists = left_scaled ? first_pass_found : second_pass_found;
  assign above = left_scaled ? first_pass : second_pass;
  assign temporal = product[PRODUCT_AMVP_TEMPORAL];

  assign differ = left != above;
  assign above_listed = above_exists && !(left_exists && !differ);
  assign temporal_exists = col_available && !(left_exists && above_exists && differ);

  // Form the first predictor without the vector comparison, which only matters with a left
  // predictor, so that the origin's rounding follows the selection directly
  always_comb begin
    predictor0 = '0;
    if (left_exists) begin
      predictor0 = left;
    end else if (above_exists) begin
      predictor0 = above;
    end else if (col_available) begin
      predictor0 = temporal;
    end
  end

  always_comb begin
    predictor1 = '0;
    if (left_exists) begin
      if (above_listed) begin
        predictor1 = above;
      end else if (temporal_exists) begin
        predictor1 = temporal;
      end
    end else if (above_listed && temporal_exists) begin
      predictor1 = temporal;
    end
  end

  // Round and clamp the first predictor for the search origin
  assign round0_x = (17'($signed(predictor0[15:0])) + 17'sd2) >>> 2;
  assign round0_y = (17'($signed(predictor0[31:16])) + 17'sd2) >>> 2;

  ime_clock_gate u_amvp_gate (
    .clk         (clk),
    .enable      (amvp_phase[1]),
    .test_enable (scan_en),
    .gated_clk   (amvp_clk)
  );

  always_ff @(posedge amvp_clk) begin
    pred0_x <= predictor0[15:0];
    pred0_y <= predictor0[31:16];
    pred1_x <= predictor1[15:0];
    pred1_y <= predictor1[31:16];
    if (round0_x < -17'sd16) begin
      origin_x <= -8'sd16;
    end else if (round0_x > 17'sd17) begin
      origin_x <= 8'sd17;
    end else begin
      origin_x <= 8'(round0_x);
    end
    if (round0_y < -17'sd40) begin
      origin_y <= -8'sd40;
    end else if (round0_y > 17'sd41) begin
      origin_y <= 8'sd41;
    end else begin
      origin_y <= 8'(round0_y);
    end
  end

endmodule
