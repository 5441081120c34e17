// Result register and stream
module ime_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // result from the decision
  input  logic         load,
  input  logic [90:0]  load_data,
  input  logic         load_last,
  output logic         full,
  // result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast,
  // results taken
  output logic         taken,
  output logic [15:0]  taken_count
);

  logic        result_clk;
  logic [90:0] result_data;

  // Take the result in the cycle the receiver is ready
  // res_tready acts on the valid register directly, so a result is neither sent twice nor lost.
  assign taken = res_tvalid && res_tready;
  assign full = res_tvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      taken_count <= '0;
    end else begin
      if (load) begin
        res_tlast <= load_last;
      end
      if (load) begin
        res_tvalid <= 1'b1;
      end else if (taken) begin
        res_tvalid <= 1'b0;
      end
      if (taken) begin
        taken_count <= taken_count + 16'd1;
      end
    end
  end

  // Hold the result word
  // The last flag is reset with the valid bit so that no control output is unknown after reset.
  ime_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= load_data;
  end

  assign res_tdata = {37'd0, result_data};

endmodule
