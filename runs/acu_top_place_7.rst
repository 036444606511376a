Top placement with the stations held beside their slices
=========================================================

``make top-place`` placed the top on the views of the clocked slice (placement parasitics, one corner a session,
no driving cell on the clock pin), with three changes to the flow. Slacks are at SS with ideal clocks and
placement parasitics unless noted. They rest on the slice's views and the SRAMs' typical-only model, so they are
estimates.

Why the regions failed before
-----------------------------

The first try with placement regions (``acu_top_regions.rst``) stopped with GPL-0305 after the placer counted
5,050 to 5,157 um2 of fixed cells in every region. That figure is the seven channel blockages between the slices
(6.804 x 108.27 um each, 5,156.7 um2 in all), which the placer counts in full against each region although none
of them overlaps one::

    [INFO GPL-0015] Region area:                  2036.470 um^2
    [INFO GPL-0017] Fixed instances area:         5156.684 um^2
    [INFO GPL-0019] Utilization:                   -13.916 %

The channels have no rows, so the blockages added nothing. ``slices.tcl`` no longer creates them, and with
them gone the same regions place (fixed area 0, 17.4% in each region).

Regions
-------

``regions.tcl`` (before global placement) holds each slice's stations, arbiter and link in the lower 60 rows of
the strip across the slice's width, and each host port with its port station in a 90 um box under its pins
in the upper rows, by the registers' names. Gates stay free. The regions are released after global placement,
because the detailed placer's improvement pass stops on them (DPL-0400, "Unable to assign single height cell to
segment") and the placement check fails with a range error. The cells stay where the placer left them.

Median x of each slice's group, in um (slice 0 spans 2 to 131, slice 7 957 to 1,087):

============ ===== ===== ===== ===== ===== ===== ===== ======
Run          0     1     2     3     4     5     6     7
============ ===== ===== ===== ===== ===== ===== ===== ======
sixth        403   402   400   498   633   723   741   740
this run     66    198   336   478   613   754   885   1,026
============ ===== ===== ===== ===== ===== ===== ===== ======

Merged response-ready registers
-------------------------------

Each ``acu_slice_link`` has a ``rsp_ready`` register that is 1 out of reset. Synthesis merged the eight into one
(``g_slice[7].u_link.rsp_ready``), whose net then ran the whole row to every slice's pin. It was the worst
endpoint of a repair trial on the placed regions (-164.2 ps on ``g_slice[1].u_slice/rsp_ready``, no progress in
470 rounds). ``synth_keep.tcl`` now keeps every link as a module of its own, and the netlist has eight.

Setup repair at placement
-------------------------

With the stations beside their slices, the request hops are the long wires the plan has (port station to slice
station, up to about 950 um). The placement step buffers them only for slew and load, with weak drivers such as
the scan flop itself driving 30 fF, and they read -230.0 ps over 528 endpoints. ``detail_place.tcl`` now runs
``repair_timing -setup`` after detailed placement, which took them to -40.2 ps (68 buffers removed, 57 inserted,
913 cells resized, 735 of them Vt swaps)::

    final |      68 |     913 |       57 |      0 |    10 |    +0.0% |  -40.248 | ... |    205 | ...slot_q[64]/D

Result
------

====================================== ================== ==================
Figure                                 sixth run          this run
====================================== ================== ==================
setup WNS / TNS at SS                  -114.0 / -130.5 ps -46.7 / -4,601.2 ps
worst request hop                      +325.2 ps (491 um) -46.7 ps (949 um)
worst slice request pin                -114.0 ps          -36.0 ps
hold WNS at FF, before repair          -3.2 ps            -3.8 ps
global-route overflow, wire            0, 1,250,619 um    0, 1,937,049 um
port buffers, farthest from its pin    5.8 um             4.4 um (19,790)
====================================== ================== ==================

The loops through the arbiters now meet on every slice but slice 4 (-36.0 ps from a station's read pointer), and
the misses left are the far hops: port 3 to slices 0 and 1, port 2 to slice 0, port 0 to slices 6 and 7, all
-16 to -47 ps at 698 to 965 um, with placement parasitics that take the average layer for these wires.

The placement report's global route of this database ended with no overflow, but only after 1 h 17 min of
congestion rounds (the sixth run's took 3 min), and with 1,937,049 um of wire against 1,250,619 um, since
every request bus now runs the row's whole length::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1487863        593658           39.90%             0 /  0 /  0
    M3             1816740        783294           43.12%             0 /  0 /  0
    M4             1487323        742089           49.89%             0 /  0 /  0
    M5             1357202        516293           38.04%             0 /  0 /  0
    M6             1015176        398234           39.23%             0 /  0 /  0
    M7              892184         28735            3.22%             0 /  0 /  0

An earlier trial route of the same regions without the repair had stopped after five rounds with 3,505
overflowed edges, nearly all in one 68 um column over slice 5's west end under host port 2.

The flow's clock tree on this placement, in a scratch run that stopped before repair, again put the slices
and the clock gates (146 of the 154 macro sinks) on one tree. Before repair it read -361.8 ps of setup (TNS
-127,001 ps), worst on clock-gate enables of the port stations, whose gates now get the clock early, and on slice
4's request pins, and -233.3 ps of hold on 4,868 endpoints, 3,729 of them scan inputs.

Clock tree trial (not kept)
---------------------------

The sixth run's hold misses after the tree (13,136 endpoints to -177 ps) come from the tree builder, which put the
slices and all 145 clock gates on one macro tree, balanced for the slices' 308 ps inside. The gated registers
then got the clock about 200 ps before the free ones; a scratch check of that tree counted 8,216 hold misses
before repair, 6,032 of them on scan inputs. A trial on the regions' placement (before the setup repair and
the link fix) took the slices' clock pins off ``clk`` before the tree and
fed them afterwards from a symmetric branch of our own along the strip, with delay buffers at the root of the
faster side (the slices' registers at 729.0 ps, the top's at 738.6 ps). The gates then met the registers, but
the tree builder's register tree for a 1,085 x 36 um strip reached some leaves through chains of long-wire
buffers (up to 1,057 ps against 608 ps), and the trial read -387.7 ps of hold (4,228 misses) and -534.0 ps of
setup before repair. It is not in the flow. The tree of the strip needs a trunk of its own.
