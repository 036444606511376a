Top after the host port's counting change
=========================================

A bench run that holds requests in their host ports across a SET_HOST_MASK (``mask_wait``, now part of the
``rejects`` run) found the port's host mask reject counter and the verdicts in disagreement. The port counted a
reject from the mask of the cycle after it took the request, while the cause that it sends on follows the live
mask for as long as the request waits in its output register. Commit 5a44c12 takes the count when the port
station takes the request, from the same cause. This is a change of the top's RTL after the freeze, so the top
was laid out again from synthesis. The flow is the one of the fifth top layout (``acu_top_route5.rst``) without
change.

The slice was rebuilt first with ``make slice-final-views`` from the same commit. It came out as the fourteenth
slice layout again: the ECO readout gives setup -2.9 ps at SS on 2 endpoints, hold -6.7 ps at FF on 34 and 2 slew
pins, and the views give a mean register insertion of 286.0 ps at SS and 185.5 ps at FF, all as in
``acu_slice_layout14.rst``. The top was built on these views, where the fifth layout had used the thirteenth's.

Stages
------

========================= ================================= =================================
Stage                     This run                          Fifth layout
========================= ================================= =================================
synthesis                 29,598 own cells (27,411 logic)   not recorded
placement                 setup -4.1 ps, hold -13.2 ps      see ``acu_top_route5.rst``
worst placed hop          port 0 to slice 7, +12.8 ps       port 0 to slice 7
clock tree and repair     setup +1.8 ps, 323 hold cells     n/a
global route, before      -15.9 ps on 19 endpoints          -28.4 ps
global route, after       +0.6 ps, hold met (10 ps margin)  +0.6 ps, hold met
slew repair               284 pins, then 20, 2 buffers      267 pins, then 13
overflow                  0                                 0
stage times               place 24 min, tree 35 min,        place 11 min (global), global
                          global route 62 min               route 44 min
========================= ================================= =================================

Global placement converged in 629 iterations. Placement and the first half of the tree stage ran beside the
landing checks of this commit on a clean checkout (55 min at 15 threads), which explains part of their time. Global
routing ran alone: the router needed extra iterations to remove overflow and ended with none, in 30.6 of the
stage's 62 minutes; why the stage took 18 minutes longer than the fifth layout's was not looked into.

Detailed route
--------------

At 12 threads the router took 1 h 54 min and ended with no violation, with a peak of 46.5 GB. The router prints
a round's start only for some rounds, and the rounds of this build were first counted from those lines; the second
build below gives the true count. Fill, the final report and the GDS followed (the report
14.7 min), so the routed database and GDS of this commit exist.

Rebuilt, ECO and readout
------------------------

The build folder was empty at the start of the next run, so the slice and the top were built again from this
commit with ``make slice-final-views`` and ``make top-final``, followed by ``make top-eco`` and ``make
checks-flat``. The slice came out as the fourteenth layout once more (setup -2.9 ps at SS on 2 endpoints, hold -6.7
ps at FF on 34, mean register insertion 286.0 ps at SS and 185.5 ps at FF). The top repeated the figures above
through global routing: 29,598 own cells, placed -4.1 ps and hold -13.2 ps, 323 hold cells after the tree, global
route +0.6 ps with 163 hold cells, 284 and then 20 slew pins, no overflow. Stage times were place 15 min, tree 27
min, global route 42 min, detailed route 57 min and the final report 9 min.

The router's log of this build gives 28 rounds (42,567 violations after round 0, 67 after round 9, 18 after round 12,
none after round 27) with a peak of 46.5 GB. These are the counts that the first build recorded, so the two routes
are most likely equal, but the first build's log is gone and the databases were not compared. This build's route
took half the time.

The threshold-voltage ECO started from -111.1 ps at SS on 363 endpoints (TNS -11.1 ns) with hold met. It swapped
1,166 cells to a faster flavor in two rounds, slowed 42 cells on paths under 8 ps of hold, and took the top's own
SLVT share from 2.2% to 3.4%. The ECO session's own closing line printed a worst setup slack of -1,444.5 ps next to
0 failing endpoints. The readouts below, each in a fresh session, do not show it, so we take it for a stale
incremental figure after the swaps.

================== ==================== ========================= ===========
Readout            Setup                Hold                      Slew pins
================== ==================== ========================= ===========
func, SS           +5.2 ps              +28.2 ps                  4
func, FF           +209.2 ps            +7.1 ps                   3
shift, SS          +807.3 ps            -23.4 ps on 3             4
shift, FF          +905.4 ps            -37.7 ps on 3,528         3
flat func, SS      +5.5 ps              +3.4 ps                   n/a
flat func, FF      +211.5 ps            -3.2 ps on 2 paths        n/a
flat shift, SS     +693.3 ps            +3.4 ps                   n/a
flat shift, FF     +855.8 ps            -3.2 ps on 2 paths        n/a
================== ==================== ========================= ===========

