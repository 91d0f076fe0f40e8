# Negative case of the reset synchronizer proof: the output stage loses its asynchronous clear, so a
# reset reaches the domain only on a clock edge
s/^  always_ff @(posedge clk or negedge rst_n_in) begin$/  always_ff @(posedge clk) begin/
