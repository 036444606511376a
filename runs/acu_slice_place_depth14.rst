Slice placement at window depth 14
==================================

The window depth was set to 14 after the trial syntheses (8: 18,958 cells, 12: 21,364, 14: 22,635,
16: 24,588), and the outline was derived again from the depth-14 synthesis: 393 rows by 2,362 sites,
a core of 127.548 x 106.110 um. Run: ``make -f flow/acu_slice.mk slice-place`` at 6 threads, from
the commit that set the depth.

Both checks passed (``check_place``, ``check_targets``). The target check read::

    ok:   utilization 0.526, target 0.53 +- 0.03
    ok:   core 127.548 x 106.110 um, aspect ratio 1.202, target 1.2 +- 0.05
    ok:   chain 0: 1391 flops from scan_in[0] to scan_out[0]
    ok:   every flop is a scan flop but the 2 matching {*u_reset_sync*}
    ok:   SLVT 0.108 of 27724 cells, at most 0.32

Placed timing, ideal clocks, placement parasitics, 5% derates, 30 ps uncertainty, func mode::

    slow: setup WNS -19.5 ps, TNS -330.9 ps, hold WNS 11.5 ps
    fast: setup WNS 171.1 ps, TNS 0.0 ps, hold WNS -11.9 ps

=========================  ============  ============
Figure                     depth 8       depth 14
=========================  ============  ============
cells after synthesis      17,953        22,635
cells placed                             27,724
core (um)                  121.2 x 101.0 127.5 x 106.1
utilization after placing  0.524         0.526
setup WNS at SS (ps)       +14.5         -19.5
setup TNS at SS (ps)       0             -330.9
=========================  ============  ============

Every failing endpoint is a window entry's count of older requests. The path starts at ``req_valid``
with the slice's 600 ps input budget, and the count's increment (a request accepted in this cycle)
runs through two XNOR levels of the 5-bit incrementer before the enable mux::

    600.0  600.0 ^ input external delay
     34.0  638.1 ^ input1260/Y (BUFx2_ASAP7_75t_L)
     79.8  872.4 ^ _32737_/Y (XNOR2x2_ASAP7_75t_R)
     22.6  966.7 v _35983_/Y (AO21x1_ASAP7_75t_SL)
    -19.5   slack (VIOLATED)

The miss is within the 50 ps allowed at placement. The cause is in the RTL: the counts take the
request's acceptance straight from the pins. Counting from the registered acceptance at edge 4 one
cycle later, with the entry's snapshot corrected by that cycle's request, takes the pins out of the
path. That change is left for the pass that builds the clock tree. The fast-corner hold miss is on
the SRAM inputs (their 50 ps hold time) before any hold repair.

Rerun after the tag-mode fix
----------------------------

The slice was placed again once the tag update wrote its mode with constant slices (the flow's Yosys had read the
variable part-select write differently from simulation, so the first depth-14 netlist was not the RTL's). Same
outline and settings. Synthesis gave 22,627 cells, placement 27,439, and::

    ok:   utilization 0.525, target 0.53 +- 0.03
    ok:   SLVT 0.112 of 27439 cells, at most 0.32
    slow: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS 11.5 ps
    fast: setup WNS 185.4 ps, TNS 0.0 ps, hold WNS -12.0 ps

The worst endpoint is now the corrected block entry at edge 7 (``value_s7``, +6.9 ps, the SRAM read through
SEC-DED and substitution, an estimate on the typical-only SRAM model), with the counts of older requests next
(+8.6 ps). The layout
picture in ``runs/acu_slice_place.png`` is from this run.
