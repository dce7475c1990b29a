module uop_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  // the raw reset feeds only this chain, so assertion is also taken
  // synchronously, two edges late; every flop here has a synchronous reset
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
