// Register ring node. Every byte is forwarded one ring_clk cycle later, with
// the header of each run updated by the hop rule. A node addressed by a read
// replaces the four data bytes with the register value taken at the address
// byte. A write is carried out at the edge that samples ring_in_valid low
// after exactly six bytes, so a short or long run never writes.
module iqme_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [7:0]  reg_addr,
  output logic        reg_read,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        listening;
  logic [2:0]  position;
  logic        addressed;
  logic        writing;
  logic [7:0]  address;
  logic [31:0] data;
  logic        header_done;
  logic [5:0]  header_hops;
  logic [7:0]  header_out;
  logic [7:0]  byte_out;
  logic        data_byte;

  // Listen only after valid has been low
  // After a reset the node may sit in the middle of a run, so it starts
  // counting bytes only at a gap. A gap at the last edge in reset counts, so
  // a packet can start at the first edge after the reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      listening <= !ring_in_valid;
    else if (!ring_in_valid)
      listening <= 1'b1;
  end

  // Byte position in the run, saturating at 7 for long runs
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid)
      position <= 3'd0;
    else if (position != 3'd7)
      position <= position + 3'd1;
  end

  // Header rule
  assign header_done = ring_in_data[7];
  assign header_hops = ring_in_data[5:0];

  always_comb begin
    header_out = ring_in_data;
    if (!header_done && header_hops != 6'd0)
      header_out[5:0] = header_hops - 6'd1;
    else if (!header_done)
      header_out[7] = 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      addressed <= 1'b0;
      writing   <= 1'b0;
    end else if (ring_in_valid && position == 3'd0) begin
      addressed <= !header_done && header_hops == 6'd0;
      writing   <= ring_in_data[6];
    end
  end

  // Address and data bytes
  assign data_byte = position >= 3'd2 && position <= 3'd5;

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 3'd1)
      address <= ring_in_data;
  end

  // One shift register carries both directions: a write shifts the data
  // bytes in, and a read loads the register value at the address byte and
  // shifts it out least significant byte first.
  always_ff @(posedge ring_clk) begin
    if (reg_read)
      data <= reg_rdata;
    else if (ring_in_valid && data_byte)
      data <= {ring_in_data, data[31:8]};
  end

  // Register bus
  assign reg_read  = listening && ring_in_valid && position == 3'd1 && addressed && !writing;
  assign reg_write = listening && !ring_in_valid && position == 3'd6 && addressed && writing;
  assign reg_addr  = reg_read ? ring_in_data : address;
  assign reg_wdata = data;

  // Forwarding
  always_comb begin
    byte_out = ring_in_data;
    if (position == 3'd0)
      byte_out = header_out;
    else if (data_byte && addressed && !writing)
      byte_out = data[7:0];
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= listening && ring_in_valid;
      ring_out_data  <= byte_out;
    end
  end

endmodule
