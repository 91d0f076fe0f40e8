# Every flop and inverter of the smallest drive three sizes up, about 1,500 um2
# more cells than the synthesized netlist, past the frozen outline's ceiling
s/\bDFFHQNx1_ASAP7_75t_R\b/DFFHQNx3_ASAP7_75t_R/
s/\bINVx1_ASAP7_75t_R\b/INVx6_ASAP7_75t_R/
