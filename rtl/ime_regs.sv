// Configuration registers
module ime_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  // access from the ring node
  input  logic [7:0]        access_address,
  output logic [7:0]        read_data,
  input  logic              write_strobe,
  input  logic [7:0]        write_data,
  input  logic              refused_strobe,
  output logic              pending,
  // commit handshake
  output logic              request,
  input  logic              acknowledge,
  // status from the core
  input  logic              busy,
  input  logic              configured,
  input  logic [3:0]        stream_errors,
  input  logic [15:0]       blocks_taken,
  // shadow set
  output logic              merge_only,
  output logic [3:0]        refs,
  output logic [2:0]        merge,
  output logic [11:0]       lambda,
  output logic [15:0]       skip_threshold,
  output logic [7:0]        width,
  output logic [7:0]        height,
  output logic [3:0][12:0]  spatial_scale,
  output logic [7:0][12:0]  col_target,
  output logic [7:0][12:0]  col_ref0
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BLOCKS_LO = 8'h03;
  localparam logic [7:0] ADDRESS_BLOCKS_HI = 8'h04;
  localparam logic [7:0] ADDRESS_MODE = 8'h08;
  localparam logic [7:0] ADDRESS_REFS = 8'h09;
  localparam logic [7:0] ADDRESS_MERGE = 8'h0A;
  localparam logic [7:0] ADDRESS_LAMBDA_LO = 8'h0B;
  localparam logic [7:0] ADDRESS_LAMBDA_HI = 8'h0C;
  localparam logic [7:0] ADDRESS_SKIP_LO = 8'h0D;
  localparam logic [7:0] ADDRESS_SKIP_HI = 8'h0E;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h0F;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h10;
  localparam logic [7:0] ADDRESS_SPATIAL_SCALE = 8'h20;
  localparam logic [7:0] ADDRESS_COL_TARGET = 8'h28;
  localparam logic [7:0] ADDRESS_COL_REF0 = 8'h38;
  localparam logic [7:0] ENGINE_ID = 8'h1E;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_ARMED,
    COMMIT_REQUEST,
    COMMIT_RELEASE
  } commit_state_t;

  commit_state_t commit_state;
  logic          write_refused;
  logic          shadow_clk;
  logic          shadow_write;
  logic [7:0]    spatial_offset;
  logic [7:0]    target_offset;
  logic [7:0]    ref0_offset;

  // Run the request side of the commit handshake
  // A request is raised only while the acknowledge is low, so that an acknowledge left over from
  // before a configuration reset is never taken for the answer to a new request. The request has
  // its own register because it crosses to the core.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state <= COMMIT_IDLE;
      request <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (write_strobe && access_address == ADDRESS_COMMIT && write_data[0]) begin
            commit_state <= COMMIT_ARMED;
          end
        end
        COMMIT_ARMED: begin
          if (!acknowledge) begin
            commit_state <= COMMIT_REQUEST;
            request <= 1'b1;
          end
        end
        COMMIT_REQUEST: begin
          if (acknowledge) begin
            commit_state <= COMMIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  assign pending = commit_state != COMMIT_IDLE;

  // Flag a refused shadow write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_refused <= 1'b0;
    end else if (refused_strobe) begin
      write_refused <= 1'b1;
    end
  end

  // Write the shadow set
  // The shadow set has no reset, so a configuration reset leaves it intact for a copy in flight.
  assign shadow_write = write_strobe && access_address != ADDRESS_COMMIT;

  ime_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_write),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  assign spatial_offset = access_address - ADDRESS_SPATIAL_SCALE;
  assign target_offset = access_address - ADDRESS_COL_TARGET;
  assign ref0_offset = access_address - ADDRESS_COL_REF0;

  always_ff @(posedge shadow_clk) begin
    case (access_address)
      ADDRESS_MODE: merge_only <= write_data[0];
      ADDRESS_REFS: refs <= write_data[3:0];
      ADDRESS_MERGE: merge <= write_data[2:0];
      ADDRESS_LAMBDA_LO: lambda[7:0] <= write_data;
      ADDRESS_LAMBDA_HI: lambda[11:8] <= write_data[3:0];
      ADDRESS_SKIP_LO: skip_threshold[7:0] <= write_data;
      ADDRESS_SKIP_HI: skip_threshold[15:8] <= write_data;
      ADDRESS_WIDTH: width <= write_data;
      ADDRESS_HEIGHT: height <= write_data;
      default: begin
      end
    endcase
    for (int i = 0; i < 4; i++) begin
      if (spatial_offset == 8'(2 * i)) begin
        spatial_scale[i][7:0] <= write_data;
      end
      if (spatial_offset == 8'(2 * i + 1)) begin
        spatial_scale[i][12:8] <= write_data[4:0];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (target_offset == 8'(2 * i)) begin
        col_target[i][7:0] <= write_data;
      end
      if (target_offset == 8'(2 * i + 1)) begin
        col_target[i][12:8] <= write_data[4:0];
      end
      if (ref0_offset == 8'(2 * i)) begin
        col_ref0[i][7:0] <= write_data;
      end
      if (ref0_offset == 8'(2 * i + 1)) begin
        col_ref0[i][12:8] <= write_data[4:0];
      end
    end
  end

  // Read a register
  always_comb begin
    read_data = 8'h00;
    case (access_address)
      ADDRESS_ID: read_data = ENGINE_ID;
      ADDRESS_COMMIT: read_data = {7'd0, pending};
      ADDRESS_STATUS: read_data = {stream_errors, write_refused, pending, configured, busy};
      ADDRESS_BLOCKS_LO: read_data = blocks_taken[7:0];
      ADDRESS_BLOCKS_HI: read_data = blocks_taken[15:8];
      ADDRESS_MODE: read_data = {7'd0, merge_only};
      ADDRESS_REFS: read_data = {4'd0, refs};
      ADDRESS_MERGE: read_data = {5'd0, merge};
      ADDRESS_LAMBDA_LO: read_data = lambda[7:0];
      ADDRESS_LAMBDA_HI: read_data = {4'd0, lambda[11:8]};
      ADDRESS_SKIP_LO: read_data = skip_threshold[7:0];
      ADDRESS_SKIP_HI: read_data = skip_threshold[15:8];
      ADDRESS_WIDTH: read_data = width;
      ADDRESS_HEIGHT: read_data = height;
      default: begin
        for (int i = 0; i < 4; i++) begin
          if (spatial_offset == 8'(2 * i)) begin
            read_data = spatial_scale[i][7:0];
          end
          if (spatial_offset == 8'(2 * i + 1)) begin
            read_data = {3'd0, spatial_scale[i][12:8]};
          end
        end
        for (int i = 0; i < 8; i++) begin
          if (target_offset == 8'(2 * i)) begin
            read_data = col_target[i][7:0];
          end
          if (target_offset == 8'(2 * i + 1)) begin
            read_data = {3'd0, col_target[i][12:8]};
          end
          if (ref0_offset == 8'(2 * i)) begin
            read_data = col_ref0[i][7:0];
          end
          if (ref0_offset == 8'(2 * i + 1)) begin
            read_data = {3'd0, col_ref0[i][12:8]};
          end
        end
      end
    endcase
  end

endmodule
