# Delay line against the copy that formal.mk makes of it with the mutation of sign-off mutant 100 (102 at release 1.0)
# (proof), and against one with its write pointer unreset, whose outputs must differ (negative)
[tasks]
proof
negative

[options]
proof: mode prove
proof: depth 2
negative: mode bmc
negative: depth 30

[engines]
smtbmc yices

[script]
proof: read_slang --top delay_line_mutant_miter fps_pkg.sv fps_delay_line.sv fps_delay_line_mutant.sv delay_line_mutant_miter.sv
negative: read_slang -G INVARIANT=0 --top delay_line_mutant_miter fps_pkg.sv fps_delay_line.sv fps_delay_line_mutant.sv delay_line_mutant_miter.sv
prep -top delay_line_mutant_miter

[files]
fps_pkg.sv ../rtl/fps_pkg.sv
fps_delay_line.sv ../build/formal/delay_line_mutant/fps_delay_line.sv
proof: fps_delay_line_mutant.sv ../build/formal/delay_line_mutant/fps_delay_line_mutant.sv
negative: fps_delay_line_mutant.sv ../build/formal/delay_line_mutant/fps_delay_line_wp_unreset.sv
delay_line_mutant_miter.sv
