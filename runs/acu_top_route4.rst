Top routed on the twelfth slice layout's views
==============================================

The fourth clock-tree trial (``acu_top_clock_trial.rst``) had reached global routing with setup +1.1 ps and hold
met on the views of the twelfth slice layout. We routed that database in detail with the top's flow at commit
26a3843 (the top's flow files have not changed since), ran the threshold-voltage ECO and the new readout of each
mode and corner, and read the assembled design flat for a second set of slice budgets. The slice views are those
of the twelfth layout, which is not signed off, so this layout is a trial of the top's clock and grid work and not
the top's final layout. Slacks through the slice views and the SRAMs rest on the SRAMs' typical-only model and are
estimates.

Detailed route
--------------

At 12 threads the router took 1 h 10 min and 9 rounds (42,254 violations after round 0, none after the last), with
a peak of 33.6 GB. The first converged top route had taken 1 h 28 min. The routed area is 122,400 um2 (71% of the
top's rows). Fill, the final report and the GDS took 12 minutes.

ECO and readout
---------------

The ECO stage now reads the SPEF before the SDC, so that the budgets' reference register is picked on routed
parasitics, and a readout of each mode and corner runs in a session of its own, as the sign-off command times them.
The old readout, with both corners in one session, printed -141.9 ps before the swaps and -2,090.8 ps after them,
which is no real path. The threshold-voltage swaps took 1,945 cells (SLVT share 2.7% to 5.3%).

============= ===================================== ===================================== ==========
Mode, corner  Setup                                 Hold                                  Slew pins
============= ===================================== ===================================== ==========
func, SS      -43.9 ps, 43 endpoints, TNS -798 ps   +26.8 ps                              100
func, FF      +204.1 ps                             +6.5 ps                               17
shift, SS     met                                   -27.5 ps, 2 endpoints                 100
shift, FF     met                                   -35.5 ps, 1,726 endpoints             17
============= ===================================== ===================================== ==========

The shift-mode rows disagree with the sign-off command, which meets hold in shift mode at every corner (below).
Its clock gates' test enables are held at 1 in that mode, and the timing tool passes no clock edge through such a
gate, so the readout's shift sessions lose the gated registers' clocks. They are kept for the functional mode.

The functional setup misses are all on the longest request hop, from port 0's station into slice 7's stations
(``g_slice[7].g_station[0]`` slot registers). The feedthrough and verdict-ready inputs into the slices, which
missed by up to 78.7 ps on the old views, now meet. The shift-mode hold misses at FF start at the host ports'
``loaded_q`` and at the stations' scan inputs.

Buffer ECO
----------

The new buffer stage (``make top-eco-buffers``) was started on this layout. Its slew repair found 490 pins over
the limit with its 20% margin and inserted 511 buffers, and its hold repair 4 more. After placing the 515 new cells
around the locked rest, 1,053 nets were to be routed again. The router stopped once on a scan-enable pin that had
lost its access point (DRT-1231), and the stage routed that net again as well. The router's round 0 then worked
through the whole top again (23,877 violations at 30% of it after 31 minutes), which would take about as long as
the first route, so the run was stopped to leave the machine to the slice's route. The stage is therefore a target
of its own and not part of ``top-final`` yet.

Flat reading
------------

``make flat-budgets`` on this routed top (``base``) and the twelfth slice layout gave each slice's register mean
within 4.6 ps of the top's mean at SS and 8.5 to 15.1 ps after it at FF. The port figures are in the slice's
budgets document (second reading). The shift-mode session stopped on ``g_port[0].u_host_port.data_q[0]``, which
has no clock arrival there (its clock gate's test enable is held at 1, which the timing tool passes no edge
through), so the budgets rest on the functional sessions.

Sign-off checks
---------------

``signoff run signoff/acu_top.toml --only slack,clocks,electrical,ir -j 3`` on the ECO layout:

=========== ====================================================================================================
Check       Result
=========== ====================================================================================================
slack       35 of 36 items pass. Setup at SS, functional mode: -43.85 ps, 43 of 37,256 endpoints, TNS -798 ps, on
            the request hop from port 0's station into slice 7's stations. Hold passes in both modes at every
            corner. The old ECO layout missed by -78.7 ps on 1,503 endpoints.
electrical  7 of 13 items pass. Slew: 100 pins at SS, 20 at TT, 17 at FF (both modes), worst 987.6 ps at a slot
            register of slice 0's station for port 2, at the end of an unbuffered request-bus wire.
ir          Drop 1.03% on VDD and 1.09% on VSS against the top's 1.5%, with the reworked grid (2.98% and 3.00% on
            the old one). The check fails only on the pending row for the drop, under which nothing fails now.
clocks      not finished at this landing (its port audit visits all 19,805 ports)
=========== ====================================================================================================

The project's IR share check (``make checks-ir``) on a second ``--only ir`` run of this layout and the thirteenth
slice layout's full run passes: every slice rail stays within 3% of the supply, the worst at 1.105% on VSS (slice
1.105%, top 0.000% at its pins) and 1.066% on VDD (slice 1.042%, top 0.023%). The first ``--only ir`` run could not
be read by the check, because it carried the top's old pending row for the drop as an item, and the check stops
on an item it does not know. The probe of the old layout with this grid had read 0.34% at the slice pins, so the
top's share there now rests on this one reading.

Flat timing
-----------

``make checks-flat`` on this ECO layout and the twelfth slice layout:

============= =================================== =========================================== =================
Session       Setup                               Hold                                        Feedthrough
============= =================================== =========================================== =================
func, SS      -44.0 ps, TNS -844 ps (request hop) +2.7 ps                                     all met
func, FF      +204.1 ps                           -0.5 ps (update link into slice 5)          all met
shift, SS     +801.6 ps                           -27.6 ps, TNS -33.8 ps                      see below
shift, FF     +903.7 ps                           -38.1 ps, TNS -133.6 ns                     inputs fail
============= =================================== =========================================== =================

In the functional mode every feedthrough register path in all eight slices meets setup at SS (at least 38.9 ps,
write-bus inputs into slice 6) and hold at FF (at least 9.3 ps, read-return inputs into slice 2). The one hold miss
is the update broadcast into slice 5 (``u_link/upd_valid`` into ``upd_valid_q``), which the slice's new update
minimum (-85 ps) answers. The shift sessions fail hold on every feedthrough input by 28 to 38 ps, and their clock
arrival table stops with a domain error. In shift mode the script's session holds the clock gates' test enables
at 1, so the top's gated registers get no clock edge and the mean that the top's ports count from is taken over
its ungated registers alone, which arrive earlier. The sign-off command, which times those registers, meets hold
on the top's own shift paths. The shift figures are therefore not a reading of the design, and the script must
time the gated registers in shift mode before they can be.
