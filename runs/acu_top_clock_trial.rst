Top clock tree balanced to the slice's mean
===========================================

Flat timing of the top's ECO layout put every slice's registers 76 to 84 ps before the top's register mean at
SS, and the sign-off run found each host port's ungated registers about 80 ps before its gated input registers
(port skew 99.6 ps at SS, limit 50). We changed two steps of ``clock_balance.tcl`` and ran the clock-tree stage
again on the converged placement of commit 7dfba90 with the slice's views of that commit, in a scratch work
folder. This is a trial of the clock steps only: the placement, the slice views and the grid are the old ones.

Changes
-------

- Each column is balanced to the slice pin's arrival plus the slice registers' mean insertion, which the slice's
  view step now writes (263.1 ps at SS on that slice), in place of the view's ``max_clock_tree_path``
  (359.7 ps, the latest register).
- Each host port's ungated registers get ``BUFx12f`` delay stages ahead of their leaf nets until their mean
  meets the mean of the port's gated input registers at SS.

From the stage's log::

    [INFO FLW-0923] column 0: 0 delay buffers, slice registers 671.2 ps, strip registers 666.4 ps
    [INFO FLW-0923] column 7: 1 delay buffers, slice registers 665.4 ps, strip registers 664.4 ps
    [INFO FLW-0924] 7 column delay buffers
    [INFO FLW-0926] host port 0: 4 delay stages, 128 gated registers at 505.3 ps, 22 ungated at 502.5 ps (56.3 ps apart before)
    [INFO FLW-0927] 52 port delay buffers

The host-port figures in this log mix the corners (the session holds both). The script now reads the late
arrival only, as the column step does.

Before and after
----------------

Placement parasitics, after the stage's own repair. The offsets come from a session of one corner on the
stage's database, against the mean of the top's 13,111 ``clk`` registers.

===================================  ==================  ==================
Figure                               before (7dfba90)    trial
===================================  ==================  ==================
column delay buffers                 55                  7
setup WNS after repair               -83.9 ps            -89.0 ps
setup endpoints failing              1,745               123
setup TNS (endpoints)                -46,853 ps          -1,533 ps
hold endpoints before repair         8,974               14,560
hold buffers inserted                2,083               5,250
hold WNS after repair                +10.0 ps            -36.4 ps
slices against the top's mean, SS    -76 to -84 (flat)   +16.2 to +21.7
slices against the top's mean, FF    -29 to -39 (flat)   +24.8 to +29.6
host port registers against mean     -99.6 (sign-off)    -38.5 to -3.1 at SS
===================================  ==================  ==================

The worst setup path after repair is a request hop into a port station's slot clock-gate enable
(``g_port[0].u_port_station.g_slot[1].u_gate``). Which groups the other 122 failing endpoints belong to was not
read. The host ports' registers now lie within 28 ps of each other at SS and 20 ps at FF, inside the 50 ps
limit.

What it leaves open
-------------------

- The column step balances each column's own strip registers to its slice, but the top's mean, which every
  port budget counts from, lies about 20 ps earlier, so the slices came out 16 to 22 ps late at SS and 25 to
  30 ps late at FF. The review table's R3-2 predicted this. Part of it is the comparison itself: the column
  step set the strip's late arrival against the slice pin's late arrival plus a mean insertion, which leaves
  the strip about 13 ps early in mean terms. The step now gives the insertion the late derate too, and a
  second trial ran with it (below). The balance also has to hold at FF, where the slices came out about 8 ps
  later again.
