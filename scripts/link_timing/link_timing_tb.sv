`timescale 1ns/1ps
module link_timing_tb;
  logic       clk = 0;
  logic       hclk = 0;
  logic       rst_n = 0;
  logic       hrst_n = 0;
  logic       hrx_frame = 0;
  logic [3:0] hrx_data = 0;
  real        phase;
  int         kind;
  int         gap;

  foggia dut (
    .clk(clk), .rst_n(rst_n), .trip_n(4'hF), .mod_clk0(), .mod_clk1(), .mod_data(8'h00),
    .test_mode(1'b0), .scan_en(1'b0), .hrst_n(hrst_n), .hclk(hclk), .hrx_frame(hrx_frame),
    .hrx_data(hrx_data), .htx_clk(), .htx_frame(), .htx_data(), .fault_n(), .gate_h(), .gate_l()
  );

  // clocks, hclk shifted by +phase against clk
  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("phase=%f", phase))
      phase = 0.0;
    if (!$value$plusargs("kind=%d", kind))
      kind = 0;
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    #(phase);
    forever #20 hclk = ~hclk;
  end

  function automatic logic [7:0] crc8(input logic [7:0] bytes[]);
    logic [7:0] crc = 0;
    foreach (bytes[i]) begin
      crc ^= bytes[i];
      for (int j = 0; j < 8; j++)
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // packet driver
  realtime first_nibble;
  realtime complete;

  task automatic send(input logic [7:0] bytes[]);
    logic [7:0] packet[];
    packet = new[bytes.size() + 1];
    foreach (bytes[i])
      packet[i] = bytes[i];
    packet[bytes.size()] = crc8(bytes);
    foreach (packet[i])
      for (int h = 1; h >= 0; h--) begin
        @(posedge hclk);
        #1;
        if (i == 0 && h == 1)
          first_nibble = $realtime;
        hrx_frame = 1;
        hrx_data = h ? packet[i][7:4] : packet[i][3:0];
      end
    @(posedge hclk);
    #1;
    hrx_frame = 0;
    hrx_data = 0;
    @(posedge hclk);
    complete = $realtime;
  endtask

  // probes
  int pushes = 0;

  always @(posedge hclk)
    if (dut.u_core.u_link_rx.command_push)
      pushes++;

  function automatic int link_errors();
    return dut.u_core.u_reg_file.crc_errors + dut.u_core.u_reg_file.format_errors + dut.u_core.u_reg_file.overruns;
  endfunction

  // kinds 0 to 2: a write of LAMBDA, an ARM of CAPTURE_0 and a reference of axis 0, taken at a
  // sweep of times before a strobe. The line gives the clk cycles from the push edge to the
  // strobe's copy edge and whether the command took effect at that strobe.
  task automatic strobe_sweep();
    logic [15:0] value = 16'h0200;
    logic [7:0] bytes[];
    for (int step = 0; step < 24; step++) begin
      int effect;
      realtime push_edge;
      realtime copy_edge;
      @(posedge clk iff dut.u_core.u_reg_file.strobe);
      #(20000 - 40 * 20 - 40 * step);
      value++;
      case (kind)
        0: bytes = '{8'h20, 8'h00, 8'h04, 8'h00, 8'h00, value[15:8], value[7:0]};
        1: bytes = '{8'h20, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h01};
        default: bytes = '{8'h10, 8'h05, value[15:8], value[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      endcase
      send(bytes);
      @(posedge hclk iff dut.u_core.u_link_rx.command_push);
      push_edge = $realtime;
      @(posedge clk iff dut.u_core.u_reg_file.strobe);
      copy_edge = $realtime;
      #1;
      case (kind)
        0: effect = dut.u_core.u_reg_file.lambda == value;
        1: effect = dut.u_core.g_axis[0].u_capture.running;
        default: effect = dut.u_core.u_reg_file.reference[0][63:48] == value;
      endcase
      $display("STROBE %0d %0.2f %0d", kind, (copy_edge - push_edge) / 10.0, effect);
    end
  endtask

  // kinds 3 to 6: a reset pulse of hrst_n, of rst_n, of both with hrst_n released gap ns after rst_n,
  // and of both with rst_n released gap ns after hrst_n, and a read packet started a sweep of hclk
  // cycles after the pulse began. The line gives the hclk cycles from the last release to the edge
  // after the packet, the pushes and error counts it made, and the hclk cycles from the release of
  // hrst_n to its first nibble.
  task automatic reset_sweep();
    realtime release_edge;
    realtime host_release;
    for (int step = 0; step < 48; step++) begin
      int pushes_before = pushes;
      int errors_before = link_errors();
      host_release = -1000;
      fork
        begin
          case (kind)
            3: begin hrst_n = 0; #400; hrst_n = 1; host_release = $realtime; end
            4: begin rst_n = 0; #400; rst_n = 1; end
            5: begin rst_n = 0; hrst_n = 0; #400; rst_n = 1; #(gap); hrst_n = 1; host_release = $realtime; end
            default: begin rst_n = 0; hrst_n = 0; #400; hrst_n = 1; host_release = $realtime; #(gap); rst_n = 1; end
          endcase
          release_edge = $realtime;
        end
        begin
          repeat (step) @(posedge hclk);
          send('{8'h30, 8'h00, 8'h00});
        end
      join
      repeat (4) @(posedge hclk);
      $display("RESET %0d %0d %0.2f %0d %0d %0.2f", kind, gap, (complete - release_edge) / 40.0, pushes - pushes_before,
        link_errors() - errors_before, (first_nibble - host_release) / 40.0);
      repeat (3000) @(posedge clk);
    end
  endtask

  initial begin
    #200;
    hrst_n = 1;
    #170;
    rst_n = 1;
    repeat (2) @(posedge clk iff dut.u_core.u_reg_file.strobe);
    if (kind < 3)
      strobe_sweep();
    else
      reset_sweep();
    $finish;
  end
endmodule
