# Sign-off mutant 102 of the draw at eff3127: the delay line's in_ready_history loses its reset and
# keeps shifting in_ready while rst is high
s/^      in_ready_history <= '0;$/      in_ready_history <= {in_ready_history[1:0], in_ready};/
