Top placement on a provisional slice abstract
=============================================

``make top-place`` took the top RTL through synthesis, floorplan, power grid, global and detailed placement. No
routed slice existed yet, so the slice was a provisional abstract drawn from the plan: the outline of the slice's
own floorplan (115.182 x 96.12 um), its pins in the plan's order on M3 and M5 with each feedthrough bit's north and
south pins at one x, M6 supply straps, and fixed arcs (setup 100 ps and clock-to-output 170 ps at SS, 50 and 90 ps at
FF). Every slack below rests on that abstract, on placement parasitics and on ideal clocks, so all of them are
estimates.

Floorplan
---------

The die follows from the slice outline. The slice pitch is the slice width plus the 6 um channel, rounded up to the
1.728 um grid on which the sites and the vertical tracks of M1 to M7 repeat, so every slice pin is on a top track.

============================ ===================================================== ===========
Figure                       Derivation                                            um
============================ ===================================================== ===========
slice pitch                  115.182 + 6, rounded up to 71 x 1.728                 122.688
channel                      122.688 - 115.182                                     7.506
core width                   7 x 122.688 + 115.182                                 973.998
die width                    core + 2 x 1.728                                      977.454
die height                   1.08 + 18 band rows + 2 rows + 96.12 + 2 rows         140.4
                             + 134 strip rows + 1.08 (rows of 0.27)
============================ ===================================================== ===========

