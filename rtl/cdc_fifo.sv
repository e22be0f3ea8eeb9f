module cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             test_enable,
  input  logic             wpush,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,
  output logic             wready,
  output logic [$clog2(DEPTH):0] wused,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             rpop,
  output logic [WIDTH-1:0] rdata,
  output logic             rempty
);

  localparam int ADDR_W = $clog2(DEPTH);

  function automatic logic [ADDR_W:0] gray_to_binary(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] binary;
    binary[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [ADDR_W:0] binary_to_gray(input logic [ADDR_W:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // packed, since Yosys leaves an unpacked array as a memory and cannot map one whose entries have
  // clocks of their own
  logic [DEPTH-1:0][WIDTH-1:0] memory;

  // write side state
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] write_binary;
  logic [ADDR_W:0] read_gray_synced;
  logic            write_request;
  logic            write_ack;
  logic            write_stopped;
  logic            write_cleared;
  logic            write_peer_request;
  logic            write_peer_ack;
  logic            write_clear;
  logic            write_enable;

  // read side state
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_binary;
  logic [ADDR_W:0] write_gray_synced;
  logic            read_request;
  logic            read_ack;
  logic            read_stopped;
  logic            read_cleared;
  logic            read_peer_request;
  logic            read_peer_ack;
  logic            read_clear;
  logic            read_enable;

  // crossings
  for (genvar i = 0; i <= ADDR_W; i++) begin : gen_pointer_sync
    sync_2ff u_read_to_write (.clk(wclk), .rst_n(wrst_n), .d(read_gray[i]), .q(read_gray_synced[i]));
    sync_2ff u_write_to_read (.clk(rclk), .rst_n(rrst_n), .d(write_gray[i]), .q(write_gray_synced[i]));
  end

  sync_2ff u_write_request_sync (.clk(rclk), .rst_n(rrst_n), .d(write_request), .q(read_peer_request));
  sync_2ff u_write_ack_sync (.clk(rclk), .rst_n(rrst_n), .d(write_ack), .q(read_peer_ack));
  sync_2ff u_read_request_sync (.clk(wclk), .rst_n(wrst_n), .d(read_request), .q(write_peer_request));
  sync_2ff u_read_ack_sync (.clk(wclk), .rst_n(wrst_n), .d(read_ack), .q(write_peer_ack));

  // write side flush handshake
  // A side raises its request at reset and acknowledges the other side's request once it has stopped.
  // pointers are cleared only while both sides are known to be stopped, and the request is withdrawn
  // one cycle after the clear, so the other side never acts on a pointer that is changing.
  assign write_clear = write_stopped & (write_ack | write_peer_ack);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_request <= 1'b1;
      write_ack <= 1'b0;
      write_stopped <= 1'b1;
      write_cleared <= 1'b0;
    end else begin
      write_ack <= write_peer_request;
      write_cleared <= write_clear;
      if (write_cleared && write_peer_ack)
        write_request <= 1'b0;
      write_stopped <= (write_request & ~(write_cleared & write_peer_ack)) | write_peer_request | write_peer_ack;
    end
  end

  // write pointer and storage
  // the pointer is kept only in Gray code, so that a push enable that falls at an asynchronous reset
  // can change at most one bit. It has no reset of its own and is cleared by the handshake.
  assign write_binary = gray_to_binary(write_gray);
  assign wready = ~write_stopped & ~write_peer_request;
  assign wfull = (write_gray == {~read_gray_synced[ADDR_W:ADDR_W-1], read_gray_synced[ADDR_W-2:0]});
  assign write_enable = wpush & wready & ~wfull;

  // entries in use as the write side sees them, high by up to the reads still in the synchronizer
  assign wused = write_binary - gray_to_binary(read_gray_synced);

  always_ff @(posedge wclk) begin
    if (write_clear)
      write_gray <= '0;
    else if (write_enable)
      write_gray <= binary_to_gray(write_binary + 1'b1);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(wclk),
      .enable(write_enable && write_binary[ADDR_W-1:0] == ADDR_W'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      memory[i] <= wdata;
  end

  // read side flush handshake
  assign read_clear = read_stopped & (read_ack | read_peer_ack);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_request <= 1'b1;
      read_ack <= 1'b0;
      read_stopped <= 1'b1;
      read_cleared <= 1'b0;
    end else begin
      read_ack <= read_peer_request;
      read_cleared <= read_clear;
      if (read_cleared && read_peer_ack)
        read_request <= 1'b0;
      read_stopped <= (read_request & ~(read_cleared & read_peer_ack)) | read_peer_request | read_peer_ack;
    end
  end

  // read pointer
  assign read_binary = gray_to_binary(read_gray);
  assign rempty = read_stopped | read_peer_request | (read_gray == write_gray_synced);
  assign read_enable = rpop & ~rempty;
  assign rdata = memory[read_binary[ADDR_W-1:0]];

  always_ff @(posedge rclk) begin
    if (read_clear)
      read_gray <= '0;
    else if (read_enable)
      read_gray <= binary_to_gray(read_binary + 1'b1);
  end

endmodule
