module foggia (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  trip_n,
  output wire        mod_clk0,
  output wire        mod_clk1,
  input  wire [7:0]  mod_data,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        hrst_n,
  input  wire        hclk,
  input  wire        hrx_frame,
  input  wire [3:0]  hrx_data,
  output wire        htx_clk,
  output wire        htx_frame,
  output wire [3:0]  htx_data,
  output wire        fault_n,
  output wire [11:0] gate_h,
  output wire [11:0] gate_l
);

  logic        clk_core;
  logic        rst_n_core;
  logic [3:0]  trip_n_core;
  logic        mod_clk0_core;
  logic        mod_clk1_core;
  logic [7:0]  mod_data_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        hrst_n_core;
  logic        hclk_core;
  logic        hrx_frame_core;
  logic [3:0]  hrx_data_core;
  logic        htx_clk_core;
  logic        htx_frame_core;
  logic [3:0]  htx_data_core;
  logic [3:0]  htx_data_pad;
  logic        fault_n_core;
  logic [11:0] gate_h_core;
  logic [11:0] gate_l_core;
  logic [3:0]  scan_out_core;

  // input pads
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn u_pad_hrst_n (.pad(hrst_n), .p2c(hrst_n_core));
  (* keep *) sg13g2_IOPadIn u_pad_hclk (.pad(hclk), .p2c(hclk_core));
  (* keep *) sg13g2_IOPadIn u_pad_hrx_frame (.pad(hrx_frame), .p2c(hrx_frame_core));

  for (genvar i = 0; i < 4; i++) begin : gen_trip
    (* keep *) sg13g2_IOPadIn u_pad (.pad(trip_n[i]), .p2c(trip_n_core[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : gen_mod_data
    (* keep *) sg13g2_IOPadIn u_pad (.pad(mod_data[i]), .p2c(mod_data_core[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_hrx_data
    (* keep *) sg13g2_IOPadIn u_pad (.pad(hrx_data[i]), .p2c(hrx_data_core[i]));
  end

  // output pads
  (* keep *) sg13g2_IOPadOut16mA u_pad_mod_clk0 (.pad(mod_clk0), .c2p(mod_clk0_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_mod_clk1 (.pad(mod_clk1), .c2p(mod_clk1_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_htx_clk (.pad(htx_clk), .c2p(htx_clk_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_htx_frame (.pad(htx_frame), .c2p(htx_frame_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fault_n (.pad(fault_n), .c2p(fault_n_core));

  for (genvar i = 0; i < 4; i++) begin : gen_htx_data
    (* keep *) sg13g2_IOPadOut16mA u_pad (.pad(htx_data[i]), .c2p(htx_data_pad[i]));
  end

  for (genvar i = 0; i < 12; i++) begin : gen_gate
    (* keep *) sg13g2_IOPadOut16mA u_pad_high (.pad(gate_h[i]), .c2p(gate_h_core[i]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_low (.pad(gate_l[i]), .c2p(gate_l_core[i]));
  end

  // scan outputs share the host transmit pins
  // A kit multiplexer is used instead of a conditional, because scan_out is still tied low here and synthesis
  // would fold the select away. The scan stitching later connects each chain end to its A1 input.
  for (genvar i = 0; i < 4; i++) begin : gen_scan_out
    (* keep *) sg13g2_mux2_2 u_select (.A0(htx_data_core[i]), .A1(scan_out_core[i]), .S(test_mode_core), .X(htx_data_pad[i]));
  end

  // core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();

  // io supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  foggia_core u_core (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .hclk      (hclk_core),
    .hrst_n    (hrst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .trip_n    (trip_n_core),
    .mod_data  (mod_data_core),
    .mod_clk0  (mod_clk0_core),
    .mod_clk1  (mod_clk1_core),
    .hrx_frame (hrx_frame_core),
    .hrx_data  (hrx_data_core),
    .htx_clk   (htx_clk_core),
    .htx_frame (htx_frame_core),
    .htx_data  (htx_data_core),
    .gate_h    (gate_h_core),
    .gate_l    (gate_l_core),
    .fault_n   (fault_n_core),
    .scan_in   (hrx_data_core),
    .scan_out  (scan_out_core)
  );

endmodule
