module link_tx (
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic [55:0] rsp_rdata,
  input  logic        rsp_rempty,
  output logic        rsp_rpop,

  output logic        htx_frame,
  output logic [3:0]  htx_data,

  output logic        rsp_started
);

  localparam logic [7:0] HEADER_STATUS = 8'h50;
  localparam logic [7:0] HEADER_RESPONSE = 8'h60;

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

  logic        busy;
  logic [3:0]  remaining;
  logic        sending_crc;
  logic [51:0] shift;
  logic [7:0]  crc;
  logic [55:0] packet;
  logic [3:0]  packet_nibbles;

  // header and fields, most significant nibble first
  always_comb begin
    if (rsp_rdata[55]) begin
      packet = {HEADER_RESPONSE, rsp_rdata[47:0]};
      packet_nibbles = 4'd14;
    end else begin
      packet = {HEADER_STATUS, rsp_rdata[31:0], 16'd0};
      packet_nibbles = 4'd10;
    end
  end

  // a new packet starts after at least one idle cycle
  assign rsp_rpop = ~busy & ~htx_frame & ~rsp_rempty;

  // an hclk-domain reset drops the frame at once through the asynchronous reset of the output register.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      busy <= 1'b0;
      remaining <= 4'd0;
      sending_crc <= 1'b0;
      crc <= 8'd0;
      htx_frame <= 1'b0;
      htx_data <= 4'd0;
      rsp_started <= 1'b0;
    end else begin
      rsp_started <= 1'b0;
      if (rsp_rpop) begin
        busy <= 1'b1;
        remaining <= packet_nibbles - 1'b1;
        sending_crc <= 1'b0;
        crc <= crc_nibble(8'd0, packet[55:52]);
        htx_frame <= 1'b1;
        htx_data <= packet[55:52];
        rsp_started <= rsp_rdata[55];
      end else if (busy && !sending_crc) begin
        htx_data <= shift[51:48];
        crc <= crc_nibble(crc, shift[51:48]);
        remaining <= remaining - 1'b1;
        if (remaining == 4'd1)
          sending_crc <= 1'b1;
      end else if (busy) begin
        // crc high nibble, then low nibble
        htx_data <= remaining[0] ? crc[3:0] : crc[7:4];
        remaining <= remaining + 1'b1;
        if (remaining[0])
          busy <= 1'b0;
      end else begin
        htx_frame <= 1'b0;
        htx_data <= 4'd0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (rsp_rpop)
      shift <= packet[51:0];
    else if (busy && !sending_crc)
      shift <= {shift[47:0], 4'd0};
  end

endmodule
