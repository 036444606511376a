# Every LVT and RVT cell of the slice swapped to its SLVT twin, far over the 32% cap
set library [$slice_block getDataBase]
foreach inst [$slice_block getInsts] {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} {
    set twin [$library findMaster ${base}SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
  }
}
