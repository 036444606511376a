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
1 GHz port budget. It also had chain 39 on ``mgmt_clk``, but the RTL gives the top chains 0 to 7 and the slices
8 to 39, so the management chain is now taken as chain 7 in ``shift.sdc``. The scan step has to follow that.

======================================= ======================= =======================
Figure                                  second run              third run (SDC fixed)
======================================= ======================= =======================
synthesized logic cells (plan 22,000)   27,330 (124%)           27,330 (124%)
setup WNS / TNS at SS                   -391.7 / -9,802 ps      -372.4 / -2,366 ps
hold WNS at FF, before hold repair      -25.6 ps                -25.6 ps
global placement                        30.9 min                23.4 min
resizing, detailed placement            3.5, 1.5 min            4.5, 1.2 min
======================================= ======================= =======================

Synthesis took about 2 minutes and the floorplan stages about 6. The synthesized count splits into 13,482
registers, 13,848 other logic cells, 2,170 buffers and 2 ties. The 32 slice stations alone hold 9,632 registers
against the plan's 6,400, because each of them holds three entries.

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

The plan loads the raw request at edge 1 and decodes it in the next cycle, but ``acu_host_port`` decodes ahead of
its input register, so the decode shares the cycle with the 450 ps input budget. The placer also pulled the host
port's registers up to 500 um west of its pins, towards the update sequencer that writes its mask and reads its
reject counter. Next are ``host3_req_ready`` and ``host0_req_ready`` (-68 and -40 ps, an AND with the reset after
the ready register) and the response collector's ``ack_count`` (-34 ps), whose inputs come from all eight slices.

The request hop from port station p to the slice stations of slice c had these slacks (ps) and distances between
the two registers (um) in the third run:

====== ============ ============ ============ ============ ============ ============ ============ ============
Port   slice 0      slice 1      slice 2      slice 3      slice 4      slice 5      slice 6      slice 7
====== ============ ============ ============ ============ ============ ============ ============ ============
0      640 (72)     640 (71)     608 (38)     624 (154)    510 (277)    454 (368)    448 (396)    448 (396)
1      658 (6)      662 (89)     648 (3)      651 (111)    551 (226)    492 (332)    489 (351)    490 (341)
2      523 (310)    523 (309)    523 (306)    564 (204)    655 (10)     657 (85)     653 (110)    647 (2)
3      419 (412)    419 (413)    420 (407)    455 (314)    602 (144)    625 (34)     642 (85)     641 (88)
====== ============ ============ ============ ============ ============ ============ ============ ============

No hop is the planned 790 um, because the placer put the stations of slices 0 to 2 near x = 350 um and those of
slices 5 to 7 near x = 650 um. The long wire then lies between a station and its slice, on the arbiter's
combinational path into the slice, whose slack falls with the distance: 119 ps at 346 um for slice 0 and 127 ps at
303 um for slice 7, against 337 ps at 48 um for slice 3. Holding the stations beside their slices is the subject
of *Top placement with unit regions*.

Congestion
----------

A global route of the second run's placement (``global_route -allow_congestion``) had no overflow on any layer.
M3 was the fullest at 40% of its resources (the feedthrough columns), M2 and M4 near 30%, and M7 0.1%. Total
wirelength was 1.13 m.

Not done
--------

No scan swap or chains, no clock tree and no routing at the top. The slice views, the hop slacks and the hold
figure are estimates on the provisional abstract. Hold is not repaired before the clock tree, so the -25.6 ps is
only a pointer.