So the request hop from port 0 into slice 7, which missed by 114.6 ps on the fifth layout before any ECO, misses
by 111.1 ps on this one before its ECO and meets after it, at SS in the readout and in flat timing. The fifth
layout's ECO was never run. The nearest paths at SS are now the hop from port 3's station into slice 0's (+5.2
ps), the update broadcast into slice 7's link (+5.3 ps) and the hop from port 1 into slice 7 (+5.7 ps). The flat hold misses are read-return inputs of slices 0 and 1 (-3.2 ps and -1.4 ps),
which also miss in the slice alone. Every other feedthrough register path in all eight slices meets.

The shift-mode hold misses of the readout count from the port budgets' reference register, which sits early in
that session. We think the cause is that ``scan_en`` is held at 1 there, and OpenSTA passes no rising edge through
a clock gate whose test enable is held at 1, so the mean arrival that the SDC counts from is taken over the
ungated registers only. This was not confirmed by listing the registers that the mean was taken over. The worst path counts the host
input from ``u_sequencer.mask_data[14]`` (clocked at 371.9 ps at FF) into ``g_port[0].u_host_port.out_valid``
(479.8 ps, behind the port's delay buffers). The flat sessions leave ``scan_en`` free, so that the gates pass their
clocks, and they show no such miss. The sign-off command times the gated registers too, but it has not been run.

The slew pins at SS are the three slot registers of bit 70 in slice 0's station for port 3 (342.7 ps) and
``place35864/A`` (331.1 ps), against the limit of 320 ps.

Other figures from this build (``make checks-vt checks-outline``): SLVT 3.4% of the top's own cells, 17.2% of the
slice's and 14.6% of the whole. The channels are 6.8 um wide with no cells. The slice utilization check fails at 59.7%
as before. ``make scan-top`` on the ECO netlist shifted through all 40 chains (the top's own 7 of 1,869 to 1,870
flops on ``clk`` and 1 of 233 on ``mgmt_clk``).

Sign-off checks run
-------------------

The sign-off command's layout checks ran on the ECO database (``signoff run signoff/acu_top.toml --only
placement,macros,grid,routing,antenna``): placement, macros, grid and routing pass, and antenna is not applicable
since the kit has no antenna rules. The run gives a die of 175,500 um2, 10,292 um2 of the top's own cells and
1,660,500 um of wire.

::

    PASS  placement    4 of 4 items passed, 35 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  macros       7 of 7 items passed, 113 s
    PASS  routing      6 of 6 items passed, 450 s

