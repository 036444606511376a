Slice, eighth to twelfth layouts (detailed-route time, port reference, feedthrough placement, hold cells)
=========================================================================================================

These runs look at why the slice's detailed routing takes three hours, and why the feedthrough inputs miss
setup after global routing although every bit carries hold cells. The eighth layout's global route was run again
without the failed hold-mending hook. The ninth layout starts from its placement, the tenth from global placement
and the eleventh and twelfth from the tenth's placement, at 4 to 8 threads in scratch work folders.

Detailed-route time and the clock rule
--------------------------------------

On the second layout's routing log, round 0 took 2 h 46 min of CPU for 35,120 cells, and the violations of round
5 clustered in the north band, 91 of 238 of them on clock nets (``clknet_0_u_window.g_entry[11].u_value_gate.gated_clk``
and the like). The tree builder gives each clock tree's root net a rule of double spacing (``CTS_NDR_*``, 135
nets, the gate subtrees' roots among them, up to 90 um long through the densest rows). Two runs of the router on
the seventh layout's global route, side by side at 5 threads each, one as built and one with the rules taken off
the nets (``setNonDefaultRule NULL``), gave::

    with the rule      round 0: 20,972 violations, 48 min 01 s, 3 h 54 min CPU
    without the rule   round 0: 15,839 violations, 23 min 41 s, 1 h 52 min CPU
                       round 1:  3,622 violations, 21 min 30 s
                       round 2:  3,438 violations, 13 min 23 s

The first run was stopped in round 1. ``pre_global_route.tcl`` now takes the rule off every net before global
routing, so the global and detailed routes both work without it. After round 1 the violations lie in the
channels between the SRAMs (x 70 to 90 um and 100 to 120 um, y 20 to 70 um), the densest part of the slice.

Reference register of the port budgets
--------------------------------------

The slice's port delays count from a register's clock pin that ``at_mean_arrival`` picks as nearest the mean.
``post_cts.tcl`` read the SDC straight after the branch step, before the new clock nets had parasitics and before
``clock_leaf.tcl`` moved the buffers. A one-corner session on the eighth layout's global route (global routing run
again in the session) read::

    reference pin u_tag_table.write_data_q[14]$_SDFF_PN0_/CLK arrival 373.8, register mean 334.9   (SS)
    reference pin u_tag_table.write_data_q[14]$_SDFF_PN0_/CLK arrival 226.3, register mean 204.2   (FF)

So the flow timed every port 39 ps late at SS and 22 ps late at FF, and repaired hold on the feedthrough inputs
against an edge that the sign-off command does not use. The SDC is now read after the buffers have moved and the
parasitics have been estimated. In the tenth layout the reference register (``u_lookup_pipe.data_s9[69]``) stood
25 ps after the mean at SS and 9 ps after it at FF by global routing, so the placement estimate still leaves an
offset.

