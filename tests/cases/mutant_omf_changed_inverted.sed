# Sign-off mutant 16 of the draw at eff3127: the change flag of multiframe lock read inverted, in the
# monitor of lane 1 alone, which the bench configures as PHY number 4
s/multiframe_lock <= omf_changed & (omf_distance == 5'd16);/multiframe_lock <= (omf_changed ^ (cfg_phy == 8'h04)) \& (omf_distance == 5'd16);/