The row check in ``rows.tcl`` found 18 band rows and 134 strip rows and none beside the slices. All 19,256
feedthrough and verdict ports landed on their slice pins' columns, and ``buffer_ports`` gave 9,671 inputs and 10,101
outputs a buffer (19,772 against the plan's 19,800). The grid has 6,840 (VDD) and 7,020 (VSS) M2 to M7 via stacks
in the rows, 1,870 M6 to M7 vias for each supply onto the slices' pins, and M8 and M9 straps over the whole die.

Runs
----

The first run spent over 15 minutes in the stock report after resizing (``report_checks`` from every input to
every register) before we stopped it, so the flow now sets ``SKIP_REPORT_METRICS`` and ``report_place.tcl`` gives the
figures. The second run listed the scan ports among the worst paths::

    scan_out[36] (output)                 470.00  845.94 -375.94 (VIOLATED)
    g_slice[7].u_slice/scan_in[2] (acu_slice)  870.00 1197.80 -327.80 (VIOLATED)

In functional mode ``scan_en`` is 0, so ``func.sdc`` now bounds the scan ports by one shift period instead of a
1 GHz port budget. Both SDC files also took chain 39 as the ``mgmt_clk`` chain, but the RTL gives the top chains 0
to 7 and the slices 8 to 39, so ``shift.sdc`` now takes chain 7. The scan step has to follow that.

======================================= ================== ================== ==================
Figure                                  second run         third run          fourth run
======================================= ================== ================== ==================
change                                                     scan ports bounded port buffers at
                                                                              pins, new RTL
synthesized logic cells (plan 22,000)   27,330 (124%)      27,330 (124%)      26,783 (122%)
setup WNS / TNS at SS                   -391.7 / -9,802 ps -372.4 / -2,366 ps -161.8 / -705 ps
hold WNS at FF, before hold repair      -25.6 ps           -25.6 ps           -25.6 ps
port buffers over 10 um from the pin    not counted        5,716              none (5.5 um)
global placement                        30.9 min           23.4 min           26.5 min
resizing, detailed placement            3.5, 1.5 min       4.5, 1.2 min       4.7, 1.6 min
======================================= ================== ================== ==================

Synthesis took about 2 minutes and the floorplan stages about 6, and the fourth run took 54 minutes from a clean
folder, reports and picture included. In that run the synthesized count splits into 13,442 registers, 13,341 other
logic cells, 2,170 buffers and 2 ties. The 32 slice stations alone hold 9,632 registers against the plan's 6,400,
because each of them holds three entries.

Global placement left a feedthrough buffer anywhere on the straight line from its pin to the slice pin, up to
147.7 um away for the register port. ``port_buffers.tcl`` now moves every port buffer back to its pin after global
placement, and detailed placement legalizes them: in the fourth run the farthest stood 5.5 um from its pin, and the
band holds all 10,040 buffers of the south ports.

Paths
-----

The worst paths start at the host pins of ports 3 and 2 and end in the host port's input register, after the
channel decode and the host mask check (second run)::

    Startpoint: host3_req_data[1] (input port clocked by clk)
    Endpoint: g_port[3].u_host_port.reject_pulse_q$_SDFF_PN0_
      450.0  450.0 v input external delay
     ...     904.7 v place33044/Y (BUFx2_ASAP7_75t_L)          six repeaters from the pin
     ...    1044.2 v _38411_/Y (AND3x1_ASAP7_75t_R)            decode and mask check
     ...    1344.6 ^ g_port[3].u_host_port.reject_pulse_q$_SDFF_PN0_/D
                             -391.7   slack (VIOLATED)

The plan loads the raw request at edge 1 and decodes it in the next cycle, but ``acu_host_port`` then decoded ahead
of its input register, so the decode shared the cycle with the 450 ps input budget. The placer also pulled the host
port's registers up to 500 um west of its pins, towards the update sequencer that writes its mask and reads its
reject counter. The RTL of the fourth run registers the request first, and those paths pass.

In the fourth run the worst paths are these:

=========================================== ========= =================================================================
Endpoint                                    Slack ps  Path
=========================================== ========= =================================================================
``host3_req_ready``, ``host0_req_ready``    -162,     the main reset synchronizer at the west end, ANDed into each
                                            -124      port's ready after its register, then up to 700 um to the pin
``u_collector.ack_count[7:3]``              -112 to   the response collector adds the acknowledges of all eight slices
                                            -37       in one cycle (13 levels of logic)
``g_slice[7].u_slice/req_data``             +68       station to slice across 329 um (next section)
=========================================== ========= =================================================================

The request hop from port station p to the slice stations of slice c had these slacks (ps) and distances between
the two registers (um) in the fourth run:

====== ============ ============ ============ ============ ============ ============ ============ ============
Port   slice 0      slice 1      slice 2      slice 3      slice 4      slice 5      slice 6      slice 7
====== ============ ============ ============ ============ ============ ============ ============ ============
0      656 (16)     628 (23)     654 (6)      616 (157)    481 (295)    418 (392)    416 (405)    415 (413)
1      636 (94)     636 (90)     640 (70)     655 (9)      562 (214)    504 (316)    498 (348)    498 (340)
2      495 (181)    494 (184)    502 (329)    546 (223)    655 (10)     655 (3)      655 (4)      667 (7)
3      429 (417)    428 (419)    432 (398)    494 (301)    576 (162)    638 (103)    634 (28)     638 (103)
====== ============ ============ ============ ============ ============ ============ ============ ============

No hop is the planned 790 um, because the placer put the stations of slices 0 to 2 near x = 340 um and those of
slices 5 to 7 near x = 640 um (the mean x of each station's registers, within 20 um in the second and fourth runs). The long wire then lies between a
station and its slice, on the arbiter's combinational path into the slice, whose slack falls with the distance:
129 ps at 342 um for slice 0 and 68 ps at 329 um for slice 7, against 273 ps at 35 um for slice 3. Holding the
stations beside their slices is the subject of *Top placement with unit regions*.

Congestion
----------

A global route of the fourth run's placement (``global_route -allow_congestion``) had no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1338282        395175           29.53%             0 /  0 /  0
    M3             1590254        546562           34.37%             0 /  0 /  0
    M4             1301961        369414           28.37%             0 /  0 /  0
    M5             1188816        319450           26.87%             0 /  0 /  0
    M6              888336        173346           19.51%             0 /  0 /  0
    M7              784793           883            0.11%             0 /  0 /  0

Total wirelength was 1.13 m. With the buffers at the pins, M3 fell from 40% (second run) to 34% and M5 rose from
19% to 27%.

Early check
-----------

``signoff run --early`` on the synthesized netlist, with a trial configuration that named the provisional slice
views, passed ``exceptions`` and ``constrained`` in both modes (``rst_n`` and ``mgmt_rst_n`` are timed by their
maximum delays alone, as intended). ``sdc`` failed on two kinds of item::

    fail driver/func: clk, mgmt_clk, mgmt_rst_n and 33 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/shift: dp0_rd_in[0], dp0_rd_in[100], dp0_rd_in[101] and 9245 more: no [[timing.port]] gives input_ns
    fail derate/func: g_slice[0].u_slice, g_slice[1].u_slice, g_slice[2].u_slice and 5 more: derated 5%, with a typical view only

The specification's limits give budgets to the functional ports in functional mode only, so the clocks, resets,
test and scan ports, and every port in shift mode, need ``[[timing.port]]`` entries in the top's own sign-off
configuration. With such entries (the functional budgets again in shift mode, 500 ps for the scan ports in shift
mode) only the derate items were left. We have not confirmed their cause. Our best reading is that the provisional
views give the same timing at the slow and typical corners, and then the items go once the slice's own views exist.
If the slice brings a typical view only, both SDC files need a 10% derate on the slices. The check took 8 to 10
minutes with four threads and 21 minutes with one.

Not done
--------

No scan swap or chains, no clock tree and no routing at the top, so ``post_cts.tcl`` and ``layer_rc.tcl`` have
not run yet. The slice views, the hop slacks and the hold figure are estimates on the provisional abstract. Hold is
not repaired before the clock tree, so the -25.6 ps (``dp_rd_in`` into the slices at FF, one port buffer from the
pin) is only a pointer. The ``rst_n`` wire to slice 7 reaches its pin with a 650 ps slew, because the provisional
views carry no transition limit on their pins.
