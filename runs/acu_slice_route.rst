Slice global and detailed routing
=================================

``make slice-final`` took the clocked slice (``runs/acu_slice_cts.rst``) into global routing at 6 threads.

Global routing
--------------

The first try overflowed. After 20 of 30 extra rounds 841 edges were still over, nearly all vertical, in the
channel between bank 3 and the tag SRAM and over the east part of bank 3 (x 100 to 110 um, y 30 to 50 um)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_window.g_entry\[13\]...

The platform takes 25% off every layer. Over the SRAMs M5 carries only feedthrough wires and has no pin access
below it, so ``pre_global_route.tcl`` leaves the router 90% of M5 and 85% of M3, where the channel's vertical
nets run; the horizontal layers keep 75%. A scratch route of the same database then had no overflow (M3 59%,
M5 39% used).

The second try routed, but timing on its parasitics showed hold misses of up to -543 ps. A scratch route with
timing found clock nets 70 fF long: with clocks kept to M4 and up, a clock net crossing a channel had only M5
for its vertical run and went round the SRAM row. The latest register's arrival at FF was 521 ps with clocks on
M4 to M6 and 264 ps with clocks on M2 to M6, so clocks now route from M2.

=================================== ============== ============== ==============
Figure                              first try      second try     third try
=================================== ============== ============== ==============
overflow after global route         841 (round 20) 0              0
latest clock arrival at FF          not reached    521 ps         264 ps
setup WNS at SS after repair        not reached    -19.5 ps       +1.0 ps
hold buffers added at this stage    not reached    stopped        1,058
design area, utilization            7,432 um2 55%  not kept       8,031 um2 59%
=================================== ============== ============== ==============

Detailed routing
----------------

Detailed routing of the third try is slow. The first round left 17,232 violations, most of them on M2 and M3
(end-of-line keep-out, spacing and shorts), and took 37 minutes; the second left 4,576 and took 50. The later
rounds left 3,993, 726, 279, 177 and 86, and the run was still going when this record was written, so there is
no routed database, GDS or extracted timing of the slice yet. The first round's count by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      209    968      0   1531      0    145      0     44      0      0
    Short                0   1656    110   1076     24    190     11    131      0      7
    eolKeepOut           0   4089      0   1067      0    633      0     69      0      0

The slice's cells stand at 59% of the core after the tree and both rounds of hold repair (3,052 hold cells),
against the 53% that the outline was sized for, and the channels between the SRAMs are the densest part.
