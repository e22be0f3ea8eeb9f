module mod_clock (
  input  logic clk,
  input  logic rst_n,
  output logic mod_clk0,
  output logic mod_clk1,
  output logic mod_capture,
  output logic mod_integrate
);

  import foggia_pkg::*;

  logic [2:0] divider;
  logic       divider_wrap;
  logic       modulator_clock;

  assign divider_wrap = divider == 3'(MOD_DIVIDE - 1);

  // the clock resets high because the divider rests at 0, so the first
  // cycle after the release is already the first high cycle of rise 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= '0;
      modulator_clock <= 1'b1;
    end else begin
      divider <= divider_wrap ? 3'd0 : divider + 3'd1;
      modulator_clock <= divider_wrap || divider == 3'd0;
    end
  end

  assign mod_clk0 = modulator_clock;
  assign mod_clk1 = modulator_clock;

  // bit taken at the fourth edge after the rise, integrated at the fifth
  assign mod_capture = divider == 3'd3;
  assign mod_integrate = divider_wrap;

endmodule
