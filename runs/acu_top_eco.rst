Top ECO on the routed database
==============================

``make top-eco`` runs the slice's swap script, ``flow/scripts/eco_vt.tcl``, on the converged top route (the
166-row strip, ``base`` variant) and writes the flow variant ``eco``, with its final report and the GDS merged
with the slices' GDS. It is now the top's final layout: the sign-off configuration, ``make checks`` and the scan
run read it. Cells only change flavor (R, L, SL), which keeps every outline and pin, so no wire moves and the
router does not run. The script is the slice's with two switches that only the top sets:

- ``ECO_PORT_SKEW=0`` leaves out the port-skew step. Its first run at the top took 40 of the top's clock buffers
  to SLVT, because the "port registers" it finds there include the ``mgmt_clk`` registers and the station slots,
  whose arrivals spread from -464 to +126 ps around their mean. The top's tree balances the slices' clock pins
  against its own registers, so speeding its buffers moves that balance, and the sign-off command's skew check
  already passed on the routed top. That run was stopped and thrown away.
- ``ECO_HOLD_TARGET_PS=8`` adds a last step that takes the cells of every path under 8 ps of hold one flavor
  slower (SL to L, L to R) where all their pins have 60 ps of setup slack. Flops count as cells here, because a
  scan path from one flop's output to the next flop's scan input can have no other cell on it.

The hold step crashed OpenROAD once (``stl_vector.h`` assertion in the timing graph), since it swapped cells
while it was still walking the paths. It now collects the cells first, as the setup step does.

What the stage did
------------------

From the stage's log on the second run::

    == before the ECO
    worst slack max -135.3
    setup endpoints failing: 3100
    slew round 1: 81 drivers, 75 swapped
    slew round 2: 48 drivers, 20 swapped
    port skew: left out
    setup round 1: 2000 failing paths, 3809 cells on them, 2637 swapped, worst -91.9 ps, SLVT 6.0%
    setup round 14: 2000 failing paths, 2181 cells on them, 0 swapped, worst -91.9 ps, SLVT 8.0%
    hold target round 1: 17 paths under 8 ps, 31 cells slowed, worst hold 6.3 ps
    cells swapped: 4084 (4122 swaps), skipped for hold: 1, slowed for hold: 31

The session loads both corners, and its worst-slack readout after the swaps (-2,103 ps) is not a real path: a
session of our own with only the slow corner, the new SPEF and the functional SDC reads -78.7 ps, as the sign-off
command does. The slice's ECO showed the same readout. The setup rounds stop at 2,000 paths because the
feedthrough inputs fill them and cannot be swapped (the path is one input buffer in front of the slice's pin).

Sign-off command's ``slack``, ``electrical``, ``lvs`` and ``equiv`` checks on the ECO layout (``--only``, 4 jobs,
``-D top_variant=eco``)::

    fail setup/func/SS: -0.078717 ns (at least 0), dp7_rd_in[477] to g_slice[7].u_slice/dp_rd_in[477];
         1503 of 37256 endpoints miss, by 46.76 ns in all
    fail slew/func/SS: 84 pins over; worst rebuffer40312/A 0.3702 ns (at most 0.32)
    PASS  lvs          7 of 7 items passed
    figures: period_ns=1 setup_slack_ns=-0.078717 hold_slack_ns=0.006253

equiv failed only on its pending row, which nothing failed under.

========================================== =============================== ===============================
Figure (sign-off command)                   routed top (base)               after the ECO (eco)
========================================== =============================== ===============================
setup WNS at SS, endpoints, TNS             -135.3 ps, 2,623, -95.5 ns      -78.7 ps, 1,503, -46.8 ns
setup at TT and FF                          met                             met
worst request hop at SS                     -134.0 ps                       -20.6 ps
hold, worst of both modes and all corners   -6.8 ps (``scan_in[6]``)        +6.3 ps
data slew over 320 ps at SS, TT, FF         202, 47, 79 pins                84, 43, 58 pins
SLVT share of the top's own cells           2.4%                            8.0% (``make checks-vt``)
LVS                                         pass                            pass
========================================== =============================== ===============================

