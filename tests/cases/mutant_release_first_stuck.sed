# Sign-off mutant 14 of the draw at eff3127: the first stage of the reset synchronizer stuck at 1, so
# the second stage releases on the first edge after the port
s/^      release_second <= release_first;$/      release_second <= 1'b1;/
