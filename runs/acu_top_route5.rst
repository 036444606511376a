Top with the end ports' stations moved in
=========================================

The fourth clock trial (``acu_top_route4.rst``) missed setup at SS by 43.9 ps on 43 endpoints after routing, all on
the hop from port 0's station into slice 7's station for port 0, and had 100 pins over the slew limit. That hop
took 855 ps of data through ten repeaters between station registers about 850 um apart (port 0's station over
its pins at x = 145 um, slice 7's at x = 992 um), launched 699 ps and captured 650 ps into the clock tree, whose two
ends part at the trunk's root. The worst slew pin (987.6 ps) hung on a ``BUFx3`` that drove about 300 um of M4 and
M3 to two slices' stations (9.6 kohm and 72 fF extracted), a wire that the slew repair after global routing had
passed.

Changes
-------

- The stations of host ports 0 and 3 stand in placement regions of their own, placed wholly within 760 um of
  the centre of either end slice (``plan.tcl``, ``regions.tcl``; design review R6-3 moved the whole region within
  reach). Placed, their registers lie at x = 260 to 307 um (port 0, mean 266 um, was 145 um) and 799 to 827 um
  (port 3, mean 821 um, was 947 um), so the longest hop between station registers is about 734 um. Host ports 0
  and 3 stay over their pins and reach their stations over a register hop of about 100 to 125 um.
- The slew repair after global routing puts repeaters at most 200 um apart (``repair_design -max_wire_length``),
  aims 20% under the limit as the slice's does, and runs again after the timing repair, which removes and moves
  buffers behind it (design review R6-2).
- Global placement at density 0.60 diverged with the new regions at the end of its routability passes
  (``GPL-0305``, step length not a number). Two runs were started side by side from the same floorplan: density
  0.58 converged in 707 iterations and 11 minutes, and a smaller maximum step (1.03) at 0.60 converged in 38
  minutes. The first was carried on and is the flow's setting now.

The top was built on the thirteenth slice layout's views, from synthesis, at commit 6a16da6's flow.

Global routing
--------------

================================ =========================== ===========================
                                 Fourth clock trial          This run
================================ =========================== ===========================
setup before repair              -24.8 ps                    -28.4 ps
worst endpoint before repair     slice 0's station, port 2   slice 7's station, port 0
slew repair                      100 pins, 153 buffers       267 pins, 494 buffers, then 13 more pins
setup after repair               +1.1 ps                     +0.6 ps
hold after repair                +10.0 ps (margin)           +10.0 ps (margin)
overflow                         0                           0
stage time                       31 min                      44 min
================================ =========================== ===========================

The reading before the repair is no better on the hop, although the hop is about 115 um shorter: that figure
comes before the repair's repeaters, on wires that the placement left unbuffered.

Detailed route
--------------

At 12 threads the router took 1 h 36 min and 41 rounds (42,631 violations after round 0, 961 after round 3, then
12 to 1 for about 30 rounds, none at the end), with a peak of 41.0 GB. The fourth clock trial had taken 1 h 10
min and 9 rounds. Fill, the final report and the GDS took 12 minutes.

Readout and flat timing
-----------------------

The ECO was not run on this layout. The readout (``eco_report.tcl``, a session for each corner, functional mode)
of the routed database, with the fourteenth slice layout's views, and flat timing (``make checks-flat``,
functional sessions) of this top with the fourteenth slice layout gave:

============================ ================================= ================================ ==========
Reading                      Setup at SS                       Hold at FF                       Slew pins
============================ ================================= ================================ ==========
readout, routed              -114.6 ps, 525 endpoints,         +4.4 ps                          15 (SS),
                             TNS -18.4 ns                                                       6 (FF)
flat, with the slice         -114.7 ps, TNS -18.4 ns           -1.1 ps (read-return input of    n/a
                                                               slice 2)
fourth clock trial, ECO      -43.9 ps, 43 endpoints            +6.5 ps                          100 (SS)
============================ ================================= ================================ ==========

The slew repair worked: 15 pins over the limit at SS instead of 100. The hop did not: its worst endpoint is again
a slot register of slice 7's station for port 0 (``slot_q[32]``, -114.6 ps), and the routed layout reads about 115
ps below the +0.6 ps that global routing had read on it, against about 45 ps on the fourth clock trial. Every feedthrough register path in all eight slices meets
setup flat (at least 52.6 ps at SS) and hold except the read-return inputs of slice 2 (-1.1 ps at FF), which miss
in the slice alone as well. The shift sessions were not run on this pair, and neither were the ECO nor the sign-off
command's checks.

The worst path, read in full in a session of its own at SS, shows most of the cause::

     1    1.6   33.0   65.3  793.2 v g_port[0].u_port_station.bus_data[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    4.8   99.8  154.6  947.8 v hold42291/Y (HB4xp67_ASAP7_75t_R)
     3   14.1   81.0   58.7 1006.5 ^ _36143_/Y (INVx4_ASAP7_75t_R)
     ...
     4   41.5  189.3  130.2 1422.9 ^ place35159/Y (BUFx3_ASAP7_75t_L)
     1    4.5   31.5  120.9 1543.8 ^ place35158/Y (BUFx3_ASAP7_75t_L)
     6   35.0  232.2   94.2 1638.0 ^ place35157/Y (BUFx2_ASAP7_75t_L)
               269.7   51.1 1689.1 ^ g_slice[7].g_station[0].u_station.g_slot[0].slot_q[32]$_DFF_P_/D

A hold cell (``HB4xp67`` in RVT, 154.6 ps at SS) sits on the bus register's output, ahead of the split between the
long hop and a near load whose hold it was put in for, so the whole hop pays for it. The top's hold repair after the
tree may use the delay cells in every flavor, where the slice's bars RVT hold cells and, after global routing, every
delay cell. The last repeaters are also weak (``BUFx3`` and ``BUFx2`` with 189 to 232 ps of slew on their loads).

Next
----

The top's hold repair should keep its cells off bus drivers with far loads (hold cells at the near loads' pins, RVT and
delay cells barred as in the slice), and the hop's routed delay has to be read against its global-route estimate
(layers, detours, the repeaters' placement) before the next top run. The request hops may need non-default wide wires on M6 and M7, since a third
register on the route is not open to them: the latency bound leaves at most two stations on the longest bus.
