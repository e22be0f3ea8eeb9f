`timescale 1ns / 1ps

module four_state_tb;

  localparam int GATE_H = 0;
  localparam int GATE_L = 1;
  localparam int FAULT = 2;
  localparam int MOD_CLK0 = 3;
  localparam int MOD_CLK1 = 4;
  localparam int HTX_CLK = 5;
  localparam int HTX_FRAME = 6;
  localparam int HTX_DATA = 7;
  localparam int GROUPS = 8;

  // clk edges after a release before the unknown check starts
  localparam int SETTLE = 4;

  // pins
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hrst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  trip_n = 4'hf;
  logic [7:0]  mod_data = 8'h00;
  logic        hrx_frame = 1'b0;
  logic [3:0]  hrx_data = 4'h0;
  wire         mod_clk0;
  wire         mod_clk1;
  wire         htx_clk;
  wire         htx_frame;
  wire  [3:0]  htx_data;
  wire         fault_n;
  wire  [11:0] gate_h;
  wire  [11:0] gate_l;

  foggia dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .trip_n    (trip_n),
    .mod_clk0  (mod_clk0),
    .mod_clk1  (mod_clk1),
    .mod_data  (mod_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .hrst_n    (hrst_n),
    .hclk      (hclk),
    .hrx_frame (hrx_frame),
    .hrx_data  (hrx_data),
    .htx_clk   (htx_clk),
    .htx_frame (htx_frame),
    .htx_data  (htx_data),
    .fault_n   (fault_n),
    .gate_h    (gate_h),
    .gate_l    (gate_l)
  );

  // run settings
  int run_us = 45;
  int rst_cycles = 16;
  int hrst_cycles = 10;

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("hrst_cycles=%d", hrst_cycles));
  end

  // clocks
  // hclk runs 8 ps per cycle slow of 40 ns, so that its phase against clk drifts through the run
  always #5 clk = ~clk;

  initial begin
    #13.3;
    forever #20.004 hclk = ~hclk;
  end

  longint clk_edges = 0;
  longint hclk_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  // resets, each released between two edges of its clock
  longint rst_release_edge = -1;
  longint hrst_release_edge = -1;
  real rst_release_time = -1.0;
  real hrst_release_time = -1.0;

  initial begin
    repeat (rst_cycles) @(posedge clk);
    #2.5;
    rst_n = 1'b1;
    rst_release_edge = clk_edges;
    rst_release_time = $realtime;
  end

  initial begin
    repeat (hrst_cycles) @(posedge hclk);
    #7.0;
    hrst_n = 1'b1;
    hrst_release_edge = hclk_edges;
    hrst_release_time = $realtime;
  end

  // modulator bits from a free-running LFSR
  logic [15:0] lfsr = 16'hace1;

  initial begin
    #17.3;
    forever begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      mod_data = lfsr[7:0];
      #50;
    end
  end

  // per-group record
  string      name [GROUPS];
  int         width [GROUPS];
  bit         host_domain [GROUPS];
  real        last_unknown [GROUPS];
  longint     known_edge [GROUPS];
  real        known_time [GROUPS];
  int         window_unknowns [GROUPS];
  real        first_window_unknown [GROUPS];
  logic [11:0] first_window_value [GROUPS];
  int         value_errors [GROUPS];
  string      first_value_error [GROUPS];

  initial begin
    name[GATE_H] = "gate_h[11:0]";
    name[GATE_L] = "gate_l[11:0]";
    name[FAULT] = "fault_n";
    name[MOD_CLK0] = "mod_clk0";
    name[MOD_CLK1] = "mod_clk1";
    name[HTX_CLK] = "htx_clk";
    name[HTX_FRAME] = "htx_frame";
    name[HTX_DATA] = "htx_data[3:0]";
    width[GATE_H] = 12;
    width[GATE_L] = 12;
    width[HTX_DATA] = 4;
    for (int g = 0; g < GROUPS; g++) begin
      if (width[g] == 0)
        width[g] = 1;
      host_domain[g] = g >= HTX_CLK;
      last_unknown[g] = -1.0;
      known_edge[g] = 0;
      known_time[g] = 0.0;
      window_unknowns[g] = 0;
      value_errors[g] = 0;
      first_value_error[g] = "";
    end
  end

  function automatic bit unknown(input logic [11:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic string bits(input int g, input logic [11:0] value);
    string text = "";
    for (int i = width[g] - 1; i >= 0; i--)
      text = {text, value[i] === 1'b0 ? "0" : value[i] === 1'b1 ? "1" : value[i] === 1'bz ? "z" : "x"};
    return text;
  endfunction

  function automatic longint edges(input int g);
    return host_domain[g] ? hclk_edges : clk_edges;
  endfunction

  function automatic bit in_window(input int g);
    if (host_domain[g])
      return hrst_release_edge >= 0 && hclk_edges >= hrst_release_edge + SETTLE;
    return rst_release_edge >= 0 && clk_edges >= rst_release_edge + SETTLE;
  endfunction

  function automatic string clock_name(input int g);
    if (host_domain[g])
      return "hclk";
    return "clk";
  endfunction

  function automatic string at(input int g);
    longint release_edge;
    release_edge = host_domain[g] ? hrst_release_edge : rst_release_edge;
    if (release_edge < 0)
      return $sformatf("t %.1f ns, %s edge %0d, in reset", $realtime, clock_name(g), edges(g));
    return $sformatf("t %.1f ns, %s edge %0d after release", $realtime, clock_name(g), edges(g) - release_edge);
  endfunction

  task automatic value_error(input int g, input string message);
    if (value_errors[g] == 0)
      first_value_error[g] = $sformatf("%s at %s", message, at(g));
    value_errors[g]++;
  endtask

  task automatic sample(input int g, input logic [11:0] value);
    if (unknown(value)) begin
      last_unknown[g] = $realtime;
      if (in_window(g)) begin
        if (window_unknowns[g] == 0) begin
          first_window_unknown[g] = $realtime;
          first_window_value[g] = value;
        end
        window_unknowns[g]++;
      end
    end else if (last_unknown[g] >= known_time[g]) begin
      known_time[g] = $realtime;
      known_edge[g] = edges(g);
    end
  endtask

  // every output every nanosecond, off the clock edges
  initial begin
    #0.5;
    forever begin
      sample(GATE_H, gate_h);
      sample(GATE_L, gate_l);
      sample(FAULT, fault_n);
      sample(MOD_CLK0, mod_clk0);
      sample(MOD_CLK1, mod_clk1);
      sample(HTX_CLK, htx_clk);
      sample(HTX_FRAME, htx_frame);
      sample(HTX_DATA, htx_data);

      // reset values, which rst_n sets at the pad edge and keeps while no axis is enabled
      if (gate_h !== 12'h000)
        value_error(GATE_H, $sformatf("%b, not low", gate_h));
      if (gate_l !== 12'h000)
        value_error(GATE_L, $sformatf("%b, not low", gate_l));
      if (fault_n !== 1'b1)
        value_error(FAULT, $sformatf("%b, not high", fault_n));
      if (!hrst_n && htx_frame !== 1'b0)
        value_error(HTX_FRAME, $sformatf("%b in hrst_n, not low", htx_frame));
      #1;
    end
  end

  // forwarded host clock
  always @(hclk) begin
    #1;
    if (htx_clk !== hclk)
      value_error(HTX_CLK, $sformatf("%b against hclk %b", htx_clk, hclk));
  end

  // modulator clocks, two cycles high and three low
  // the run in progress when the check starts is not judged
  logic modulator_level;
  int   modulator_run = 0;
  bit   modulator_judged = 1'b0;
  int   modulator_periods = 0;

  always @(posedge clk) begin
    #2;
    if (mod_clk0 !== mod_clk1)
      value_error(MOD_CLK1, $sformatf("%b against mod_clk0 %b", mod_clk1, mod_clk0));
    if (in_window(MOD_CLK0) && !unknown(mod_clk0)) begin
      if (modulator_run == 0) begin
        modulator_level = mod_clk0;
        modulator_run = 1;
      end else if (mod_clk0 === modulator_level) begin
        modulator_run++;
      end else begin
        if (modulator_judged && modulator_run != (modulator_level ? 2 : 3))
          value_error(MOD_CLK0, $sformatf("%0d for %0d cycles", modulator_level, modulator_run));
        if (modulator_judged && modulator_level)
          modulator_periods++;
        modulator_judged = 1'b1;
        modulator_level = mod_clk0;
        modulator_run = 1;
      end
    end
  end

  // status packets on the transmit link, sampled in the middle of each hclk cycle
  function automatic logic [7:0] crc_nibble(input logic [7:0] crc, input logic [3:0] nibble);
    logic [7:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--)
      value = (value[7] ^ nibble[i]) ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  logic [3:0] nibbles [$];
  int         packets = 0;
  string      sequence_numbers = "none";

  task automatic check_packet();
    logic [7:0] bytes [6];
    logic [7:0] crc;
    bit         known;
    if (nibbles.size() != 12) begin
      value_error(HTX_FRAME, $sformatf("frame of %0d nibbles, not a 12-nibble status packet", nibbles.size()));
      return;
    end
    crc = 8'h00;
    known = 1'b1;
    for (int i = 0; i < 12; i++) begin
      if (i < 10)
        crc = crc_nibble(crc, nibbles[i]);
      if (i % 2 == 0)
        bytes[i / 2] = {nibbles[i], nibbles[i + 1]};
      if (unknown({8'h00, nibbles[i]}))
        known = 1'b0;
    end
    if (!known)
      value_error(HTX_DATA, "unknown nibble in a status packet");
    else if (bytes[0] !== 8'h50)
      value_error(HTX_DATA, $sformatf("header %h, not 50", bytes[0]));
    else if ({bytes[2], bytes[3]} !== 16'h0000 || bytes[4] !== 8'h00)
      value_error(HTX_DATA, $sformatf("axis flags %h%h and errors %h after reset, not 0", bytes[2], bytes[3], bytes[4]));
    else if (bytes[5] !== crc)
      value_error(HTX_DATA, $sformatf("crc %h, not %h", bytes[5], crc));
    packets++;
    if (packets == 1)
      sequence_numbers = $sformatf("%0d", bytes[1]);
    else
      sequence_numbers = {sequence_numbers, $sformatf(", %0d", bytes[1])};
  endtask

  logic frame_before = 1'b0;

  always @(negedge hclk) begin
    if (hrst_n && hrst_release_edge >= 0) begin
      if (htx_frame === 1'b1)
        nibbles.push_back(htx_data);
      else if (frame_before === 1'b1) begin
        check_packet();
        nibbles.delete();
      end
    end
    frame_before = htx_frame;
  end

  // report
  string failures = "";
  string unknown_names = "";
  string wrong_names = "";

  function automatic string listed(input string list, input string item, input string separator);
    if (list == "")
      return item;
    return {list, separator, item};
  endfunction

  task automatic report(input int g, input string values);
    string known;
    string problems;
    longint release_edge;
    release_edge = host_domain[g] ? hrst_release_edge : rst_release_edge;
    if (last_unknown[g] < 0.0)
      known = "known from the first sample (t 0.5 ns, before any clock edge)";
    else if (last_unknown[g] >= known_time[g])
      known = "still unknown at the end";
    else if (known_edge[g] >= release_edge)
      known = $sformatf("known from %s edge %0d (%0d after its release, t %.1f ns)", clock_name(g), known_edge[g],
                        known_edge[g] - release_edge, known_time[g]);
    else
      known = $sformatf("known from %s edge %0d (%0d before its release, t %.1f ns)", clock_name(g), known_edge[g],
                        release_edge - known_edge[g], known_time[g]);
    if (window_unknowns[g] > 0 || value_errors[g] > 0)
      values = "";
    $display("%-14s %s%s", name[g], known, values);
    problems = "";
    if (window_unknowns[g] > 0) begin
      problems = $sformatf("%0d unknown samples after settling, first %s at t %.1f ns", window_unknowns[g],
                           bits(g, first_window_value[g]), first_window_unknown[g]);
      unknown_names = listed(unknown_names, name[g], ", ");
    end
    if (value_errors[g] > 0) begin
      problems = listed(problems, $sformatf("%0d wrong samples, first %s", value_errors[g], first_value_error[g]), "; ");
      if (window_unknowns[g] == 0)
        wrong_names = listed(wrong_names, name[g], ", ");
    end
    if (problems != "")
      $display("%-14s %s", name[g], problems);
  endtask

  initial begin
    #(run_us * 1000.0);
    $display("resets         rst_n released at clk edge %0d (t %.1f ns), hrst_n at hclk edge %0d (t %.1f ns), run %0d us",
             rst_release_edge, rst_release_time, hrst_release_edge, hrst_release_time, run_us);
    report(GATE_H, ", low throughout");
    report(GATE_L, ", low throughout");
    report(FAULT, ", high throughout");
    report(MOD_CLK0, $sformatf(", %0d periods of 2 high and 3 low after release", modulator_periods));
    report(MOD_CLK1, ", equal to mod_clk0");
    report(HTX_CLK, ", equal to hclk");
    report(HTX_FRAME, $sformatf(", low in reset, %0d status packets (seq %s)", packets, sequence_numbers));
    if (packets > 0)
      report(HTX_DATA, ", status packets with zero flags and errors and a good crc");
    else
      report(HTX_DATA, ", no status packet");
    if (unknown_names != "")
      failures = listed(failures, {"unknown after reset: ", unknown_names}, "; ");
    if (wrong_names != "")
      failures = listed(failures, {"wrong values: ", wrong_names}, "; ");
    if (packets == 0)
      failures = listed(failures, "no status packet, so no strobe was seen", "; ");
    if (modulator_periods == 0)
      failures = listed(failures, "no modulator clock period after release", "; ");
    if (failures == "")
      $display("RESULT PASS");
    else
      $display("RESULT FAIL: %s", failures);
    $finish;
  end

endmodule
