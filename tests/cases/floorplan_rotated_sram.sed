# Turns the first 256x128 SRAM of a placed DEF by 90 degrees (DEF orientation W), which the
# floorplan check must refuse (its M4 rails would no longer cross the M5 straps)
0,/fakeram_256x128 + \(FIXED\|PLACED\) ( \([0-9-]*\) \([0-9-]*\) ) [A-Z0-9]* ;/s//fakeram_256x128 + \1 ( \2 \3 ) W ;/