- Hold repair did not finish (-36.4 ps on a scan input of a slice station's slot register) and took 5,250
  buffers, against 2,083 before. The endpoints behind the 14,560 were not broken down.
- Nothing after the clock tree was run. The top waits for the slice's third layout and its views.

Second trial
------------

The same stage with the late derate on the slice's insertion (commit 6b48388), and the host-port step reading
late arrivals only::

    [INFO FLW-0923] column 0: 1 delay buffers, slice registers 684.4 ps, strip registers 683.0 ps
    [INFO FLW-0923] column 5: 2 delay buffers, slice registers 681.0 ps, strip registers 689.1 ps
    [INFO FLW-0924] 15 column delay buffers
    [INFO FLW-0926] host port 0: 4 delay stages, 128 gated registers at 665.4 ps, 22 ungated at 657.5 ps (77.7 ps apart before)
    [INFO FLW-0926] host port 2: 4 delay stages, 128 gated registers at 667.6 ps, 22 ungated at 656.9 ps (81.2 ps apart before)
    [INFO FLW-0927] 52 port delay buffers

Read at SS alone, the host ports' gap before the step (77.7 to 81.2 ps) matches the sign-off run's 80 ps, and
four stages leave 8 to 11 ps.

===================================  ==================  ==================
Figure                               first trial         second trial
===================================  ==================  ==================
column delay buffers                 7                   15
setup WNS after repair               -89.0 ps            -91.3 ps
setup endpoints failing              123                 149
hold endpoints before repair         14,560              12,885
hold buffers inserted                5,250               7,379
hold WNS after repair                -36.4 ps            -37.6 ps
slices against the top's mean, SS    +16.2 to +21.7      +0.4 to +5.9
slices against the top's mean, FF    +24.8 to +29.6      +15.1 to +19.9
host port registers against mean     -38.5 to -3.1 SS    -38.5 to -3.1 SS
===================================  ==================  ==================

The slices now meet the top's mean at SS within 6 ps, but stay 15 to 20 ps late at FF, since the slice's tree
and the top's columns scale differently between the corners. Hold repair took more buffers again and still did
not finish. Both trials ran on the old slice views, whose inputs carry the old budgets' hold cells, so the
top's hold figures will move with the slice's new views.

Third trial: scan chains in order by clock leaf
-----------------------------------------------

The third trial ran the same flow from synthesis with the reworked grid and with the top's own chains put in order
by clock leaf after the tree, on the same old slice views. Its column and host-port steps printed exactly the
second trial's lines. A walk over the second trial's hold cells had found 8,047 of its 12,946 on scan hops,
7,529 of them between slice-station registers, whose slots each have their own clock gate.

A first form of the order step grouped a leaf's registers wherever they stood in the chain, and on the top's long
chains that joined registers from distant parts of the strip: setup on the scan inputs read -2,557 ps before
repair, because the flow times the shift paths at the functional clock. That run was stopped. The step now
groups only registers within 40 places of each other in the stitched chain, and logs the longest hop::

    scan order chain 3: 1870 flops, hops between leaf nets 1748 before, 851 after, longest hop 21.6 um before, 34.2 um after
    scan order chain 6: 1871 flops, hops between leaf nets 1124 before, 334 after, longest hop 190.9 um before, 190.9 um after
    scan order chain 7: 233 flops, hops between leaf nets 105 before, 37 after, longest hop 13.4 um before, 25.8 um after

===================================  ==================  ==================
Figure                               second trial        third trial
===================================  ==================  ==================
setup WNS after repair               -91.3 ps            -94.0 ps
setup endpoints failing              149                 139
hold endpoints before repair         12,885              7,632
hold buffers inserted                7,379               5,057
hold WNS after repair                -37.6 ps            +7.6 ps
hold cells on scan hops (all hold*)  8,047 of 12,946     2,904 of 7,822
===================================  ==================  ==================

Hold now closes after the tree, 2.4 ps short of the repair's 10 ps margin. About 4,000 of the remaining hold
cells sit on the feedthrough inputs in front of the slices (one for each bit, on about half of the bits).  The path
into slice 3's ``dp_rd_in[300]`` at FF (placement parasitics) shows why. The top's ports count from a reference
register that the early clock reaches at 383.0 ps, while the slice's clock pin is reached at 270.9 ps late, and
the slice's fast view asks for data 120.4 ps after its pin (its mean insertion at FF is 175.2 ps). Without the
``HB4xp67`` in front of the port buffer the slack would be -1.2 ps, so the repair added the cell for its 10 ps
margin. The columns are balanced at SS, where the slice's insertion is 263.1 ps, and at FF the slice's tree
shrinks to 0.67 of that while the top's trunk shrinks to about 0.83, so the slices stand late against the top at
FF and their inputs need the cells. The worst setup is on
clock-gate enables of the port stations' gate copies in other columns.

The third trial went on through global routing (6 threads, 64 minutes, 33 of them in the router's overflow
passes). It ended with no overflow, 99 slew violations repaired with 151 buffers, setup at +0.2 ps after the
repair and hold at +10.0 ps after 126 more hold buffers::

    M7             1164528         32823            2.82%             0 /  0 /  0
    Total          9373418       2870724           30.63%             0 /  0 /  0
    final |       2 |      37 |        0 |      0 |     0 |    -0.0% |    0.225 | ...  g_slice\[3\].u_slice/dp_rd_in[28]
    final |       0 |     126 |            0 |    +0.0% |  10.017 |   0.000 | g_slice[3].g_station[2]...slot_q[67]$_DFF_P_/SI

These figures rest on the old slice views. The trial was not routed in detail, so the new grid has not been
through the router or the sign-off command's DRC, and the top's IR drop with the grid as routed is not known.

Fourth trial: the twelfth slice layout's views
----------------------------------------------

The same placement was taken through the tree and global routing again (6 threads, 59 minutes) on the views of the
slice's twelfth layout (``runs/acu_slice_layout10.rst``), whose feedthrough registers stand under their pins with
LVT and SLVT hold cells, on the tree builder's balanced branch. Its mean register insertion is 277.8 ps at SS and
181.2 ps at FF (263.1 and 175.2 ps in the old views). The top's column balance put 3 delay buffers in each column.

===================================  ==================  ==================
Figure                               third (old views)   fourth (new views)
===================================  ==================  ==================
setup WNS after the tree's repair    -94.0 ps            -110.0 ps
hold buffers after the tree          5,057               2,347
hold WNS after the tree's repair     +7.6 ps             +10.0 ps
global-route overflow                0                   0
slew violations repaired at GR       99 (151 buffers)    100 (153 buffers)
setup WNS after GR repair            +0.2 ps             +1.1 ps
hold WNS after GR repair (m)         +10.0 ps            +10.0 ps (126 more buffers)
===================================  ==================  ==================

The worst setup after the tree is again on the port stations' clock-gate enables, and global routing's repair
closed it. Less than half as many hold cells were needed in front of the slices. The trial was not routed in
detail, and the twelfth slice layout itself is not signed off.
