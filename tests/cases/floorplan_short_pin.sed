# Pulls dmx0_valid of a placed DEF 0.1 um back from the notch's west edge, where
# the floorplan check must find it short of its edge
/^ *- dmx0_valid + NET/,/+ \(FIXED\|PLACED\)/s/+ \(FIXED\|PLACED\) ( 88464 /+ \1 ( 88364 /
