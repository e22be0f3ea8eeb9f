`timescale 1ns / 1ps

module host_link (
  input  logic        clk,
  input  logic        hclk,
  input  logic        hrst_n,
  input  longint      cycle,
  output logic        hrx_frame,
  output logic [3:0]  hrx_data,
  input  logic        htx_clk,
  input  logic        htx_frame,
  input  logic [3:0]  htx_data
);
  import bench_pkg::*;

  packet_t received[$];
  packet_t current;
  int nibbles;
  bit in_packet;
  bit reset_seen;
  int frames;

  initial begin
    hrx_frame = 0;
    hrx_data = 0;
    current = '{default: 0};
    nibbles = 0;
    in_packet = 0;
    reset_seen = 0;
    frames = 0;
  end

  // The receive nibbles are driven at the first clk edge at least 2 ns after the rising edge of hclk, inside
  // the 2 ns to 16 ns window. Only hclk samples them, so any time in the window shows the design the same
  // nibbles, and a clk edge costs the simulation no time step of its own.
  task automatic drive_wait();
    realtime rise;
    rise = $realtime;
    do
      @(clk);
    while ($realtime - rise < 2.0);
  endtask

  // one packet, most significant nibble first, with the high nibble of the byte after it when a trailing nibble is
  // asked for; returns the cycle of the edge that samples the last nibble
  task automatic send(input packet_t packet, output longint end_cycle);
    for (int i = 0; i < 2 * packet.length + int'(packet.trailing_nibble); i++) begin
      @(posedge hclk);
      drive_wait();
      hrx_frame = 1;
      hrx_data = (i % 2 == 0) ? packet.data[i / 2][7:4] : packet.data[i / 2][3:0];
    end
    @(posedge hclk);
    end_cycle = cycle;
    drive_wait();
    hrx_frame = 0;
    hrx_data = 4'($urandom_range(0, 15));
  endtask

  // transmit link, sampled in the middle of each htx_clk cycle. A fall at time 0 comes from the start values
  // alone, and would count a frame that no packet made.
  always @(negedge htx_clk)
    if ($realtime > 0) begin
      if (!hrst_n)
        reset_seen = 1;
      if (htx_frame) begin
        if (!in_packet) begin
          current = '{default: 0};
          current.start_cycle = cycle;
          nibbles = 0;
          in_packet = 1;
          reset_seen = !hrst_n;
          frames++;
        end
        if (nibbles < 2 * $size(current.data)) begin
          if (nibbles % 2 == 0)
            current.data[nibbles / 2][7:4] = htx_data;
          else
            current.data[nibbles / 2][3:0] = htx_data;
        end
        nibbles++;
      end
      else if (in_packet) begin
        in_packet = 0;
        current.length = (nibbles + 1) / 2;
        current.end_cycle = cycle;
        current.cut = reset_seen || (nibbles % 2 != 0);
        received.push_back(current);
      end
    end

  function automatic bit receive(output packet_t packet);
    if (received.size() == 0)
      return 0;
    packet = received.pop_front();
    return 1;
  endfunction

endmodule
