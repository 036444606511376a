Top global and detailed routing
===============================

The top was synthesized again from the current RTL (the packed register arrays) and placed with the committed
flow (``make top-place``), then clocked with its own trunk (``runs/acu_top_cts.rst``) and routed. The slice
views under it up to detailed routing are those of the first routed slice (``runs/acu_slice_route.rst``). The
placement report's own trial global route was stopped, since the trials below had found why it takes so long;
the placement picture in ``runs/`` is therefore still the seventh run's.

Global routing trials
---------------------

The trials ran on the clocked seventh placement before repair (``4_probe_balanced.odb`` of the clock-tree
record), with the router's own commands in a scratch session, to find why the earlier global routes of the top
took 77 and more than 95 minutes.

**Where the overflow is.** With the platform's 25% reduction on every layer, the first round left 5,869
overflowed edges, nearly all horizontal::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1487954        574115           38.58%             6 /  2 / 3379
    M4             1487323        727593           48.92%             6 /  0 / 1643
    M6             1015176        448966           44.23%             4 /  0 / 478

The congestion report puts 4,977 of them in the 100 um column from x = 640 to 745 um, under host port 2 and over
the west end of slice 5, at every height of the strip. The nets there are port 2's own request path (its host
port's ``in_data``, the port station's ``head`` and port 2's bus), slice 5's stations and response data and
slice 4's request data. The other host ports have 50 to 430 overflowed edges each.

**Why the rounds did not end.** The tree builder gives each tree's root net a wide-spacing rule (400 nets). In the
congested column the router dropped that rule on one clock net at a time and began its congestion rounds again
each time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_column5_regs
    [INFO GRT-0102] Start extra iteration 1/5

**Trials.** Each on the same database, with the rules cleared where stated:

=========================================== ============== ============ ============== ==================
Trial                                       Rounds         Overflow     Wire (um)      Setup WNS, GR RC
=========================================== ============== ============ ============== ==================
platform reduction, clock rules kept        1              5,869        1,808,203      not timed
M4 to M7 at 10%, clock rules kept           45, restarted  not ended    n/a            n/a
M4 to M7 at 10%, no clock rules             30             65           1,791,643      not timed
M4 to M7 at 10%, no clock rules             40             0            1,915,817      -3,063.9 ps
same, resistance-aware                      40             0            1,804,300      -95.0 ps
=========================================== ============== ============ ============== ==================

Without the resistance-aware mode the router detoured slice 5's request pins round the congested column: the
worst path, to ``g_slice[5].u_slice/req_data[16]``, arrived at 4,578.7 ps. In the resistance-aware mode the worst
paths moved to M6 and M7 (M6 use rose from 38.1% to 43.1%, M7 from 2.8% to 4.4%) and the worst slack before any
repair was -95.0 ps (TNS -15,969.4 ps), against -222.4 ps on the same database with placement parasitics. The
worst endpoints were then port 2's bus register, slice 0's station slots from port 3 and a port station's clock
gate enable.

Flow changes
------------

- ``clock_trunk.tcl``: the tree builder applies no wide-spacing rule (``-apply_ndr none``).
- ``pre_global_route.tcl``: the router gets 90% of M4 to M7, where the buses run as long straight wires; M2 and
  M3, which carry pin access, keep the platform's 75%. The flow's setup repair after global routing is capped
  at 400 iterations, as after the tree.
- ``config.mk``: 50 congestion rounds, and the resistance-aware mode.
- ``post_cts.tcl``: setup repair after the tree is capped at 400 iterations; hold repair runs in full.

Flow run
--------

``make top-place`` and then the flow's clock-tree and global-route stages, at 6 threads. Slack is at SS with
5% derates; the repair tables' endpoint TNS is given.

====================================== ====================================================
Figure                                 this run
====================================== ====================================================
synthesized cells                      29,327 (27,140 logic cells)
placed, after the setup repair         -55.6 ps, TNS -496.3 ps, 28 endpoints
after the tree, setup repair capped    -147.3 ps, TNS -19,941.7 ps, 617 endpoints (placement RC)
hold repair after the tree             6,723 hold buffers, +10.0 ps against the 10 ps margin
column balance                         30 delay buffers, strip registers within 8.8 ps of their slice's
global route                           no overflow after 10 rounds, 1,792,255 um, 27 minutes
after global route, before repair      -52.2 ps, TNS -704.3 ps, 70 endpoints (global-route RC)
after global route, after repair       -7.2 ps, TNS -44.0 ps, 8 endpoints; 230 hold buffers
====================================== ====================================================

The worst endpoint after the global route's repair is ``g_slice[2].u_slice/vrd_ready``; before it,
``g_port[2].u_port_station.bus_data[98]``. With the hops on the upper layers the top met the plan's bus layers
(M4 and M6) and is within the specification's 5% of the period at global routing.

Detailed routing
----------------

The flow's detailed router ran from that global route at 12 threads. It did not converge. Its rounds, about 20
minutes each, from its log::

    [INFO DRT-0199]   Number of violations = 67612.
    [INFO DRT-0199]   Number of violations = 26970.
    [INFO DRT-0199]   Number of violations = 26899.
    [INFO DRT-0199]   Number of violations = 10632.
    [INFO DRT-0199]   Number of violations = 7262.
    [INFO DRT-0199]   Number of violations = 5809.
        Completing 90% with 5172 violations.      (seventh round, when it was stopped)

