# One 256x128 clocked straight from the core_clk port, off the register tree

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect [[$block findBTerm core_clk] getNet]
    break
  }
}
