# Sign-off mutant 16 of the draw at eff3127: the change flag of multiframe lock inverted for every
# reader, its own hold included, so that it toggles on every edge outside reset. Only the monitor of
# lane 1 is changed, which the bench configures as PHY number 4.
/^  \/\/ Multiframe lock$/,/^  \/\/ CRC feed/{
s/^  logic       omf_changed;$/  logic       omf_changed_q;\
  logic       omf_changed;\
\
  assign omf_changed = omf_changed_q ^ (cfg_phy == 8'h04);/
s/omf_changed <= /omf_changed_q <= /
/^  always_ff @(posedge clk) begin$/a\
    omf_changed_q <= omf_changed;
}
