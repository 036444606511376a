Top placement on the slice's own early views
============================================

The slice flow now writes a LEF and a slow and a fast Liberty view of the globally placed slice (``make
slice-views``), and ``make top-place`` ran on them with the top RTL of the fourth run in *Top placement on a
provisional slice abstract*. This run settles the floorplan against the slice's real outline and pins. Its timing
does not count, for the reason below.

Floorplan
---------

The slice came out at 129.708 x 108.27 um instead of the plan's 113 x 94, so ``die.tcl`` derived a larger die::

    [INFO FLW-0803] slice 129.708 x 108.270 um, pitch 136.512 um, channel 6.804 um
    [INFO FLW-0804] die 0 0 1088.748 152.550, core 1.728 1.080 1087.020 151.470

========================= ===================== ===================== ==========
Figure                    provisional abstract  slice's early views   plan
========================= ===================== ===================== ==========
slice outline (um)        115.182 x 96.12       129.708 x 108.27      113 x 94
channel (um)              7.506                 6.804                 6 to 12
die (um)                  977.454 x 140.4       1088.748 x 152.55     980 x 140
ports on slice columns    19,256                19,256
port buffers              19,772                19,772                19,800
farthest buffer from pin  5.5 um                5.6 um
south buffers in the band 10,040                10,040
global-route overflow     0                     0
fullest layer             M3, 34%               M3, 31%
wirelength                1.13 m                1.18 m
========================= ===================== ===================== ==========

Every top pin landed on the x of its slice pin without being moved to a track, so the 1.728 um slice grid holds
for the real pin pattern too. The die is 11% wider than the plan's, and the longest request route grows with it.

Timing
------

The slack at SS was -2,811 ps. Every slice input had a required time near -2.4 ns::

    970.0 ^ g_slice[1].u_slice/clk (acu_slice)
  -2879.5 -1909.5   macro clock tree delay
   -475.7 -2385.3   library setup time

The views were written from the slice before its clock tree, so the clock pin carries the whole unbuffered clock
net: 1,184 fF of pin capacitance and a clock tree path of 2,880 ps (min) to 4,647 ps (max) at SS. The top takes that
as the slice's insertion delay and shifts every slice arc by it, and hold failed by the same amount (-2,842 ps). A
second fault shows in the path group of ``rst_n``: the views have a combinational arc from ``rst_n`` to
``req_ready`` (244 ps), which is the reset synchronizer's test-mode bypass. In functional mode ``test_mode`` is 0,
but a Liberty arc cannot carry that, so the top's 1 ns bound on ``rst_n`` runs on through the arbiter into
``req_valid`` and fails by up to 512 ps.

Both go with views written from a slice with its clock tree built and with the functional case analysis in force.
Until then the top's slacks come from the provisional abstract.

=========================== ========================= =========================
Figure                      provisional abstract      slice's early views
=========================== ========================= =========================
setup WNS at SS             -161.8 ps                 -2,811.4 ps
hold WNS at FF              -25.6 ps                  -2,841.6 ps
worst request hop           415 ps at 413 um          303 ps at 532 um
=========================== ========================= =========================

Not checked: the slice views' other arcs against the slice's own timing.
