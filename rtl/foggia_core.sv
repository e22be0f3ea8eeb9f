module foggia_core (
  input  logic        clk, rst_n, hclk, hrst_n, test_mode, scan_en,
  input  logic [3:0]  trip_n,
  input  logic [7:0]  mod_data,
  output logic        mod_clk0, mod_clk1,
  input  logic        hrx_frame,
  input  logic [3:0]  hrx_data,
  output logic        htx_clk, htx_frame,
  output logic [3:0]  htx_data,
  output logic [11:0] gate_h, gate_l,
  output logic        fault_n,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // resets and test control
  logic rst_n_gate;
  logic rst_n_core;
  logic hrst_n_sync;
  logic hrst_n_link;
  logic test_enable;

  // sample timing and decimators
  logic [10:0]      sample_count;
  logic             strobe;
  logic [7:0]       strobe_number;
  logic [2:0]       comb_step;
  logic             mod_capture;
  logic             mod_integrate;
  logic [7:0][15:0] phase_current;
  logic             even_edge;

  // configuration
  logic [3:0]       axis_run;
  logic [3:0]       est_en;
  logic [3:0]       publish_en;
  logic [3:0]       active_bank;
  logic [3:0]       swap_pending;
  logic [15:0]      lambda;
  logic [7:0]       deadtime;
  logic [3:0]       rls_m;
  logic [3:0]       rls_nu;
  logic [4:0]       rls_mb;
  logic [4:0]       rls_q0;
  logic [15:0]      exc_floor;
  logic [5:0][15:0] bounds;
  logic [3:0][71:0] reference;
  logic [3:0]       axis_enabled_now;
  logic [3:0]       references_lost;
  logic [3:0]       tripped;
  logic [3:0]       trip_clear;

  // sequencer
  logic                  pred_req;
  logic [1:0]            pred_axis;
  logic [7:0]            pred_addr;
  logic [63:0]           pred_rdata;
  logic [3:0]            decision_load;
  logic [2:0]            decision_state;
  logic [32:0]           decision_cost;
  logic [3:0][5:0][2:0]  state_history;
  logic                  handoff_valid;
  logic [1:0]            handoff_axis;
  logic [15:0]           handoff_ialpha;
  logic [15:0]           handoff_ibeta;
  logic [15:0]           handoff_zalpha;
  logic [15:0]           handoff_zbeta;
  logic [15:0]           handoff_xd;
  logic [15:0]           handoff_xq;
  logic [15:0]           handoff_pd;
  logic [15:0]           handoff_pq;

  // estimator and coefficient update
  logic        est_req;
  logic [1:0]  est_axis;
  logic        est_we;
  logic [7:0]  est_addr;
  logic [63:0] est_wdata;
  logic        est_gnt;
  logic [63:0] est_rdata;
  logic        est_rvalid;
  logic        publish_valid;
  logic [1:0]  publish_axis;
  logic [31:0] publish_r;
  logic [31:0] publish_l;
  logic [31:0] publish_psi;
  logic        publish_busy;
  logic [3:0]  publish_done;
  logic        result_valid;
  logic [1:0]  result_axis;
  logic [31:0] result_r;
  logic [31:0] result_l;
  logic [31:0] result_psi;
  logic [16:0] result_excitation;
  logic        cu_req;
  logic [1:0]  cu_axis;
  logic        cu_we;
  logic [7:0]  cu_addr;
  logic [63:0] cu_wdata;
  logic        cu_gnt;
  logic [63:0] cu_rdata;
  logic        cu_rvalid;

  // host access
  logic        host_req;
  logic [1:0]  host_axis;
  logic        host_we;
  logic [7:0]  host_addr;
  logic [63:0] host_wdata;
  logic        host_gnt;
  logic [63:0] host_rdata;
  logic        host_rvalid;
  logic        cap_req;
  logic [1:0]  cap_axis;
  logic [9:0]  cap_addr;
  logic        cap_gnt;
  logic [31:0] cap_rdata;
  logic        cap_rvalid;

  // FIFOs
  logic        cmd_wpush;
  logic [79:0] cmd_wdata;
  logic        cmd_wfull;
  logic        cmd_wready;
  logic        cmd_rpop;
  logic [79:0] cmd_rdata;
  logic        cmd_rempty;
  logic        rsp_wpush;
  logic [55:0] rsp_wdata;
  logic        rsp_wfull;
  logic        rsp_wready;
  logic [3:0]  rsp_wused;
  logic        rsp_rpop;
  logic [55:0] rsp_rdata;
  logic        rsp_rempty;
  logic        rsp_started;

  // capture
  logic [3:0]       capture_arm;
  logic [3:0][2:0]  capture_select;
  logic [3:0]       capture_busy;
  logic [3:0]       capture_done;
  logic [3:0]       cap_host_gnt;
  logic [3:0]       capture_req;
  logic [3:0]       capture_we;
  logic [3:0][9:0]  capture_addr;
  logic [3:0][31:0] capture_wdata;
  logic [3:0][31:0] capture_rdata;
  logic [2:0]       cap_valid_pipe;
  logic [2:0][1:0]  cap_axis_pipe;

  // coefficient SRAMs
  logic [3:0]       coef_req;
  logic [3:0]       coef_we;
  logic [3:0][7:0]  coef_addr;
  logic [3:0][63:0] coef_wdata;
  logic [3:0][63:0] coef_rdata;

  assign test_enable = scan_en || test_mode;
  assign scan_out = '0;
  assign htx_clk = hclk;

  // reset synchronizers
  // the gate outputs and fault_n clear at the pad edge, the rest of the clk
  // domain two edges later, SRAM pin registers and enables at one edge
  reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_reset_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_gate)
  );

  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_core)
  );

  reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_reset_host (
    .clk(hclk),
    .rst_n(hrst_n),
    .test_mode(test_mode),
    .rst_n_sync(hrst_n_sync)
  );

  // The receiver and the command FIFO's write side are reset two hclk edges after the pad falls, so
  // that a reset landing on a push edge cannot leave a pointer advanced over a torn entry.
  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reset_link (
    .clk(hclk),
    .rst_n(hrst_n),
    .test_mode(test_mode),
    .rst_n_sync(hrst_n_link)
  );

  // sample timing
  sample_timer u_sample_timer (
    .clk(clk),
    .rst_n(rst_n_core),
    .sample_count(sample_count),
    .strobe(strobe),
    .strobe_number(strobe_number),
    .comb_step(comb_step)
  );

  mod_clock u_mod_clock (
    .clk(clk),
    .rst_n(rst_n_core),
    .mod_clk0(mod_clk0),
    .mod_clk1(mod_clk1),
    .mod_capture(mod_capture),
    .mod_integrate(mod_integrate)
  );

  // decimators, [2a] phase A and [2a+1] phase B of axis a
  for (genvar i = 0; i < 8; i++) begin : g_decimator
    sinc3 u_sinc3 (
      .clk(clk),
      .rst_n(rst_n_core),
      .test_enable(test_enable),
      .mod_bit(mod_data[i]),
      .capture(mod_capture),
      .integrate(mod_integrate),
      .comb_step(comb_step),
      .current(phase_current[i])
    );
  end

  // prediction and decision
  mpc_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .sample_count(sample_count),
    .strobe_number(strobe_number),
    .phase_current(phase_current),
    .reference(reference),
    .lambda(lambda),
    .axis_run(axis_run),
    .active_bank(active_bank),
    .pred_req(pred_req),
    .pred_axis(pred_axis),
    .pred_addr(pred_addr),
    .pred_rdata(pred_rdata),
    .decision_load(decision_load),
    .decision_state(decision_state),
    .decision_cost(decision_cost),
    .state_history(state_history),
    .handoff_valid(handoff_valid),
    .handoff_axis(handoff_axis),
    .handoff_ialpha(handoff_ialpha),
    .handoff_ibeta(handoff_ibeta),
    .handoff_zalpha(handoff_zalpha),
    .handoff_zbeta(handoff_zbeta),
    .handoff_xd(handoff_xd),
    .handoff_xq(handoff_xq),
    .handoff_pd(handoff_pd),
    .handoff_pq(handoff_pq)
  );

  // estimation and publication
  rls_dcd u_estimator (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .sample_count(sample_count),
    .handoff_valid(handoff_valid),
    .handoff_axis(handoff_axis),
    .handoff_ialpha(handoff_ialpha),
    .handoff_ibeta(handoff_ibeta),
    .handoff_zalpha(handoff_zalpha),
    .handoff_zbeta(handoff_zbeta),
    .state_history(state_history),
    .axis_run(axis_run),
    .est_en(est_en),
    .publish_en(publish_en),
    .swap_pending(swap_pending),
    .rls_m(rls_m),
    .rls_nu(rls_nu),
    .rls_mb(rls_mb),
    .rls_q0(rls_q0),
    .exc_floor(exc_floor),
    .bounds(bounds),
    .est_req(est_req),
    .est_axis(est_axis),
    .est_we(est_we),
    .est_addr(est_addr),
    .est_wdata(est_wdata),
    .est_gnt(est_gnt),
    .est_rdata(est_rdata),
    .est_rvalid(est_rvalid),
    .publish_valid(publish_valid),
    .publish_axis(publish_axis),
    .publish_r(publish_r),
    .publish_l(publish_l),
    .publish_psi(publish_psi),
    .publish_busy(publish_busy),
    .result_valid(result_valid),
    .result_axis(result_axis),
    .result_r(result_r),
    .result_l(result_l),
    .result_psi(result_psi),
    .result_excitation(result_excitation)
  );

  coef_update u_coef_update (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .publish_valid(publish_valid),
    .publish_axis(publish_axis),
    .publish_r(publish_r),
    .publish_l(publish_l),
    .publish_psi(publish_psi),
    .publish_busy(publish_busy),
    .active_bank(active_bank),
    .cu_req(cu_req),
    .cu_axis(cu_axis),
    .cu_we(cu_we),
    .cu_addr(cu_addr),
    .cu_wdata(cu_wdata),
    .cu_gnt(cu_gnt),
    .cu_rdata(cu_rdata),
    .cu_rvalid(cu_rvalid),
    .publish_done(publish_done)
  );

  // host link
  link_rx u_link_rx (
    .hclk(hclk),
    .hrst_n(hrst_n_link),
    .hrx_frame(hrx_frame),
    .hrx_data(hrx_data),
    // the command FIFO is ready only while the clk side is out of reset and flushed
    .core_ready(cmd_wready),
    .cmd_wpush(cmd_wpush),
    .cmd_wdata(cmd_wdata),
    .cmd_wfull(cmd_wfull),
    .cmd_wready(cmd_wready),
    .rsp_started(rsp_started)
  );

  cdc_fifo #(
    .WIDTH(80),
    .DEPTH(4)
  ) u_cmd_fifo (
    .wclk(hclk),
    .wrst_n(hrst_n_link),
    .test_enable(test_enable),
    .wpush(cmd_wpush),
    .wdata(cmd_wdata),
    .wfull(cmd_wfull),
    .wready(cmd_wready),
    .wused(),
    .rclk(clk),
    .rrst_n(rst_n_core),
    .rpop(cmd_rpop),
    .rdata(cmd_rdata),
    .rempty(cmd_rempty)
  );

  cdc_fifo #(
    .WIDTH(56),
    .DEPTH(8)
  ) u_rsp_fifo (
    .wclk(clk),
    .wrst_n(rst_n_core),
    .test_enable(test_enable),
    .wpush(rsp_wpush),
    .wdata(rsp_wdata),
    .wfull(rsp_wfull),
    .wready(rsp_wready),
    .wused(rsp_wused),
    .rclk(hclk),
    .rrst_n(hrst_n_sync),
    .rpop(rsp_rpop),
    .rdata(rsp_rdata),
    .rempty(rsp_rempty)
  );

  link_tx u_link_tx (
    .hclk(hclk),
    .hrst_n(hrst_n_sync),
    .rsp_rpop(rsp_rpop),
    .rsp_rdata(rsp_rdata),
    .rsp_rempty(rsp_rempty),
    .htx_frame(htx_frame),
    .htx_data(htx_data),
    .rsp_started(rsp_started)
  );

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .sample_count(sample_count),
    .cmd_rdata(cmd_rdata),
    .cmd_rempty(cmd_rempty),
    .cmd_rpop(cmd_rpop),
    .rsp_wdata(rsp_wdata),
    .rsp_wpush(rsp_wpush),
    .rsp_wready(rsp_wready),
    .rsp_wused(rsp_wused),
    .host_req(host_req),
    .host_axis(host_axis),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_gnt(host_gnt),
    .host_rdata(host_rdata),
    .host_rvalid(host_rvalid),
    .cap_req(cap_req),
    .cap_axis(cap_axis),
    .cap_addr(cap_addr),
    .cap_gnt(cap_gnt),
    .cap_rdata(cap_rdata),
    .cap_rvalid(cap_rvalid),
    .axis_run(axis_run),
    .est_en(est_en),
    .publish_en(publish_en),
    .active_bank(active_bank),
    .swap_pending(swap_pending),
    .lambda(lambda),
    .deadtime(deadtime),
    .rls_m(rls_m),
    .rls_nu(rls_nu),
    .rls_mb(rls_mb),
    .rls_q0(rls_q0),
    .exc_floor(exc_floor),
    .bounds(bounds),
    .reference(reference),
    .strobe_number(),
    .publish_done(publish_done),
    .tripped(tripped),
    .trip_clear(trip_clear),
    .axis_enabled_now(axis_enabled_now),
    .references_lost(references_lost),
    .capture_arm(capture_arm),
    .capture_select(capture_select),
    .capture_busy(capture_busy),
    .capture_done(capture_done)
  );

  // coefficient SRAMs
  coef_arbiter u_coef_arbiter (
    .clk(clk),
    .rst_n(rst_n_core),
    .pred_req(pred_req),
    .pred_axis(pred_axis),
    .pred_addr(pred_addr),
    .pred_rdata(pred_rdata),
    .est_req(est_req),
    .est_axis(est_axis),
    .est_we(est_we),
    .est_addr(est_addr),
    .est_wdata(est_wdata),
    .est_gnt(est_gnt),
    .est_rdata(est_rdata),
    .est_rvalid(est_rvalid),
    .cu_req(cu_req),
    .cu_axis(cu_axis),
    .cu_we(cu_we),
    .cu_addr(cu_addr),
    .cu_wdata(cu_wdata),
    .cu_gnt(cu_gnt),
    .cu_rdata(cu_rdata),
    .cu_rvalid(cu_rvalid),
    .host_req(host_req),
    .host_axis(host_axis),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_gnt(host_gnt),
    .host_rdata(host_rdata),
    .host_rvalid(host_rvalid),
    .ram_req(coef_req),
    .ram_we(coef_we),
    .ram_addr(coef_addr),
    .ram_wdata(coef_wdata),
    .ram_rdata(coef_rdata)
  );

  coef_ram u_coef_ram0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .req(coef_req[0]),
    .we(coef_we[0]),
    .addr(coef_addr[0]),
    .wdata(coef_wdata[0]),
    .rdata(coef_rdata[0])
  );

  coef_ram u_coef_ram1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .req(coef_req[1]),
    .we(coef_we[1]),
    .addr(coef_addr[1]),
    .wdata(coef_wdata[1]),
    .rdata(coef_rdata[1])
  );

  coef_ram u_coef_ram2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .req(coef_req[2]),
    .we(coef_we[2]),
    .addr(coef_addr[2]),
    .wdata(coef_wdata[2]),
    .rdata(coef_rdata[2])
  );

  coef_ram u_coef_ram3 (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .req(coef_req[3]),
    .we(coef_we[3]),
    .addr(coef_addr[3]),
    .wdata(coef_wdata[3]),
    .rdata(coef_rdata[3])
  );

  // capture control, gate drive and trip per axis
  assign even_edge = sample_count[0];

  for (genvar a = 0; a < 4; a++) begin : g_axis
    capture_ctrl #(
      .AXIS(a)
    ) u_capture (
      .clk(clk),
      .rst_n(rst_n_core),
      .test_enable(test_enable),
      .sample_count(sample_count),
      .strobe(strobe),
      .arm(capture_arm[a]),
      .select(capture_select[a]),
      .busy(capture_busy[a]),
      .done(capture_done[a]),
      .phase_a(phase_current[2 * a]),
      .phase_b(phase_current[2 * a + 1]),
      .handoff_valid(handoff_valid),
      .handoff_axis(handoff_axis),
      .handoff_xd(handoff_xd),
      .handoff_xq(handoff_xq),
      .handoff_pd(handoff_pd),
      .handoff_pq(handoff_pq),
      .decision_load(decision_load),
      .decision_state(decision_state),
      .decision_cost(decision_cost),
      .result_valid(result_valid),
      .result_axis(result_axis),
      .result_r(result_r),
      .result_l(result_l),
      .result_psi(result_psi),
      .result_excitation(result_excitation),
      .host_req(cap_req && cap_axis == 2'(a)),
      .host_addr(cap_addr),
      .host_gnt(cap_host_gnt[a]),
      .ram_req(capture_req[a]),
      .ram_we(capture_we[a]),
      .ram_addr(capture_addr[a]),
      .ram_wdata(capture_wdata[a])
    );

    gate_drive u_gate_drive (
      .clk(clk),
      .rst_n(rst_n_gate),
      .test_enable(test_enable),
      .even_edge(even_edge),
      .axis_enabled(axis_enabled_now[a]),
      .decision_load(decision_load[a]),
      .decision_state(decision_state),
      .deadtime(deadtime),
      .trip_n(trip_n[a]),
      .trip_clear(trip_clear[a]),
      .tripped(tripped[a]),
      .gate_high(gate_h[3 * a +: 3]),
      .gate_low(gate_l[3 * a +: 3])
    );
  end

  // capture SRAMs
  capture_ram u_capture_ram0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .req(capture_req[0]),
    .we(capture_we[0]),
    .addr(capture_addr[0]),
    .wdata(capture_wdata[0]),
    .rdata(capture_rdata[0])
  );

  capture_ram u_capture_ram1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .req(capture_req[1]),
    .we(capture_we[1]),
    .addr(capture_addr[1]),
    .wdata(capture_wdata[1]),
    .rdata(capture_rdata[1])
  );

  capture_ram u_capture_ram2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .req(capture_req[2]),
    .we(capture_we[2]),
    .addr(capture_addr[2]),
    .wdata(capture_wdata[2]),
    .rdata(capture_rdata[2])
  );

  capture_ram u_capture_ram3 (
    .clk(clk),
    .rst_n(rst_n_core),
    .test_enable(test_enable),
    .req(capture_req[3]),
    .we(capture_we[3]),
    .addr(capture_addr[3]),
    .wdata(capture_wdata[3]),
    .rdata(capture_rdata[3])
  );

  // capture read return, three cycles after the granted request
  assign cap_gnt = cap_host_gnt[cap_axis];

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core)
      cap_valid_pipe <= '0;
    else
      cap_valid_pipe <= {cap_valid_pipe[1:0], cap_req && cap_gnt};
  end

  always_ff @(posedge clk) begin
    cap_axis_pipe <= {cap_axis_pipe[1:0], cap_axis};
  end

  assign cap_rvalid = cap_valid_pipe[2];
  assign cap_rdata = capture_rdata[cap_axis_pipe[2]];

  // fault output, loaded on even edges like the gates
  always_ff @(posedge clk or negedge rst_n_gate) begin
    if (!rst_n_gate)
      fault_n <= 1'b1;
    else if (even_edge)
      fault_n <= !(|tripped || |references_lost);
  end

endmodule
