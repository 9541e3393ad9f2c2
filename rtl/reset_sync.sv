// Reset synchronizer with test-mode bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_port,
  input  logic test_mode,
  output logic rst_n
);

  logic synchronized;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_n_port),
    .d     (1'b1),
    .q     (synchronized)
  );

  // In test mode the reset comes straight from the port, so that shifting
  // through the synchronizer flops never resets the domain.
  assign rst_n = test_mode ? rst_n_port : synchronized;

endmodule
