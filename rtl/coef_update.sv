module coef_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        publish_valid,
  input  logic [1:0]  publish_axis,
  input  logic [31:0] publish_r,
  input  logic [31:0] publish_l,
  input  logic [31:0] publish_psi,
  output logic        publish_busy,
  input  logic [3:0]  active_bank,

  output logic        cu_req,
  output logic [1:0]  cu_axis,
  output logic        cu_we,
  output logic [7:0]  cu_addr,
  output logic [63:0] cu_wdata,
  input  logic        cu_gnt,
  input  logic [63:0] cu_rdata,
  input  logic        cu_rvalid,

  output logic [3:0]  publish_done
);

  import foggia_pkg::*;

  // 2^36 / L reaches 2^24 at this L, so b saturates there
  localparam logic [23:0] SATURATION_LIMIT = 24'd4096;
  localparam logic [23:0] INVERSE_MAX = 24'hff_ffff;

  localparam logic [1:0] TARGET_A = 2'd0;
  localparam logic [1:0] TARGET_E = 2'd1;
  localparam logic [1:0] TARGET_U = 2'd2;

  function automatic logic [15:0] sat16(input logic [23:0] value);
    if (!value[23] && value[22:15] != 8'd0)
      return 16'h7fff;
    if (value[23] && value[22:15] != 8'hff)
      return 16'h8000;
    return value[15:0];
  endfunction

  // radix-4 Booth rows of a 17-bit signed and an 8-bit unsigned operand, the negations as one row of carries
  function automatic logic [5:0][25:0] booth_rows(input logic [16:0] a, input logic [7:0] c);
    logic [10:0] digits;
    logic [5:0][25:0] rows;
    logic [25:0] magnitude;
    logic [2:0]  group_bits;
    logic        negative;
    digits = {2'b00, c, 1'b0};
    rows = '0;
    for (int i = 0; i < 5; i++) begin
      group_bits = digits[2 * i +: 3];
      negative = group_bits[2] && !(group_bits[1] && group_bits[0]);
      case (group_bits)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 26'(signed'(a));
        3'b011, 3'b100: magnitude = 26'(signed'(a)) << 1;
        default: magnitude = '0;
      endcase
      rows[i] = (magnitude ^ {26{negative}}) << (2 * i);
      rows[5][2 * i] = negative;
    end
    return rows;
  endfunction

  function automatic logic [1:0][25:0] csa(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // prefix adder, a + b modulo 2^26
  function automatic logic [25:0] add(input logic [25:0] a, input logic [25:0] b);
    logic [25:0] generate_bits;
    logic [25:0] propagate_bits;
    logic [25:0] half_sum;
    logic [25:0] next_generate;
    logic [25:0] next_propagate;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int distance = 1; distance < 26; distance = distance * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = distance; i < 26; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return half_sum ^ {generate_bits[24:0], 1'b0};
  endfunction

  // six rows to two in three levels of full adders
  function automatic logic [25:0] booth(input logic [16:0] a, input logic [7:0] c);
    logic [5:0][25:0] rows;
    logic [1:0][25:0] first_low;
    logic [1:0][25:0] first_high;
    logic [1:0][25:0] second;
    logic [1:0][25:0] third;
    rows = booth_rows(a, c);
    first_low = csa(rows[0], rows[1], rows[2]);
    first_high = csa(rows[3], rows[4], rows[5]);
    second = csa(first_low[0], first_low[1], first_high[0]);
    third = csa(second[0], second[1], first_high[1]);
    return add(third[0], third[1]);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    SCALE,
    SCALE_FLUSH,
    VOLTAGE_START,
    VOLTAGE,
    VOLTAGE_FLUSH,
    FINISH
  } state_t;

  state_t state;

  logic [1:0]  axis;
  logic [7:0]  bank_base;
  logic        bank_high;
  logic [5:0]  cu_offset;
  logic [23:0] resistance;
  logic [23:0] inductance;
  logic [23:0] flux;
  logic [23:0] inverse;
  logic [23:0] remainder;
  logic [4:0]  divide_count;
  logic [25:0] trial;

  assign trial = {1'b0, remainder, 1'b0} - {2'b00, inductance};

  // issue counters
  logic [2:0]  term;
  logic        scale_flux;
  logic [3:0]  read_index;
  logic        voltage_busy;
  logic [1:0]  voltage_field;
  logic [15:0] voltage;
  logic [23:0] scale_operand;

  logic        issue_valid;
  logic [16:0] issue_a;
  logic [1:0]  issue_chunk;
  logic        issue_first;
  logic        issue_shift;
  logic        issue_last;
  logic [3:0]  issue_target;

  assign scale_operand = scale_flux ? flux : resistance;

  // R b and psi b take their low half against chunks 0 to 2 of b, then the high half,
  // which sits two chunks up, so the products arrive in order of weight
  always_comb begin
    issue_valid = 1'b0;
    issue_a = {voltage[15], voltage};
    issue_chunk = term[1:0];
    issue_first = term == 3'd0;
    issue_shift = term != 3'd2;
    issue_last = term == 3'd2;
    issue_target = {TARGET_U, voltage_field};
    if (state == SCALE) begin
      issue_valid = 1'b1;
      issue_a = (term < 3'd3) ? {1'b0, scale_operand[15:0]} : {9'd0, scale_operand[23:16]};
      issue_chunk = (term < 3'd3) ? term[1:0] : 2'(term - 3'd3);
      issue_shift = term != 3'd2 && term != 3'd5;
      issue_last = term == 3'd5;
      issue_target = {scale_flux ? TARGET_E : TARGET_A, 2'd0};
    end else if (state == VOLTAGE) begin
      issue_valid = voltage_busy;
    end
  end

  // multiplier pipeline: operands, product, shifting accumulation, target
  logic               operand_valid;
  logic [16:0]        operand_a;
  logic [7:0]         operand_chunk;
  logic               operand_first;
  logic               operand_shift;
  logic               operand_last;
  logic [3:0]         operand_target;
  logic               product_valid;
  logic [25:0]        product;
  logic signed [25:0] product_full;
  logic               product_first;
  logic               product_shift;
  logic               product_last;
  logic [3:0]         product_target;
  logic               sum_valid;
  logic [27:0]        sum_high;
  logic [15:0]        sum_low;
  logic [27:0]        sum_next;
  logic [3:0]         sum_target;
  logic [37:0]        scale_sum;
  logic [15:0]        coefficient_a;
  logic [15:0]        coefficient_e;
  logic [23:0]        voltage_sum;

  assign product_full = booth(operand_a, operand_chunk);
  assign sum_next = (product_first ? 28'd0 : sum_high) + 28'(signed'(product));

  // a publication runs from its request until the cycle after FINISH, which clears publish_done
  logic busy_clk;

  clock_gate u_busy_gate (
    .clk(clk),
    .enable(state != IDLE || publish_valid || publish_done != 4'd0),
    .test_enable(test_enable),
    .gated_clk(busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid && product_last;
    end
  end

  // operand and product registers load every cycle, the valid bits gate their use
  always_ff @(posedge busy_clk) begin
    operand_a <= issue_a;
    operand_chunk <= inverse[8 * issue_chunk +: 8];
    operand_first <= issue_first;
    operand_shift <= issue_shift;
    operand_last <= issue_last;
    operand_target <= issue_target;
    product <= product_full;
    product_first <= operand_first;
    product_shift <= operand_shift;
    product_last <= operand_last;
    product_target <= operand_target;
  end

  logic sum_clk;
  logic sum_low_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  clock_gate u_sum_low_gate (
    .clk(clk),
    .enable(product_valid && product_shift),
    .test_enable(test_enable),
    .gated_clk(sum_low_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_target <= product_target;
    if (product_shift)
      sum_high <= 28'(signed'(sum_next[27:8]));
    else
      sum_high <= sum_next;
  end

  always_ff @(posedge sum_low_clk)
    sum_low <= {sum_next[7:0], sum_low[15:8]};

  // R b and psi b are never negative, and (v b) >>> 20 is the high part shifted by 4
  assign scale_sum = {sum_high, sum_low[15:6]};
  assign coefficient_a = (scale_sum > 38'd49151) ? 16'h8000 : 16'(17'd16384 - {1'b0, scale_sum[15:0]});
  assign coefficient_e = (scale_sum > 38'd32767) ? 16'h7fff : scale_sum[15:0];
  assign voltage_sum = 24'(signed'(sum_high[27:4]));

  logic pipeline_empty;
  logic request_load;
  logic request_write;
  logic [7:0] request_address;

  assign pipeline_empty = !issue_valid && !operand_valid && !product_valid && !sum_valid;

  // control
  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 2'd0;
      divide_count <= '0;
      term <= '0;
      scale_flux <= 1'b0;
      read_index <= '0;
      voltage_busy <= 1'b0;
      voltage_field <= '0;
      publish_done <= '0;
      cu_req <= 1'b0;
      cu_we <= 1'b0;
    end else begin
      publish_done <= '0;
      if (request_load) begin
        cu_req <= 1'b1;
        cu_we <= request_write;
      end else if (cu_gnt) begin
        cu_req <= 1'b0;
      end

      if (state == SCALE) begin
        term <= term + 3'd1;
        if (term == 3'd5)
          term <= '0;
      end else if (voltage_busy) begin
        term <= term + 3'd1;
        if (term == 3'd2)
          term <= '0;
      end

      case (state)
        IDLE: begin
          term <= '0;
          scale_flux <= 1'b0;
          read_index <= '0;
          if (publish_valid) begin
            axis <= publish_axis;
            divide_count <= (publish_l[23:0] <= SATURATION_LIMIT) ? 5'd0 : 5'd24;
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (divide_count != 5'd0)
            divide_count <= divide_count - 5'd1;
          else if (!cu_req)
            state <= SCALE;
        end

        SCALE: begin
          if (term == 3'd5) begin
            scale_flux <= 1'b1;
            if (scale_flux)
              state <= SCALE_FLUSH;
          end
        end

        SCALE_FLUSH: begin
          if (pipeline_empty)
            state <= VOLTAGE_START;
        end

        VOLTAGE_START: begin
          if (!cu_req) begin
            read_index <= read_index + 4'd1;
            state <= VOLTAGE;
          end
        end

        // the next read of the same word goes out as the last one returns
        VOLTAGE: begin
          if (cu_rvalid) begin
            voltage_busy <= 1'b1;
            voltage_field <= 2'(read_index - 4'd1);
            if (read_index[1:0] != 2'd0)
              read_index <= read_index + 4'd1;
          end else if (voltage_busy && term == 3'd2) begin
            voltage_busy <= 1'b0;
            if (voltage_field == 2'd3)
              state <= VOLTAGE_FLUSH;
          end
        end

        VOLTAGE_FLUSH: begin
          if (pipeline_empty)
            state <= (read_index == 4'd0) ? FINISH : VOLTAGE_START;
        end

        FINISH: begin
          if (!cu_req) begin
            publish_done[axis] <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // requests: word 5, then word 0, then a read of the candidate word per value and a write per u word
  always_comb begin
    request_load = 1'b0;
    request_write = 1'b1;
    request_address = bank_base + 8'd5;
    case (state)
      IDLE: begin
        request_load = publish_valid;
        request_address = (active_bank[publish_axis] ? BANK0_BASE : BANK1_BASE) + 8'd5;
      end
      SCALE_FLUSH: begin
        request_load = pipeline_empty;
        request_address = bank_base;
      end
      VOLTAGE_START: begin
        request_load = !cu_req;
        request_write = 1'b0;
        request_address = CAND_BASE + 8'(read_index[3:2]);
      end
      VOLTAGE: begin
        request_load = cu_rvalid && read_index[1:0] != 2'd0;
        request_write = 1'b0;
        request_address = CAND_BASE + 8'(read_index[3:2]);
      end
      VOLTAGE_FLUSH: begin
        request_load = pipeline_empty;
        request_address = bank_base + 8'd1 + 8'(2'(read_index[3:2] - 2'd1));
      end
      default: request_load = 1'b0;
    endcase
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk)
    cu_offset <= request_address[5:0];

  // the coefficient banks and the candidate words lie between 0x80 and 0xbf, so the top two address bits
  // are not stored
  assign cu_addr = {2'b10, cu_offset};

  // operands of a publication
  logic publish_load;
  logic publication_clk;

  assign publish_load = state == IDLE && publish_valid;

  clock_gate u_publication_gate (
    .clk(clk),
    .enable(publish_load),
    .test_enable(test_enable),
    .gated_clk(publication_clk)
  );

  always_ff @(posedge publication_clk) begin
    bank_high <= !active_bank[publish_axis];
    resistance <= publish_r[23:0];
    inductance <= publish_l[23:0];
    flux <= publish_psi[23:0];
  end

  // the inactive bank is 0x80 or 0x90
  assign bank_base = {3'b100, bank_high, 4'b0000};

  // restoring division, one quotient bit per cycle
  logic divide_step;
  logic divide_clk;

  assign divide_step = state == DIVIDE && divide_count != 5'd0;

  clock_gate u_divide_gate (
    .clk(clk),
    .enable(publish_load || divide_step),
    .test_enable(test_enable),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_step) begin
      inverse <= {inverse[22:0], !trial[25]};
      remainder <= trial[25] ? {remainder[22:0], 1'b0} : trial[23:0];
    end else begin
      inverse <= INVERSE_MAX;
      remainder <= SATURATION_LIMIT;
    end
  end

  logic voltage_clk;

  clock_gate u_voltage_gate (
    .clk(clk),
    .enable(state == VOLTAGE && cu_rvalid),
    .test_enable(test_enable),
    .gated_clk(voltage_clk)
  );

  always_ff @(posedge voltage_clk)
    voltage <= cu_rdata[16 * (2'(read_index - 4'd1)) +: 16];

  // word being written, by 16-bit field: the publication, a clear before word 0,
  // then each finished product in its field
  logic [3:0]       field_load;
  logic [3:0][15:0] field_next;
  logic [3:0][15:0] field;

  always_comb begin
    field_load = '0;
    field_next = '0;
    if (publish_load) begin
      field_load = '1;
      field_next = {16'd0, publish_psi[23:8], publish_l[23:8], publish_r[23:8]};
    end
    if (state == DIVIDE && divide_count == 5'd0 && !cu_req) begin
      field_load = '1;
      field_next = '0;
    end
    if (sum_valid) begin
      case (sum_target[3:2])
        TARGET_A: begin
          field_load[0] = 1'b1;
          field_next[0] = coefficient_a;
        end
        TARGET_E: begin
          field_load[1] = 1'b1;
          field_next[1] = coefficient_e;
        end
        default: begin
          field_load[sum_target[1:0]] = 1'b1;
          field_next[sum_target[1:0]] = sat16(voltage_sum);
        end
      endcase
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_field
    logic        field_clk;
    logic [15:0] value;

    clock_gate u_field_gate (
      .clk(clk),
      .enable(field_load[f]),
      .test_enable(test_enable),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk)
      value <= field_next[f];

    assign field[f] = value;
  end

  assign cu_wdata = field;

  assign cu_axis = axis;
  assign publish_busy = state != IDLE;

endmodule
