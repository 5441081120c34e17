// Motion estimator constants
package ime_pkg;

  // SAD array width
  localparam int COLUMNS = 16;

  // Read request to row at the columns
  localparam int WINDOW_LATENCY = 3;

  // Cost saturation
  localparam int COST_BITS = 18;
  localparam logic [COST_BITS-1:0] COST_MAX = {COST_BITS{1'b1}};

  // Spatial neighbours, in merge list order
  localparam int NEIGHBOUR_A1 = 0;
  localparam int NEIGHBOUR_B1 = 1;
  localparam int NEIGHBOUR_B0 = 2;
  localparam int NEIGHBOUR_A0 = 3;
  localparam int NEIGHBOUR_B2 = 4;
  localparam int NEIGHBOURS = 5;

  // Next block in coding tree block order
  typedef struct packed {
    logic [7:0] x;
    logic [7:0] y;
    logic       row_end;
    logic       picture_end;
  } successor_t;

  // Step through the four quadrants of a 32x32 tree block, then to the next tree block
  // Quadrants outside the picture are skipped. After a picture's last block the position
  // returns to (0, 0).
  function automatic successor_t successor(input logic [7:0] x, input logic [7:0] y,
                                           input logic [7:0] width, input logic [7:0] height);
    logic       right_inside;
    logic       below_inside;
    logic       next_tree_x_inside;
    logic       next_tree_y_inside;
    logic [7:0] tree_x;
    logic [7:0] tree_y;
    logic       next_tree;
    successor_t result;

    right_inside = 9'(x) + 9'd1 < 9'(width);
    below_inside = 9'(y) + 9'd1 < 9'(height);
    tree_x = {x[7:1], 1'b0};
    tree_y = {y[7:1], 1'b0};
    next_tree_x_inside = 9'(tree_x) + 9'd2 < 9'(width);
    next_tree_y_inside = 9'(tree_y) + 9'd2 < 9'(height);

    result.x = x;
    result.y = y;
    next_tree = 1'b0;
    case ({y[0], x[0]})
      2'b00: begin
        if (right_inside) begin
          result.x = x + 8'd1;
        end else if (below_inside) begin
          result.y = y + 8'd1;
        end else begin
          next_tree = 1'b1;
        end
      end
      2'b01: begin
        if (below_inside) begin
          result.x = x - 8'd1;
          result.y = y + 8'd1;
        end else begin
          next_tree = 1'b1;
        end
      end
      2'b10: begin
        if (right_inside) begin
          result.x = x + 8'd1;
        end else begin
          next_tree = 1'b1;
        end
      end
      default: begin
        next_tree = 1'b1;
      end
    endcase

    result.row_end = next_tree && !next_tree_x_inside;
    result.picture_end = result.row_end && !next_tree_y_inside;
    if (next_tree) begin
      if (next_tree_x_inside) begin
        result.x = tree_x + 8'd2;
        result.y = tree_y;
      end else if (next_tree_y_inside) begin
        result.x = 8'd0;
        result.y = tree_y + 8'd2;
      end else begin
        result.x = 8'd0;
        result.y = 8'd0;
      end
    end
    return result;
  endfunction

endpackage
