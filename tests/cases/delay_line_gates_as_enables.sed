# Delay line for the proof of mutant 102: each clock gate gives way to its load enable on the
# register, which is what the gate does with scan_en low, so that the proof keeps one clock
/^  input  logic              scan_en,$/d
/^  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer$/,/^  end$/d
/^  fps_clock_gate u_[a-z]*_clock_gate ($/,/^  );$/d
s/^  always_ff @(posedge buffer_clk\[\([0-2]\)\]) begin$/  always_ff @(posedge clk) if (buffer_load[\1]) begin/
s/^  always_ff @(posedge fs_clk) begin$/  always_ff @(posedge clk) if (rst | fs_take) begin/
s/^  always_ff @(posedge carry_clk) begin$/  always_ff @(posedge clk) if (carry_take) begin/
s/^  always_ff @(posedge rp_clk) begin$/  always_ff @(posedge clk) if (rst | restart | move) begin/
s/^  always_ff @(posedge unpack_clk) begin$/  always_ff @(posedge clk) if (move) begin/
