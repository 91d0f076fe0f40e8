# Every flop and inverter of the smallest drive sized up, and the two most
# common complex gates one size up, about 2,600 um2 more cells than the
# synthesized netlist, past the frozen outline's ceiling
s/\bDFFHQNx1_ASAP7_75t_R\b/DFFHQNx3_ASAP7_75t_R/
s/\bINVx1_ASAP7_75t_R\b/INVx11_ASAP7_75t_R/
s/\bAO32x1_ASAP7_75t_R\b/AO32x2_ASAP7_75t_R/
s/\bOA332x1_ASAP7_75t_R\b/OA332x2_ASAP7_75t_R/
