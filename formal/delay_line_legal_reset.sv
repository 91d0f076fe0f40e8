// Delay line behind a core reset that is never shorter than the minimum (interface
// specification, Resets): any request holds rst for at least MIN_RESET_CYCLES edges
module delay_line_legal_reset
  import fps_pkg::*;
#(
  parameter int MIN_RESET_CYCLES = 21
) (
  input  logic              clk,
  input  logic              rst_request,
  input  logic              in_valid,
  input  logic [PAIR_W-1:0] in_data,
  input  logic [1:0]        in_oh,
  input  logic [1:0]        in_fs,
  input  logic              in_tag_valid,
  input  logic [15:0]       in_tag_seq,
  output logic              in_ready,
  input  logic              protect_read,
  input  logic              protect_fs,
  input  logic              clear_fs,
  input  logic              load,
  input  logic              advance,
  output logic              fs_valid,
  output logic [15:0]       fs_seq,
  output logic              at_fs_now,
  output logic              at_fs_next,
  output logic              has2,
  output logic              has4,
  output logic [8:0]        occupancy,
  output logic              u_valid,
  output logic [PAIR_W-1:0] u_data,
  output logic [1:0]        u_fs,
  output logic              ev_parity_err
);

  logic [$clog2(MIN_RESET_CYCLES)-1:0] hold;
  logic rst;

  always_ff @(posedge clk) begin
    if (rst_request)
      hold <= $bits(hold)'(MIN_RESET_CYCLES - 1);
    else if (hold != '0)
      hold <= hold - 1'b1;
  end

  assign rst = rst_request | (hold != '0);

  fps_delay_line u_delay_line (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_oh        (in_oh),
    .in_fs        (in_fs),
    .in_tag_valid (in_tag_valid),
    .in_tag_seq   (in_tag_seq),
    .in_ready     (in_ready),
    .protect_read (protect_read),
    .protect_fs   (protect_fs),
    .clear_fs     (clear_fs),
    .load         (load),
    .advance      (advance),
    .fs_valid     (fs_valid),
    .fs_seq       (fs_seq),
    .at_fs_now    (at_fs_now),
    .at_fs_next   (at_fs_next),
    .has2         (has2),
    .has4         (has4),
    .occupancy    (occupancy),
    .u_valid      (u_valid),
    .u_data       (u_data),
    .u_fs         (u_fs),
    .ev_parity_err(ev_parity_err)
  );

endmodule
