# One of the top's cells moved into the channel between slices 2 and 3
set west [[$top_block findInst {g_slice\[2\].u_slice}] getBBox]
foreach inst [$top_block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$west xMax] + 1000}] [expr {([$west yMin] + [$west yMax]) / 2}]
    break
  }
}
