First sign-off run of the top
=============================

The top's detailed routing did not converge (``acu_top_route.rst``), so this run judges a layout that is known
to be dirty: the global route of the current RTL, three rounds of the detailed router (26,899 violations left),
fill, the flow's final report and the GDS merged with the slice's ``eco`` GDS. It shows every class of miss that
the top has besides routing, on parasitics that include detours and shorts. ``signoff run signoff/acu_top.toml
-j 8 --record`` was started on every group, both modes and all three corners, with the tools' time-outs tripled
(``patience = 3``). It was stopped after 60 minutes, with 86 of the 349 windows of the DRC deck done, so that the
slice's run could end before this landing; it wrote no verdict and no record. Slacks of paths that touch the SRAMs or the slice views rest on the SRAMs' typical-only
models and are estimates.

========================== ==========================================================================
Check                      Result of the run until it was stopped
========================== ==========================================================================
lock, size, design         pass
placement, grid, corners   pass
bench, coverage            pass (16 of 16 runs; 99.3% of lines, 99.0% of branches)
antenna                    not applicable (the kit has no antenna rules)
slack                      fail, 29 of 36 items
electrical                 fail, 7 of 13 items (slew in every mode and corner)
lvs                        fail, 6 of 7 items (shorts)
parasitics                 fail, 0 of 3 items
macros                     fail, 6 of 7 items (the slice's LEF)
not finished               drc, ir, power, clocks, routing, gatesim, equiv, rtl, structure, crossings,
                           sdc, constrained, exceptions, mutants, levels, record
========================== ==========================================================================

The top's IR drop, and with it the own IR share check of both levels, has no figure from this layout.

What failed, and why
--------------------

**slack.** Setup at SS misses by 281.2 ps on 1,592 of 37,252 endpoints (TNS -121.1 ns), at TT by 41.0 ps on 12;
FF meets. The global route read -7.2 ps on the same placement. The worst path is a request hop into slice 4::

    setup/func/SS: -0.28123 ns (at least 0), g_slice[4].g_station[2].u_station.read_q[0]$_SDFFE_PN1P_/QN to
    g_slice[4].u_slice/req_data[85]; 1592 of 37252 endpoints miss, by 121.1 ns in all

Its station register drives 28.7 fF with 357 ps of slew, and the path ends at the slice pin through a 31.7 fF
wire buffer, in the congested columns over slices 4 and 5 where the router left most of its violations. Hold in
functional mode meets at every corner. In shift mode six scan inputs miss hold by up to 79.5 ps at SS
(``scan_in[3]`` to a station slot's scan input) and ``scan_out[4]`` misses output hold by 9.8 ps at FF.

**electrical.** 973 pins over the 320 ps slew limit at SS, the worst 516.7 ps at ``place35030/A``, on the same
detoured wires.

**lvs.** 794 shorts, the detailed router's unrepaired violations.

**parasitics.** 94 of 85,970 nets have no or only partial parasitics, among them the outputs of the clock gates'
column copies (``u_collector.g_input[5].u_gate.u_cell_column5``). Those nets have the same name as the gate copy
that drives them, which the trunk script gave both; the flat timing check's SPEF reader failed on the same clash
(below). The trunk and balance scripts now name their nets with an ``_out`` suffix; that takes effect at the
top's next clock tree. The others were not read one by one.

**macros.** The slice's LEF differs from the one the top was placed with in the implant-layer obstructions only
(their west edge at 0.103 um against 0.067 um); the pins are the same. The top was floorplanned on the views of
an earlier slice layout and has to be placed again on the current ones.

Own checks on the same layout
-----------------------------

- ``make checks-vt``: SLVT 10.8% of the slice's cells, 3.6% of the top's own, 9.4% of the whole (limit 32%).
- ``make checks-outline``: channels 6.8 um wide with no cells; the slice's utilization of 59.7% fails the
  53% +- 3 point target (pending row ``slice_utilization``).
- ``make checks-flat-func-slow``: stopped, because reading the top's SPEF printed 9,537 warning lines (nodes of
  the trunk nets that the reader took for pins of the like-named instances). The other three flat runs were not
  started. Flat timing across the hierarchy therefore has no result yet.
- ``make scan-top`` on the top's final netlist, with the slice's ``eco`` netlist in each slice: SCAN PASS, 40
  chains (the top's own seven of 1,870 to 1,871 flops on ``clk`` and one of 233 on ``mgmt_clk``, and the four
  chains of each slice). ``make scan-slice`` on the ``eco`` netlist: SCAN PASS, 4 chains.

Full run on the same layout
---------------------------

``signoff run signoff/acu_top.toml -j 6`` then ran on the same layout to its end (3 h 40 min, beside the next
placement and routing of the top), without ``--record``. The functional SDC's scan-port lines were changed while
it ran (the scan ports got the shift mode's delays); its timing checks read the changed file, so the
functional hold items also show the scan-input misses. Its verdict::

    SIGNOFF FAIL acu_top (not signed off): 11 passed; failed: gatesim, equiv, rtl, structure, crossings,
    routing, power, ir, drc, slack, clocks, sdc, constrained, exceptions, record; open: macros, lvs,
    parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

========================== ==========================================================================
Check                      Result
========================== ==========================================================================
lock, size, design         pass
placement, grid, corners   pass
bench, coverage, mutants   pass (mutants 27 of 30 and 18 of 20 in control logic)
levels, goals              pass (4 requests a cycle, 10 cycles of latency)
slack                      fail, 24 of 36 items: setup -281.2 ps at SS and -41.0 ps at TT as before; the
                           scan inputs' hold (-79.5 ps at SS) and ``scan_out[4]``'s output hold (-9.8 ps
                           at FF) in both modes
electrical                 open, 7 of 13 items (slew, as before)
lvs, parasitics, macros    open, as before (794 shorts, 94 nets, the stale slice LEF)
drc                        fail, 3 of 22 items: 19 rules broken (spacing, width and bend rules on M3 to
                           M7, most at x = 670 to 680 um in the strip); the deck ran on 349 of 1,744
                           windows
routing                    fail, 4 of 39 items: 35 router rules (end-of-line keep-outs on M2 to M4, cut
                           spacing and cut shorts on V2 to V6)
rtl, structure, crossings, error: Yosys refused the final netlist, in which a trunk net and its buffer are
equiv, power, ir, gatesim  both named ``clk_column0``
sdc, exceptions, clocks,   error: the timing audit timed out after 180 minutes, with 18,473 of the 19,805
constrained                ports visited
record                     error: no row for the top in ``runs/signoff.csv`` (run without ``--record``)
========================== ==========================================================================

So every class of miss on this layout is known. The DRC and routing misses are the router's unrepaired
violations and sit where it did not converge. The name clash is fixed in the trunk scripts, and the next route
has no net named like an instance (an odb query on its global route found none). The audit was 93% through when
it timed out, with the run's other tools and the next route's router sharing the machine; the top's ``patience``
is 5 since. The setup misses are the request hops through the congested columns, 1,370 of them from a port
station's bus register into a slice station's slot, as the run's slack table shows::

    1370  -229.5 ps  g_port[*].u_port_station.bus_data[*] -> g_slice[*].g_station[*].u_station.g_slot[*].slot_q[*]
      29  -244.0 ps  g_slice[*].g_station[*].u_station.read_q[*] -> g_slice[*].u_slice/req_data[*]
      20  -281.2 ps  g_slice[*].g_station[*].u_station.read_q[*] -> g_slice[*].u_slice/req_data[*]
       2    -1.6 ps  dp6_rd_in[*] -> g_slice[*].u_slice/dp_rd_in[*]

The last line is a read-return input into a slice, which misses by up to 1.6 ps at SS on six pins in all. These
paths enter from the south edge through the band, away from the congested strip, so the read-return inputs have
almost no margin at the slice, and the next route has to be checked for them.

Routed top with the 166-row strip
---------------------------------

The top's detailed route converged on the taller strip (``acu_top_route.rst``), and the project's own checks ran
on its final database, netlist and SPEF with the slice's ``eco`` layout in each slice.

**Flat timing** (``make checks-flat``, four sessions, one a mode and corner, both levels' final netlists and
SPEFs, every feedthrough register path in all eight slices reported). It ran to the end in every session and
fails in each:

============== ============================== ============================ ===================================
Mode, corner   Setup                          Hold                         Feedthrough registers
============== ============================== ============================ ===================================
func, slow     -178.0 ps, TNS -53,045.2 ps    -66.6 ps, TNS -371.2 ps      bus-in setup -13.2 to -35.6 ps in
                                                                           every slice
func, fast     +202.8 ps                      -27.8 ps, TNS -792.3 ps      bus-in hold -1.0 to -10.0 ps in
                                                                           seven slices
shift, slow    +815.4 ps                      -21.6 ps, TNS -31.2 ps       met
shift, fast    +909.8 ps                      -7.9 ps, TNS -72.3 ps        read-return bus-in hold -3.5 to
                                                                           -7.9 ps in slices 0 to 3
============== ============================== ============================ ===================================

The worst setup path crosses into slice 4: a slice station's ``out_valid`` through the arbiter's OAI21x1, which
drives 20.8 fF with 326 ps of slew, into ``req_data[80]``, and inside the slice through two HB4xp67 hold cells
(210.1 and 85.8 ps) that the slice's own hold repair put on that input::

    -178.0   slack (VIOLATED)
    g_slice[4].g_station[2].u_station.out_valid$_SDFF_PN0_ -> g_slice[4].u_slice/u_req_stage.data_s4[80]$_DFF_P_

So the slice's request inputs carry hold delay for a budget that the top does not need, and the arbiter's output
cell is too weak for the wire into the slice. The worst hold paths leave a slice (``u_update_engine`` to the
top's ``u_link`` registers) and enter it on the feedthrough inputs. The slice's port budgets have to be set again
from these flat figures, which is the specification's rebudgeting step, not yet done.

**Other own checks.** ``make scan-top`` on the final netlist: SCAN PASS, 40 chains (the top's own seven of
``clk`` and one of 233 flops on ``mgmt_clk``, and the four of each slice). ``make checks-vt``: SLVT 10.8% of the
slice's cells, 2.4% of the top's own, 9.1% of the whole (limit 32%). ``make checks-outline``: channels 6.8 um
with no cells; the slice's utilization of 59.7% still fails its target (pending row ``slice_utilization``).

**Sign-off command on the converged route.** ``signoff run signoff/acu_top.toml -j 8 --only
slack,electrical,parasitics,macros,placement,grid,corners,lvs,rtl,structure,crossings,power,ir`` ran on the new
final database and GDS (drc, routing, gatesim, equiv, the timing audit's checks, bench, coverage and mutants were
left for a full run), and ``--only crossings,structure`` once more after the top's ``[[crossing]]`` and
``[[allow]]`` entries were written:

========================== ==========================================================================
Check                      Result on the converged route
========================== ==========================================================================
placement, grid, corners   pass
macros, parasitics         pass apart from their pending rows, which are removed since (the current slice
                           LEF; every loaded net has parasitics)
rtl                        pass apart from its pending row (compared with ``scan_en`` and ``test_mode`` at 0)
structure, crossings       fail in the first run: 13 unread write-data bits and 154 crossings without a
                           ``[[crossing]]`` entry; pass in the second apart from their pending rows
slack                      fail, 29 of 38 items: setup -135.3 ps at SS on 2,623 of 37,256 endpoints (TNS
                           -95.5 ns); TT and FF setup met; hold -6.8 ps at SS and -1.7 ps at FF on one and
                           two endpoints (``scan_in[6]`` into a port station's scan input); output hold met
electrical                 fail, 7 of 13 items: 202 pins over the 320 ps slew limit at SS (worst 381.7 ps
                           at a station slot's D pin), 47 at TT, 79 at FF
lvs                        pass apart from its pending row (metal and vias traced to the pins; the kit
                           has no LVS deck)
power                      pass apart from its pending row: 427.0 mW at 1.0 GHz on the bench's workload,
                           each slice counted at the 48.2 mW of its own run (estimate: SRAM power as the
                           limits state)
ir                         fail: 2.98% on VDD and 3.00% on VSS against 1.5%, worst inside slices 1 and 2
                           at mid-height, with ideal supplies on every M9 pin shape
========================== ==========================================================================

The setup misses at SS, grouped by start and end::

    883  -134.0 ps  g_port[*].u_port_station.bus_data[*] -> g_slice[*].g_station[*].u_station.g_slot[*].slot_q[*]
    127   -78.7 ps  dp7_rd_in[*] -> g_slice[7].u_slice/dp_rd_in[*]     (-66.4 to -78.7 ps in every slice)
     96   -54.8 ps  dp7_wr_in[*] -> g_slice[7].u_slice/dp_wr_in[*]     (-46.9 to -60.4 ps in every slice)

The drop is worst in the slices' SRAM row, which the top feeds only through its M7 straps (10.8 um pitch) onto
the slices' M6 pins; the flow's own analysis of the top had read 1.62%. The top's grid into the slices has to be
reworked. So the request hops still miss by up to 134 ps at SS, although the route no longer detours, and the
feedthrough inputs now miss by up to 79 ps through the slice's Liberty view (flat timing: up to 35.6 ps). Both
come back to the slice's port budgets and the request hop's wire, which are the next step; the top's ECO stage
(``make top-eco``) has not been run on this route.

``make checks-ir`` on this run's report stopped, as it must on an item it does not know: the report carries the
item ``pending/run`` for the retired pending row of the IR check. The share of both levels (the slice's 1.00%,
the top's 2.98%) therefore has no verdict of the project's own check yet.

Full run on the converged route
-------------------------------

``signoff run signoff/acu_top.toml -j 8 --record`` then ran every group on the converged route (``base``, before
the top's ECO) to its end in 3 h 15 min, with ``patience = 5``. The timing audit visited all 19,805 ports of each
mode this time, at about 250 ports a minute once the DRC deck had finished beside it. The run wrote the top's
row of ``runs/signoff.csv``. Its verdict::

    SIGNOFF FAIL acu_top (not signed off): 18 passed; failed: gatesim, equiv, routing, drc, clocks, sdc,
    constrained, exceptions, record; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Eight of the nine failed checks failed only on a pending row under which nothing failed any more (the rows of
the three-round route and of the audit's time-out), and those rows are removed. Only ``clocks`` failed on
the layout.

========================== ==========================================================================
Check                      Result of the full run on the converged route
========================== ==========================================================================
lock, size, design, levels pass
placement, grid, corners   pass
bench, coverage, goals     pass (16 runs, 4 requests a cycle, 10 cycles of latency)
mutants                    pass (27 of 30, 18 of 20 in control logic; survivors 21, 25 and 28, and 92
                           and 104 in control)
lvs, macros, parasitics    pass
rtl, structure, crossings  pass
equiv, gatesim             pass (no name clash in this netlist)
power                      pass, 427.0 mW at 1.0 GHz (estimate: SRAM power as the limits state)
drc                        pass on the 371 windows that the deck ran on, of 1,853; 383,458 markers in 19
                           rules that stock blocks break too are not judged
routing                    pass
sdc, constrained           pass
exceptions                 pass (22 exceptions on 2,440 endpoints, each with its reason)
clocks                     fail, 11 of 17 items: port skew in functional mode on 16 of 400 ``clk`` port
                           registers (99.6 ps at SS, 74.8 ps at TT, 60.9 ps at FF on 12, against 50 ps;
                           worst ``g_port[3].u_host_port.out_valid``, clocked early); clock slew at TT on
                           4 of 13,338 pins (61.25 ps against 60 ps), both modes
slack                      open: setup -135.3 ps at SS, hold -6.8 ps on ``scan_in[6]``, as in the partial run
electrical                 open: 202 slew pins at SS, as in the partial run
ir                         open: 2.98% on VDD, 3.00% on VSS against 1.5%
========================== ==========================================================================

The clock misses are new: the partial runs had not run the audit, which ``clocks`` needs. The ECO swaps no
clock cell, so they hold for the ECO layout too. A session of our own on the ECO layout (slow corner, the flow's
SPEF) read the clock arrivals of host port 3's registers. Its ungated registers (``out_valid``, ``ready_q``,
``loaded_q``, the host mask and the ready synchronizer) are clocked at 694 to 698 ps, and its input registers
behind ``u_input_gate`` at 772 to 781 ps. The input registers are most of the 400 port registers and so set the
mean, and the tree builder did not balance the gate's branch against the free registers of the same column.
The fix is a delay on the free registers' clock, which needs new routing and was not run.

With a report that has no retired item in its ``ir`` check, ``make checks-ir`` now gives its verdict. It adds the
top's drop at each slice's pins to the slice's own drop (1.00% on VDD, 0.95% on VSS) and fails on 15 of the 16
slice rails, up to 4.07% of the supply on slice 2's VDD against the requirement's 3%::

    slice  rail   top at pins  slice own    total
    2      VDD         3.073%     0.999%   4.072%  FAIL
    5      VSS         1.481%     0.952%   2.433%  ok
    check_ir_share: 15 slice rails over 3% of the supply

The top's ECO followed this run (``acu_top_eco.rst``), and its slack, slew, hold and flat-timing figures replace
the ones above.
