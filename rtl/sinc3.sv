module sinc3 (
  input  logic        clk,
  input  logic        rst_n,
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

  // integrator cascade, each stage adds the updated value of the one before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ1 <= '0;
      integ2 <= '0;
      integ3 <= '0;
    end else if (integrate) begin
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

  always_ff @(posedge clk) begin
    if (comb_step[0] || comb_step[1])
      comb <= difference;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_integ3 <= '0;
      previous_comb1 <= '0;
      previous_comb2 <= '0;
      current <= '0;
    end else begin
      if (comb_step[0])
        previous_integ3 <= integ3;
      if (comb_step[1])
        previous_comb1 <= comb;
      if (comb_step[2]) begin
        previous_comb2 <= comb;
        // 32,000,000 is 15625 * 2^11, so the offset is taken after the shift
        current <= 16'(difference[CIC_W-1:11]) - 16'(MIDSCALE);
      end
    end
  end

endmodule
