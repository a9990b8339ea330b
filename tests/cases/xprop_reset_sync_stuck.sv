// Reset synchronizer whose output never asserts, so that no register of its domain is reset.
module ttu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  assign rst_n_out = 1'b1;

endmodule
