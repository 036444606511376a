Slice clock tree
================

``make slice-cts`` built the slice's tree from the placed database of the depth-14 slice
(``runs/acu_slice_place_depth14.rst``), at 6 threads. The tree is the flow's own (TritonCTS) with clock wires
estimated on M5 (``pre_cts.tcl``), and timing repair runs in ``post_cts.tcl`` after the functional SDC has
been read again, so that the port budgets count from the built tree's mean arrival.

Latency at the registers
------------------------

The flow gave a tree of BUFx24 cells, with the five SRAMs and the 63 clock gates on one branch ("clk for
macros has 68 sinks") and the 2,010 ungated registers on the other. Latencies below are from a scratch
session on the tree before repair, placement parasitics, midway between early and late, in ps. The mean
over all 5,574 registers was 318.4 at SS and 188.3 at FF.

=============================== ====== =================== ===================
Registers                       count  SS min/mean/max     FF min/mean/max
=============================== ====== =================== ===================
feedthrough, write bus          576    308.6 323.7 352.4   184.3 196.9 224.9
feedthrough, read-return bus    576    306.6 322.3 335.4   182.4 196.6 209.0
request stage input             100    319.6 321.7 323.8   186.3 188.2 190.4
verdict queue head              101    316.8 318.2 319.7   183.7 185.2 186.8
window entries (gated)          1,372  293.7 320.4 336.3   166.0 186.8 199.8
violation counters (gated)      512    265.9 310.5 324.5   153.2 181.9 190.2
lookup data stages (gated)      300    284.4 310.3 367.4   165.3 179.4 213.0
=============================== ====== =================== ===================

Every port register lies within 40 ps of the mean at FF and 34 ps at SS. A second try with
``-balance_levels`` gave the same latencies to the tenth of a picosecond, and smaller sink clusters (16
sinks, 30 um) moved the read-return registers by 3 ps, so neither went into the flow.

Hold repair
-----------

The first run stopped in hold repair::

    [INFO RSZ-0046] Found 4533 endpoints with hold violations.
        final |       0 |    5695 |  ... |    +9.3% | -38.460 | -823.847 | u_feedthrough.wr_out[194]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Most endpoints were scan inputs. The chains are stitched by location, so a register of an early gated
branch feeds the scan input of a late feedthrough register: at FF a counter launched at 153 ps against a
write-bus register captured at 241 ps, 72 ps short. The write-bus registers' data inputs missed by up to
68 ps for the same reason, since their 0 ps minimum input delay counts from a register near the mean.
The flow's dont-use list bars every ``xp`` cell, the kit's HB delay cells among them, so repair could only
stack BUFx2 cells. ``post_cts.tcl`` now frees the HB cells for repair and raises the buffer limit to 30% of
the instances.

============================== ================== ==================
Figure                         first run          second run
============================== ================== ==================
hold buffers                   5,695 (BUFx2)      1,994 (HB and BUF)
area after repair              +9.3%              +7.0%
hold WNS at FF after repair    -38.5 ps           +10.0 ps (margin 10)
setup WNS at SS after repair   not reached        +1.0 ps
============================== ================== ==================

All slacks here rest on placement parasitics and the SRAMs' typical-only model, so they are estimates.
