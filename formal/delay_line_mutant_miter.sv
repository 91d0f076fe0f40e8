// Delay line against its copy whose in_ready_history keeps shifting during reset (sign-off
// mutant 102). Both start from one state and every core reset lasts at least MIN_RESET_CYCLES
// edges. The SRAMs are cut out of both copies: one free read data goes to both, which holds for any
// SRAM as long as both drive the same pins, and that is asserted.
module delay_line_mutant_miter
  import fps_pkg::*;
#(
  parameter int MIN_RESET_CYCLES = 21,
  parameter bit INVARIANT = 1'b1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [PAIR_W-1:0] in_data,
  input  logic [1:0]        in_oh,
  input  logic [1:0]        in_fs,
  input  logic              in_tag_valid,
  input  logic [15:0]       in_tag_seq,
  input  logic              protect_read,
  input  logic              protect_fs,
  input  logic              clear_fs,
  input  logic              load,
  input  logic              advance,
  input  logic [127:0]      ram_low_read,
  input  logic [127:0]      ram_high_read,
  input  logic [31:0]       ram_meta_read
);

  // Outputs of both
  logic              golden_in_ready;
  logic              mutant_in_ready;
  logic              golden_fs_valid;
  logic              mutant_fs_valid;
  logic [15:0]       golden_fs_seq;
  logic [15:0]       mutant_fs_seq;
  logic              golden_at_fs_now;
  logic              mutant_at_fs_now;
  logic              golden_at_fs_next;
  logic              mutant_at_fs_next;
  logic              golden_has2;
  logic              mutant_has2;
  logic              golden_has4;
  logic              mutant_has4;
  logic [8:0]        golden_occupancy;
  logic [8:0]        mutant_occupancy;
  logic              golden_u_valid;
  logic              mutant_u_valid;
  logic [PAIR_W-1:0] golden_u_data;
  logic [PAIR_W-1:0] mutant_u_data;
  logic [1:0]        golden_u_fs;
  logic [1:0]        mutant_u_fs;
  logic              golden_ev_parity_err;
  logic              mutant_ev_parity_err;

  fps_delay_line golden (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_oh        (in_oh),
    .in_fs        (in_fs),
    .in_tag_valid (in_tag_valid),
    .in_tag_seq   (in_tag_seq),
    .in_ready     (golden_in_ready),
    .protect_read (protect_read),
    .protect_fs   (protect_fs),
    .clear_fs     (clear_fs),
    .load         (load),
    .advance      (advance),
    .fs_valid     (golden_fs_valid),
    .fs_seq       (golden_fs_seq),
    .at_fs_now    (golden_at_fs_now),
    .at_fs_next   (golden_at_fs_next),
    .has2         (golden_has2),
    .has4         (golden_has4),
    .occupancy    (golden_occupancy),
    .u_valid      (golden_u_valid),
    .u_data       (golden_u_data),
    .u_fs         (golden_u_fs),
    .ev_parity_err(golden_ev_parity_err),
    .ram_low_read (ram_low_read),
    .ram_high_read(ram_high_read),
    .ram_meta_read(ram_meta_read)
  );

  fps_delay_line_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_oh        (in_oh),
    .in_fs        (in_fs),
    .in_tag_valid (in_tag_valid),
    .in_tag_seq   (in_tag_seq),
    .in_ready     (mutant_in_ready),
    .protect_read (protect_read),
    .protect_fs   (protect_fs),
    .clear_fs     (clear_fs),
    .load         (load),
    .advance      (advance),
    .fs_valid     (mutant_fs_valid),
    .fs_seq       (mutant_fs_seq),
    .at_fs_now    (mutant_at_fs_now),
    .at_fs_next   (mutant_at_fs_next),
    .has2         (mutant_has2),
    .has4         (mutant_has4),
    .occupancy    (mutant_occupancy),
    .u_valid      (mutant_u_valid),
    .u_data       (mutant_u_data),
    .u_fs         (mutant_u_fs),
    .ev_parity_err(mutant_ev_parity_err),
    .ram_low_read (ram_low_read),
    .ram_high_read(ram_high_read),
    .ram_meta_read(ram_meta_read)
  );

  // Legal reset: on from the first edge, and once on, held for MIN_RESET_CYCLES edges
  logic       started = 1'b0;
  logic [4:0] reset_age = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst)
      reset_age <= '0;
    else if (reset_age != 5'd31)
      reset_age <= reset_age + 5'd1;
  end

  always_comb begin
    if (!started || (reset_age != '0 && reset_age < 5'(MIN_RESET_CYCLES)))
      legal_reset: assume (rst);
  end

  // One state at power-up, the registers that the mutation touches included
  logic same_state;
  logic same_history;
  logic same_pending;

  assign same_state =
      (golden.write_slot == mutant.write_slot)
    & (golden.gather_low_valid == mutant.gather_low_valid)
    & (golden.gather_high_valid == mutant.gather_high_valid)
    & (golden.extra_valid == mutant.extra_valid)
    & (golden.extra == mutant.extra)
    & (golden.gather_low == mutant.gather_low)
    & (golden.gather_high == mutant.gather_high)
    & (golden.ram_ce == mutant.ram_ce)
    & (golden.ram_we == mutant.ram_we)
    & (golden.ram_addr == mutant.ram_addr)
    & (golden.ram_wdata_low == mutant.ram_wdata_low)
    & (golden.ram_wdata_high == mutant.ram_wdata_high)
    & (golden.ram_wdata_meta == mutant.ram_wdata_meta)
    & (golden.wp == mutant.wp)
    & (golden.fs_valid == mutant.fs_valid)
    & (golden.fs_overwritten == mutant.fs_overwritten)
    & (golden.fs_addr == mutant.fs_addr)
    & (golden.fs_plus2 == mutant.fs_plus2)
    & (golden.fs_plus4 == mutant.fs_plus4)
    & (golden.fs_seq == mutant.fs_seq)
    & (golden.parked == mutant.parked)
    & (golden.room_q == mutant.room_q)
    & (golden.unlimited_q == mutant.unlimited_q)
    & (golden.fetched_q == mutant.fetched_q)
    & (golden.in_ready == mutant.in_ready)
    & (golden.read_in_ram == mutant.read_in_ram)
    & (golden.read_out == mutant.read_out)
    & (golden.capture_valid == mutant.capture_valid)
    & (golden.capture == mutant.capture)
    & (golden.fp == mutant.fp)
    & (golden.buffer_count == mutant.buffer_count)
    & (golden.buffer == mutant.buffer)
    & (golden.carry == mutant.carry)
    & (golden.skip == mutant.skip)
    & (golden.rp == mutant.rp)
    & (golden.rp_plus2 == mutant.rp_plus2)
    & (golden.rp_plus4 == mutant.rp_plus4)
    & (golden.unpack_first == mutant.unpack_first)
    & (golden.unpack_second == mutant.unpack_second)
    & (golden.u_valid == mutant.u_valid)
    & (golden.ev_parity_err == mutant.ev_parity_err)
    & (golden.has2 == mutant.has2)
    & (golden.has4 == mutant.has4)
    & (golden.at_fs_now == mutant.at_fs_now)
    & (golden.at_fs_next == mutant.at_fs_next)
    & (golden.occupancy == mutant.occupancy);

  assign same_history = golden.in_ready_history == mutant.in_ready_history;
  assign same_pending = golden.pending_entries_q == mutant.pending_entries_q;

  always_comb begin
    if (!started)
      power_up: assume (same_state && same_history && same_pending);
  end

  // The claim: every output agrees in every cycle
  logic same_outputs;

  assign same_outputs =
      (golden_in_ready == mutant_in_ready)
    & (golden_fs_valid == mutant_fs_valid)
    & (golden_fs_seq == mutant_fs_seq)
    & (golden_at_fs_now == mutant_at_fs_now)
    & (golden_at_fs_next == mutant_at_fs_next)
    & (golden_has2 == mutant_has2)
    & (golden_has4 == mutant_has4)
    & (golden_occupancy == mutant_occupancy)
    & (golden_u_valid == mutant_u_valid)
    & (golden_u_data == mutant_u_data)
    & (golden_u_fs == mutant_u_fs)
    & (golden_ev_parity_err == mutant_ev_parity_err);

  always_comb begin
    outputs_agree: assert (same_outputs);
    if (started)
      ram_pins_agree: assert (golden.ram_ce == mutant.ram_ce && golden.ram_we == mutant.ram_we
                              && golden.ram_addr == mutant.ram_addr
                              && golden.ram_wdata_low == mutant.ram_wdata_low
                              && golden.ram_wdata_high == mutant.ram_wdata_high
                              && golden.ram_wdata_meta == mutant.ram_wdata_meta);
  end

  // Invariant for the induction. Every register but the two that the mutation touches agrees, and
  // so do the SRAM pins. After k edges of a reset the golden history is clear and the mutant's has
  // shifted in k - 1 zeros behind the value of in_ready before the reset, so both agree again from
  // the fourth edge on, and the pending count, taken from the history, from the fifth.
  always_comb begin
    if (INVARIANT && started) begin
      registers_agree: assert (same_state);
      if (reset_age == '0 || reset_age >= 5'd4)
        history_agrees: assert (same_history);
      if (reset_age == '0 || reset_age == 5'd1 || reset_age >= 5'd5)
        pending_agrees: assert (same_pending);
      if (reset_age >= 5'd1) begin
        ready_low_in_reset: assert (!golden.in_ready && golden.in_ready_history == '0);
        gather_empty_in_reset: assert (!golden.gather_low_valid && !golden.gather_high_valid && !golden.extra_valid);
      end
      if (reset_age >= 5'd2)
        mutant_history_0: assert (!mutant.in_ready_history[0]);
      if (reset_age >= 5'd3)
        mutant_history_1: assert (!mutant.in_ready_history[1]);
    end
  end

endmodule
