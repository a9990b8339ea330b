// Reset synchronizer that passes both edges and is bypassed in test mode.
module ttu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both edges go through the flops, with no asynchronous clear, so that
  // the synchronous resets behind them never change inside a setup window.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = scan_mode | stage2;

endmodule
