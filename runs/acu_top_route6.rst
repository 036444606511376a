Top after the host port's counting change
=========================================

A bench run that holds requests in their host ports across a SET_HOST_MASK (``mask_wait``, now part of the
``rejects`` run) found the port's host mask reject counter and the verdicts in disagreement. The port counted a
reject from the mask of the cycle after it took the request, while the cause that it sends on follows the live
mask for as long as the request waits in its output register. Commit 5a44c12 takes the count when the port
station takes the request, from the same cause. This is a change of the top's RTL after the freeze, so the top
was laid out again from synthesis. The flow is the one of the fifth top layout (``acu_top_route5.rst``) without
change.

The slice was rebuilt first with ``make slice-final-views`` from the same commit. It came out as the fourteenth
slice layout again: the ECO readout gives setup -2.9 ps at SS on 2 endpoints, hold -6.7 ps at FF on 34 and 2 slew
pins, and the views give a mean register insertion of 286.0 ps at SS and 185.5 ps at FF, all as in
``acu_slice_layout14.rst``. The top was built on these views, where the fifth layout had used the thirteenth's.

Stages
------

========================= ================================= =================================
Stage                     This run                          Fifth layout
========================= ================================= =================================
synthesis                 29,598 own cells (27,411 logic)   not recorded
placement                 setup -4.1 ps, hold -13.2 ps      see ``acu_top_route5.rst``
worst placed hop          port 0 to slice 7, +12.8 ps       port 0 to slice 7
clock tree and repair     setup +1.8 ps, 323 hold cells     n/a
global route, before      -15.9 ps on 19 endpoints          -28.4 ps
global route, after       +0.6 ps, hold met (10 ps margin)  +0.6 ps, hold met
slew repair               284 pins, then 20, 2 buffers      267 pins, then 13
overflow                  0                                 0
stage times               place 24 min, tree 35 min,        place 11 min (global), global
                          global route 62 min               route 44 min
========================= ================================= =================================

Global placement converged in 629 iterations. Placement and the first half of the tree stage ran beside the
landing checks of this commit on a clean checkout (55 min at 15 threads), which explains part of their time. Global
routing ran alone: the router needed extra iterations to remove overflow and ended with none, in 30.6 of the
stage's 62 minutes; why the stage took 18 minutes longer than the fifth layout's was not looked into.

Detailed route
--------------

At 12 threads the router took 1 h 54 min and 9 rounds (42,567 violations after round 0, 67 after round 5, 18
after round 7, none at the end), with a peak of 46.5 GB. Fill, the final report and the GDS followed (the report
14.7 min), so the routed database and GDS of this commit exist.

Not run
-------

The top's ECO was started after the route and stopped before its end, and neither the flow's readout nor the
sign-off command ran on this layout, nor did flat timing. Its timing is therefore known only from global routing
(+0.6 ps at SS, hold met with the 10 ps margin). The fifth layout, built by the same flow from the RTL before the
host port's change, read -114.6 ps at SS on the request hop after routing, and there is no reason to expect this
one to differ much there, since the change touches one register of each host port and none of the hop.
