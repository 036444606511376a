Top placement on the clocked slice's views
==========================================

``make top-place`` placed the top from the commit that gave each host port a reset synchronizer of its own and
added the acknowledges in two steps, on the views of the slice written after its clock tree (placement
parasitics, one corner a session, no driving cell on the clock pin). Slacks below are at SS with ideal clocks
and placement parasitics unless noted, and they rest on the slice's views and the SRAMs' typical-only model, so
they are estimates.

Merged synchronizers
--------------------

The first try of this pass was stopped after the floorplan. Its scan step listed one flop for
``u_main_reset`` and one for port 0's synchronizer, and none for ports 1 to 3::

    scan: reset synchronizer g_port[0].u_host_port.u_ready_reset left off the chains (1 flops)
    scan: reset synchronizer u_main_reset left off the chains (1 flops)

Synthesis had merged the five synchronizers on ``rst_n``, which have the same inputs, into one register pair,
which would have put every port's ready back behind the west end of the row. ``synth_keep.tcl`` keeps every
``acu_reset_sync`` as a module of its own, and the next run kept six pairs.

Placement
---------

====================================== ================== ==================
Figure                                 fourth run         this run
====================================== ================== ==================
setup WNS / TNS at SS                  -161.8 / -705 ps   -114.0 / -130.5 ps
hold WNS at FF, before repair          -25.6 ps           -3.2 ps
global-route overflow                  0                  0
port buffers, farthest from its pin    5.5 um             5.8 um (19,790)
====================================== ================== ==================

The host port ready paths now meet (+16.5 ps for port 3, which runs from the ``rst_n`` pin through the
synchronizer's test-mode bypass), and the collector's sum left the list. The misses are the loops from slices 0
and 7 through their arbiters::

    237.2 ^ g_slice[0].u_slice/req_ready (acu_slice)
    536.0 ^ _39289_/Y (OA21x2_ASAP7_75t_L)        arbiter, eight buffers away
    823.9 ^ g_slice[0].u_slice/req_valid (acu_slice)
   -114.0   slack (VIOLATED)

Global placement drew each arbiter towards the middle of the row, where the host ports of its four stations
sit: slice 0's arbiter stood at x = 466 um, above slice 3, and slice 7's at 690 um.

Arbiter move (not kept)
-----------------------

A hook moved every cell between a slice's request inputs and the registers behind them (660 to 1,032 cells a
slice) into a box above the slice's pins after global placement. The loop got short, but the arbiter's inputs
from its stations became the long wires. After the clock tree (before repair) the two placements compared:

==================================== ================== ==================
Figure                               this run           arbiters moved
==================================== ================== ==================
setup WNS at SS                      -313.5 ps          -462.3 ps
setup TNS at SS                      -50,626 ps         -68,958 ps
failing endpoints                    990                1,534
==================================== ================== ==================

So the hook was taken out. A slice's stations, arbiter and response link must be placed beside the slice
together, with the long hop left between the port station and the slice station, as the plan has it.

Clock tree
----------

The tree builder balanced the slices' insertion delay (the Liberty's clock tree path, 308 to 327 ps at SS)
against the top's registers with 181 delay buffers. Latencies from a scratch session on the tree before repair,
placement parasitics, in ps:

============================== ============ ============
Point                          SS mean      FF mean
============================== ============ ============
slice clock pins               404.3        269.6
slice registers (pin + view)   about 720    about 480
top registers (13,104)         725.9        454.2
============================== ============ ============

So the two levels' registers are within about 30 ps of each other. After the tree the worst paths are the
same placement fault: slice 0's and slice 7's request pins (-233 ps on ``req_valid``, -160 to -186 ps on
``req_data``), their ``rsp_ready`` pins (-196 to -207 ps) and the response clock gates of links 6 and 7
(-313 ps, a clone of the gate placed away from its register).

Timing repair after the tree took the worst tenth of the 990 failing endpoints (``TNS_END_PERCENT = 10``) and
brought the worst slack from -313.5 to -158.3 ps in 25 minutes, still on slice 0's ``req_valid``. Hold repair
then found 13,136 endpoints under the 10 ps margin, the worst -177 ps on scan inputs between registers of
different clock branches, and inserted 127 buffers in 3,450 rounds before the run was stopped. The top was not
routed in this pass.

Station groups (not kept)
-------------------------

A second trial moved every register named under a slice's ``g_slice[c]`` (stations, arbiter, link; 1,327 a
slice) and every gate whose loads all lay in that group or on the slice's pins (2,057 to 2,487 a slice) into the
strip above the slice, keeping their relative places, before detailed placement. After the tree, before repair,
it read -637.4 ps (TNS -1,124,365 ps), with ``rsp_ready``, ``vrd_ready`` and slice 0's ``dp_rd_in`` pins
worst, so the tree no longer balanced the slices against the moved groups. Neither trial is in the flow.
