module link_rx (
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic        hrx_frame,
  input  logic [3:0]  hrx_data,

  // the core is out of reset and the command FIFO has finished its flush, hclk domain
  input  logic        core_ready,

  output logic [79:0] cmd_wdata,
  output logic        cmd_wpush,
  input  logic        cmd_wfull,
  input  logic        cmd_wready,

  input  logic        rsp_started
);

  localparam logic [3:0] KIND_REFERENCE = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ = 4'd3;
  localparam logic [3:0] KIND_CRC_ERROR = 4'd8;
  localparam logic [3:0] KIND_FORMAT_ERROR = 4'd9;
  localparam logic [3:0] KIND_OVERRUN = 4'd10;
  localparam int MAX_READS = 4;

  function automatic logic [7:0] crc_nibble(input logic [7:0] crc, input logic [3:0] nibble);
    logic [7:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      if (value[7] ^ nibble[i])
        value = {value[6:0], 1'b0} ^ 8'h07;
      else
        value = {value[6:0], 1'b0};
    end
    return value;
  endfunction

  logic        frame_input;
  logic [3:0]  data_input;
  logic        frame;
  logic [3:0]  data;
  logic        in_packet;
  logic [4:0]  nibble_count;
  logic        nibble_odd;
  logic [7:0]  header;
  logic [79:0] shift;
  logic [7:0]  crc;

  logic        accepting;
  logic        packet_end;
  logic        whole_bytes;
  logic        crc_good;
  logic        is_reference;
  logic        is_write;
  logic        is_read;
  logic        format_good;
  logic        read_allowed;
  logic        packet_good;
  logic        command_ready;
  logic        command_push;
  logic [79:0] command_entry;

  logic [2:0]  outstanding;
  logic [7:0]  crc_errors;
  logic [7:0]  format_errors;
  logic [7:0]  overruns;
  logic        crc_error_event;
  logic        format_error_event;
  logic        overrun_event;
  logic        report_crc;
  logic        report_format;
  logic        report_overrun;

  // input registers
  // they have no reset, so that the first nibbles of a packet that starts in the first cycle after
  // hrst_n is released are not lost while the reset synchronizer still holds the receiver.
  always_ff @(posedge hclk) begin
    frame_input <= hrx_frame;
    data_input <= hrx_data;
    frame <= frame_input;
    data <= data_input;
  end

  // nibble assembly
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      in_packet <= 1'b0;
      nibble_count <= 5'd0;
      nibble_odd <= 1'b0;
      header <= 8'd0;
      crc <= 8'd0;
    end else if (frame) begin
      in_packet <= 1'b1;
      if (nibble_count != 5'd31)
        nibble_count <= nibble_count + 1'b1;
      nibble_odd <= ~nibble_odd;
      if (nibble_count == 5'd0)
        header[7:4] <= data;
      if (nibble_count == 5'd1)
        header[3:0] <= data;
      crc <= crc_nibble(crc, data);
    end else begin
      in_packet <= 1'b0;
      nibble_count <= 5'd0;
      nibble_odd <= 1'b0;
      crc <= 8'd0;
    end
  end

  always_ff @(posedge hclk) begin
    if (frame)
      shift <= {shift[75:0], data};
  end

  // packet check at the first idle cycle
  assign packet_end = in_packet & ~frame;
  // the count stops at 31, so the parity of a long packet is kept apart
  assign whole_bytes = ~nibble_odd;
  assign crc_good = (crc == 8'd0);
  assign is_reference = (header[7:2] == 6'b000100) && (nibble_count == 5'd22);
  assign is_write = (header == 8'h20) && (nibble_count == 5'd16);
  assign is_read = (header == 8'h30) && (nibble_count == 5'd8);
  assign format_good = is_reference | is_write | is_read;
  assign read_allowed = (outstanding < 3'(MAX_READS));

  // the pushes need both the synchronized core state and the FIFO's own flush state, so that a packet
  // completing during either reset or the following handshake is dropped without a count.
  assign accepting = core_ready & cmd_wready;
  assign packet_good = packet_end & whole_bytes & crc_good & format_good;
  assign command_ready = packet_good & (~is_read | read_allowed);
  assign command_push = command_ready & accepting & ~cmd_wfull;

  always_comb begin
    command_entry = '0;
    if (is_reference) begin
      command_entry[79:76] = KIND_REFERENCE;
      command_entry[75:74] = header[1:0];
      command_entry[71:0] = shift[79:8];
    end else if (is_write) begin
      command_entry[79:76] = KIND_WRITE;
      command_entry[47:0] = shift[55:8];
    end else begin
      command_entry[79:76] = KIND_READ;
      command_entry[15:0] = shift[23:8];
    end
  end

  // error counts not yet reported
  // A packet that finds the command FIFO full is dropped and counted as an overrun. Counts wait here
  // until the FIFO has room and are then pushed as one event each, so none is lost while it is full.
  assign crc_error_event = packet_end & whole_bytes & ~crc_good;
  assign format_error_event = packet_end & ((whole_bytes & crc_good & ~format_good) | ~whole_bytes);
  assign overrun_event = packet_good & ~command_push;

  assign report_crc = accepting & ~cmd_wfull & ~command_push & (crc_errors != 8'd0);
  assign report_format = accepting & ~cmd_wfull & ~command_push & ~report_crc & (format_errors != 8'd0);
  assign report_overrun = accepting & ~cmd_wfull & ~command_push & ~report_crc & ~report_format & (overruns != 8'd0);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      crc_errors <= 8'd0;
      format_errors <= 8'd0;
      overruns <= 8'd0;
    end else if (!accepting) begin
      crc_errors <= 8'd0;
      format_errors <= 8'd0;
      overruns <= 8'd0;
    end else begin
      if (report_crc)
        crc_errors <= {7'd0, crc_error_event};
      else if (crc_error_event && crc_errors != 8'hff)
        crc_errors <= crc_errors + 1'b1;
      if (report_format)
        format_errors <= {7'd0, format_error_event};
      else if (format_error_event && format_errors != 8'hff)
        format_errors <= format_errors + 1'b1;
      if (report_overrun)
        overruns <= {7'd0, overrun_event};
      else if (overrun_event && overruns != 8'hff)
        overruns <= overruns + 1'b1;
    end
  end

  // command FIFO write
  always_comb begin
    cmd_wdata = command_entry;
    cmd_wpush = command_push;
    if (report_crc) begin
      cmd_wdata = {KIND_CRC_ERROR, 68'd0, crc_errors};
      cmd_wpush = 1'b1;
    end else if (report_format) begin
      cmd_wdata = {KIND_FORMAT_ERROR, 68'd0, format_errors};
      cmd_wpush = 1'b1;
    end else if (report_overrun) begin
      cmd_wdata = {KIND_OVERRUN, 68'd0, overruns};
      cmd_wpush = 1'b1;
    end
  end

  // outstanding reads
  // reads in flight are lost with the FIFO contents during a flush, so the count restarts there.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n)
      outstanding <= 3'd0;
    else if (!accepting)
      outstanding <= 3'd0;
    else if (command_push && is_read && !rsp_started)
      outstanding <= outstanding + 1'b1;
    else if (rsp_started && !(command_push && is_read) && outstanding != 3'd0)
      outstanding <= outstanding - 1'b1;
  end

endmodule
