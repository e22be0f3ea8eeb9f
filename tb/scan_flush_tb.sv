`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam time PERIOD = 40ns;

  logic              clk;
  logic              hclk;
  logic              rst_n;
  logic              hrst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  foggia dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .trip_n    (4'hf),
    .mod_clk0  (),
    .mod_clk1  (),
    .mod_data  (8'h00),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .hrst_n    (hrst_n),
    .hclk      (hclk),
    .hrx_frame (1'b0),
    .hrx_data  (scan_in),
    .htx_clk   (),
    .htx_frame (),
    .htx_data  (scan_out),
    .fault_n   (),
    .gate_h    (),
    .gate_l    ()
  );

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int ones [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    int seed;
    int failed;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("SCAN-FLUSH FAIL: no length for chain %0d (+length%0d=N)", i, i);
        $finish;
      end
      longest = length[i] > longest ? length[i] : longest;
      first_mismatch[i] = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // shift mode as the tester holds it, with both resets inactive. The pins are driven here and not tied,
    // so that the compiler cannot fold the functional logic away.
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // two lengths of the longest chain plus a margin, so that every chain is compared over at least its
    // own length after it has filled
    cycles = 2 * longest + 64;

    // cycle k: data applied 5 ns after the falling edge, outputs strobed 5 ns before the rising edge.
    // The strobe of cycle k sees the last register as loaded at edge k-1, which holds the bit applied
    // length cycles earlier.
    for (int k = 0; k < cycles; k++) begin
      #5ns;
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = 1'($urandom);
        sent[i].push_back(scan_in[i]);
      end

      #10ns;
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= length[i]) begin
          compared[i]++;
          ones[i] += scan_out[i] === 1'b1;
          if (scan_out[i] !== sent[i][k - length[i]]) begin
            if (mismatches[i] == 0) begin
              first_mismatch[i] = k - length[i];
            end
            mismatches[i]++;
          end
        end
      end

      #5ns;
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string note;
      note = "";
      if (mismatches[i] > 0) begin
        failed++;
        note = $sformatf(", first at bit %0d", first_mismatch[i]);
        if (ones[i] == 0 || ones[i] == compared[i]) begin
          note = {note, $sformatf(", output stuck at %0d", ones[i] == 0 ? 0 : 1)};
        end
      end
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches%s", i, length[i], compared[i],
               mismatches[i], note);
    end
    $display("shifted %0d cycles of %0d ns, seed %0d", cycles, PERIOD / 1ns, seed);
    if (failed > 0) begin
      $display("SCAN-FLUSH FAIL: %0d of %0d chains do not flush", failed, CHAINS);
    end else begin
      $display("SCAN-FLUSH PASS");
    end
    $finish;
  end

endmodule

// integrated clock gate with test enable, which the Liberty reader leaves out. The latch is open while CLK
// is low, so GATE and SCE are held through the high phase.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// pads as plain wires, because the kit's models drive their inout pad pin, which the netlist ties to a top
// input
module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule
