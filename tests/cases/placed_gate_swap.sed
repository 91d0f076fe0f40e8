# The first two-input AND of the placed netlist becomes an OR
0,/^ AND2x2_ASAP7_75t_R /s/^ AND2x2_ASAP7_75t_R / OR2x2_ASAP7_75t_R /
