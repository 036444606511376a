Slice fourteenth layout: request inputs selected last, ECO in two rounds
======================================================================

The thirteenth layout (``acu_slice_layout13.rst``) missed setup at SS by 18.3 ps on 23 endpoints, all but four of
them behind ``req_valid``: the input index register, the verdict queue's in-flight count and the window's
older-request counts. The same counters also missed hold at FF by up to 3.8 ps on paths from ``req_valid``, and
the readings of both sides showed why no repair could meet them:

============================================ =============== ==============
Endpoint (thirteenth layout)                 Setup at SS     Hold at FF
============================================ =============== ==============
``u_window.older_count[23]``                 -1.8 ps         -1.9 ps
``u_verdict_queue.inflight[3]``              -16.8 ps        +3.3 ps
``u_window.older_count[31]``                 -16.2 ps        +9.1 ps
``u_req_stage.index_s4[0]``                  -18.0 ps        +18.2 ps
============================================ =============== ==============

``req_valid`` arrives 650 ps into the cycle, and synthesis, which knows nothing of that, had put it through up to
ten gates (the accept term, then the priority of the input slot, then the count's adder). Its short paths went
through the same gates, so the hold cells at the counters' inputs sat on the long paths as well.

Fix
---

The RTL (commit 522ec07) now gives each of those registers both of its next values from its other inputs, and
accept selects between them last. The in-flight count is ``accept ? inflight_taken : inflight_kept``, the index is
``accept ? request index : idle_index``, and an update that enters the window takes ``inflight_kept``, since an
update enters only in a slot without a request. Yosys' equivalence check (``equiv_make``, ``equiv_simple``,
``equiv_induct``) proved the new slice RTL equal to the old one at all 18,291 points, and failed on a copy with
the handshake left out of ``inflight_kept``. The bench (15 runs) and coverage pass, and the mutant draw catches
27 of 30 and 16 of 20 as before.

A trial of the tree step with buffers only as hold cells (as after global routing) was withdrawn at global
routing: the repair after the tree took 15,541 hold cells (1,133 um2) where the delay cells had needed 4,497
(459 um2), and the global router was still removing overflow after 17 extra rounds.

Runs
----

Everything else is the flow of the thirteenth layout, from synthesis (22,879 cells).

========================== ================================================================================
Stage                      Result
========================== ================================================================================
tree                       setup +0.04 ps after repair (the accept term's clock-gate enable read -26.1 ps at
                           placement)
global route               setup -60.6 ps before repair, -28.6 ps after it; hold -13.2 ps, TNS -219 ps
                           (both corners in one session); 7,953 um2 (59%) before repair, no overflow
detailed route             35 min 20 s at 8 threads, 5 rounds (12,801 violations after round 0), 14.4 GB
routed                     8,080 um2, 59.7%
========================== ================================================================================

The readout of each mode and corner (a session each, as the sign-off command times them):

======================================= ========================== ========================== ==========
Round                                   Setup at SS                Hold at FF                 Slew pins
======================================= ========================== ========================== ==========
thirteenth layout, one round of swaps   -18.3 ps, 23 endpoints     -5.5 ps, 5 endpoints       9
fourteenth, first round of swaps        -5.1 ps, 6 endpoints       -8.4 ps, 34 endpoints      2
fourteenth, second round                -2.9 ps, 2 endpoints       -6.7 ps, 34 endpoints      2
======================================= ========================== ========================== ==========

Hold at SS is met after the second round (+3.4 ps), and the shift mode meets setup and hold at both corners in the
readout. No path from ``req_valid`` misses any more. Every remaining miss is a read-return input
(``dp_rd_in`` into ``u_feedthrough.rd_out``): setup on bits 167 and 146, hold on 34 bits, most of them between
204 and 228. These inputs have between setup at SS and hold at FF a window of a few ps after their hold cells.
Bit 210 of the first round, for example, read -2.1 ps of setup and +6.6 ps of hold, and bit 215 +29.0 ps and
-7.6 ps. The second round of swaps (``ECO_SOURCE=self``, hold guard 3 ps, cells slowed on paths under 2 ps of hold
where setup has 20 ps of room) moved a few of them across, and slowed the capturing flop of bit 167 to RVT, which
turned its hold miss into a setup miss. With a room of 10 ps the same round read setup -14.2 ps on 26 endpoints and
hold -1.5 ps on 7. A variant that slows one cell at a time from the endpoint back and keeps a swap only where 3 ps
of setup stay read setup -12.7 ps on 2 endpoints and hold -5.0 ps on 19: the ECO session holds both corners and
picks one reference register for both, so on these paths it reads setup a few ps better than the session of one
corner, and the room it keeps is not there in the readout. That variant was not kept. Closing this window needs an
ECO that times setup and hold each in a session of its own corner, or hold cells placed and routed where the
setup allows them.

Buffer ECO
----------

The buffer stage, with 10 ps of setup kept by its hold repair and no slew margin, inserted 7 hold buffers and 2
slew buffers on this layout and routed 17 nets again. The router stopped at 66 violations (29 shorts, 24
end-of-line keep-outs, 9 spacing, 3 cut shorts, one end-of-line spacing), most of them on the new buffers' nets,
and kept them for 60 rounds. The stage now routes the nets of its violations again from scratch; the first such
pass started again from 186 violations and was stopped after 10 minutes to leave the machine to the top's route.
The stage stays out of the sign-off sequence.

Sign-off checks
---------------

``signoff run signoff/acu_slice.toml --only slack,electrical -j 2`` on the second round's layout gives the
readout's figures::

    fail setup/func/SS: -0.002929 ns (at least 0), dp_rd_in[167] to u_feedthrough.rd_out[167]$_DFF_P_/D; 2 of 11539 endpoints miss
    fail hold/func/FF: -0.006695 ns (at least 0), dp_rd_in[215] to u_feedthrough.rd_out[215]$_DFF_P_/D; 34 of 11538 endpoints miss
    fail slew/func/SS: 2 pins over; worst _32303_/A 0.324 ns (at most 0.32), _32042_/A 0.3208 ns (at most 0.32)

The shift mode fails hold at FF on the same 34 endpoints, and passes everything else. The full sign-off run (DRC,
LVS, IR, clocks, equivalence, gate-level simulation) has not been made on this layout. The slice views for the top
were written from the second round's database (mean register insertion 286.0 ps at SS, 185.5 ps at FF, against
279.2 and 182.7 ps on the thirteenth layout).