Its logic checks on the same database (``--only size,structure,crossings,equiv``) pass too: the synthesized
netlist has 29,598 cells (the slices' not counted), the final netlist is proved equal to it with ``scan_en`` and
``test_mode`` at 0, and structure and crossings pass (the shift mode only shifts scan chains and was not searched).

::

    PASS  size         2 of 2 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  crossings    10 of 10 items passed, 62 s

The RTL comparison (``--only rtl``, a proof with random cycles where the proof is incomplete) passes the final netlist against the RTL of this commit, host port change
included, with ``scan_en`` and ``test_mode`` at 0, and ``--only corners,parasitics`` passes.

::

    PASS  rtl          6 of 6 items passed, 378 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  corners      11 of 11 items passed, 232 s

The slack check (``--only slack``) meets setup, hold and the other slacks in both modes at every corner, with the
slices timed by their views: setup +5.2 ps and hold +7.1 ps, as in the flow's functional readout. So the flow's
shift-mode hold misses were not seen by the command, which times the registers behind the clock gates too. The run
failed only on the two pending rows (top setup at SS and shift-mode hold) under which nothing fails any more, and
both rows were removed.

::

    FAIL  slack        36 of 38 items passed, 230 s
            fail pending/setup/func/SS: nothing fails under the pending row acu_top:slack:setup/func/SS: remove the row
            fail pending/hold/shift/*: nothing fails under the pending row acu_top:slack:hold/shift/*: remove the row
    figures: period_ns=1 setup_slack_ns=0.005183 hold_slack_ns=0.007085

The electrical check (``--only electrical``) stays open on slew only: 4 pins over the limit at SS, 3 at TT and 3 at
FF in both modes, the same pins as the readout (342.7 ps at SS, 320.9 ps at FF). 7 of its 13 items pass.

Whole sign-off run
------------------

``signoff run signoff/acu_top.toml -j 8`` then ran every check on the ECO database, without ``--record``, in 2 h
23 min. DRC was done after 79 minutes, and the timing audit of the 19,805 ports, which ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` need, ran until the end. Its verdict::

    SIGNOFF FAIL acu_top (not signed off): 26 passed; failed: clocks, levels, record; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults

========================== ==========================================================================
Check                      Result
========================== ==========================================================================
lock, size, design, goals  pass (4 requests a cycle, 10 cycles of latency, die 175,495 um2)
placement, grid, macros    pass
bench, gatesim             pass (12 runs on the RTL, the same 12 on the synthesized and on the final netlist)
coverage                   pass (99.3% of lines, 99.0% of branches)
mutants                    pass (27 of 30, 19 of 20 in control, one of each set aside by the command)
equiv, rtl                 pass (compared with ``scan_en`` and ``test_mode`` at 0)
structure, crossings       pass
lvs, routing               pass (no short, no open of 81,419 nets, no router violation)
drc                        pass on the 371 windows that the deck ran on; 518,271 markers in rules that
                           stock blocks break too are not judged
corners, parasitics, slack pass (setup +5.2 ps at SS, hold +7.1 ps at FF, both modes)
sdc, constrained           pass
exceptions                 pass (22 exceptions on 2,432 endpoints, each with its reason)
power                      pass, 43.8 mW at 1.0 GHz on the bench's workload, with the slices counted at
                           nothing (see below)
ir                         pass, 0.93% on VDD and 1.10% on VSS against 1.5%, with the same power
electrical                 open on slew only, as in the check above
clocks                     fail: port skew passes at every corner (29.8 ps at SS against 50 ps) and fails
                           only on its pending row; clock slew at TT is over on 5 of 13,334 pins (69.8 ps
                           against 60 ps)
levels                     fail: the slice's GDS had no run of its own
record                     fail: setup slack, power, wire length and excepted endpoints moved from the
                           figures that the converged route recorded
========================== ==========================================================================

So the clock step's delay on each host port's ungated registers (``acu_top_clock_trial.rst``) holds on the routed
layout: the worst port register is 29.8 ps from the mean at SS, where the converged route had 99.6 ps. The port
skew row is removed from the pending list. The clock slew misses are on other pins than the converged route's. All five are register-port registers
on ``mgmt_clk`` (``req_q``, ``ack_q``, ``held_q``, ``addr_q[3]`` and ``write_q``), with 72.7 ps at SS and 69.1 ps
at FF, where the limit is judged at TT only. A query of the ECO database shows why the slew hardly depends on the
corner: their leaf net ``clknet_4_5_0_mgmt_clk_regs`` runs from a BUFx24 at x = 151 um to the register port at
x = 11 um. The pending row now gives these figures.

The slice's fourteenth layout then got its own whole run (``signoff run signoff/acu_slice.toml -j 6 --record``,
41 minutes), which the top's ``levels`` check needs. It ends with ``SIGNOFF OPEN acu_slice``: 26 checks pass, and
slack (-2.9 ps at SS, -6.7 ps at FF) and electrical (2 slew pins) are open on their pending rows. DRC, LVS, clocks
(port skew 34.3 ps, clock slew 39.1 ps), IR (0.67% on VDD, 0.82% on VSS), mutants (27 of 30, 16 of 20) and
coverage (98.8% of lines, 98.2% of branches) pass. The run wrote the slice's figures to ``runs/signoff.csv``, in
place of those of the second layout.

With that run present, the top's power and IR were judged again with its slices counted (``--only
slack,routing,power,ir,levels --record``), which renewed the top's slack, power and wire length figures in
``runs/signoff.csv``. Power now counts each slice at the 49.0 mW of its
own run, where the whole run had counted nothing for them. IR drop at the top stayed the same to the last digit (its worst points are input
buffers at the north edge, at x = 728 um and 981 um). ``make checks-ir`` on the two runs adds the top's drop at each slice's
pins (0.33% on VDD, 0.39% on VSS) to the slice's own and passes, with 1.22% on VSS at worst against 3%. The
``levels`` check is open now, since the slice's run is::

    PASS  power        4 of 4 items passed, 847 s
            note: each acu_slice counts with the 49 mW of its own run
    PASS  slack        36 of 36 items passed, 895 s
    PASS  routing      6 of 6 items passed, 1047 s
    PASS  ir           2 of 2 items passed, 1320 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail acu_slice: build/signoff/acu_slice/report.json says OPEN [open: listed at the block's level]

The exceptions figures were not renewed. An ``--only exceptions --record`` run at two jobs timed the ports of one
mode after the other and was still in the functional mode's audit after about 100 minutes, so it was stopped.
The top's record therefore still holds 2,440 excepted endpoints from the converged route against 2,432 on this
layout, with the same 22 exceptions, and a pending row stands for it.

Slacks through the slice views and the SRAMs, power and IR drop rest on the SRAMs' typical-only model and are
estimates. ``runs/acu_top_route.png`` (``make top-route-image``) shows this layout after its ECO with its signal
wires, and the README's picture is a reduced copy of it.
