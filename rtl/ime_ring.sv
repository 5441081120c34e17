// Register ring node
module ime_ring (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  // ring ports
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  // register access
  input  logic       pending,
  output logic [7:0] access_address,
  input  logic [7:0] read_data,
  output logic       write_strobe,
  output logic [7:0] write_data,
  output logic       refused_strobe
);

  localparam logic [1:0] POSITION_HEADER = 2'd0;
  localparam logic [1:0] POSITION_ADDRESS = 2'd1;
  localparam logic [1:0] POSITION_DATA = 2'd2;

  logic       byte_valid;
  logic [7:0] byte_data;
  logic [1:0] position;
  logic       taken;
  logic       taken_write;
  logic       header_refused;
  logic       address_clk;
  logic       take_header;
  logic       shadow_pending;
  logic [7:0] out_next;

  // Classify register addresses
  function automatic logic is_shadow(input logic [7:0] address);
    return (address >= 8'h08 && address <= 8'h10) || (address >= 8'h20 && address <= 8'h47);
  endfunction

  function automatic logic is_writable(input logic [7:0] address);
    return address == 8'h01 || is_shadow(address);
  endfunction

  // Register the incoming byte
  // The byte path has no reset and no clock gate. The synchronized reset ends two edges after
  // cfg_rst_n rises while a ring master may send from the first edge, so bytes flow through in
  // reset and only an idle reset cycle clears the framing.
  always_ff @(posedge clk) begin
    byte_valid <= ring_in_valid;
    byte_data <= ring_in_data;
  end

  // Count the bytes of a packet
  always_ff @(posedge clk) begin
    if (byte_valid) begin
      position <= (position == POSITION_DATA) ? POSITION_HEADER : position + 2'd1;
    end else if (rst) begin
      position <= POSITION_HEADER;
    end
  end

  // Take a header with a hop count of zero
  assign take_header = byte_valid && position == POSITION_HEADER && !byte_data[7] && byte_data[5:0] == 6'd0;

  always_ff @(posedge clk) begin
    if (byte_valid && position == POSITION_HEADER) begin
      taken <= take_header;
      taken_write <= byte_data[6];
    end else if (rst && !byte_valid) begin
      taken <= 1'b0;
      taken_write <= 1'b0;
    end
  end

  // Keep the address of a taken packet
  ime_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (byte_valid && position == POSITION_ADDRESS && taken),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_address <= byte_data;
  end

  // Access the register with the data byte
  assign shadow_pending = is_shadow(access_address) && pending;
  assign write_data = byte_data;
  assign write_strobe = byte_valid && position == POSITION_DATA && taken && taken_write
                        && !header_refused && is_writable(access_address) && !shadow_pending;
  // Flag a refused shadow write as its reply says
  // The request can end between the header and the data byte, so the flag follows the header's
  // decision as well as the request at the data byte.
  assign refused_strobe = byte_valid && position == POSITION_DATA && taken && taken_write
                          && is_shadow(access_address) && (header_refused || pending);

  // Form the outgoing byte
  always_comb begin
    out_next = byte_data;
    if (position == POSITION_HEADER) begin
      if (take_header) begin
        out_next = {1'b1, byte_data[6], 6'b000000};
      end else if (!byte_data[7]) begin
        out_next = {byte_data[7:6], byte_data[5:0] - 6'd1};
      end
    end else if (position == POSITION_DATA && taken && !taken_write) begin
      out_next = read_data;
    end
  end

  // Decide the refused bit of a taken header
  // The header leaves before the address is registered, so the address is looked at on the port,
  // where it follows in the next cycle. A packet with a gap after its header is outside the
  // interface; its header then assumes a shadow address.
  always_ff @(posedge clk) begin
    ring_out_valid <= byte_valid;
    ring_out_data <= out_next;
    if (take_header) begin
      if (ring_in_valid) begin
        header_refused <= byte_data[6] && (!is_writable(ring_in_data) || (is_shadow(ring_in_data) && pending));
        ring_out_data[0] <= byte_data[6] && (!is_writable(ring_in_data) || (is_shadow(ring_in_data) && pending));
      end else begin
        header_refused <= byte_data[6] && pending;
        ring_out_data[0] <= byte_data[6] && pending;
      end
    end else if (rst && !byte_valid) begin
      header_refused <= 1'b0;
    end
  end

endmodule
