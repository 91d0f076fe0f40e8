# Parasitics of the hand-off netlist, read back from the hand-off SPEF

set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set netlist $handoff/tuff_fps.v
set spef [expr {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""
                ? $::env(HANDOFF_SPEF) : "$handoff/tuff_fps.spef"}]
file mkdir $check_dir

# The extraction rules are the same at every corner, so the slow cell views serve.
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $netlist
link_design tuff_fps
read_spef $spef

# Drivers without parasitics
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "unparsed annotation report:\n$text"
}

# An output that nothing loads (the inverted carry of a full adder, say) is
# listed as a driver, but its net has no wire to extract. Nets of the tie
# cells hold a constant, and need no parasitics either.
set open_pins 0
set unloaded 0
set passed {}
set constants 0
set nets {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unparsed line in the annotation report: $line"
  }
  # An output pin on no net comes back as an object without a name
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [catch {get_full_name $net}]} {
    incr open_pins
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    incr unloaded
    lappend passed "[get_full_name $net] (no load, driven by $name)"
    continue
  }
  set cell [expr {[string first / $name] > 0 ? [get_property [get_cells -of_objects $pin] ref_name] : ""}]
  if {[string match TIE* $cell]} {
    incr constants
    lappend passed "[get_full_name $net] (constant from $cell)"
    continue
  }
  lappend nets [get_full_name $net]
}

set report_file $check_dir/parasitics.rpt
set report [open $report_file w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}
say "Parasitics of $netlist from $spef"
say [format "%d nets in the netlist, %d drivers reported without parasitics, %d partly annotated" \
       [llength [get_nets *]] $unannotated $partial]
say [format "%d of them drive no net, %d a net without loads and %d a constant" $open_pins $unloaded $constants]
set ok [expr {[llength $nets] == 0 && $partial == 0}]
say [format "%s  %-24s %d signal nets without parasitics, %d partly annotated%s" \
       [expr {$ok ? "PASS" : "FAIL"}] parasitics [llength $nets] $partial \
       [expr {[llength $nets] ? ": [join [lrange $nets 0 9] {, }]" : ""}]]
say [expr {$ok ? "PARASITICS CHECK PASS" : "PARASITICS CHECK FAIL"}]
puts $report ""
foreach net $nets {
  puts $report "without parasitics: $net"
}
foreach net $passed {
  puts $report "passed without parasitics: $net"
}
close $report
exit [expr {$ok ? 0 : 1}]
