Slice thirteenth layout: hold repair in buffers, new write and update minimums
==============================================================================

The twelfth layout (``acu_slice_layout10.rst``) missed hold at FF on 51 write-bus inputs and setup at SS on 189
endpoints, most of them feedthrough inputs as well. Its feedthrough inputs had only about 20 ps between setup slack
at SS and hold slack at FF at the median bit, and less than nothing at three bits. The thirteenth layout starts
from the same placement (the tenth's) and changes three things, each judged at global routing before the route.

Causes
------

**The repair's step is too coarse.** The hold repair puts one whole cell into each fix. With the delay cells free
it takes ``HB4xp67``, which on these routed paths gives about 31 ps at FF and costs about 78 ps at SS (an input at
SS: ``hold11599`` 77.9 ps, at FF ``hold11376`` 30.7 ps), so a fix is refused wherever setup at SS has less than
that left. After global routing this stalled the repair with thousands of ps of hold TNS left. Barred from the
delay cells, the repair takes ``BUFx2`` in LVT or SLVT (about 12 ps at FF), and its smaller steps fit.

**The write-bus and update minimums.** A second flat reading, on the routed top of the fourth clock trial with
the twelfth layout's views (``acu_top_route4.rst``), gave -32.0 ps at FF on the write data inputs and -78.8 ps on
the update inputs. The write-bus minimum goes from -45 to -35 ps, which is worth about 25 ps at SS at the repair's
ratio. The update inputs go from -20 to -85 ps, since the top cannot pad them (design review, R5-2). The budgets
document gives both readings.

**Reference register after global routing.** The repair after global routing now runs in the slice's own step,
after the SDC has been read again on global-route parasitics, so that the budgets' reference register is picked
as the sign-off command picks it. The offsets given for this in the first commit of the step were not real (see
the correction in ``acu_slice_layout10.rst``). Measured at the midpoint of early and late arrival, as the command
counts it, the reference picked after the tree stood 4.3 ps (SS) and 1.0 ps (FF) after the mean at global routing
on the twelfth layout, so this change is small.

Global routing
--------------

All four runs start from the tenth layout's placement. The tree step of the last three is the flow's (4 min 41 s),
and it ends at 55% utilization (7,440 um2).

================================================ ========== ========= ================= ======================
Run                                              Setup (ps) Hold (ps) Hold TNS (ps)     Routed
================================================ ========== ========= ================= ======================
twelfth's tree, new step, delay cells free       -22.6      -46.1     -5,601            no
write -35 ps, delay cells free                   -20.6      -45.9     -1,874            no
write -35, update -85 ps, delay cells free       -19.9 (a)  -48.0     -3,726            no (stopped)
write -35, update -85 ps, buffers only           -31.2      -5.9      -42               yes (thirteenth)
================================================ ========== ========= ================= ======================

Both figures are the flow's at the end of the step (both corners in one session, hold against no margin), except
(a), the setup repair's last figure before the hold repair, since that run was stopped. The last run's repair took 9.6 minutes and 2.1% of area.

Route and ECO
-------------

The routed layout is ``acu_slice_layout13.png`` (drawn by the flow's image script, reduced). Detailed routing took 38 min 26 s at 8 threads and 10 rounds (15,091 violations after round 0, none after the
last), at 14.4 GB. The routed area is 8,049 um2 (59%), against 8,032 um2 for the twelfth. The threshold-voltage ECO
swapped 2,348 cells (SLVT 10.9% to 17.6%). The readout of each mode and corner after it:

============= ===================================== ===================================== ==========
Mode, corner  Setup                                 Hold                                  Slew pins
============= ===================================== ===================================== ==========
func, SS      -18.3 ps, 23 endpoints, TNS -223 ps   +12.0 ps                              9
func, FF      +89.2 ps                              -5.5 ps, 5 endpoints, TNS -10 ps      0
shift, SS     +70.9 ps                              +35.0 ps                              9
shift, FF     +160.4 ps                             +2.5 ps                               0
============= ===================================== ===================================== ==========

No feedthrough input misses setup or hold any more. The setup misses are the request stage's accept path
(``req_valid`` into ``u_req_stage.index_s4``, -18.3 ps) and the verdict queue's ``inflight`` counter. The hold
misses are a scan hop in the window and two of the window's ``older_count`` registers.

The twelfth layout, for comparison, read -14.9 ps on 189 endpoints, -14.7 ps on 51 write-bus inputs and 5 slew
pins in the sign-off command's own run.

Sign-off run
------------

``signoff run signoff/acu_slice.toml -j 6`` on the ECO layout, every group, without ``--record``, took about an hour
beside the top's checks and ended::

    SIGNOFF FAIL acu_slice (not signed off): 24 passed; failed: sdc, record; open: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

DRC, LVS, routing, clocks (port skew and clock slew at every corner), IR (1.04% on VDD and 1.11% on VSS), power,
equivalence, gate-level simulation, bench, coverage and mutants pass. ``slack`` and ``electrical`` are open on the
pending rows: setup -18.3 ps at SS on 23 endpoints, hold -5.5 ps at FF on 5 endpoints in both modes, and 9 slew pins
(worst 341.8 ps), the same figures as the readout in the functional mode. ``sdc`` failed because the sign-off
configuration still held the write-bus inputs to the old -45 ps minimum; the configuration now gives the new
budgets, and ``--only sdc`` on this layout with it passes (20 of 20 items). ``record`` fails on a run without ``--record``, since
the routed wire length (358,710 um) is not the recorded one of the second layout (328,550 um).

Buffer ECO
----------

``make slice-eco-buffers`` was run on this layout in a copy (variant ``eco3``, 4 threads, 36 minutes beside the
sign-off run). The repair found 71 slew
pins with its 20% margin and inserted 64 buffers, and 7 hold buffers, and 198 nets were routed again. The router's
first round had 2,572 violations (15,091 in the first route), and the route was clean after 7 rounds. The
readout afterwards:

============= ===================================== ===================================== ==========
Mode, corner  Setup                                 Hold                                  Slew pins
============= ===================================== ===================================== ==========
func, SS      -24.5 ps, 64 endpoints, TNS -675 ps   -10.9 ps, 1 endpoint                  1
func, FF      +86.7 ps                              -13.5 ps, 1 endpoint                  0
============= ===================================== ===================================== ==========

It took the slew pins from 9 to 1 and the hold misses from 5 to 1, but setup got worse (23 endpoints to 64) and the
last hold miss deeper, since the rerouted nets came out slower than their SPEF before. So the stage stays out of the
sign-off sequence until it times its own changes on extracted parasitics before it writes the layout. Its own
last report, on global-route estimates for every net, had read setup +3.7 ps and hold -27.8 ps on 305 endpoints,
far from both, so the stage no longer prints it.
