Top placement with unit regions
===============================

The first top placement let the placer choose where the slice stations go, and it pulled the stations of the
outer slices towards the middle of the row (see *Top placement on a provisional slice abstract*). We tried to hold
every unit where the plan puts it with placement regions: one region over the lower 16.2 um of the strip above each
slice for that slice's stations, arbiter and link, and one 60 um wide region under the north pins of each host port
for the host port and its port station. Membership went by the registers' names (``g_slice[c].*``,
``g_port[p].*``), 12,569 cells in all.

Global placement did not start. The tool saw the same fixed area in every region, larger than the region, and a
negative utilization::

    [INFO GPL-0014] Region name: slice_stations_0.
    [INFO GPL-0015] Region area:                  1865.948 um^2
    [INFO GPL-0017] Fixed instances area:         5050.337 um^2
    [INFO GPL-0019] Utilization:                   -10.934 %
    ...
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length

Only taps are fixed inside those boxes, far less than 5,050 um2, so the figure points at the placer's set-up of
regions rather than at the floorplan. We took the regions out again, and the flow places the units freely. The station placement is reported
with the paths in the first placement's record. Holding the stations beside their slices now needs either a placer
whose regions work, or the station registers placed by script before global placement.

========================== ======================== =====================
Run                        Global placement         Stations
========================== ======================== =====================
no regions                 30.9 min, placed         outer slices' towards the middle
unit regions (this run)    2.6 min, GPL-0305        not placed
========================== ======================== =====================

Not checked: whether a smaller or looser region set would have placed. Region type was the database default.
