# Before global routing: layer capacities and clock layers

# With the platform's 25% reduction on every layer, global routing overflowed
# vertically in the channel between bank 3 and the tag SRAM (841 edges after 20
# rounds). Over the SRAMs M5 carries only feedthrough wires, with no pin access
# below it, so the router gets 90% of M5 and 80% of M3, where the channel's
# vertical nets run.
# M2 gets 55%. At 75% the second layout's guides filled M2 between the cells'
# M1 pins, and detailed routing began with 19,276 violations, 12,000 of them on
# M2 (end-of-line keep-out, shorts, spacing), and took 3 h at 8 threads.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25

# Clock nets may use M2 and M3 too. Kept to M4 and up, a clock net had only M5
# for its vertical runs in the channels, and some branches went round the SRAM
# row: the latest register arrival at FF rose from 264 to 521 ps.
set_routing_layers -clock M2-M6
set_routing_layers -signal M2-M6

# Clock nets route without the tree builder's double-spacing rule. With it, the
# first round of detailed routing took about 40 minutes at 5 threads against 24
# without (seventh layout, same global route), and the gate subtrees' root nets,
# up to 90 um long through the densest rows, were among the last violations.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
