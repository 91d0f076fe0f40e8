# The buffer that drives one 256x128's clock leaf swapped for a BUFx2

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      }
    }
    break
  }
}
