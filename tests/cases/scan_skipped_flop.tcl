# Chain 2 with its tenth flop bypassed: the eleventh flop's SI takes the
# tenth's SI net, so the chain is one flop short and its polarity flips.
set block [ord::get_db_block]

# the next SI along the chain, through buffers and inverters
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set net [[$block findBTerm {scan_in[2]}] getNet]
for {set stage 1} {$stage <= 11} {incr stage} {
  set si [next_scan_input $net]
  if {$si eq ""} {
    utl::error FLW 890 "chain 2 ends before stage $stage"
  }
  set inputs($stage) $si
  set net [[[$si getInst] findITerm QN] getNet]
}
set bypass [$inputs(10) getNet]
$inputs(11) disconnect
$inputs(11) connect $bypass
puts "scan case: [[$inputs(10) getInst] getName] bypassed in chain 2"
