// Reset synchronizer behind a port reset that releases one clock edge later
module rst_sync_late_release (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      released <= 1'b0;
    else
      released <= 1'b1;
  end

  fps_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in & released),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

endmodule
