// Configuration transfer and status crossing
module ime_cfg_sync (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              cfg_clk,
  // commit handshake
  input  logic              request,
  output logic              acknowledge_cfg,
  input  logic              picture_active,
  output logic              commit_taken,
  // shadow set, steady while the request is high
  input  logic              shadow_merge_only,
  input  logic [3:0]        shadow_refs,
  input  logic [2:0]        shadow_merge,
  input  logic [11:0]       shadow_lambda,
  input  logic [15:0]       shadow_skip_threshold,
  input  logic [7:0]        shadow_width,
  input  logic [7:0]        shadow_height,
  input  logic [3:0][12:0]  shadow_spatial_scale,
  input  logic [7:0][12:0]  shadow_col_target,
  input  logic [7:0][12:0]  shadow_col_ref0,
  // active set
  output logic              merge_only,
  output logic [1:0]        target_ref,
  output logic [2:0]        reference_count,
  output logic [2:0]        merge_count,
  output logic [11:0]       lambda,
  output logic [15:0]       skip_threshold,
  output logic [7:0]        width,
  output logic [7:0]        height,
  output logic [3:0][12:0]  spatial_scale,
  output logic [7:0][12:0]  col_target,
  output logic [7:0][12:0]  col_ref0,
  // status towards the ring
  input  logic [3:0]        stream_errors,
  input  logic [15:0]       blocks_taken,
  output logic              busy_cfg,
  output logic              configured_cfg,
  output logic [3:0]        stream_errors_cfg,
  output logic [15:0]       blocks_taken_cfg
);

  logic        request_sync;
  logic        acknowledge;
  logic        configured;
  logic        copy;
  logic        active_clk;
  logic [15:0] blocks_gray;
  logic [15:0] blocks_gray_cfg;
  logic [5:0]  flags_cfg;

  // Synchronize the request
  ime_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Copy between pictures and answer
  assign copy = request_sync && !acknowledge && !picture_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      configured <= 1'b0;
    end else begin
      if (copy) begin
        acknowledge <= 1'b1;
        configured <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign commit_taken = copy;

  // Load the active set
  // A core reset leaves these registers as they are, because the engine ignores them until the
  // next copy.
  ime_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    merge_only <= shadow_merge_only;
    target_ref <= shadow_refs[1:0];
    reference_count <= 3'(shadow_refs[3:2]) + 3'd1;
    if (shadow_merge == 3'd0) begin
      merge_count <= 3'd1;
    end else if (shadow_merge > 3'd5) begin
      merge_count <= 3'd5;
    end else begin
      merge_count <= shadow_merge;
    end
    lambda <= shadow_lambda;
    skip_threshold <= shadow_skip_threshold;
    width <= shadow_width;
    height <= shadow_height;
    spatial_scale <= shadow_spatial_scale;
    col_target <= shadow_col_target;
    col_ref0 <= shadow_col_ref0;
  end

  // Synchronize the acknowledge and the status flags
  ime_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_cfg)
  );

  ime_sync #(
    .WIDTH (6)
  ) u_flags_sync (
    .clk      (cfg_clk),
    .data_in  ({stream_errors, configured, picture_active}),
    .data_out (flags_cfg)
  );

  assign busy_cfg = flags_cfg[0];
  assign configured_cfg = flags_cfg[1];
  assign stream_errors_cfg = flags_cfg[5:2];

  // Carry the result count in Gray code
  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_gray <= '0;
    end else begin
      blocks_gray <= blocks_taken ^ (blocks_taken >> 1);
    end
  end

  ime_sync #(
    .WIDTH (16)
  ) u_blocks_sync (
    .clk      (cfg_clk),
    .data_in  (blocks_gray),
    .data_out (blocks_gray_cfg)
  );

  // Convert back to binary
  for (genvar i = 0; i < 16; i++) begin : g_binary
    assign blocks_taken_cfg[i] = ^blocks_gray_cfg[15:i];
  end

endmodule
