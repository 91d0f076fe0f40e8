// Lag in core cycles from a delay line's advance to the demux port, bound into the top level
module read_latency_probe #(
  parameter int DEPTH = 8
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [3:0] advance,
  input logic       dmx0_valid
);
  logic   history [1:DEPTH];
  longint mismatches [1:DEPTH];
  longint compared = 0;
  bit     started = 1'b0;
  int     limit = 6;
  longint window = 10000;
  int     lag;

  initial begin
    for (int k = 1; k <= DEPTH; k++) begin
      history[k] = 1'b0;
      mismatches[k] = 0;
    end
    void'($value$plusargs("latency_max=%d", limit));
    void'($value$plusargs("latency_cycles=%d", window));
  end

  // The workload run keeps all four lanes in service until its resets, so over the cycles from the
  // first output dmx0_valid follows lane 0's advance
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      started <= 1'b0;
    end else begin
      if (dmx0_valid === 1'b1)
        started <= 1'b1;
      if (started && compared < window) begin
        compared <= compared + 1;
        for (int k = 1; k <= DEPTH; k++)
          if (history[k] !== dmx0_valid)
            mismatches[k] <= mismatches[k] + 1;
      end
    end
    history[1] <= advance[0];
    for (int k = 2; k <= DEPTH; k++)
      history[k] <= history[k - 1];
  end

  final begin
    lag = 0;
    for (int k = DEPTH; k >= 1; k--) begin
      $display("advance %0d cycles before: %0d of %0d cycles differ", k, mismatches[k], compared);
      if (mismatches[k] == 0 && compared > 0)
        lag = k;
    end

    // The demux takes the port register on the next edge, which the specification counts as the
    // third cycle after the unpack and output registers
    if (lag == 0)
      $display("LATENCY FAIL no fixed lag from lane 0's advance to dmx0_valid");
    else if (lag + 1 > limit)
      $display("LATENCY FAIL %0d core cycles to the demux, more than %0d", lag + 1, limit);
    else
      $display("LATENCY PASS %0d core cycles to the demux (%0d to the port register), at most %0d", lag + 1, lag,
               limit);
  end
endmodule

bind tuff_fps read_latency_probe u_read_latency_probe (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .advance    (al_advance),
  .dmx0_valid (dmx0_valid)
);
