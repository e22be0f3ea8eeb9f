module sample_timer (
  input  logic        clk,
  input  logic        rst_n,
  output logic [10:0] sample_count,
  output logic        strobe,
  output logic [7:0]  strobe_number,
  output logic [2:0]  comb_step
);

  import foggia_pkg::*;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      strobe <= 1'b0;
      strobe_number <= '0;
      comb_step <= '0;
    end else begin
      sample_count <= strobe ? 11'd0 : sample_count + 11'd1;
      strobe <= sample_count == 11'(SAMPLE_CYCLES - 2);
      if (strobe)
        strobe_number <= strobe_number + 8'd1;

      // decimator comb steps in cycles 0, 1 and 2 after each strobe
      comb_step <= {comb_step[1:0], strobe};
    end
  end

endmodule
