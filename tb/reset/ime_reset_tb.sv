// Reset testbench of the configuration side
`timescale 1ns/1ps

module ime_reset_tb;

  localparam string CASE_NAME = "sizes";
  localparam int    REF_DEPTH = 16384;
  localparam int    CUR_DEPTH = 1024;
  localparam int    BLOCK_DEPTH = 64;
  localparam int    CONFIG_DEPTH = 1024;
  localparam int    META_DEPTH = 5 + 2 * 64;
  localparam int    COLUMN_BEATS = 128;
  localparam int    BLOCK_ROWS = 16;
  localparam int    EXTRA_COLUMNS = 6;

  localparam real   CFG_PERIOD_NS = 5.0;
  localparam real   CFG_START_NS = 1.313;
  localparam int    RESET_CYCLES = 20;
  localparam int    PICTURE_BUDGET = 20000;
  localparam int    IDLE_BUDGET = 8000;
  localparam int    SETTLE_CYCLES = 100;
  localparam int    READY_BOUND = 8;

  // Commit sweep
  localparam int    SWEEP_LAST = 60;
  localparam int    LONG_RESET = 40;
  localparam real   CLEAR_MARGIN_NS = 30 * CFG_PERIOD_NS;
  localparam real   READ_TAIL_NS = 150.0;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BLOCKS_LO = 8'h03;
  localparam logic [7:0] ADDRESS_SCALE = 8'h2A;
  localparam logic [7:0] ADDRESS_TARGET = 8'h37;
  localparam logic [7:0] ENGINE_ID = 8'h1E;

  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_CONFIGURED = 8'h02;
  localparam logic [7:0] STATUS_PENDING = 8'h04;
  localparam logic [7:0] STATUS_REFUSED = 8'h08;

  // Outcomes of a core reset during a commit
  localparam int KEEP = 0;
  localparam int CLEAR = 1;
  localparam int EITHER = 2;

  // Clocks and resets
  logic   clk = 1'b0;
  logic   cfg_clk = 1'b0;
  logic   rst_n;
  logic   cfg_rst_n;
  real    period_ns = 0.941;
  int     period_ps = 941;
  int     high_ps = 470;
  longint cycle = 0;
  longint watchdog_limit = 2000000;

  // Engine ports
  logic         ref_tvalid;
  logic         ref_tready;
  logic [127:0] ref_tdata;
  logic         ref_tlast;
  logic         cur_tvalid;
  logic         cur_tready;
  logic [127:0] cur_tdata;
  logic         cur_tlast;
  logic         col_tvalid;
  logic         col_tready;
  logic [63:0]  col_tdata;
  logic         col_tlast;
  logic         fin_tvalid;
  logic         fin_tready;
  logic [63:0]  fin_tdata;
  logic         fin_tlast;
  logic         res_tvalid;
  logic         res_tready;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;

  // Stream limits and counts
  int ref_limit = 0;
  int cur_limit = 0;
  int col_limit = 0;
  int ref_sent;
  int cur_sent;
  int col_sent;
  int fin_sent;
  int results_taken;

  // Picture 0 of the case: one block
  logic [31:0] meta [META_DEPTH];
  logic [23:0] config_words [CONFIG_DEPTH];
  logic [7:0]  config_address [$];
  logic [7:0]  config_value [$];
  int          case_blocks = 0;
  int          case_beats = 0;
  int          picture_beats = 0;

  string test_name = "core_reset_commit";
  int    errors = 0;
  int    pictures_run = 0;

  ime dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .ref_tdata      (ref_tdata),
    .ref_tlast      (ref_tlast),
    .cur_tvalid     (cur_tvalid),
    .cur_tready     (cur_tready),
    .cur_tdata      (cur_tdata),
    .cur_tlast      (cur_tlast),
    .col_tvalid     (col_tvalid),
    .col_tready     (col_tready),
    .col_tdata      (col_tdata),
    .col_tlast      (col_tlast),
    .fin_tvalid     (fin_tvalid),
    .fin_tready     (fin_tready),
    .fin_tdata      (fin_tdata),
    .fin_tlast      (fin_tlast),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  ime_tb_source #(.WIDTH(128), .DEPTH(REF_DEPTH)) u_ref (
    .clk    (clk),
    .rst_n  (rst_n),
    .limit  (ref_limit),
    .tvalid (ref_tvalid),
    .tready (ref_tready),
    .tdata  (ref_tdata),
    .tlast  (ref_tlast),
    .sent   (ref_sent)
  );

  ime_tb_source #(.WIDTH(128), .DEPTH(CUR_DEPTH)) u_cur (
    .clk    (clk),
    .rst_n  (rst_n),
    .limit  (cur_limit),
    .tvalid (cur_tvalid),
    .tready (cur_tready),
    .tdata  (cur_tdata),
    .tlast  (cur_tlast),
    .sent   (cur_sent)
  );

  ime_tb_source #(.WIDTH(64), .DEPTH(BLOCK_DEPTH)) u_col (
    .clk    (clk),
    .rst_n  (rst_n),
    .limit  (col_limit),
    .tvalid (col_tvalid),
    .tready (col_tready),
    .tdata  (col_tdata),
    .tlast  (col_tlast),
    .sent   (col_sent)
  );

  // Send the write-back once the result has been taken
  ime_tb_source #(.WIDTH(64), .DEPTH(BLOCK_DEPTH), .REGISTER_LIMIT(1'b0)) u_fin (
    .clk    (clk),
    .rst_n  (rst_n),
    .limit  (results_taken),
    .tvalid (fin_tvalid),
    .tready (fin_tready),
    .tdata  (fin_tdata),
    .tlast  (fin_tlast),
    .sent   (fin_sent)
  );

  ime_tb_result_checker #(.DEPTH(BLOCK_DEPTH)) u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .accepted   (results_taken)
  );

  ime_tb_port_monitor u_monitor (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .ref_tready      (ref_tready),
    .cur_tready      (cur_tready),
    .col_tready      (col_tready),
    .fin_tready      (fin_tready),
    .res_tvalid      (res_tvalid),
    .results_taken   (results_taken),
    .writebacks_sent (fin_sent)
  );

  ime_reset_ring #(.PERIOD_NS(CFG_PERIOD_NS)) u_ring (
    .cfg_clk        (cfg_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Generate the core clock
  // The period comes from +period_ns, rounded to whole picoseconds.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Generate the configuration clock
  // Its odd start keeps its edges drifting against the core clock.
  initial begin
    #(CFG_START_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // Count core cycles and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_limit) begin
      $display("[%0t] watchdog: %0d core cycles in test %s", $realtime, cycle, test_name);
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  // Select and run the test
  // Both resets are driven low at time zero, so that the reset inputs see a falling edge.
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    $display("[%0t] test %s", $realtime, test_name);
    load_case();
    case (test_name)
      "core_reset_commit": run_core_reset_commit();
      "core_reset_picture": run_core_reset_picture();
      "core_reset_long_tail": run_core_reset_long_tail();
      "core_reset_kept_copy": run_core_reset_kept_copy();
      "cfg_reset_packet": run_cfg_reset_packet();
      "cfg_reset_cut": run_cfg_reset_cut();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Report a bench error
  // The run goes on, so that every failing step is reported, and the verdict counts the errors.
  task automatic fail(input string message);
    errors++;
    $display("[%0t] bench: error: %s (cycle %0d)", $realtime, message, cycle);
  endtask

  // Stop a run that cannot go on
  task automatic abort(input string message);
    $display("[%0t] bench: %s", $realtime, message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  // Wait some core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until a time, if it is still to come
  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // Tell whether a time lies on an edge of either clock, to within 3 ps
  function automatic bit near_edge(input realtime moment);
    longint picoseconds;
    longint cfg_phase;
    longint core_phase;
    picoseconds = longint'(moment * 1000.0);
    cfg_phase = (picoseconds + 2500 - longint'(CFG_START_NS * 1000.0)) % 2500;
    core_phase = picoseconds % longint'(period_ps);
    return cfg_phase <= 3 || cfg_phase >= 2497 || core_phase <= 3 || core_phase >= period_ps - 3
           || (core_phase >= period_ps - high_ps - 3 && core_phase <= period_ps - high_ps + 3);
  endfunction

  // Step off the clock edges before a reset changes
  // A Verilator build was seen to lose a cfg_clk edge for the bench's own processes when a delayed
  // change of rst_n landed on the same picosecond, so every reset change moves 10 ps off any edge.
  task automatic step_off_edges();
    while (near_edge($realtime)) begin
      #0.010;
    end
  endtask

  // Take picture 0 of the case
  // It must be a single block, so that a picture is one result and one write-back.
  task automatic load_case();
    int config_count;
    for (int i = 0; i < META_DEPTH; i++) begin
      meta[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s/meta.hex", CASE_NAME), meta);
    case_blocks = int'(meta[1]);
    case_beats = int'(meta[2]);
    config_count = int'(meta[4]);
    if (meta[0] < 1 || meta[5] != 1 || meta[6] != 1) begin
      abort($sformatf("case %s: meta.hex gives no one-block picture 0 (%h %h %h)", CASE_NAME, meta[0], meta[5],
                      meta[6]));
    end
    if (case_beats > REF_DEPTH || BLOCK_ROWS * case_blocks > CUR_DEPTH || case_blocks > BLOCK_DEPTH
        || config_count > CONFIG_DEPTH) begin
      abort($sformatf("case %s is larger than the bench takes", CASE_NAME));
    end
    picture_beats = (1 + EXTRA_COLUMNS) * COLUMN_BEATS;
    for (int i = 0; i < CONFIG_DEPTH; i++) begin
      config_words[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s/config.hex", CASE_NAME), config_words);
    config_address.delete();
    config_value.delete();
    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][23:16] == 8'h00) begin
        config_address.push_back(config_words[i][15:8]);
        config_value.push_back(config_words[i][7:0]);
      end
    end
    if (config_address.size() == 0) begin
      abort($sformatf("case %s: picture 0 has no configuration", CASE_NAME));
    end
    $display("[%0t] case %s picture 0: one block, %0d reference beats, %0d configuration writes", $realtime,
             CASE_NAME, picture_beats, config_address.size());
  endtask

  // Load the streams of the picture
  // Loading restarts every source at its first beat, as a sender reset with the core would.
  task automatic load_streams();
    string folder;
    folder = $sformatf("tests/cases/%s", CASE_NAME);
    ref_limit = 0;
    cur_limit = 0;
    col_limit = 0;
    u_ref.load({folder, "/ref.hex"}, case_beats);
    u_cur.load({folder, "/cur.hex"}, BLOCK_ROWS * case_blocks);
    u_col.load({folder, "/col.hex"}, case_blocks);
    u_fin.load({folder, "/fin.hex"}, case_blocks);
    u_result.load(CASE_NAME, {folder, "/res.hex"}, 1);
    for (int i = COLUMN_BEATS - 1; i < picture_beats; i += COLUMN_BEATS) begin
      u_ref.set_last(i, 1'b1);
    end
    u_cur.set_last(BLOCK_ROWS - 1, 1'b1);
    u_col.set_last(0, 1'b1);
    u_fin.set_last(0, 1'b1);
    u_result.set_last(0, 1'b1);
  endtask

  // Offer the whole picture on every input stream
  task automatic open_streams();
    ref_limit = picture_beats;
    cur_limit = BLOCK_ROWS;
    col_limit = 1;
  endtask

  // Assert and release both resets
  // The streams are closed and reloaded inside the reset, because a source may withdraw a beat
  // only while rst_n is low.
  task automatic reset_both();
    @(posedge clk);
    #(0.25 * period_ns);
    step_off_edges();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    load_streams();
    wait_cycles(RESET_CYCLES);
    @(posedge clk);
    #(0.25 * period_ns);
    step_off_edges();
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    u_ring.restart();
  endtask

  // Pulse the core reset cleanly
  // The caller stands at a rising edge of clk, and rst_n falls and rises at the same offset after
  // an edge, so that it is low at exactly the given number of edges.
  task automatic pulse_core_reset(input int edges, input real offset_ns, output realtime fall, output realtime rise);
    #(offset_ns);
    step_off_edges();
    rst_n = 1'b0;
    fall = $realtime;
    repeat (edges) @(posedge clk);
    #(offset_ns);
    step_off_edges();
    rst_n = 1'b1;
    rise = $realtime;
  endtask

  // Choose a clean offset after a rising edge of clk
  // Offsets run from 170 to 330 ps, which leaves room in the clean window for a step off an edge.
  function automatic real clean_offset(input int index);
    return 0.170 + 0.160 * real'((index * 3) % 5) / 4.0;
  endfunction

  // Write the configuration of the picture back to back
  task automatic write_config();
    int     first;
    longint at;
    int     packet;
    at = u_ring.earliest();
    first = u_ring.packets;
    for (int i = 0; i < config_address.size(); i++) begin
      u_ring.put(at + 3 * i, 8'h40, config_address[i], config_value[i], packet);
    end
    for (int i = 0; i < config_address.size(); i++) begin
      u_ring.check_reply(first + i, 1'b0, 8'h00, 8'h00, $sformatf("configuration write of %h", config_address[i]));
    end
  endtask

  // Read STATUS a few times and check that it holds still
  task automatic check_status(input logic [7:0] expected, input logic [7:0] mask, input int reads,
                              input string what, output logic [7:0] value);
    logic [7:0] previous;
    for (int i = 0; i < reads; i++) begin
      if (i > 0) begin
        repeat (16) @(negedge cfg_clk);
      end
      u_ring.read(ADDRESS_STATUS, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
      end
      if (i > 0 && value !== previous) begin
        fail($sformatf("%s: STATUS changed from %h to %h with no traffic", what, previous, value));
      end
      previous = value;
    end
  endtask

  // Poll COMMIT until the request has ended
  task automatic wait_commit_taken(input string what);
    logic [7:0] value;
    int         polls;
    polls = 0;
    value = 8'h01;
    while (value[0] !== 1'b0 && polls < 40) begin
      u_ring.read(ADDRESS_COMMIT, value);
      polls++;
    end
    if (value[0] !== 1'b0) begin
      fail($sformatf("%s: COMMIT still reads %h after %0d reads", what, value, polls));
    end
  endtask

  // Offer the picture and wait for its result or for the lack of one
  // A picture that runs must give its one result and end with its write-back, after which
  // STATUS shows the engine idle and still configured.
  // A picture that a commit waiting behind it follows at once leaves the engine busy, so the
  // caller may leave out the check of an idle engine.
  task automatic run_picture(input bit expected, input string what, input bit idle_after = 1'b1);
    int         waited;
    int         budget;
    logic [7:0] status;
    load_streams();
    open_streams();
    budget = expected ? PICTURE_BUDGET : IDLE_BUDGET;
    waited = 0;
    while (results_taken == 0 && waited < budget) begin
      @(negedge clk);
      waited++;
    end
    if (expected) begin
      if (results_taken == 0) begin
        fail($sformatf("%s: no result within %0d cycles of offering the picture", what, budget));
      end else begin
        while (fin_sent == 0 && waited < budget) begin
          @(negedge clk);
          waited++;
        end
        if (fin_sent == 0) begin
          fail($sformatf("%s: the write-back of the picture was not accepted", what));
        end
        wait_cycles(SETTLE_CYCLES);
        pictures_run++;
        $display("[%0t] %s: result taken and picture ended %0d cycles after it was offered", $realtime, what, waited);
        if (idle_after) begin
          check_status(STATUS_CONFIGURED, STATUS_CONFIGURED | STATUS_BUSY | STATUS_PENDING, 1,
                       {what, ", after the picture"}, status);
        end
      end
    end else begin
      if (results_taken != 0) begin
        fail($sformatf("%s: a result came without a configuration", what));
      end else begin
        $display("[%0t] %s: no result in %0d cycles, as expected", $realtime, what, budget);
      end
    end
  endtask

  // Commit, read COMMIT back to back and reset the core inside the handshake
  // The reset falls a given number of clk edges after the edge that takes the commit's data byte.
  // After a one-edge reset, the first COMMIT read whose data byte leaves the node after the fall
  // tells whether the request was pending at the reset; after a longer one, a read of 1 sampled
  // once the reset has ended tells that the request outlived it. Such a request must be answered
  // after the reset. One answered well before the reset is cleared with the active set, and in
  // between either is allowed as long as the engine agrees with itself.
  task automatic commit_with_reset(input int offset, input int edges, input int forced, input bit picture,
                                   input string label, output int outcome);
    longint     at;
    int         commit;
    int         reads;
    int         first_read;
    int         after_fall;
    int         first_zero;
    int         value;
    int         previous;
    bit         pending_at_fall;
    bit         pending_after;
    bit         cleared_before;
    real        offset_ns;
    realtime    taken;
    realtime    fall;
    realtime    rise;
    realtime    left;
    logic [7:0] status;
    string      what;
    string      outcome_name;

    reset_both();
    write_config();

    // Send the commit with COMMIT reads right behind it
    reads = int'((real'(offset + edges) * period_ns + READ_TAIL_NS) / (3.0 * CFG_PERIOD_NS)) + 2;
    at = u_ring.earliest();
    u_ring.put(at, 8'h40, ADDRESS_COMMIT, 8'h01, commit);
    first_read = u_ring.packets;
    for (int r = 0; r < reads; r++) begin
      int packet;
      u_ring.put(at + 3 + 3 * r, 8'h00, ADDRESS_COMMIT, 8'h00, packet);
    end

    // Reset the core the given number of edges after the data byte was taken
    taken = u_ring.time_of(at + 2);
    wait_until(taken);
    @(posedge clk);
    if ($realtime <= taken) begin
      @(posedge clk);
    end
    repeat (offset) @(posedge clk);
    offset_ns = clean_offset(offset);
    pulse_core_reset(edges, offset_ns, fall, rise);
    u_ring.settle(first_read + reads - 1);

    // Check the replies and find the reads around the reset
    what = $sformatf("%s, N %0d", label, offset);
    u_ring.check_reply(commit, 1'b0, 8'h00, 8'h00, {what, ", commit write"});
    after_fall = -1;
    first_zero = -1;
    pending_after = 1'b0;
    cleared_before = 1'b0;
    previous = 1;
    for (int r = 0; r < reads; r++) begin
      u_ring.check_reply(first_read + r, 1'b0, 8'h00, 8'hFE, {what, ", COMMIT read"});
      value = int'(u_ring.out_byte[first_read + r][2][0]);
      left = u_ring.out_time[first_read + r][2];
      if (after_fall < 0 && left > fall) begin
        after_fall = r;
      end
      if (value == 0 && first_zero < 0) begin
        first_zero = r;
      end
      if (value == 1 && left > rise + 2.0 * period_ns + CFG_PERIOD_NS) begin
        pending_after = 1'b1;
      end
      if (value == 0 && left <= fall - CLEAR_MARGIN_NS) begin
        cleared_before = 1'b1;
      end
      if (value == 1 && previous == 0) begin
        fail($sformatf("%s: COMMIT read %0d is 1 again after a 0", what, r));
      end
      previous = value;
    end
    if (after_fall < 0) begin
      abort($sformatf("%s: no COMMIT read left the node after the reset", what));
    end
    if (previous != 0) begin
      fail($sformatf("%s: COMMIT still reads 1 at the last of %0d reads", what, reads));
    end
    pending_at_fall = u_ring.out_byte[first_read + after_fall][2][0];

    // Decide what the reset must have done
    if ((edges == 1) ? pending_at_fall : pending_after) begin
      outcome = KEEP;
    end else if (cleared_before) begin
      outcome = CLEAR;
    end else begin
      outcome = EITHER;
    end
    if (forced == KEEP && !pending_at_fall) begin
      fail($sformatf("%s: the first COMMIT read after the fall is 0, so the reset missed the handshake", what));
    end
    if (forced == CLEAR && !cleared_before) begin
      fail($sformatf("%s: COMMIT did not read 0 for %.0f ns before the reset", what, CLEAR_MARGIN_NS));
    end
    if (forced >= 0) begin
      outcome = forced;
    end
    outcome_name = (outcome == KEEP) ? "answered" : (outcome == CLEAR) ? "cleared" : "either";

    // Check the active set against the outcome
    // An answered request starts a picture, so busy and configured agree until it runs.
    case (outcome)
      KEEP: check_status(STATUS_CONFIGURED | STATUS_BUSY, 8'h0F, 3, what, status);
      CLEAR: check_status(8'h00, 8'h0F, 3, what, status);
      default: begin
        check_status(8'h00, STATUS_PENDING | STATUS_REFUSED, 3, what, status);
        if (status[1] !== status[0]) begin
          fail($sformatf("%s: STATUS reads %h, configured without a picture active or the reverse", what, status));
        end
      end
    endcase
    $display("[%0t] %s: %0d-edge reset %.3f ns after an edge, first COMMIT read after the fall %0b (read %0d), %s",
             $realtime, what, edges, offset_ns, pending_at_fall, after_fall,
             $sformatf("first 0 at read %0d, STATUS %h, %s", first_zero, status, outcome_name));

    // Offer the picture without a new commit
    if (picture) begin
      run_picture(outcome == KEEP || (outcome == EITHER && status[1] === 1'b1), what);
    end
  endtask

  // Sweep a one-edge core reset across the commit handshake
  // Pictures run for a few offsets, and the sweep must have met each outcome.
  task automatic run_core_reset_commit();
    int    pictured [$];
    int    outcome;
    int    counts [3];
    string pending_list;
    pictured = '{4, 16, 23, 26, 29, 32, 38};
    counts = '{0, 0, 0};
    pending_list = "";
    watchdog_limit = 600000;
    for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
      bit picture;
      picture = 1'b0;
      foreach (pictured[i]) begin
        picture |= (pictured[i] == offset);
      end
      commit_with_reset(offset, 1, -1, picture, "one-edge reset", outcome);
      counts[outcome]++;
      if (outcome == KEEP) begin
        pending_list = {pending_list, $sformatf(" %0d", offset)};
      end
    end

    // Reset long after the handshake
    commit_with_reset(300, 1, CLEAR, 1'b1, "one-edge reset", outcome);
    counts[outcome]++;
    commit_with_reset(450, 1, CLEAR, 1'b0, "one-edge reset", outcome);
    counts[outcome]++;
    $display("[%0t] sweep: request pending at the reset for N%s", $realtime, pending_list);
    $display("[%0t] sweep: %0d offsets answered, %0d cleared, %0d either", $realtime, counts[KEEP], counts[CLEAR],
             counts[EITHER]);
    if (counts[KEEP] == 0 || counts[EITHER] == 0) begin
      fail("the sweep did not cover the whole handshake");
    end
  endtask

  // Reset the core in the middle of a picture's streams, and hold it through a handshake
  // From N = 20 to 26 the acknowledge is still high at the fall and the ring side has not seen
  // it or has just dropped its request, so the copy must be kept. At N = 28 the acknowledge may
  // already have fallen, which leaves either outcome.
  task automatic run_core_reset_picture();
    int outcome;
    watchdog_limit = 300000;
    run_core_reset_streams();
    for (int offset = 20; offset <= 26; offset += 2) begin
      commit_with_reset(offset, LONG_RESET, KEEP, 1'b1, "long reset", outcome);
    end
    commit_with_reset(28, LONG_RESET, -1, 1'b1, "long reset", outcome);
  endtask

  // Reset the core for one edge while the reference fill runs
  // Every source restarts with the reset and offers its first beat in the first cycle after it.
  // The ring reads STATUS across the reset, and the picture then runs after a new commit.
  task automatic run_core_reset_streams();
    longint     at;
    int         first_read;
    int         reads;
    int         waited;
    int         ref_wait;
    int         cur_wait;
    realtime    fall;
    realtime    rise;
    logic [7:0] status;
    string      what;
    what = "one-edge reset in the fill";
    reset_both();
    write_config();
    u_ring.write(ADDRESS_COMMIT, 8'h01);
    wait_commit_taken(what);
    check_status(STATUS_CONFIGURED | STATUS_BUSY, 8'h0F, 1, {what, ", before the reset"}, status);
    load_streams();
    open_streams();
    waited = 0;
    while (!(ref_sent >= 300 && ref_tready && cur_tready) && waited < PICTURE_BUDGET) begin
      @(negedge clk);
      waited++;
    end
    if (!(ref_tready && cur_tready)) begin
      fail($sformatf("%s: ref_tready and cur_tready were not high together in %0d cycles", what, waited));
    end
    if (results_taken != 0) begin
      fail($sformatf("%s: a result came before the reset", what));
    end

    // Read STATUS back to back across the reset
    reads = 12;
    at = u_ring.earliest();
    first_read = u_ring.packets;
    for (int r = 0; r < reads; r++) begin
      int packet;
      u_ring.put(at + 3 * r, 8'h00, ADDRESS_STATUS, 8'h00, packet);
    end
    wait_until(u_ring.time_of(at + 9));
    @(posedge clk);
    $display("[%0t] %s: core reset with %0d reference beats and %0d current rows taken", $realtime, what, ref_sent,
             cur_sent);
    #(clean_offset(1));
    step_off_edges();
    rst_n = 1'b0;
    fall = $realtime;
    load_streams();
    open_streams();
    @(posedge clk);
    #(clean_offset(1));
    step_off_edges();
    rst_n = 1'b1;
    rise = $realtime;

    // Check that the first beats are offered at once and taken when the synchronizer lets go
    @(posedge clk);
    if (!ref_tvalid || !cur_tvalid) begin
      fail($sformatf("%s: the sources offered no beat in the first cycle after the reset", what));
    end
    ref_wait = -1;
    cur_wait = -1;
    for (int k = 0; k < 4 * READY_BOUND; k++) begin
      if (ref_wait < 0 && ref_sent > 0) begin
        ref_wait = k;
      end
      if (cur_wait < 0 && cur_sent > 0) begin
        cur_wait = k;
      end
      @(negedge clk);
    end
    if (ref_wait < 0 || ref_wait > READY_BOUND || cur_wait < 0 || cur_wait > READY_BOUND) begin
      fail($sformatf("%s: first reference beat taken after %0d cycles, first current row after %0d, bound %0d",
                     what, ref_wait, cur_wait, READY_BOUND));
    end
    $display("[%0t] %s: first reference beat taken %0d cycles and first current row %0d cycles after the release",
             $realtime, what, ref_wait, cur_wait);

    // Check the ring answered every read, and that the configuration went with the reset
    u_ring.settle(first_read + reads - 1);
    for (int r = 0; r < reads; r++) begin
      u_ring.check_reply(first_read + r, 1'b0, 8'h00, 8'h00, {what, ", STATUS read"});
      status = u_ring.out_byte[first_read + r][2];
      if (u_ring.out_time[first_read + r][2] > rise + 3.0 * CFG_PERIOD_NS && (status & 8'h07) !== 8'h00) begin
        fail($sformatf("%s: STATUS reads %h %0.1f ns after the reset", what, status,
                       u_ring.out_time[first_read + r][2] - rise));
      end
    end

    // Commit again and let the restarted streams carry the picture
    u_ring.write(ADDRESS_COMMIT, 8'h01);
    wait_commit_taken(what);
    waited = 0;
    while (results_taken == 0 && waited < PICTURE_BUDGET) begin
      @(negedge clk);
      waited++;
    end
    while (fin_sent == 0 && waited < PICTURE_BUDGET) begin
      @(negedge clk);
      waited++;
    end
    if (results_taken != 1 || fin_sent != 1) begin
      fail($sformatf("%s: %0d results and %0d write-backs after the new commit", what, results_taken, fin_sent));
    end else begin
      pictures_run++;
      $display("[%0t] %s: picture ran after the new commit", $realtime, what);
    end
    wait_cycles(SETTLE_CYCLES);
    check_status(STATUS_CONFIGURED, 8'h0F, 1, {what, ", after the picture"}, status);
  endtask

  // Sweep long core resets across the handshake's tail
  // Each reset falls between the fifth and the sixth cfg_clk edge after the edge that takes the
  // commit's data byte, once the core has dropped the acknowledge and before the ring side has
  // seen it fall, and it lasts past the ring side's end of the handshake.
  task automatic run_core_reset_long_tail();
    real leads [5];
    int  lengths [5];
    leads = '{0.32, 0.50, 0.70, 0.90, 1.08};
    lengths = '{35, 41, 47, 53, 59};
    watchdog_limit = $size(leads) * $size(lengths) * (PICTURE_BUDGET + IDLE_BUDGET);
    foreach (leads[f]) begin
      foreach (lengths[l]) begin
        long_tail_reset(leads[f], lengths[l], "long reset in the tail");
      end
    end
  endtask

  // Reset the core in the handshake's tail for a given number of clk edges
  // The commit starts at the first ring edge that puts a clk rising edge 180 to 320 ps ahead of
  // the wanted fall, so that the reset is clean. The COMMIT read whose address is registered at
  // the sixth edge is the first to leave after the fall, and it must read 1. The pending flag
  // must fall inside the reset, and the copy must still be kept, taken again and answered once.
  task automatic long_tail_reset(input real lead_ns, input int edges, input string label);
    localparam int SIXTH = 8;
    localparam int FIRST_AFTER = 1;
    longint     start;
    longint     at;
    longint     reference_ps;
    longint     target_ps;
    longint     phase_ps;
    int         commit;
    int         reads;
    int         first_read;
    int         after_fall;
    int         first_zero;
    int         value;
    int         previous;
    bit         found;
    real        offset_ns;
    realtime    reference;
    realtime    clock_edge;
    realtime    sixth;
    realtime    fall;
    realtime    rise;
    realtime    left;
    realtime    zero_left;
    logic [7:0] status;
    string      what;

    what = $sformatf("%s, %.2f ns before the sixth edge, %0d edges", label, lead_ns, edges);
    reset_both();
    write_config();

    // Choose the commit's edge against the phase of clk
    // The edge's time goes through a variable before it is scaled, since Verilator 5.046 gives
    // $realtime * 1000.0 in whole nanoseconds.
    @(posedge clk);
    reference = $realtime;
    reference_ps = longint'(reference * 1000.0);
    start = u_ring.earliest() + 1;
    found = 1'b0;
    at = start;
    phase_ps = 0;
    for (int k = 0; k < 32 && !found; k++) begin
      at = start + k;
      target_ps = longint'((u_ring.time_of(at + SIXTH) - lead_ns) * 1000.0);
      phase_ps = (target_ps - reference_ps) % longint'(period_ps);
      found = phase_ps >= 180 && phase_ps <= 320;
    end
    if (!found) begin
      abort($sformatf("%s: no ring edge gives a clean fall", what));
    end
    offset_ns = real'(phase_ps) / 1000.0;
    sixth = u_ring.time_of(at + SIXTH);
    clock_edge = sixth - lead_ns - offset_ns;

    // Send the commit with COMMIT reads right behind it
    reads = int'((real'(SIXTH) * CFG_PERIOD_NS + real'(edges) * period_ns + READ_TAIL_NS) / (3.0 * CFG_PERIOD_NS)) + 2;
    u_ring.put(at, 8'h40, ADDRESS_COMMIT, 8'h01, commit);
    first_read = u_ring.packets;
    for (int r = 0; r < reads; r++) begin
      int packet;
      u_ring.put(at + 3 + 3 * r, 8'h00, ADDRESS_COMMIT, 8'h00, packet);
    end

    // Reset the core from the chosen clk edge
    wait_until(clock_edge - 0.3 * period_ns);
    @(posedge clk);
    if ($realtime < clock_edge - 0.002 || $realtime > clock_edge + 0.002) begin
      abort($sformatf("%s: clk rose at %0t, expected %0t", what, $realtime, clock_edge));
    end
    pulse_core_reset(edges, offset_ns, fall, rise);
    if (sixth - fall < 0.3 || sixth - fall > 1.1 || fall - clock_edge < 0.17 || fall - clock_edge > 0.34) begin
      abort($sformatf("%s: rst_n fell at %0t, %.3f ns after clk and %.3f ns before the sixth edge", what, fall,
                      fall - clock_edge, sixth - fall));
    end
    u_ring.settle(first_read + reads - 1);

    // Check the replies and find the reads around the reset
    u_ring.check_reply(commit, 1'b0, 8'h00, 8'h00, {what, ", commit write"});
    after_fall = -1;
    first_zero = -1;
    zero_left = 0.0;
    previous = 1;
    for (int r = 0; r < reads; r++) begin
      u_ring.check_reply(first_read + r, 1'b0, 8'h00, 8'hFE, {what, ", COMMIT read"});
      value = int'(u_ring.out_byte[first_read + r][2][0]);
      left = u_ring.out_time[first_read + r][2];
      if (after_fall < 0 && left > fall) begin
        after_fall = r;
      end
      if (value == 0 && first_zero < 0) begin
        first_zero = r;
        zero_left = left;
      end
      if (value == 1 && previous == 0) begin
        fail($sformatf("%s: COMMIT read %0d is 1 again after a 0", what, r));
      end
      previous = value;
    end
    if (after_fall != FIRST_AFTER) begin
      abort($sformatf("%s: COMMIT read %0d is the first to leave after the fall, expected read %0d", what,
                      after_fall, FIRST_AFTER));
    end
    if (u_ring.out_byte[first_read + after_fall][2][0] !== 1'b1) begin
      fail($sformatf("%s: COMMIT read %0d after the fall is 0, so the reset missed the handshake", what,
                     after_fall));
    end
    if (previous != 0) begin
      fail($sformatf("%s: COMMIT still reads 1 at the last of %0d reads", what, reads));
    end

    // Check that the ring side ended the handshake inside the reset
    // A commit kept by the reset holds the acknowledge, so a 0 read inside the reset also shows
    // that the core had dropped the acknowledge before the fall.
    if (first_zero < 0 || zero_left >= rise) begin
      fail($sformatf("%s: COMMIT did not read 0 inside the reset, so the handshake outlived it", what));
    end

    // Check that the copy was kept and that the picture runs on it
    check_status(STATUS_CONFIGURED | STATUS_BUSY, 8'h0F, 3, what, status);
    $display("[%0t] %s: reset %.3f ns after a clk edge for %.1f ns, COMMIT read %0d after the fall %0b, %s", $realtime,
             what, offset_ns, rise - fall, after_fall, u_ring.out_byte[first_read + after_fall][2][0],
             $sformatf("first 0 at read %0d (%.1f ns into the reset), STATUS %h", first_zero, zero_left - fall,
                       status));
    run_picture(1'b1, what);

    // Offer the picture again, which must wait for a new commit
    // The offer needs the first picture's beats all taken, because a source may withdraw a beat
    // only in reset.
    if (results_taken != 1 || fin_sent != 1) begin
      fail($sformatf("%s: %0d results and %0d write-backs for the kept commit", what, results_taken, fin_sent));
    end else begin
      run_picture(1'b0, {what, ", second picture"});
    end
  endtask

  // Rewrite the shadow set, and commit again, inside a reset that keeps a commit
  // Each reset falls in the handshake's tail as in the long resets above and lasts 144 ns. Once
  // COMMIT has read 0 inside the reset, the ring side writes a new lambda to the shadow set, and
  // in the second half of the runs commits again. The kept copy's picture must still be scored
  // with the committed configuration, and a new commit is answered only after that picture.
  task automatic run_core_reset_kept_copy();
    real leads [3];
    leads = '{0.32, 0.70, 1.08};
    watchdog_limit = 2 * $size(leads) * (2 * PICTURE_BUDGET + IDLE_BUDGET);
    foreach (leads[f]) begin
      kept_copy_reset(leads[f], 1'b0, "shadow rewritten in the reset");
    end
    foreach (leads[f]) begin
      kept_copy_reset(leads[f], 1'b1, "shadow rewritten and committed in the reset");
    end
  endtask

  // Reset the core in the handshake's tail and write the shadow set inside the reset
  // The commit's edge is chosen as in the long reset above. The COMMIT reads cover the first 45 ns
  // of the reset, the two writes of the new lambda follow them, and a COMMIT write follows those
  // where asked. Every write must land after a COMMIT read of 0 has left the node and before
  // the reset ends, and none may be refused.
  task automatic kept_copy_reset(input real lead_ns, input bit recommit, input string label);
    localparam int SIXTH = 8;
    localparam int FIRST_AFTER = 1;
    localparam real RESET_NS = 144.0;
    localparam real READ_SPAN_NS = 45.0;
    // Lambda 3103, where the case commits 1055
    localparam logic [7:0] ADDRESS_LAMBDA_LO = 8'h0B;
    localparam logic [7:0] ADDRESS_LAMBDA_HI = 8'h0C;
    localparam logic [7:0] NEW_LAMBDA_LO = 8'h1F;
    localparam logic [7:0] NEW_LAMBDA_HI = 8'h0C;
    longint     start;
    longint     at;
    longint     write_at;
    longint     reference_ps;
    longint     target_ps;
    longint     phase_ps;
    int         edges;
    int         commit;
    int         reads;
    int         first_read;
    int         after_fall;
    int         first_zero;
    int         writes [3];
    int         write_count;
    int         value;
    int         previous;
    bit         found;
    real        offset_ns;
    realtime    reference;
    realtime    clock_edge;
    realtime    sixth;
    realtime    fall;
    realtime    rise;
    realtime    left;
    realtime    zero_left;
    realtime    first_write;
    realtime    last_write;
    logic [7:0] status;
    string      what;

    edges = int'(RESET_NS / period_ns);
    what = $sformatf("%s, %.2f ns before the sixth edge, %0d edges", label, lead_ns, edges);
    reset_both();
    write_config();

    // Choose the commit's edge against the phase of clk
    // The edge's time goes through a variable before it is scaled, since Verilator 5.046 gives
    // $realtime * 1000.0 in whole nanoseconds.
    @(posedge clk);
    reference = $realtime;
    reference_ps = longint'(reference * 1000.0);
    start = u_ring.earliest() + 1;
    found = 1'b0;
    at = start;
    phase_ps = 0;
    for (int k = 0; k < 32 && !found; k++) begin
      at = start + k;
      target_ps = longint'((u_ring.time_of(at + SIXTH) - lead_ns) * 1000.0);
      phase_ps = (target_ps - reference_ps) % longint'(period_ps);
      found = phase_ps >= 180 && phase_ps <= 320;
    end
    if (!found) begin
      abort($sformatf("%s: no ring edge gives a clean fall", what));
    end
    offset_ns = real'(phase_ps) / 1000.0;
    sixth = u_ring.time_of(at + SIXTH);
    clock_edge = sixth - lead_ns - offset_ns;

    // Send the commit with COMMIT reads right behind it, then the writes
    reads = int'((real'(SIXTH) * CFG_PERIOD_NS + READ_SPAN_NS) / (3.0 * CFG_PERIOD_NS)) + 1;
    u_ring.put(at, 8'h40, ADDRESS_COMMIT, 8'h01, commit);
    first_read = u_ring.packets;
    for (int r = 0; r < reads; r++) begin
      int packet;
      u_ring.put(at + 3 + 3 * r, 8'h00, ADDRESS_COMMIT, 8'h00, packet);
    end
    write_at = at + 3 + 3 * reads;
    u_ring.put(write_at, 8'h40, ADDRESS_LAMBDA_LO, NEW_LAMBDA_LO, writes[0]);
    u_ring.put(write_at + 3, 8'h40, ADDRESS_LAMBDA_HI, NEW_LAMBDA_HI, writes[1]);
    write_count = 2;
    if (recommit) begin
      u_ring.put(write_at + 6, 8'h40, ADDRESS_COMMIT, 8'h01, writes[2]);
      write_count = 3;
    end
    first_write = u_ring.time_of(write_at + 2);
    last_write = u_ring.time_of(write_at + 3 * (write_count - 1) + 2);

    // Reset the core from the chosen clk edge
    wait_until(clock_edge - 0.3 * period_ns);
    @(posedge clk);
    if ($realtime < clock_edge - 0.002 || $realtime > clock_edge + 0.002) begin
      abort($sformatf("%s: clk rose at %0t, expected %0t", what, $realtime, clock_edge));
    end
    pulse_core_reset(edges, offset_ns, fall, rise);
    if (sixth - fall < 0.3 || sixth - fall > 1.1 || fall - clock_edge < 0.17 || fall - clock_edge > 0.34) begin
      abort($sformatf("%s: rst_n fell at %0t, %.3f ns after clk and %.3f ns before the sixth edge", what, fall,
                      fall - clock_edge, sixth - fall));
    end
    u_ring.settle(writes[write_count - 1]);

    // Check the replies and find the reads around the reset
    u_ring.check_reply(commit, 1'b0, 8'h00, 8'h00, {what, ", commit write"});
    after_fall = -1;
    first_zero = -1;
    zero_left = 0.0;
    previous = 1;
    for (int r = 0; r < reads; r++) begin
      u_ring.check_reply(first_read + r, 1'b0, 8'h00, 8'hFE, {what, ", COMMIT read"});
      value = int'(u_ring.out_byte[first_read + r][2][0]);
      left = u_ring.out_time[first_read + r][2];
      if (after_fall < 0 && left > fall) begin
        after_fall = r;
      end
      if (value == 0 && first_zero < 0) begin
        first_zero = r;
        zero_left = left;
      end
      if (value == 1 && previous == 0) begin
        fail($sformatf("%s: COMMIT read %0d is 1 again after a 0", what, r));
      end
      previous = value;
    end
    if (after_fall != FIRST_AFTER) begin
      abort($sformatf("%s: COMMIT read %0d is the first to leave after the fall, expected read %0d", what,
                      after_fall, FIRST_AFTER));
    end
    if (u_ring.out_byte[first_read + after_fall][2][0] !== 1'b1) begin
      fail($sformatf("%s: COMMIT read %0d after the fall is 0, so the reset missed the handshake", what,
                     after_fall));
    end
    if (first_zero < 0 || zero_left >= first_write) begin
      abort($sformatf("%s: COMMIT read no 0 before the first write of the shadow set at %0t", what, first_write));
    end
    if (last_write >= rise) begin
      abort($sformatf("%s: the last write was taken at %0t, after the reset ended at %0t", what, last_write, rise));
    end
    u_ring.check_reply(writes[0], 1'b0, 8'h00, 8'h00, {what, ", LAMBDA_LO write in the reset"});
    u_ring.check_reply(writes[1], 1'b0, 8'h00, 8'h00, {what, ", LAMBDA_HI write in the reset"});
    if (recommit) begin
      u_ring.check_reply(writes[2], 1'b0, 8'h00, 8'h00, {what, ", COMMIT write in the reset"});
    end

    // Check that the copy was kept, and that the new commit waits for its picture
    check_status(STATUS_CONFIGURED | STATUS_BUSY | (recommit ? STATUS_PENDING : 8'h00), 8'h0F, 3, what, status);
    $display("[%0t] %s: reset %.3f ns after a clk edge for %.1f ns, first 0 at read %0d (%.1f ns into the reset), %s",
             $realtime, what, offset_ns, rise - fall, first_zero, zero_left - fall,
             $sformatf("writes taken %.1f to %.1f ns into the reset, STATUS %h", first_write - fall,
                       last_write - fall, status));

    // Score the picture, whose result must be the committed configuration's
    run_picture(1'b1, what, !recommit);
    if (results_taken != 1 || fin_sent != 1) begin
      fail($sformatf("%s: %0d results and %0d write-backs for the kept commit", what, results_taken, fin_sent));
    end else if (recommit) begin
      // The new commit is answered once the kept copy's picture has run, and starts a picture
      wait_commit_taken({what, ", new commit"});
      check_status(STATUS_CONFIGURED | STATUS_BUSY, 8'h0F, 1, {what, ", new commit answered"}, status);
    end else begin
      run_picture(1'b0, {what, ", second picture"});
    end
  endtask

  // Reset the ring side while packets pass
  task automatic run_cfg_reset_packet();
    real delays [3][4];
    watchdog_limit = 100000;
    reset_both();
    u_ring.write(ADDRESS_TARGET, 8'h11);
    u_ring.read_check(ADDRESS_TARGET, 8'h11, 8'hFF, "0x37 before the resets");

    // Send a write wholly inside the reset
    // Each row is the fall's offset after an edge, the edges to the header, the edges from the
    // last byte to the release and the release's offset.
    delays = '{'{0.2, 3, 4, 0.2}, '{2.2, 5, 7, 3.1}, '{4.5, 8, 10, 4.5}};
    foreach (delays[v]) begin
      cfg_reset_around(8'h40, ADDRESS_TARGET, 8'h1C, delays[v][0], int'(delays[v][1]), int'(delays[v][2]),
                       delays[v][3], $sformatf("write inside the reset, variant %0d", v));
      u_ring.read_check(ADDRESS_TARGET, 8'h11, 8'hFF, $sformatf("0x37 after the write in reset variant %0d", v));
    end

    // Send a commit wholly inside the reset
    cfg_reset_around(8'h40, ADDRESS_COMMIT, 8'h01, 1.7, 4, 6, 2.6, "commit inside the reset");
    u_ring.read_check(ADDRESS_COMMIT, 8'h00, 8'hFF, "COMMIT after the commit inside the reset");
    u_ring.read_check(ADDRESS_STATUS, 8'h00, STATUS_PENDING | STATUS_CONFIGURED | STATUS_BUSY,
                      "STATUS after the commit inside the reset");

    // Keep sending across the release
    cfg_reset_straddle(0.4, 8'h40, "write across the release");
    cfg_reset_straddle(4.3, 8'h00, "read across the release");
    u_ring.read_check(ADDRESS_TARGET, 8'h11, 8'hFF, "0x37 at the end");
  endtask

  // Send one packet inside a configuration reset
  // The node must pass nothing on and answer nothing from the first edge after the fall until
  // the release, and 60 cycles later it must work again.
  task automatic cfg_reset_around(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                                  input real fall_offset, input int header_edges, input int release_edges,
                                  input real release_offset, input string what);
    longint  edge_number;
    longint  at;
    int      packet;
    realtime fall;
    realtime rise;
    edge_number = u_ring.earliest() + 1;
    wait_until(u_ring.time_of(edge_number) + fall_offset);
    step_off_edges();
    cfg_rst_n = 1'b0;
    fall = $realtime;
    u_ring.quiet(fall, fall + 1000.0);
    at = edge_number + header_edges;
    u_ring.put(at, header, address, data, packet);
    wait_until(u_ring.time_of(at + 2 + release_edges) + release_offset);
    step_off_edges();
    cfg_rst_n = 1'b1;
    rise = $realtime;
    u_ring.quiet(fall, rise);
    $display("[%0t] %s: cfg_rst_n low from %0t to %0t, packet %h %h %h taken at edges %0d to %0d", $realtime, what,
             fall, rise, header, address, data, at - edge_number, at + 2 - edge_number);
    repeat (60) @(negedge cfg_clk);
    u_ring.unwatch();
    u_ring.check_lost(packet, 0.0, what);
  endtask

  // Send packets back to back across the release
  // The header of one packet is taken inside the reset and its address and data after it. Nothing
  // of it, nor of the packets before it, may leave the node, and the packets behind it must be
  // answered in frame.
  task automatic cfg_reset_straddle(input real release_offset, input logic [7:0] straddle_header,
                                    input string what);
    longint  edge_number;
    longint  at;
    int      first;
    int      packet;
    realtime fall;
    realtime rise;
    logic [7:0] straddle_data;
    edge_number = u_ring.earliest() + 1;
    wait_until(u_ring.time_of(edge_number) + 1.1);
    step_off_edges();
    cfg_rst_n = 1'b0;
    fall = $realtime;
    u_ring.quiet(fall, fall + 1000.0);

    // Schedule the stream
    straddle_data = straddle_header[6] ? 8'h1C : 8'h00;
    at = edge_number + 3;
    first = u_ring.packets;
    u_ring.put(at, 8'h40, ADDRESS_TARGET, 8'h1C, packet);
    u_ring.put(at + 3, 8'h00, ADDRESS_ID, 8'h00, packet);
    u_ring.put(at + 6, straddle_header, ADDRESS_TARGET, straddle_data, packet);
    u_ring.put(at + 9, 8'h00, ADDRESS_TARGET, 8'h00, packet);
    u_ring.put(at + 12, 8'h00, ADDRESS_ID, 8'h00, packet);
    u_ring.put(at + 15, 8'h40, ADDRESS_SCALE, 8'h5A, packet);
    u_ring.put(at + 18, 8'h00, ADDRESS_SCALE, 8'h00, packet);
    u_ring.put(at + 21, 8'h00, ADDRESS_COMMIT, 8'h00, packet);
    u_ring.put(at + 24, 8'h00, ADDRESS_STATUS, 8'h00, packet);

    // Release between the straddling packet's header and its address
    wait_until(u_ring.time_of(at + 6) + release_offset);
    step_off_edges();
    cfg_rst_n = 1'b1;
    rise = $realtime;
    u_ring.quiet(fall, rise);
    u_ring.frame(rise);
    $display("[%0t] %s: cfg_rst_n low from %0t to %0t, straddling header %h taken at edge %0d", $realtime, what, fall,
             rise, straddle_header, at + 6 - edge_number);
    u_ring.settle(first + 8);
    repeat (4) @(negedge cfg_clk);
    u_ring.unwatch();

    // Check what was lost and what was answered
    u_ring.check_lost(first, 0.0, {what, ", write inside the reset"});
    u_ring.check_lost(first + 1, 0.0, {what, ", read inside the reset"});
    u_ring.check_lost(first + 2, 0.0, {what, ", straddling packet"});
    u_ring.check_reply(first + 3, 1'b0, 8'h11, 8'hFF, {what, ", 0x37 after the release"});
    u_ring.check_reply(first + 4, 1'b0, ENGINE_ID, 8'hFF, {what, ", ID after the release"});
    u_ring.check_reply(first + 5, 1'b0, 8'h00, 8'h00, {what, ", write of 0x2A after the release"});
    u_ring.check_reply(first + 6, 1'b0, 8'h5A, 8'hFF, {what, ", 0x2A after the release"});
    u_ring.check_reply(first + 7, 1'b0, 8'h00, 8'hFF, {what, ", COMMIT after the release"});
    u_ring.check_reply(first + 8, 1'b0, 8'h00, STATUS_PENDING | STATUS_REFUSED | STATUS_CONFIGURED,
                       {what, ", STATUS after the release"});
  endtask

  // Cut packets with one-cycle configuration resets
  task automatic run_cfg_reset_cut();
    watchdog_limit = 100000;
    reset_both();
    u_ring.write(ADDRESS_SCALE, 8'h66);
    u_ring.read_check(ADDRESS_SCALE, 8'h66, 8'hFF, "0x2A before the resets");
    cfg_reset_cut(8'h40, 8'h99, 0, 0.2, "write cut after its header");
    cfg_reset_cut(8'h00, 8'h00, 0, 2.3, "read cut after its header");
    cfg_reset_cut(8'h40, 8'h99, 1, 1.1, "write cut after its address");
    cfg_reset_cut(8'h00, 8'h00, 1, 4.4, "read whose data byte is taken in the reset");
    u_ring.read_check(ADDRESS_SCALE, 8'h66, 8'hFF, "0x2A at the end");
  endtask

  // Cut one packet with a one-cycle configuration reset
  // The reset falls a given time after the edge that takes byte `taken` of the packet. Bytes
  // driven before the fall are sent and the rest of the packet is not. From the first edge after
  // the release, reads follow back to back and must all be answered in frame.
  task automatic cfg_reset_cut(input logic [7:0] header, input logic [7:0] data, input int taken,
                               input real fall_offset, input string what);
    localparam int READS = 8;
    logic [7:0] addresses [READS];
    logic [7:0] values [READS];
    longint     at;
    longint     first_edge;
    int         cut;
    int         first;
    int         packet;
    int         length;
    realtime    fall;
    realtime    rise;
    addresses = '{ADDRESS_ID, ADDRESS_SCALE, ADDRESS_STATUS, ADDRESS_COMMIT, ADDRESS_ID, ADDRESS_SCALE,
                  ADDRESS_BLOCKS_LO, ADDRESS_ID};
    values = '{ENGINE_ID, 8'h66, 8'h00, 8'h00, ENGINE_ID, 8'h66, 8'h00, ENGINE_ID};

    // Send the bytes that leave the sender before the fall
    length = taken + 1 + ((fall_offset > CFG_PERIOD_NS / 2.0) ? 1 : 0);
    at = u_ring.earliest() + 1;
    u_ring.send(at, header, ADDRESS_SCALE, data, length, cut);
    wait_until(u_ring.time_of(at + taken) + fall_offset);
    step_off_edges();
    cfg_rst_n = 1'b0;
    fall = $realtime;
    u_ring.quiet(fall, fall + 1000.0);

    // Start the reads at the first edge after the release
    first_edge = at + taken + 2;
    first = u_ring.packets;
    for (int r = 0; r < READS; r++) begin
      u_ring.put(first_edge + 3 * r, 8'h00, addresses[r], 8'h00, packet);
    end
    wait_until(fall + CFG_PERIOD_NS);
    step_off_edges();
    cfg_rst_n = 1'b1;
    rise = $realtime;
    u_ring.quiet(fall, rise);
    u_ring.frame(rise);
    $display("[%0t] %s: cfg_rst_n low from %0t to %0t, %0d bytes of %h %h %h sent, first read taken at %0t", $realtime,
             what, fall, rise, length, header, ADDRESS_SCALE, data, u_ring.time_of(first_edge));
    u_ring.settle(first + READS - 1);
    repeat (4) @(negedge cfg_clk);
    u_ring.unwatch();

    // Check the cut packet and the reads
    u_ring.check_lost(cut, fall, {what, ", cut packet"});
    for (int r = 0; r < READS; r++) begin
      u_ring.check_reply(first + r, 1'b0, values[r], (addresses[r] == ADDRESS_STATUS) ? 8'h0F : 8'hFF,
                         $sformatf("%s, read %0d of %h", what, r, addresses[r]));
    end
    repeat (8) @(negedge cfg_clk);
  endtask

  // Print the verdict
  task automatic finish_run();
    int total;
    wait_cycles(10);
    total = errors + u_ring.errors + u_monitor.errors + u_result.protocol_errors + u_result.mismatches
            + u_result.unexpected;
    $display("[%0t] %0d errors, %0d pictures run, %0d core cycles", $realtime, total, pictures_run, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
      $error("%0d errors", total);
    end
    $finish;
  endtask

endmodule