The router's report after the sixth round places every one of the 5,809 violations in the strip (y = 112 to
144 um, 3,932 of them at y = 128 to 136 um), and 2,296 of them in two narrow columns above slice 5, at x =
670 to 680 um and x = 720 to 740 um (2,667 between x = 650 and 750 um). Over the whole report they are shorts and
end-of-line spacing on M2 to M4 (2,301 shorts, 2,047 end-of-line keep-outs, 516 metal spacing). The strip's cells fill at most 58% of any 50 um by 12 um bin and 33 to 36% in those
columns, so placement density is not the cause. The north edge above them carries the data-path pins of slices
4 and 5 at about 100 pins in 10 um, and host port 2's 96 request pins squeezed into x = 670 to 690 um among
them, so the strip's vertical tracks there are taken by the feedthrough wires that run straight down to the
slices, while the station buses cross them horizontally. Global routing had no overflow because its capacity
for M4 to M7 was raised to 95% for the buses; the detailed router could not realize it at those columns.

The run was stopped after two and a half hours. The fix belongs to the floorplan (host port 2's pins and the
station logic away from the feedthrough columns, or a taller strip) and will be judged at global routing with
the capacities of M2 to M4 set to what the router realizes there.

So that every class of violation is known before that, the top was routed once more from the same global route
with the router stopped after three rounds (``DETAILED_ROUTE_END_ITERATION=2``, no antenna repair), 26,899
violations left, and taken through fill, the final report, the GDS merge with the slice's ``eco`` GDS and the
sign-off command (``acu_top_signoff.rst``). Its wiring is not a layout to keep.

Taller strip
------------

The strip was raised from 134 to 166 rows (36.2 to 44.8 um, die 1,088.7 x 161.2 um). The slices' regions take
the lower 64 rows, a gap of 20 rows holds the gates between them and the ports and the clock trunk, and the ports
take the rest. The global router now gets capacities near the platform's (80% of M4 to M7, 70% of M2, 75% of
M3) instead of 95% of the upper layers, so that its result is one the detailed router can realize. The scan
ports in the flow's SDC got the shift mode's delays at the same time, so that the flow repairs the hold of the
scan inputs and outputs, which missed in the sign-off run (``acu_top_signoff.rst``). The top was synthesized
again with that SDC, and floorplanned and placed on the current slice views (``make top-cts`` with its own work
folder), then taken through global and detailed routing at the committed thread counts.

A cell-area count of the old placement by 20 um column and 4.5 um band had shown no crowding: the strip's upper
half was nearly empty, and the most crowded bins (host ports' boxes and the top of the slices' regions) were at
55 to 67%. So the miss was in routing capacity, not in placement density.

====================================== ============================== ====================================
Figure                                 134-row strip (earlier run)    166-row strip (this run)
====================================== ============================== ====================================
placed setup (placement report)        -55.6 ps, TNS -496.3 ps        -6.3 ps, TNS -31.7 ps
worst request hop, placed              n/a                            -5.8 ps (port 3 to slice 0, 874 um)
trial global route                     5,869 edges over after round 1 0 after 5 rounds, 5.6 minutes
hold buffers after the tree            6,723                          2,083
column delay buffers                   30                             55
global route                           no overflow after 10 rounds    no overflow after 6 rounds
                                       (95% of M4 to M7), 27 min      (80% of M4 to M7), 22 min
wire length                            1,792,255 um                   1,735,409 um
hold buffers after global route        230                            368
====================================== ============================== ====================================

The placement report's figures are those of the first placement of this run; the run then placed again after
the SDC's scan-port lines changed, with the same scripts. The flow's own setup figures after the tree and after
global routing (-83.9 and -73.1 ps, about 1,600 endpoints) are not comparable with the earlier ones: the flow
times with ``scan_en`` free, so the shift paths count at the functional period, and the new scan-port delays
add the scan inputs and outputs. A separate timing session on the clocked database was tried to split them,
but its clock reached only the slices' pins (eight endpoints in the clock's group), so it gave no figure.

The detailed router then converged, at 12 threads, in 46 rounds and 86 minutes (peak 41 GB)::

    [INFO DRT-0199]   Number of violations = 40207.
    [INFO DRT-0199]   Number of violations = 9716.
    [INFO DRT-0199]   Number of violations = 8632.
    [INFO DRT-0199]   Number of violations = 854.
    [INFO DRT-0199]   Number of violations = 246.
    ...
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

against 67,612 / 26,970 / 26,899 / 10,632 / 7,262 / 5,809 for the 134-row strip. Fill, the flow's final report
and the GDS merge with the slice's ``eco`` GDS followed (``top-final``), and the flow's own static IR analysis
of the top read 1.62% on its own sources. This is the top's first routed layout with no router violation;
``runs/acu_top_place.png`` shows the first placement of this run. (``runs/acu_top_route.png`` showed this layout
and now shows the sixth, ``acu_top_route6.rst``.) Its sign-off and own checks are in ``acu_top_signoff.rst``.