What still misses
-----------------

A single-corner session on the ECO layout sorted the 1,503 setup misses at SS:

========================================================= ========= ====================
Endpoints                                                 Count     Worst
========================================================= ========= ====================
``dp_rd_in`` pins of the slices                           1,014     -78.7 ps
``dp_wr_in`` pins of the slices                           452       -53.0 ps
``vrd_ready`` pins of the slices                          8         -45.6 ps
port 2 station, slot clock-gate enables                   4         -39.3 ps
slice 7 stations of port 0, slice 0 stations of port 3    24        -20.6 ps
port 2 station, ``write_q``                               1         -4.4 ps
========================================================= ========= ====================

The first three end at the slice's pins, where the top has only a port buffer in front of the slice's Liberty
view, so they are set by the slice's input budgets, which flat timing says are to be set again. The others are
the two longest request hops and the port 2 station's enables. The last setup rounds swapped nothing while
these paths still failed, so every cell on them that the step may swap is SLVT already (flops and clock gates
are left out of the setup step). The 84 slew pins are on long strip wires with weak drivers. Both need larger
cells or repeaters, and so a routing ECO, which was not run.

Flat timing on the ECO layout
-----------------------------

``make checks-flat`` (four sessions, both levels' final netlists and SPEFs, the slice's ``eco`` layout in each
slice) on the ECO layout, against the routed top before it:

============== ============================== ============================== ===================================
Mode, corner   Setup, before and after        Hold, before and after         Feedthrough registers after
============== ============================== ============================== ===================================
func, slow     -178.0 ps, -59.7 ps            -66.6 ps, -44.1 ps             bus-in setup -5.1 to -35.6 ps in
               (TNS -53.0 ns, -6.9 ns)                                       every slice
func, fast     +202.8 ps, met                 -27.8 ps, -18.2 ps             bus-in hold to -8.5 ps in slices
                                                                             0 to 4
shift, slow    met                            -21.6 ps, -21.6 ps             met
shift, fast    met                            -7.9 ps, -7.9 ps               read-return bus-in hold -3.5 to
                                                                             -7.9 ps in slices 0 to 3
============== ============================== ============================== ===================================

The worst setup path is the one that was worst before, a slice station's ``out_valid`` into slice 4's
``req_data[88]``, now 118 ps faster. The station flop drives the wire to the slice itself (245 ps of slew at its
output), and inside the slice two HB4xp67 hold cells of the slice's own hold repair add 259 ps::

    -59.7   slack (VIOLATED)
    g_slice[4].g_station[2].u_station.out_valid$_SDFF_PN0_ -> g_slice[4].u_slice/u_req_stage.data_s4[88]$_DFF_P_

The feedthrough and shift figures did not move, since their paths lie inside the slices or end on them. They
are the figures from which the slice's port budgets are to be set again.

``make scan-top`` on the ECO layout's netlist, with the slice's ``eco`` netlist in each slice: SCAN PASS, 40
chains. ``make checks-vt``: SLVT 8.0% of the top's own cells and 10.2% of the whole (limit 32%).

``--only drc,routing`` (6 jobs) on the ECO layout's database and GDS: both pass, DRC on the same 371 of 1,853
windows as the full run, with the same 383,458 markers in the 19 rules that stock blocks break too, so the new
flavors' implant layers break no judged rule::

    PASS  routing      6 of 6 items passed, 873 s
    PASS  drc          3 of 3 items passed, 5584 s

Not run on the ECO layout: the timing audit (and with it ``clocks``), gatesim, bench, mutants, power and ir. The
full sign-off run judged the same wires before the swaps (``acu_top_signoff.rst``).
