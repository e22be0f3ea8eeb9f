module capture_ctrl #(
  parameter int AXIS = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [10:0] sample_count,
  input  logic        strobe,

  input  logic        arm,
  input  logic [2:0]  select,
  output logic        busy,
  output logic        done,

  input  logic [15:0] phase_a,
  input  logic [15:0] phase_b,
  input  logic        handoff_valid,
  input  logic [1:0]  handoff_axis,
  input  logic [15:0] handoff_xd,
  input  logic [15:0] handoff_xq,
  input  logic [15:0] handoff_pd,
  input  logic [15:0] handoff_pq,
  input  logic [3:0]  decision_load,
  input  logic [2:0]  decision_state,
  input  logic [32:0] decision_cost,
  input  logic        result_valid,
  input  logic [1:0]  result_axis,
  input  logic [31:0] result_r,
  input  logic [31:0] result_l,
  input  logic [31:0] result_psi,
  input  logic [16:0] result_excitation,

  input  logic        host_req,
  input  logic [9:0]  host_addr,
  output logic        host_gnt,

  output logic        ram_req,
  output logic        ram_we,
  output logic [9:0]  ram_addr,
  output logic [31:0] ram_wdata
);

  logic        gated_clk;
  logic        running;
  logic [9:0]  address;
  logic        word_ready;
  logic        write;
  logic [15:0] excitation;

  // registers below change only on an arm, or on a strobe or a write while busy
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(arm || (busy && (strobe || write))),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // an arm wins over a strobe in the same cycle, so the capture starts at the following strobe
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      address <= '0;
    end else if (arm) begin
      busy <= 1'b1;
      running <= 1'b0;
      done <= 1'b0;
      address <= '0;
    end else begin
      if (strobe && busy)
        running <= 1'b1;
      if (write) begin
        address <= address + 10'd1;
        if (address == 10'd1023) begin
          busy <= 1'b0;
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign excitation = result_excitation[16] ? 16'hFFFF : result_excitation[15:0];

  // word of the sample, written when its last source is valid
  always_comb begin
    case (select)
      3'd1: begin
        word_ready = handoff_valid && handoff_axis == 2'(AXIS);
        ram_wdata = {handoff_xq, handoff_xd};
      end
      3'd2: begin
        word_ready = handoff_valid && handoff_axis == 2'(AXIS);
        ram_wdata = {handoff_pq, handoff_pd};
      end
      3'd3: begin
        word_ready = decision_load[AXIS];
        ram_wdata = {decision_cost[32:17], 13'd0, decision_state};
      end
      3'd4: begin
        word_ready = result_valid && result_axis == 2'(AXIS);
        ram_wdata = {result_l[23:8], result_r[23:8]};
      end
      3'd5: begin
        word_ready = result_valid && result_axis == 2'(AXIS);
        ram_wdata = {excitation, result_psi[23:8]};
      end
      3'd0: begin
        word_ready = sample_count == 11'd3;
        ram_wdata = {phase_b, phase_a};
      end
      default: begin
        word_ready = sample_count == 11'd3;
        ram_wdata = '0;
      end
    endcase
  end

  // capture write first, a host read waits for the next free cycle
  assign write = running && word_ready;
  assign host_gnt = host_req && !write;
  assign ram_req = write || host_req;
  assign ram_we = write;
  assign ram_addr = write ? address : host_addr;

endmodule
