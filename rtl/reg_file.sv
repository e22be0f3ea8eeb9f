module reg_file
  import foggia_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [10:0]        sample_count,

  // command FIFO read port
  input  logic [79:0]        cmd_rdata,
  input  logic               cmd_rempty,
  output logic               cmd_rpop,

  // response FIFO write port
  output logic [55:0]        rsp_wdata,
  output logic               rsp_wpush,
  input  logic               rsp_wready,
  input  logic [3:0]         rsp_wused,

  // coefficient SRAM host port
  output logic               host_req,
  output logic [1:0]         host_axis,
  output logic               host_we,
  output logic [7:0]         host_addr,
  output logic [63:0]        host_wdata,
  input  logic               host_gnt,
  input  logic [63:0]        host_rdata,
  input  logic               host_rvalid,

  // capture SRAM read port
  output logic               cap_req,
  output logic [1:0]         cap_axis,
  output logic [9:0]         cap_addr,
  input  logic               cap_gnt,
  input  logic [31:0]        cap_rdata,
  input  logic               cap_rvalid,

  // configuration as copied at the strobe
  output logic [3:0]         axis_run,
  output logic [3:0]         est_en,
  output logic [3:0]         publish_en,
  output logic [3:0]         active_bank,
  output logic [3:0]         swap_pending,
  output logic [15:0]        lambda,
  output logic [7:0]         deadtime,
  output logic [3:0]         rls_m,
  output logic [3:0]         rls_nu,
  output logic [4:0]         rls_mb,
  output logic [4:0]         rls_q0,
  output logic [15:0]        exc_floor,
  output logic [5:0][15:0]   bounds,
  output logic [3:0][71:0]   reference,
  output logic [7:0]         strobe_number,

  // axis state
  input  logic [3:0]         publish_done,
  input  logic [3:0]         tripped,
  output logic [3:0]         trip_clear,
  output logic [3:0]         axis_enabled_now,
  output logic [3:0]         references_lost,

  // capture control
  output logic [3:0]         capture_arm,
  output logic [3:0][2:0]    capture_select,
  input  logic [3:0]         capture_busy,
  input  logic [3:0]         capture_done
);

  localparam logic [31:0] CHIP_ID = 32'h464F4701;

  localparam logic [3:0] KIND_REFERENCE = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ = 4'd3;
  localparam logic [3:0] KIND_CRC_ERROR = 4'd8;
  localparam logic [3:0] KIND_FORMAT_ERROR = 4'd9;
  localparam logic [3:0] KIND_OVERRUN = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    COEF_GRANT,
    COEF_DATA,
    CAPTURE_GRANT,
    CAPTURE_DATA
  } state_t;

  function automatic logic [7:0] saturating_add(input logic [7:0] count, input logic [7:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  logic        strobe;
  logic        strobe_clk;
  state_t      state;

  // host-visible register values
  logic [3:0]        ctrl_axis_en;
  logic [3:0]        ctrl_est_en;
  logic [3:0]        ctrl_publish_en;
  logic [3:0]        ctrl_bank_sel;
  logic [15:0]       lambda_written;
  logic [7:0]        deadtime_written;
  logic [3:0]        watchdog_written;
  logic [3:0]        rls_m_written;
  logic [3:0]        rls_nu_written;
  logic [4:0]        rls_mb_written;
  logic [4:0]        rls_q0_written;
  logic [15:0]       exc_floor_written;
  logic [5:0][15:0]  bounds_written;
  logic [3:0][31:0]  write_hold;
  logic [7:0]        crc_errors;
  logic [7:0]        format_errors;
  logic [7:0]        overruns;
  logic [31:0]       sample_number;
  logic              sample_carry;

  // references and watchdogs
  logic [3:0][71:0]  receive_buffer;
  logic [3:0]        receive_load;
  logic [3:0]        receive_valid;
  logic [3:0][3:0]   watchdog_count;
  logic [3:0]        watchdog_expire;
  logic [3:0]        enable_copy;
  logic [3:0]        fault;
  logic [3:0]        axis_en_shadow;

  // command decode
  logic [79:0] command;
  logic        command_valid;
  logic        execute;
  logic [3:0]  kind;
  logic [1:0]  command_axis;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [7:0]  event_count;
  logic        register_space;
  logic        coef_window;
  logic        capture_window;
  logic [1:0]  window_axis;
  logic        do_write;
  logic        do_read;
  logic        register_write;
  logic [31:0] register_value;

  // response path
  logic        response_fire;
  logic [47:0] response_fields;
  logic        response_dropped;
  logic [15:0] response_address;
  logic        response_half;
  logic        status_pending;
  logic        status_room;
  logic [3:0]  axis_en_status;
  logic [15:0] status_flags;
  logic [9:0]  error_sum;
  logic [7:0]  error_total;

  // strobe taken from a register, one cycle after sample_count reads SAMPLE_CYCLES - 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      strobe <= 1'b0;
    else
      strobe <= (sample_count == 11'(SAMPLE_CYCLES - 2));
  end

  // gates whose registers have an asynchronous reset also open while rst_n is low. A reset held from
  // time zero has no falling edge in simulation, and only a clock edge then loads the reset values.
  clock_gate u_strobe_gate (
    .clk(clk),
    .enable(strobe || !rst_n),
    .test_enable(test_enable),
    .gated_clk(strobe_clk)
  );

  assign fault = tripped | references_lost;

  // AXIS_EN and its shadow clear one cycle after a fault, which must not show in a read
  assign axis_en_status = axis_en_shadow & ~fault;
  assign axis_enabled_now = axis_en_shadow;
  assign strobe_number = sample_number[7:0];

  // command register
  // the head of the command FIFO is registered before it is decoded, which keeps the FIFO's read
  // multiplexer out of the decode and write-enable paths. Commands execute one at a time, in order.
  assign execute = command_valid & (state == IDLE);
  assign cmd_rpop = (~command_valid | execute) & ~cmd_rempty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else if (cmd_rpop)
      command_valid <= 1'b1;
    else if (execute)
      command_valid <= 1'b0;
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk(clk),
    .enable(cmd_rpop),
    .test_enable(test_enable),
    .gated_clk(command_clk)
  );

  // the address of a read sits in the low bits, that of a write above its data
  always_ff @(posedge command_clk) begin
    command <= cmd_rdata;
    address <= (cmd_rdata[79:76] == KIND_READ) ? cmd_rdata[15:0] : cmd_rdata[47:32];
  end

  // command fields
  assign kind = command[79:76];
  assign command_axis = command[75:74];
  assign write_data = command[31:0];
  assign event_count = command[7:0];

  // address decode
  assign register_space = (address[15:5] == 11'd0);
  assign coef_window = (address[15:14] == 2'b01) && (address[11:9] == 3'd0);
  assign capture_window = (address[15:14] == 2'b10) && (address[11:10] == 2'd0);
  assign window_axis = address[13:12];
  assign do_write = execute & (kind == KIND_WRITE);
  assign do_read = execute & (kind == KIND_READ);
  assign register_write = do_write & register_space;

  // register read values
  always_comb begin
    register_value = 32'd0;
    if (register_space) begin
      case (address[4:0])
        5'h00: register_value = CHIP_ID;
        5'h01: register_value = {16'd0, ctrl_bank_sel, ctrl_publish_en, ctrl_est_en, ctrl_axis_en & ~fault};
        5'h02: register_value = {16'd0, active_bank, references_lost, tripped, axis_en_status};
        5'h04: register_value = {16'd0, lambda_written};
        5'h05: register_value = {24'd0, deadtime_written};
        5'h06: register_value = {28'd0, watchdog_written};
        5'h07: register_value = {11'd0, rls_q0_written, 3'd0, rls_mb_written, rls_nu_written, rls_m_written};
        5'h08: register_value = {16'd0, exc_floor_written};
        5'h09: register_value = {16'd0, bounds_written[0]};
        5'h0A: register_value = {16'd0, bounds_written[1]};
        5'h0B: register_value = {16'd0, bounds_written[2]};
        5'h0C: register_value = {16'd0, bounds_written[3]};
        5'h0D: register_value = {16'd0, bounds_written[4]};
        5'h0E: register_value = {16'd0, bounds_written[5]};
        5'h10: register_value = {26'd0, capture_busy[0], capture_done[0], capture_select[0], 1'b0};
        5'h11: register_value = {26'd0, capture_busy[1], capture_done[1], capture_select[1], 1'b0};
        5'h12: register_value = {26'd0, capture_busy[2], capture_done[2], capture_select[2], 1'b0};
        5'h13: register_value = {26'd0, capture_busy[3], capture_done[3], capture_select[3], 1'b0};
        5'h14: register_value = {8'd0, overruns, format_errors, crc_errors};
        5'h15: register_value = sample_number;
        default: register_value = 32'd0;
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_axis_en <= 4'd0;
      capture_arm <= 4'd0;
      trip_clear <= 4'd0;
    end else begin
      capture_arm <= 4'd0;
      trip_clear <= 4'd0;

      // a fault clears AXIS_EN for as long as it lasts and wins against a write in the same cycle
      if (register_write && address[4:0] == 5'h01)
        ctrl_axis_en <= write_data[3:0] & ~fault;
      else
        ctrl_axis_en <= ctrl_axis_en & ~fault;

      if (register_write && address[4:0] == 5'h03)
        trip_clear <= write_data[3:0];

      if (register_write && address[4:2] == 3'b100 && write_data[0])
        capture_arm[address[1:0]] <= 1'b1;
    end
  end

  logic written_clk;

  clock_gate u_written_gate (
    .clk(clk),
    .enable(register_write || !rst_n),
    .test_enable(test_enable),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_est_en <= 4'd0;
      ctrl_publish_en <= 4'd0;
      ctrl_bank_sel <= 4'd0;
      lambda_written <= 16'h0100;
      deadtime_written <= 8'd25;
      watchdog_written <= 4'd2;
      rls_m_written <= 4'd8;
      rls_nu_written <= 4'd4;
      rls_mb_written <= 5'd16;
      rls_q0_written <= 5'd20;
      exc_floor_written <= 16'd16;
      bounds_written[0] <= 16'h0000;
      bounds_written[1] <= 16'hFFFF;
      bounds_written[2] <= 16'h0100;
      bounds_written[3] <= 16'hFFFF;
      bounds_written[4] <= 16'h0000;
      bounds_written[5] <= 16'hFFFF;
      capture_select <= '0;
    end else begin
      case (address[4:0])
        5'h01: begin
          ctrl_est_en <= write_data[7:4];
          ctrl_publish_en <= write_data[11:8];
          ctrl_bank_sel <= write_data[15:12];
        end
        5'h04: lambda_written <= write_data[15:0];
        5'h05: deadtime_written <= write_data[7:0];
        5'h06: watchdog_written <= write_data[3:0];
        5'h07: begin
          rls_m_written <= write_data[3:0];
          rls_nu_written <= write_data[7:4];
          rls_mb_written <= write_data[12:8];
          rls_q0_written <= write_data[20:16];
        end
        5'h08: exc_floor_written <= write_data[15:0];
        5'h09: bounds_written[0] <= write_data[15:0];
        5'h0A: bounds_written[1] <= write_data[15:0];
        5'h0B: bounds_written[2] <= write_data[15:0];
        5'h0C: bounds_written[3] <= write_data[15:0];
        5'h0D: bounds_written[4] <= write_data[15:0];
        5'h0E: bounds_written[5] <= write_data[15:0];
        5'h10, 5'h11, 5'h12, 5'h13: begin
          // SELECT is taken only together with ARM
          if (write_data[0])
            capture_select[address[1:0]] <= write_data[3:1];
        end
        default: ;
      endcase
    end
  end

  // shadow copies at the strobe
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_en <= 4'd0;
      publish_en <= 4'd0;
      lambda <= 16'h0100;
      deadtime <= 8'd25;
      rls_m <= 4'd8;
      rls_nu <= 4'd4;
      rls_mb <= 5'd16;
      rls_q0 <= 5'd20;
      exc_floor <= 16'd16;
      bounds[0] <= 16'h0000;
      bounds[1] <= 16'hFFFF;
      bounds[2] <= 16'h0100;
      bounds[3] <= 16'hFFFF;
      bounds[4] <= 16'h0000;
      bounds[5] <= 16'hFFFF;
    end else begin
      est_en <= ctrl_est_en;
      publish_en <= ctrl_publish_en;
      lambda <= lambda_written;
      deadtime <= deadtime_written;
      rls_m <= rls_m_written;
      rls_nu <= rls_nu_written;
      rls_mb <= rls_mb_written;
      rls_q0 <= rls_q0_written;
      exc_floor <= exc_floor_written;
      bounds <= bounds_written;
    end
  end

  // watchdog
  // the count, the limit and the enable are the values copied at this strobe. WATCHDOG = 0 acts as 1.
  for (genvar a = 0; a < AXES; a++) begin : gen_watchdog
    logic [4:0] count_next;
    logic [3:0] limit;

    assign enable_copy[a] = ctrl_axis_en[a] & ~fault[a];
    assign count_next = {1'b0, watchdog_count[a]} + 5'd1;
    assign limit = (watchdog_written == 4'd0) ? 4'd1 : watchdog_written;
    assign watchdog_expire[a] = strobe & enable_copy[a] & ~receive_valid[a] & (count_next >= {1'b0, limit});

    always_ff @(posedge strobe_clk or negedge rst_n) begin
      if (!rst_n)
        watchdog_count[a] <= 4'd0;
      else begin
        if (receive_valid[a] || !enable_copy[a])
          watchdog_count[a] <= 4'd0;
        else if (watchdog_count[a] != 4'hF)
          watchdog_count[a] <= count_next[3:0];
      end
    end
  end

  // strobe count
  // the carry into the upper half is registered, since the strobes are far apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_carry <= 1'b0;
    else
      sample_carry <= (sample_number[15:0] == 16'hFFFF);
  end

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n)
      sample_number <= 32'd0;
    else begin
      sample_number[15:0] <= sample_number[15:0] + 1'b1;
      if (sample_carry)
        sample_number[31:16] <= sample_number[31:16] + 1'b1;
    end
  end

  // axis enable, faults and banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_en_shadow <= 4'd0;
      axis_run <= 4'd0;
      references_lost <= 4'd0;
      active_bank <= 4'd0;
      swap_pending <= 4'd0;
    end else begin
      if (strobe) begin
        axis_en_shadow <= enable_copy & ~watchdog_expire;
        axis_run <= enable_copy & ~watchdog_expire;
      end else begin
        axis_en_shadow <= axis_en_shadow & ~fault;
      end

      // an expiry wins against a clear in the same cycle
      if (register_write && address[4:0] == 5'h03)
        references_lost <= (references_lost & ~write_data[7:4]) | watchdog_expire;
      else
        references_lost <= references_lost | watchdog_expire;

      // a publication that completes in the strobe cycle swaps at the following strobe
      for (int a = 0; a < AXES; a++) begin
        if (strobe) begin
          if (!ctrl_publish_en[a])
            active_bank[a] <= ctrl_bank_sel[a];
          else if (swap_pending[a])
            active_bank[a] <= ~active_bank[a];
        end
        if (publish_done[a])
          swap_pending[a] <= 1'b1;
        else if (strobe)
          swap_pending[a] <= 1'b0;
      end
    end
  end

  // reference buffers
  // A reference taken in the strobe cycle stays in the receive buffer for the next sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      receive_valid <= 4'd0;
    else begin
      for (int a = 0; a < AXES; a++) begin
        if (receive_load[a])
          receive_valid[a] <= 1'b1;
        else if (strobe)
          receive_valid[a] <= 1'b0;
      end
    end
  end

  for (genvar a = 0; a < AXES; a++) begin : gen_reference
    logic reference_clk;
    logic receive_clk;

    assign receive_load[a] = execute && kind == KIND_REFERENCE && command_axis == 2'(a);

    clock_gate u_reference_gate (
      .clk(clk),
      .enable((strobe && receive_valid[a]) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(reference_clk)
    );

    clock_gate u_receive_gate (
      .clk(clk),
      .enable(receive_load[a]),
      .test_enable(test_enable),
      .gated_clk(receive_clk)
    );

    always_ff @(posedge reference_clk or negedge rst_n) begin
      if (!rst_n)
        reference[a] <= '0;
      else
        reference[a] <= receive_buffer[a];
    end

    always_ff @(posedge receive_clk)
      receive_buffer[a] <= command[71:0];
  end

  // link error counts
  logic error_event;
  logic error_clk;

  assign error_event = execute && (kind == KIND_CRC_ERROR || kind == KIND_FORMAT_ERROR || kind == KIND_OVERRUN);

  clock_gate u_error_gate (
    .clk(clk),
    .enable(error_event || !rst_n),
    .test_enable(test_enable),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_errors <= 8'd0;
      format_errors <= 8'd0;
      overruns <= 8'd0;
    end else begin
      if (kind == KIND_CRC_ERROR)
        crc_errors <= saturating_add(crc_errors, event_count);
      if (kind == KIND_FORMAT_ERROR)
        format_errors <= saturating_add(format_errors, event_count);
      if (kind == KIND_OVERRUN)
        overruns <= saturating_add(overruns, event_count);
    end
  end

  // coefficient write holding registers
  for (genvar a = 0; a < AXES; a++) begin : gen_write_hold
    logic hold_clk;

    clock_gate u_hold_gate (
      .clk(clk),
      .enable((do_write && coef_window && !address[0] && window_axis == 2'(a)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n)
        write_hold[a] <= '0;
      else
        write_hold[a] <= write_data;
    end
  end

  // host SRAM transactions
  // A read whose response FIFO flushes while it is in flight is completed on the SRAM side and its
  // response dropped, so that no answer to a request from before an hclk-domain reset is sent after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      host_req <= 1'b0;
      host_we <= 1'b0;
      cap_req <= 1'b0;
      response_dropped <= 1'b0;
    end else begin
      response_dropped <= response_dropped | ~rsp_wready;
      case (state)
        IDLE: begin
          response_dropped <= ~rsp_wready;
          if (do_write && coef_window && address[0]) begin
            host_req <= 1'b1;
            host_we <= 1'b1;
            state <= COEF_GRANT;
          end else if (do_read && coef_window) begin
            host_req <= 1'b1;
            host_we <= 1'b0;
            state <= COEF_GRANT;
          end else if (do_read && capture_window) begin
            cap_req <= 1'b1;
            state <= CAPTURE_GRANT;
          end
        end
        COEF_GRANT: begin
          if (host_gnt) begin
            host_req <= 1'b0;
            if (host_we)
              state <= IDLE;
            else
              state <= COEF_DATA;
          end
        end
        COEF_DATA: begin
          if (host_rvalid)
            state <= IDLE;
        end
        CAPTURE_GRANT: begin
          if (cap_gnt) begin
            cap_req <= 1'b0;
            state <= CAPTURE_DATA;
          end
        end
        CAPTURE_DATA: begin
          if (cap_rvalid)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(execute),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    host_axis <= window_axis;
    host_addr <= address[8:1];
    host_wdata <= {write_data, write_hold[window_axis]};
    cap_axis <= window_axis;
    cap_addr <= address[9:0];
    response_address <= address;
    response_half <= address[0];
  end

  // responses and status packets
  always_comb begin
    response_fire = 1'b0;
    response_fields = {address, register_value};
    if (do_read && !coef_window && !capture_window) begin
      response_fire = 1'b1;
    end else if (state == COEF_DATA && host_rvalid) begin
      response_fire = 1'b1;
      response_fields = {response_address, response_half ? host_rdata[63:32] : host_rdata[31:0]};
    end else if (state == CAPTURE_DATA && cap_rvalid) begin
      response_fire = 1'b1;
      response_fields = {response_address, cap_rdata};
    end
  end

  always_comb begin
    for (int a = 0; a < AXES; a++)
      status_flags[4 * a +: 4] = {active_bank[a], references_lost[a], tripped[a], axis_en_status[a]};
    error_sum = {2'd0, crc_errors} + {2'd0, format_errors} + {2'd0, overruns};
    error_total = (error_sum > 10'd255) ? 8'hFF : error_sum[7:0];
  end

  // A status packet is queued at the strobe and goes out in the first cycle without a response. It is
  // dropped unless four entries stay free after it, one for each read that can be outstanding, so
  // that every accepted read finds room for its response. The push of the last cycle is not yet in
  // the count.
  assign status_room = (rsp_wused + 4'(rsp_wpush)) < 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_wpush <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      rsp_wpush <= 1'b0;
      if (strobe)
        status_pending <= 1'b1;
      if (response_fire) begin
        rsp_wpush <= rsp_wready & ~(response_dropped & (state != IDLE));
      end else if (status_pending) begin
        rsp_wpush <= rsp_wready & status_room;
        status_pending <= strobe;
      end
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_fire || status_pending),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response_fire)
      rsp_wdata <= {1'b1, 7'd0, response_fields};
    else
      rsp_wdata <= {1'b0, 23'd0, sample_number[7:0], status_flags, error_total};
  end

endmodule
