package bench_pkg;

  // link headers
  localparam byte unsigned HEADER_REFERENCE = 8'h10;
  localparam byte unsigned HEADER_WRITE = 8'h20;
  localparam byte unsigned HEADER_READ = 8'h30;
  localparam byte unsigned HEADER_STATUS = 8'h50;
  localparam byte unsigned HEADER_RESPONSE = 8'h60;

  // register map
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CTRL = 'h0001;
  localparam int ADDR_STATUS = 'h0002;
  localparam int ADDR_FAULT_CLEAR = 'h0003;
  localparam int ADDR_LAMBDA = 'h0004;
  localparam int ADDR_DEADTIME = 'h0005;
  localparam int ADDR_WATCHDOG = 'h0006;
  localparam int ADDR_RLS_CFG = 'h0007;
  localparam int ADDR_EXC_FLOOR = 'h0008;
  localparam int ADDR_R_MIN = 'h0009;
  localparam int ADDR_CAPTURE = 'h0010;
  localparam int ADDR_LINK_ERRORS = 'h0014;
  localparam int ADDR_SAMPLE = 'h0015;
  localparam int COEF_WINDOW = 'h4000;
  localparam int CAPTURE_WINDOW = 'h8000;

  localparam int unsigned CHIP_ID = 32'h464F_4701;
  localparam int unsigned RLS_CFG_MASK = 32'h001F_1FFF;

  // one packet as bytes, the CRC last
  typedef struct {
    byte unsigned data[24];
    int length;
    longint start_cycle;
    longint end_cycle;
    bit cut;
    bit trailing_nibble;
  } packet_t;

  // CRC-8, polynomial 0x07, initial 0, no reflection
  function automatic byte unsigned crc8(input byte unsigned data[24], input int length);
    byte unsigned crc;
    crc = 0;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ data[i];
      for (int b = 0; b < 8; b++)
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic void put16(inout packet_t packet, input int value);
    packet.data[packet.length] = byte'(value >> 8);
    packet.data[packet.length + 1] = byte'(value);
    packet.length += 2;
  endfunction

  function automatic void put32(inout packet_t packet, input int unsigned value);
    put16(packet, int'(value >> 16));
    put16(packet, int'(value & 'hFFFF));
  endfunction

  function automatic void seal(inout packet_t packet);
    packet.data[packet.length] = crc8(packet.data, packet.length);
    packet.length += 1;
  endfunction

  function automatic packet_t write_packet(input int addr, input int unsigned data);
    packet_t packet;
    packet = '{default: 0};
    packet.data[0] = HEADER_WRITE;
    packet.length = 1;
    put16(packet, addr);
    put32(packet, data);
    seal(packet);
    return packet;
  endfunction

  function automatic packet_t read_packet(input int addr);
    packet_t packet;
    packet = '{default: 0};
    packet.data[0] = HEADER_READ;
    packet.length = 1;
    put16(packet, addr);
    seal(packet);
    return packet;
  endfunction

  function automatic packet_t reference_packet(input int axis, input int seq, input int id_ref, input int iq_ref,
                                               input int theta, input int omega);
    packet_t packet;
    packet = '{default: 0};
    packet.data[0] = HEADER_REFERENCE | byte'(axis);
    packet.data[1] = byte'(seq);
    packet.length = 2;
    put16(packet, id_ref);
    put16(packet, iq_ref);
    put16(packet, theta);
    put16(packet, omega);
    seal(packet);
    return packet;
  endfunction

  function automatic int get16(input packet_t packet, input int index);
    return (int'(packet.data[index]) << 8) | int'(packet.data[index + 1]);
  endfunction

  function automatic int unsigned get32(input packet_t packet, input int index);
    return (32'(get16(packet, index)) << 16) | 32'(get16(packet, index + 2));
  endfunction

  // coefficient SRAM word w of axis a, half h
  function automatic int coef_addr(input int axis, input int word, input int half);
    return COEF_WINDOW + 'h1000 * axis + 2 * word + half;
  endfunction

  function automatic int capture_addr(input int axis, input int word);
    return CAPTURE_WINDOW + 'h1000 * axis + word;
  endfunction

  function automatic int wrap16(input longint value);
    return int'($signed(16'(value)));
  endfunction

  // link error a packet is sent to provoke
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_CRC = 1;
  localparam int EXPECT_FORMAT = 2;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_RAW = 2;
  localparam int OP_REFERENCE = 3;

  // one host transaction and its outcome
  class host_op;
    int kind;
    packet_t packet;
    int addr;
    int unsigned data;
    int expect_error;
    bit sync;
    bit check;
    bit may_drop;
    bit beyond_limit;
    bit cut;
    longint not_before;
    bit sent;
    bit done;
    bit dropped;
    int unsigned rdata;
    longint end_cycle;
    longint response_cycle;
    int unsigned accept[$];
    bit accept_any;
    int accept_strobe;
    int reference[6];
    bit either;

    function new(input int kind, input int addr, input int unsigned data);
      this.kind = kind;
      this.addr = addr;
      this.data = data;
      expect_error = EXPECT_NONE;
      sync = 0;
      check = 1;
      may_drop = 0;
      beyond_limit = 0;
      cut = 0;
      not_before = 0;
      sent = 0;
      done = 0;
      dropped = 0;
      rdata = 0;
      end_cycle = 0;
      response_cycle = 0;
      accept_any = 0;
      accept_strobe = 0;
      either = 0;
      foreach (reference[i])
        reference[i] = 0;
      if (kind == OP_WRITE)
        packet = write_packet(addr, data);
      else
        packet = read_packet(addr);
    endfunction
  endclass

endpackage
