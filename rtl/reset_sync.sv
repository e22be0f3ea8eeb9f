module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // synchronous assertion keeps every register that feeds an SRAM pin
  // stable up to a clean edge
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage1 <= rst_n;
      stage2 <= stage1;
    end
  end

  // in test mode the pad drives the reset tree directly, so that scan shift
  // through the synchronizer stages never resets the chains
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
