module capture_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [9:0]  address;
  logic [31:0] write_data;
  logic [31:0] macro_data;

  // pin registers have no asynchronous reset, so a reset edge can never
  // move an address or data pin while a write is being captured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= req;
      write_enable <= req && we;
      read_enable <= req && !we;
    end
  end

  always_ff @(posedge clk) begin
    if (req)
      address <= addr;
    if (req && we)
      write_data <= wdata;
  end

  // output register straight at the macro pins
  always_ff @(posedge clk) begin
    rdata <= macro_data;
  end

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

endmodule
