# A buffer of no known kind or unit, placed unconnected in the final layout
set stray [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] stray_cell]
$stray setLocation 10000 10000
$stray setPlacementStatus PLACED
