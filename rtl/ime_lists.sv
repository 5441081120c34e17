// Merge and AMVP list builder
module ime_lists (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  // configuration
  input  logic [1:0]              target_ref,
  input  logic [2:0]              reference_count,
  input  logic [2:0]              merge_count,
  input  logic [3:0][12:0]        spatial_scale,
  input  logic [7:0][12:0]        col_target,
  input  logic [7:0][12:0]        col_ref0,
  // neighbours of the next block
  input  logic                    neighbours_loaded,
  input  logic [34:0]             a1_entry,
  input  logic [34:0]             b1_entry,
  input  logic [34:0]             b0_entry,
  input  logic [34:0]             b2_entry,
  input  logic [35:0]             col_entry,
  input  logic [ime_pkg::NEIGHBOURS-1:0] neighbour_present,
  input  logic [ime_pkg::NEIGHBOURS-1:0] neighbour_late,
  input  logic                    next_row_odd,
  input  logic [34:0]             writeback_entry,
  input  logic [33:0]             writeback_compare,
  // control
  output logic                    early_ready,
  input  logic                    list_start,
  // merge list, valid two cycles after list_start
  output logic [4:0]              merge_scored,
  output logic [4:0][31:0]        merge_vector,
  output logic [4:0][7:0]         merge_dx,
  output logic [4:0][7:0]         merge_dy,
  // AMVP list and search origin, valid three cycles after list_start, the second predictor four
  output logic signed [15:0]      pred0_x,
  output logic signed [15:0]      pred0_y,
  output logic signed [15:0]      pred1_x,
  output logic signed [15:0]      pred1_y,
  output logic signed [7:0]       origin_x,
  output logic signed [7:0]       origin_y
);

  import ime_pkg::NEIGHBOUR_A1;
  import ime_pkg::NEIGHBOUR_B1;
  import ime_pkg::NEIGHBOUR_B0;
  import ime_pkg::NEIGHBOUR_A0;
  import ime_pkg::NEIGHBOUR_B2;

  localparam logic [12:0] UNIT_FACTOR = 13'd256;

  localparam logic [2:0] PRODUCT_MERGE_TEMPORAL = 3'd0;
  localparam logic [2:0] PRODUCT_AMVP_TEMPORAL = 3'd1;
  localparam logic [2:0] PRODUCT_ABOVE = 3'd2;
  localparam logic [2:0] PRODUCT_LEFT = 3'd3;
  localparam logic [2:0] PRODUCT_LATE = 3'd4;
  localparam int PRODUCTS = 5;

  localparam int SOURCE_A1 = 0;
  localparam int SOURCE_B1 = 1;
  localparam int SOURCE_B0 = 2;
  localparam int SOURCE_A0 = 3;
  localparam int SOURCE_B2 = 4;
  localparam int SOURCE_TEMPORAL = 5;
  localparam int SOURCES = 6;
  localparam int EARLY_PHASES = 6;

  logic [2:0]  amvp_phase;

  // Neighbour availability and the place of the write-back
  // The write-back is the neighbour that the list builder finds late, taken from the write-back
  // port instead of a register or a stale above-row entry. A0 is never early.
  logic        late_a1;
  logic        late_a0;
  logic        late_b1;
  logic        late_b0;
  logic        late_left;
  logic        late_above;
  logic        a1_early_available;
  logic        b1_early_available;
  logic        b0_early_available;
  logic        b2_available;
  logic        col_available;
  logic        row_odd;
  logic        flags_clk;

  ime_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (neighbours_loaded),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    late_a1 <= neighbour_late[NEIGHBOUR_A1];
    late_a0 <= neighbour_late[NEIGHBOUR_A0];
    late_b1 <= neighbour_late[NEIGHBOUR_B1];
    late_b0 <= neighbour_late[NEIGHBOUR_B0];
    a1_early_available <= neighbour_present[NEIGHBOUR_A1] && !neighbour_late[NEIGHBOUR_A1] && a1_entry[34];
    b1_early_available <= neighbour_present[NEIGHBOUR_B1] && !neighbour_late[NEIGHBOUR_B1] && b1_entry[34];
    b0_early_available <= neighbour_present[NEIGHBOUR_B0] && !neighbour_late[NEIGHBOUR_B0] && b0_entry[34];
    b2_available <= neighbour_present[NEIGHBOUR_B2] && b2_entry[34];
    col_available <= col_entry[35];
    row_odd <= next_row_odd;
  end

  assign late_left = (late_a1 || late_a0) && writeback_entry[34];
  assign late_above = (late_b1 || late_b0) && writeback_entry[34];

  // Early stage: above predictors and pruning without the write-back
  logic [EARLY_PHASES-1:0] early_phase;
  logic        early_clk;
  logic        three_kept;
  logic        three_kept_next;
  logic        a1_b1_same;
  logic        b1_b0_same;
  logic        early_a1_b1;
  logic        early_b1_b0;
  logic        early_a1_b2;
  logic        early_b1_b2;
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
      early_phase <= {early_phase[EARLY_PHASES-2:0], neighbours_loaded};
      if (early_phase[EARLY_PHASES-1]) begin
        early_ready <= 1'b1;
      end else if (list_start) begin
        early_ready <= 1'b0;
      end
    end
  end

  // Search B0, B1 and B2 in order, leaving out the entry the write-back replaces
  assign early_entries = {b2_entry[33:0], b1_entry[33:0], b0_entry[33:0]};
  assign early_available = {b2_available, b1_early_available, b0_early_available};

  // Count A1, B1 and B0 into the merge list ahead of A0
  // Only a q0 has A0, and then it is late and the other three are early, so B2's limit of four
  // needs just this flag and A0's own pruning.
  assign a1_b1_same = a1_entry[33:0] == b1_entry[33:0];
  assign b1_b0_same = b1_entry[33:0] == b0_entry[33:0];
  assign three_kept_next = a1_early_available && b1_early_available && !a1_b1_same && b0_early_available && !b1_b0_same;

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
    three_kept <= three_kept_next;
    early_a1_b1 <= a1_b1_same;
    early_b1_b0 <= b1_b0_same;
    early_a1_b2 <= a1_entry[33:0] == b2_entry[33:0];
    early_b1_b2 <= b1_entry[33:0] == b2_entry[33:0];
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
  logic [2:0]        operand_product;
  logic [12:0]       operand_factor;
  logic [31:0]       operand_vector;
  logic [2:0]        early_product;
  logic [12:0]       early_factor;
  logic [31:0]       early_vector;
  logic [12:0]       late_factor;
  logic [12:0]       multiply_factor;
  logic [31:0]       multiply_vector;
  logic              multiply_clk;
  logic              product_valid;
  logic [2:0]        product_kind;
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
    end else if (early_phase[3]) begin
      early_product = PRODUCT_LEFT;
      early_factor = (a1_entry[33:32] == target_ref) ? UNIT_FACTOR : spatial_scale[a1_entry[33:32]];
      early_vector = a1_entry[31:0];
    end
  end

  ime_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (early_phase[3:0] != 4'd0),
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
      early_start <= early_phase[3:0] != 4'd0;
      product_valid <= multiply_start;
    end
  end

  // Give each reference index its spatial factor, or the unit factor on the engine's reference
  // The table depends on the configuration alone, so the write-back's index only selects.
  logic [3:0][12:0]  late_table;

  for (genvar r = 0; r < 4; r++) begin : g_late_table
    assign late_table[r] = (target_ref == 2'(r)) ? UNIT_FACTOR : spatial_scale[r];
  end

  // Start an early product or the write-back's
  assign multiply_start = list_start || early_start;
  assign late_factor = late_table[writeback_entry[33:32]];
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
  logic [PRODUCTS-1:0]        product_clk;
  logic [PRODUCTS-1:0][31:0]  product;

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (product_valid && product_kind == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (product_clk[k])
    );

    always_ff @(posedge product_clk[k]) begin
      product[k] <= {scaled[1], scaled[0]};
    end
  end

  // Place a source in the window: whole-sample dx and dy, and whether it is scored
  // The window allows at most 64 samples, so ten bits of a quarter-sample component give the
  // rounded value. The block's top row lies at window row 48 in an even block row and at 64 in
  // an odd one, which sets the vertical limits.
  function automatic logic [16:0] place(input logic [31:0] vector, input logic [1:0] reference,
                                        input logic [1:0] target, input logic odd);
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [9:0]  sum_x;
    logic signed [9:0]  sum_y;
    logic               inside_x;
    logic               inside_y;
    x = vector[15:0];
    y = vector[31:16];
    sum_x = x[9:0] + 10'sd2;
    sum_y = y[9:0] + 10'sd2;
    inside_x = x >= -16'sd194 && x <= 16'sd193;
    inside_y = odd ? (y >= -16'sd258 && y <= 16'sd193) : (y >= -16'sd194 && y <= 16'sd257);
    return {reference == target && inside_x && inside_y, 8'(sum_y >>> 2), 8'(sum_x >>> 2)};
  endfunction

  // Merge list: prune, rank and fill with zero candidates
  // Every source but the write-back is compared and placed in the early stage. In the cycle of
  // list_start the write-back is compared with each early entry and placed once, and each
  // source takes its late or early result; the ranking fills the slots in the next cycle.
  logic [SOURCES-1:0][31:0] source_vector;
  logic [SOURCES-1:0][33:0] early_source;
  logic [SOURCES-1:0]       source_late;
  logic [SOURCES-1:0]       kept_next;
  logic [SOURCES-1:0]       kept;
  logic [31:0]              a1;
  logic [31:0]              b1;
  logic [31:0]              b0;
  logic                     a1_available;
  logic                     a0_available;
  logic                     b1_merge_available;
  logic                     b0_merge_available;
  logic                     writeback_is_a1;
  logic                     writeback_is_b1;
  logic                     writeback_is_b2;
  logic                     same_a1_b1;
  logic                     same_b1_b0;
  logic                     same_a1_b2;
  logic                     same_b1_b2;
  logic                     b2_kept;
  logic [SOURCES-1:0][2:0]  rank;
  logic [2:0]               kept_count;
  logic                     place_clk;
  logic                     prune_clk;
  logic                     list_clk;
  logic [16:0]              late_place;
  logic [SOURCES-1:0][16:0] early_place;
  logic [SOURCES-1:0][16:0] place_next;
  logic [SOURCES-1:0][16:0] source_place;
  logic [SOURCES-1:0][7:0]  source_dx;
  logic [SOURCES-1:0][7:0]  source_dy;
  logic [SOURCES-1:0]       source_scored;

  assign a1 = late_a1 ? writeback_entry[31:0] : a1_entry[31:0];
  assign b1 = late_b1 ? writeback_entry[31:0] : b1_entry[31:0];
  assign b0 = late_b0 ? writeback_entry[31:0] : b0_entry[31:0];
  assign a1_available = late_a1 ? writeback_entry[34] : a1_early_available;
  assign a0_available = late_a0 && writeback_entry[34];
  assign b1_merge_available = late_b1 ? writeback_entry[34] : b1_early_available;
  assign b0_merge_available = late_b0 ? writeback_entry[34] : b0_early_available;

  assign source_vector = {product[PRODUCT_MERGE_TEMPORAL], b2_entry[31:0], writeback_entry[31:0], b0, b1, a1};
  assign source_late = {1'b0, 1'b0, 1'b1, late_b0, late_b1, late_a1};
  assign early_source = {2'd0, product[PRODUCT_MERGE_TEMPORAL], b2_entry[33:0], 34'd0, b0_entry[33:0], b1_entry[33:0],
                         a1_entry[33:0]};

  // Compare the write-back with each early entry, then pick the comparison of each pair
  // A late B1 leaves no B0 and a late A0 an early A1, so those pairs need no late compare.
  assign writeback_is_a1 = writeback_compare[33:0] == a1_entry[33:0];
  assign writeback_is_b1 = writeback_compare[33:0] == b1_entry[33:0];
  assign writeback_is_b2 = writeback_compare[33:0] == b2_entry[33:0];
  assign same_a1_b1 = late_a1 ? writeback_is_b1 : late_b1 ? writeback_is_a1 : early_a1_b1;
  assign same_b1_b0 = late_b0 ? writeback_is_b1 : early_b1_b0;
  assign same_a1_b2 = late_a1 ? writeback_is_b2 : early_a1_b2;
  assign same_b1_b2 = late_b1 ? writeback_is_b2 : early_b1_b2;

  // Prune in list order: A1, B1, B0, A0, B2, temporal
  // B2 enters only when fewer than four of the others were added.
  assign kept_next[SOURCE_A1] = a1_available;
  assign kept_next[SOURCE_B1] = b1_merge_available && !(a1_available && same_a1_b1);
  assign kept_next[SOURCE_B0] = b0_merge_available && !(b1_merge_available && same_b1_b0);
  assign kept_next[SOURCE_A0] = a0_available && !(a1_early_available && writeback_is_a1);
  assign b2_kept = b2_available && !(a1_available && same_a1_b2) && !(b1_merge_available && same_b1_b2);
  assign kept_next[SOURCE_B2] = b2_kept && !(three_kept && kept_next[SOURCE_A0]);
  assign kept_next[SOURCE_TEMPORAL] = col_available;

  // Place the early sources once the temporal product is in
  ime_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (early_phase[3]),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  for (genvar k = 0; k < SOURCES; k++) begin : g_early_place
    if (k == SOURCE_A0) begin : g_late_only
      assign early_place[k] = '0;
    end else begin : g_early
      logic [16:0] held;

      always_ff @(posedge place_clk) begin
        held <= place(early_source[k][31:0], early_source[k][33:32], target_ref, row_odd);
      end

      assign early_place[k] = held;
    end
  end

  assign late_place = place(writeback_compare[31:0], writeback_compare[33:32], target_ref, row_odd);

  for (genvar k = 0; k < SOURCES; k++) begin : g_place
    assign place_next[k] = source_late[k] ? late_place : early_place[k];
    assign source_dx[k] = source_place[k][7:0];
    assign source_dy[k] = source_place[k][15:8];
    assign source_scored[k] = source_place[k][16];
  end

  ime_clock_gate u_prune_gate (
    .clk         (clk),
    .enable      (list_start),
    .test_enable (scan_en),
    .gated_clk   (prune_clk)
  );

  always_ff @(posedge prune_clk) begin
    kept <= kept_next;
    source_place <= place_next;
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
  logic        select_clk;
  logic        late_on_target;
  logic        left_scaled;
  logic        early_left_first;
  logic        late_left_used;
  logic        late_first;
  logic        first_pass_found;
  logic        second_pass_found;
  logic        left_exists_next;
  logic        above_exists_next;
  logic [3:0]  left_select_next;
  logic [3:0]  above_select_next;
  logic [5:0]  first_select_next;
  logic        left_exists;
  logic        above_exists;
  logic [3:0]  left_select;
  logic [3:0]  above_select;
  logic [5:0]  first_select;
  logic [31:0] left;
  logic [31:0] above;
  logic        differ;
  logic        differ_q;
  logic        above_listed;
  logic        temporal_exists;
  logic [31:0] temporal;
  logic [31:0] predictor0;
  logic [31:0] predictor1;
  logic signed [9:0]  origin_sum_x;
  logic signed [9:0]  origin_sum_y;
  logic        below_left;
  logic        beyond_right;
  logic        below_low;
  logic        above_high;
  logic        second_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      amvp_phase <= '0;
    end else begin
      amvp_phase <= {amvp_phase[1:0], list_start};
    end
  end

  // Take the left predictor from A0, then A1, first on the engine's reference and then scaled
  // A late left neighbour is A0 when both exist, so it comes first. Its product uses the unit
  // factor on the engine's reference, which leaves the vector as it is.
  assign late_on_target = writeback_entry[33:32] == target_ref;
  assign left_scaled = late_left || a1_early_available;
  assign early_left_first = a1_early_available && a1_entry[33:32] == target_ref;
  assign late_left_used = late_left && (late_on_target || !early_left_first);

  // Search the above neighbours, the late one first
  assign late_first = late_above && late_on_target;
  assign first_pass_found = late_first || first_found;
  assign second_pass_found = late_above || second_found;
  assign left_exists_next = left_scaled || first_pass_found;
  assign above_exists_next = left_scaled ? first_pass_found : second_pass_found;

  // Choose the vectors in the cycle of list_start
  // The choices depend on the write-back's reference index and flags only, so they are
  // registered one-hot and the vectors meet a single select in the AMVP cycle.
  assign left_select_next = {!left_scaled && !late_first, !left_scaled && late_first, left_scaled && !late_left_used,
                             left_scaled && late_left_used};
  assign above_select_next = {!left_scaled && !late_above, !left_scaled && late_above, left_scaled && !late_first,
                              left_scaled && late_first};
  assign first_select_next = {!left_scaled && !first_pass_found && !second_pass_found && col_available,
                              !left_scaled && !first_pass_found && !late_above && second_found,
                              !left_scaled && !late_first && first_found,
                              !left_scaled && late_first,
                              left_scaled && !late_left_used,
                              (left_scaled && late_left_used) || (!left_scaled && !first_pass_found && late_above)};

  ime_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (list_start),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    left_exists <= left_exists_next;
    above_exists <= above_exists_next;
    left_select <= left_select_next;
    above_select <= above_select_next;
    first_select <= first_select_next;
  end

  assign temporal = product[PRODUCT_AMVP_TEMPORAL];

  // Select each vector in one level
  // The first predictor needs no vector comparison, which only matters with a left predictor,
  // so that the origin's rounding follows the selection directly.
  always_comb begin
    left = ({32{left_select[0]}} & product[PRODUCT_LATE]) | ({32{left_select[1]}} & product[PRODUCT_LEFT])
           | ({32{left_select[2]}} & writeback_entry[31:0]) | ({32{left_select[3]}} & first_vector);
    above = ({32{above_select[0]}} & writeback_entry[31:0]) | ({32{above_select[1]}} & first_vector)
            | ({32{above_select[2]}} & product[PRODUCT_LATE]) | ({32{above_select[3]}} & product[PRODUCT_ABOVE]);
    predictor0 = ({32{first_select[0]}} & product[PRODUCT_LATE]) | ({32{first_select[1]}} & product[PRODUCT_LEFT])
                 | ({32{first_select[2]}} & writeback_entry[31:0]) | ({32{first_select[3]}} & first_vector)
                 | ({32{first_select[4]}} & product[PRODUCT_ABOVE]) | ({32{first_select[5]}} & temporal);
  end

  // Compare the two spatial predictors and finish the second predictor a cycle later
  // The second predictor is first used by a search group's rate terms, several cycles on.
  assign differ = left != above;
  assign above_listed = above_exists && !(left_exists && !differ_q);
  assign temporal_exists = col_available && !(left_exists && above_exists && differ_q);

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
  // The vertical limits keep the 47 search rows inside the rows of the block's tree block row:
  // -32 to 49 in an even block row, -48 to 33 in an odd one. The limits are tested on the
  // quarter-sample value, beside the rounding rather than after it: a rounded value is below L
  // when the quarter-sample value is below 4L - 2, and above H from 4H + 2 on.
  assign origin_sum_x = $signed(predictor0[9:0]) + 10'sd2;
  assign origin_sum_y = $signed(predictor0[25:16]) + 10'sd2;
  assign below_left = $signed(predictor0[15:0]) < -16'sd66;
  assign beyond_right = $signed(predictor0[15:0]) >= 16'sd70;
  assign below_low = row_odd ? $signed(predictor0[31:16]) < -16'sd194 : $signed(predictor0[31:16]) < -16'sd130;
  assign above_high = row_odd ? $signed(predictor0[31:16]) >= 16'sd134 : $signed(predictor0[31:16]) >= 16'sd198;

  ime_clock_gate u_amvp_gate (
    .clk         (clk),
    .enable      (amvp_phase[1]),
    .test_enable (scan_en),
    .gated_clk   (amvp_clk)
  );

  ime_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (amvp_phase[2]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    pred1_x <= predictor1[15:0];
    pred1_y <= predictor1[31:16];
  end

  always_ff @(posedge amvp_clk) begin
    differ_q <= differ;
    pred0_x <= predictor0[15:0];
    pred0_y <= predictor0[31:16];
    if (below_left) begin
      origin_x <= -8'sd16;
    end else if (beyond_right) begin
      origin_x <= 8'sd17;
    end else begin
      origin_x <= 8'(origin_sum_x >>> 2);
    end
    if (below_low) begin
      origin_y <= row_odd ? -8'sd48 : -8'sd32;
    end else if (above_high) begin
      origin_y <= row_odd ? 8'sd33 : 8'sd49;
    end else begin
      origin_y <= 8'(origin_sum_y >>> 2);
    end
  end

`ifndef SYNTHESIS
  // Check the order of the list builder's stages
  lists_after_neighbours: assert property (@(posedge clk) disable iff (rst)
    list_start |-> !neighbours_loaded && early_phase == '0);

  one_late_source: assert property (@(posedge clk) disable iff (rst)
    list_start |-> $onehot0({late_a1, late_a0, late_b1, late_b0}));
`endif

endmodule