Correction (thirteenth layout's session). The offsets in this record compare the reference register's late
arrival with the sign-off command's mean, which counts every register at the midpoint of its early and late
arrivals, so they overstate each offset by about 5% of the insertion delay (about 18 ps at SS and 11 ps at FF).
Scaled back to the midpoint, the eighth layout's reference stood about 21 ps after the mean at SS and 11 ps at
FF, the tenth's about 7 ps and -1 ps and the eleventh's about 9 ps and 2 ps. Measured at the midpoint, the
twelfth layout's stood 4.3 ps and 1.0 ps after the mean at global routing.

Feedthrough registers under their pins
--------------------------------------

With the reference fixed (ninth layout), global routing ended at -42.0 ps of setup on the write-bus inputs. The
worst path had a hold buffer, a delay cell and the port buffer near the north pin, and then 40 ps of wire to a
register that stood far to the south, whose 145 ps input slew added 30 ps of setup time::

     1   18.80   96.43   54.16 1217.37 v input760/Y (BUFx2_ASAP7_75t_L)
                145.11   39.71 1257.09 v u_feedthrough.wr_out[259]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        -30.04 1215.13   library setup time

Global placement had left 278 of the 576 write-bus registers outside the north band, up to 100 um south of their
pins, while every read-return register stood in the south band over its pins, as the plan has it:

=======================  ============================================  ==========================
Rows (y, um)             write-bus registers, eighth and ninth         tenth
=======================  ============================================  ==========================
100 to 107 (north band)  298                                           576
10 to 99                 269                                           0
0 to 9                   9                                             0
=======================  ============================================  ==========================

``feedthrough_place.tcl`` (after global placement, before the chains are stitched) now puts each feedthrough
register under its input pin, in 16 rows along that edge, and legalization keeps it there.

Figures at global routing
-------------------------

The flow's own figures, from its two-corner session after the repair at global routing. The eighth layout's row
in the runs table had shown the setup repair's last line (-6.4 ps); the report after the hold repair reads
-26.2 ps, and the table now gives that.

======================================  ==============  ==============  ==============  ==============
Figure                                  eighth          ninth           tenth           eleventh
======================================  ==============  ==============  ==============  ==============
setup WNS, TNS at SS                    -26.2, -3,542   -42.0, -1,828   -31.9, -2,704   -39.2, -1,260
worst setup endpoint                    ``dp_rd_in``    ``dp_wr_in``    ``dp_wr_in``    ``req_data``
hold WNS (repair margin 10 ps)          -14.0           -7.6            -4.1            -12.5
global-route overflow                   0               0               0               0
design area, utilization                7,950, 59%      7,930, 59%      7,941, 59%      7,960, 59%
======================================  ==============  ==============  ==============  ==============

The worst tenth-layout path now has no long wire. It carries three hold cells (a ``BUFx2``, a ``HB4xp67`` and a
second ``BUFx2``, all RVT) of 210 ps at SS in front of a register clocked 88 ps before the reference::

    hold11703/Y (BUFx2_ASAP7_75t_R)      38.50
    hold9058/Y (HB4xp67_ASAP7_75t_R)    125.64
    hold11704/Y (BUFx2_ASAP7_75t_R)      46.00
    input791/Y (BUFx2_ASAP7_75t_L)       24.99

A one-corner session of the tenth layout shows why so much hold delay is needed. The reference register hangs on
a gated branch and the feedthrough registers on ``clk_regs``, and the two paths part at the clock port, so the
5% derate applies to the whole insertion on both sides and no common path is credited. At FF the reference
register's early arrival was 177.8 ps and the capturing register's late arrival 201.1 ps, although their mean
arrivals were 208.1 and 181.9 ps. The same session read hold on ``dp_wr_in`` at FF from -5.9 ps (median +15.6)
and setup at SS from -27.9 ps (median +14.9), against the flow's reference. Counted from the mean, as the sign-off
command counts, setup is about 25 ps better and hold about 9 ps worse. The kit's delay cells lose less at SS in
faster flavors (SS to FF ratio 1.98 for ``HB4xp67`` in RVT, 1.78 in LVT, 1.65 in SLVT, from the Liberty tables
at 10 ps and 0.72 fF), which the repair does not use.

Hold cells in faster flavors
----------------------------

The repair picks the kit's RVT buffers and delay cells for hold, which give the most delay for their area and
also lose the most at SS. The eleventh layout bars the RVT buffers and delay cells during both repairs
(``post_cts.tcl``, ``pre_global_route.tcl``). After the tree, the hold repair then left one endpoint (-25.7 ps
against its 10 ps margin, on ``u_req_stage.data_s4[96]``) where the tenth had left -16.7 ps and -4,233 ps of TNS
on the feedthrough inputs. At global routing the setup TNS fell to -1,260 ps. The worst path is now a request
input, ``req_data[58]`` into ``u_req_stage.data_s4[58]``, whose two ``HB4xp67_ASAP7_75t_L`` cells (139 ps and
95 ps at SS) stand on either side of the port buffer, the first of them driving 8.8 fF. The worst hold endpoint is a
scan input in the lookup pipeline (-12.5 ps against the margin, -20.3 ps of TNS).

One-corner sessions of the tenth and eleventh layouts' global routes (global routing run again in the session,
port delays from the flow's reference register, in ps):

======================================  ==============  ==============
Figure                                  tenth           eleventh
======================================  ==============  ==============
reference register after the mean, SS   24.7 (late)     26.7 (late)
reference register after the mean, FF   9.4 (late)      12.7 (late)
``dp_wr_in`` setup at SS, worst/median  -27.9 / 14.9    -35.4 / 7.4
``dp_rd_in`` setup at SS, worst/median  -26.1 / -3.9    -30.3 / 31.3
``dp_wr_in`` hold at FF, worst/median   -5.9 / 15.6     11.9 / 24.0
``dp_rd_in`` hold at FF, worst/median   7.3 / 21.5      14.0 / 21.4
======================================  ==============  ==============

Counted from the mean, the eleventh layout's feedthrough inputs stand at about -9 ps of setup and -1 ps of hold
in the worst bit, against about -3 ps and -15 ps in the tenth.

Tenth layout, routed
--------------------

The tenth layout went through detailed routing, fill, the flow's final report, the GDS and the threshold-voltage
ECO (``make slice-eco``) at 8 threads. Detailed routing took 44 min 52 s (40 min 56 s in the router, 4 h 27 min
of CPU, 14.2 GB) and ended clean after 8 rounds, against 2 h 58 min and 14 rounds for the second layout::

    Round                  0       1      2      3    4    5    6    7
    Violations after it    13,917  3,479  3,194  263  38   12   12   0
    Minutes                11.2    11.5   9.2    4.6  1.4  0.5  0.3  2.2

==========================================  ==========================  ==========================
Figure (flow's final report unless noted)   routed                      after the ECO
==========================================  ==========================  ==========================
setup WNS, TNS at SS                        -33.4 ps, -1,691.8 ps       -7.3 ps, -52.3 ps
setup endpoints failing                     252                         15
hold endpoints failing                      10 (worst -7.2 ps)          8 (worst -4.4 ps, stage's session)
slew over 320 ps                            34 pins                     31 pins, worst 371.4 ps
SLVT share                                  12.0%                       12.5% (373 swaps)
design area, utilization                    7,941 um2, 59%              7,941 um2, 59%
==========================================  ==========================  ==========================

The slew misses are on the write-bus registers' outputs (``QN`` and the inverter after it), which now drive the
wire to the south edge. The stage does not swap flops, so they stayed.

The sign-off command's ``clocks`` check on the ECO layout (``signoff run --only clocks``, 4 jobs, 15 min) failed
on port skew at SS only::

    fail port_skew/func/SS/clk: 0.064478 ns (at most 0.05), u_feedthrough.wr_out[351]$_DFF_P_/CLK at 0.2558,
         mean 0.3203; 292 of 1549 port registers over
    pass port_skew/func/TT/clk: 0.04791 ns (at most 0.05)
    pass port_skew/func/FF/clk: 0.038894 ns (at most 0.05)
    pass slew/func/TT: 34.588 ps (at most 60)

So the early branch for the feedthrough registers is withdrawn (review rows R4-1 and R4-2). The full sign-off run
of this layout was not made.

Eleventh layout, routed
-----------------------

The eleventh layout (LVT and SLVT hold cells, still with the early branch) was routed for comparison, at 8 threads
beside the twelfth's detailed routing, and taken through fill and the flow's final report, without the ECO or a
sign-off run, since its tree is the tenth's. Detailed routing took 47 min 38 s (10 rounds, 14,387 violations after
round 0, clean after round 9). The flow's final report:

==========================================  ==========================  ==========================
Figure (flow's final report)                tenth, routed               eleventh, routed
==========================================  ==========================  ==========================
setup WNS, TNS at SS                        -33.4 ps, -1,691.8 ps       -36.6 ps, -969.7 ps
setup endpoints failing                     252                         108
hold endpoints failing                      10 (worst -7.2 ps)          11 (worst -5.7 ps)
slew over 320 ps                            34 pins                     24 pins
==========================================  ==========================  ==========================

Twelfth layout: balanced tree, routed and checked
-------------------------------------------------

The twelfth layout is the flow at this point: no early branch (the tree builder's balance), LVT and SLVT hold
cells, the feedthrough registers under their pins, the reference register picked on the final tree, no clock rule,
and slew repair 20% under the limit. It started from the tenth layout's placement. At global routing it read
-40.3 ps of setup (TNS -2,576 ps, worst ``req_data[8]`` into ``u_req_stage.data_s4[8]``) and -11.8 ps of hold against
the repair's margin (TNS -493 ps, on write-bus inputs), at 8,032 um2 (59%). Detailed routing took 41 min 0 s
(12 rounds, 14,652 violations after round 0, clean after round 11).

==========================================  ==========================  ==========================
Figure                                      routed (flow's report)      after the ECO
==========================================  ==========================  ==========================
setup WNS, TNS at SS                        -47.8 ps, -3,459.4 ps       -14.9 ps, -788 ps (sign-off)
setup endpoints failing                     319                         189 (sign-off)
hold at FF                                  222 endpoints               -14.7 ps, 51 endpoints (sign-off)
slew over 320 ps                            43 pins                     5 pins at SS (sign-off), worst 343.2 ps
SLVT share                                  11.0%                       12.4% (662 swaps)
==========================================  ==========================  ==========================

The sign-off command's ``slack``, ``clocks`` and ``electrical`` checks on the ECO layout (``--only``, 8 jobs)::

    fail setup/func/SS: -0.014898 ns (at least 0), req_valid to u_req_stage.index_s4[0]$_DFF_P_/D;
         189 of 11539 endpoints miss, by 0.788 ns in all
    fail hold/func/FF: -0.014747 ns (at least 0), dp_wr_in[279] to u_feedthrough.wr_out[279]$_DFF_P_/D;
         51 of 11538 endpoints miss, by 0.2069 ns in all
    fail slew/func/SS: 5 pins over; worst _31956_/A 0.3432 ns (at most 0.32)
    PASS  clocks       10 of 10 items passed

Port skew now passes at every corner. The hold misses are all write-bus inputs, and the worst setup path is the
request stage's accept path from ``req_valid``, which the withdrawn branch had clocked later. The full sign-off
run of this layout was not made, and no top has been built on its views yet. The ECO stage's own readout (its
two-corner session) gave -7.7 ps of setup on 3 endpoints and -15.6 ps of hold on 62, so its setup figure is
7 ps better than the sign-off command's.

.. image:: acu_slice_layout12.png
   :width: 600

The picture is the twelfth layout after its ECO, drawn by ``flow/scripts/layout_image.tcl`` with its signal
wires, the M5 and M6 straps and the five SRAMs.

Stage times (the twelfth layout, on a shared machine): the tree 5 min and global routing 21 min at 6 threads,
then at 8 threads detailed routing 41 min, fill, the final report and the GDS 3 min, the ECO with its report and
GDS 6 min, the three views 2 min, and the three sign-off checks 12 min.
