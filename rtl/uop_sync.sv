module uop_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // the test access port's synchronisers reset asynchronously, so they are
  // defined while tck is stopped
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end

  assign q = stage2;

endmodule
