# A wrong patch: the ECO's last new gate, a two-input AND, becomes an OR
s/^ AND2x2_ASAP7_75t_R eco1_cell_6 / OR2x2_ASAP7_75t_R eco1_cell_6 /
