# Shift-mode setup and hold repair, shared by the stages from the clock tree on

# Scan enable on the scan flops' own pins
# The shift constraints hold scan_en at 1 on its port, and so the test
# enable of every clock gate. The gate's Liberty gives its rising edge only
# in an arc without a condition, beside a falling arc conditioned on
# "ENA + !ENA * SE". A timer that drops such a default arc once the other
# condition holds (OpenROAD's does) passes no rising edge to the 6,624
# registers behind the gates. The flow holds the scan flops' SE pins instead
# and leaves the gates' test enable free. The gates' own checks on it are
# left out, since scan_en stays at 1 through the whole shift and sign-off
# holds it there by the port.
proc shift_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
  set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

# Hold repair to a margin
# With a margin of zero or more, the router also pads ends that already
# meet it, 1,942 cells on the release route stage's extraction for one end
# 0.14 ps short of 5 ps. The margin is put on the clocks' hold uncertainty
# instead, and the repair keeps a margin just under zero, so that only the
# ends short of the margin are repaired. Both constraint sets give every
# clock 8 ps of hold uncertainty.
set hold_uncertainty 8

proc repair_hold {margin} {
  global hold_uncertainty
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin + 0.01}] [all_clocks]
  repair_timing -hold -hold_margin -0.01
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}

# Hold slack and cell count, one report line each
proc report_hold {report title} {
  puts $report [format "%-48s %9.1f ps" "WNS hold, $title" [sta::worst_slack -min]]
  puts $report [format "%-48s %9.1f ps" "TNS hold, $title" [sta::total_negative_slack -min]]
  puts $report [format "%-48s %9d" "placed cells, $title" [count_cells]]
  flush $report
}
