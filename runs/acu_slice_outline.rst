Slice outline from the first placements
=======================================

The slice outline follows the placed area at the planned 53% utilization, with
SRAM macros counted. It was set three times as the slice RTL filled in.

The first synthesis (``make slice-synth``, CORNER = WC) was of an RTL whose
update window inputs were still tied off, so the window and the update engine
were missing. It gave 10,304 cells and 4,658.6 um2, of which 3,117.3 um2 are the
five SRAMs (their Liberty areas, while their LEF outlines take 3,184 um2). On
the plan's core of 113.0 x 94.0 um the target check read::

    FAIL: utilization 0.497, target 0.53 +- 0.03
    ok:   core 113.022 x 93.960 um, aspect ratio 1.203, target 1.2 +- 0.05

so the core went down to 109.5 x 91.3 um, which placed at 0.529. Then the
request stage, window, lookup pipeline and update engine came in. With
WINDOW_DEPTH = 8 the slice synthesizes to 18,958 cells and 5,763.3 um2
(2,646 um2 of cells, 4,656 flops, 50 clock gates), and global placement held
6,450 um2 after the scan swap, 2,595 port buffers, taps and repair. At 53% that
needs 12,170 um2, so the core is now 374 rows (100.98 um) by 2,244 sites
(121.176 um), with a 1.08 um margin for the pins.

=========================  ============  ============  =============  =============
Figure                     first RTL     first RTL     full RTL       full RTL, later
=========================  ============  ============  =============  =============
core (um)                  113.0 x 94.0  109.5 x 91.3  121.2 x 101.0  121.2 x 101.0
cells after synthesis      10,304        10,304        18,958         17,953
placed area (um2)          5,281         5,288         6,451          6,409
utilization after placing  0.497         0.529         0.527          0.524
setup WNS at SS (ps)       +72.2         +70.6         -0.6           +14.5
setup TNS at SS (ps)       0             0             -0.7           0
=========================  ============  ============  =============  =============

The last column is the same outline after a later change of the slice RTL. The
three logic channels of the macro row are now 15.1 um wide, 11.1 um of rows
each inside the 2 um halos. All 513 rows beside a macro that are narrower than
14 um still got a tap cell at each end, because ASAP7's end caps are tap cells.
The outline has to follow again if the window depth changes.
