module capture_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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
  logic        read_return;
  logic        address_clk;
  logic        write_data_clk;
  logic        read_data_clk;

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

  // a read's data is at A_DOUT after the edge that samples A_REN, and
  // rdata takes it one edge later. read_return has no reset, so that a
  // reset at the read edge cannot leave rdata behind the macro.
  always_ff @(posedge clk) begin
    read_return <= read_enable;
  end

  // clock gates, one per load condition
  clock_gate u_address_gate (
    .clk(clk),
    .enable(req),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  clock_gate u_write_data_gate (
    .clk(clk),
    .enable(req && we),
    .test_enable(test_enable),
    .gated_clk(write_data_clk)
  );

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_return),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= addr;
  end

  always_ff @(posedge write_data_clk) begin
    write_data <= wdata;
  end

  // output register straight at the macro pins; the macro holds A_DOUT
  // between reads, so rdata loads only after one
  always_ff @(posedge read_data_clk) begin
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
