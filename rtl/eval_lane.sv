module eval_lane import foggia_pkg::*; (
  input  logic                  clk,
  input  logic [31:0]           minuend,
  input  logic [31:0]           subtrahend,
  input  logic [31:0]           subtrahend_second,
  input  logic [1:0]            transitions,
  input  logic [3:0][17:0]      penalty_table,
  input  logic [1:0][32:0]      partial,
  output logic [1:0][32:0]      squares,
  output logic [COST_W-1:0]     cost
);

  localparam int SQUARE_ROWS = 9;
  localparam int ROWS = 2 * SQUARE_ROWS + 1;

  logic [15:0] error_d;
  logic [15:0] error_q;
  logic [1:0]  transitions_held;
  logic [ROWS-1:0][32:0] rows;
  logic [1:0][32:0] reduced;

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7fff;
    if (value < -18'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // prefix adder, a + b + carry modulo 2^33
  function automatic logic [32:0] add(input logic [32:0] a, input logic [32:0] b, input logic carry);
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    logic [32:0] half_sum;
    logic [32:0] next_generate;
    logic [32:0] next_propagate;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
    for (int distance = 1; distance < 33; distance = distance * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = distance; i < 33; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return half_sum ^ {generate_bits[31:0], carry};
  endfunction

  // sat16(m - a - b) as m + ~a + ~b + 2
  function automatic logic [15:0] difference(input logic [15:0] m, input logic [15:0] a, input logic [15:0] b);
    logic [32:0] x;
    logic [32:0] y;
    logic [32:0] z;
    logic [32:0] sum_row;
    logic [32:0] carry_row;
    logic [32:0] total;
    x = 33'(signed'(m));
    y = ~33'(signed'(a));
    z = ~33'(signed'(b));
    sum_row = x ^ y ^ z;
    carry_row = ((x & y) | (x & z) | (y & z)) << 1;
    carry_row[0] = 1'b1;
    total = add(sum_row, carry_row, 1'b1);
    return sat16(total[17:0]);
  endfunction

  // rows of e^2 as |e|^2 = v^2 + 2 s v + s with v = e xor s
  // rows i and i + 8 of the symmetric product use disjoint columns and share one row
  function automatic logic [SQUARE_ROWS-1:0][32:0] square_rows(input logic [15:0] value);
    logic [14:0] v;
    logic sign;
    logic [SQUARE_ROWS-1:0][32:0] r;
    sign = value[15];
    v = value[14:0] ^ {15{sign}};
    r = '0;
    for (int i = 0; i < 15; i++) begin
      r[i % 8][2 * i] = v[i];
      for (int j = i + 1; j < 15; j++)
        r[i % 8][i + j + 1] = v[i] & v[j];
    end
    r[7][0] = sign;
    r[8] = sign ? 33'({v, 1'b0}) : '0;
    return r;
  endfunction

  function automatic logic [1:0][32:0] reduce(input logic [ROWS-1:0][32:0] row_in);
    logic [ROWS-1:0][32:0] r;
    logic [ROWS-1:0][32:0] n;
    int count;
    int next;
    r = row_in;
    count = ROWS;
    for (int level = 0; level < 12; level++) begin
      if (count > 2) begin
        next = 0;
        n = '0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (3 * g + 2 < count) begin
            n[next] = r[3*g] ^ r[3*g+1] ^ r[3*g+2];
            n[next+1] = ((r[3*g] & r[3*g+1]) | (r[3*g] & r[3*g+2]) | (r[3*g+1] & r[3*g+2])) << 1;
            next = next + 2;
          end
        end
        for (int j = 0; j < 2; j++) begin
          if (3 * (count / 3) + j < count) begin
            n[next] = r[3 * (count / 3) + j];
            next = next + 1;
          end
        end
        r = n;
        count = next;
      end
    end
    return {r[1], r[0]};
  endfunction

  // errors
  always_ff @(posedge clk) begin
    error_d <= difference(minuend[15:0], subtrahend[15:0], subtrahend_second[15:0]);
    error_q <= difference(minuend[31:16], subtrahend[31:16], subtrahend_second[31:16]);
    transitions_held <= transitions;
  end

  // sum of squares and penalty, carry-save
  always_comb begin
    rows[SQUARE_ROWS-1:0] = square_rows(error_d);
    rows[2*SQUARE_ROWS-1:SQUARE_ROWS] = square_rows(error_q);
    rows[ROWS-1] = 33'(penalty_table[transitions_held]);
    reduced = reduce(rows);
  end

  always_ff @(posedge clk)
    squares <= reduced;

  // cost
  logic [32:0] sum_first;
  logic [32:0] carry_first;
  logic [32:0] sum_second;
  logic [32:0] carry_second;

  always_comb begin
    sum_first = squares[0] ^ squares[1] ^ partial[0];
    carry_first = ((squares[0] & squares[1]) | (squares[0] & partial[0]) | (squares[1] & partial[0])) << 1;
    sum_second = sum_first ^ carry_first ^ partial[1];
    carry_second = ((sum_first & carry_first) | (sum_first & partial[1]) | (carry_first & partial[1])) << 1;
  end

  always_ff @(posedge clk)
    cost <= add(sum_second, carry_second, 1'b0);

endmodule
