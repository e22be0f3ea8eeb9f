module sinc3 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        mod_bit,
  input  logic        capture,
  input  logic        integrate,
  input  logic [2:0]  comb_step,
  output logic [15:0] current
);

  import foggia_pkg::*;

  localparam logic [14:0] MIDSCALE = 15'd15625;

  logic              sample;
  logic [CIC_W-1:0]  integ1;
  logic [CIC_W-1:0]  integ2;
  logic [CIC_W-1:0]  integ3;
  logic [CIC_W-1:0]  previous_integ3;
  logic [CIC_W-1:0]  previous_comb1;
  logic [CIC_W-1:0]  previous_comb2;
  logic [CIC_W-1:0]  comb;
  logic [CIC_W-1:0]  minuend;
  logic [CIC_W-1:0]  subtrahend;
  logic [CIC_W-1:0]  difference;

  // modulator bit, a multicycle path from the pad
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample <= 1'b0;
    else if (capture)
      sample <= mod_bit;
  end

  // clock gates, one per load condition
  logic integrate_clk;
  logic comb_clk;
  logic first_difference_clk;
  logic output_clk;

  clock_gate u_integrate_gate (
    .clk(clk),
    .enable(integrate),
    .test_enable(test_enable),
    .gated_clk(integrate_clk)
  );

  clock_gate u_comb_gate (
    .clk(clk),
    .enable(comb_step[0] || comb_step[1]),
    .test_enable(test_enable),
    .gated_clk(comb_clk)
  );

  clock_gate u_first_difference_gate (
    .clk(clk),
    .enable(comb_step[1]),
    .test_enable(test_enable),
    .gated_clk(first_difference_clk)
  );

  clock_gate u_output_gate (
    .clk(clk),
    .enable(comb_step[2]),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  // integrator cascade, each stage adds the updated value of the one before
  always_ff @(posedge integrate_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ1 <= '0;
      integ2 <= '0;
      integ3 <= '0;
    end else begin
      integ1 <= integ1 + CIC_W'(sample);
      integ2 <= integ2 + integ1 + CIC_W'(sample);
      integ3 <= integ3 + integ2 + integ1 + CIC_W'(sample);
    end
  end

  // comb, one shared subtractor over three cycles
  assign minuend = comb_step[0] ? integ3 : comb;

  always_comb begin
    subtrahend = previous_comb2;
    if (comb_step[0])
      subtrahend = previous_integ3;
    else if (comb_step[1])
      subtrahend = previous_comb1;
  end

  assign difference = minuend - subtrahend;

  always_ff @(posedge comb_clk) begin
    comb <= difference;
  end

  // the integrators hold from the strobe until cycle 4, so the copy taken
  // again in cycle 1 is the same value
  always_ff @(posedge comb_clk or negedge rst_n) begin
    if (!rst_n)
      previous_integ3 <= '0;
    else
      previous_integ3 <= integ3;
  end

  always_ff @(posedge first_difference_clk or negedge rst_n) begin
    if (!rst_n)
      previous_comb1 <= '0;
    else
      previous_comb1 <= comb;
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_comb2 <= '0;
      current <= '0;
    end else begin
      previous_comb2 <= comb;
      // 32,000,000 is 15625 * 2^11, so the offset is taken after the shift
      current <= 16'(difference[CIC_W-1:11]) - 16'(MIDSCALE);
    end
  end

endmodule
