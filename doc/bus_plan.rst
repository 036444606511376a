Bus plan
========

Donghae-ACU has four buses of its own and carries two of the data-path team's buses through every slice. Each host
port's request bus starts at the port's station under its pins on the north edge and runs along the strip above the
slice row to a station beside every slice. The update broadcast runs from the sequencer in the strip to a link
register beside every slice, and the credits and responses come back from those links along the same strip. Each
slice drives its verdict bus straight down to its memory controller's pins on the south edge, and each channel's
write and read-return buses cross their slice from edge to edge through one register inside it. The plan behind
these buses is in the *Donghae-ACU design specification*, sections Request path and Floorplan. This document gives
the buses as built and the reasons for them.

Every figure here comes from one run of ``make bus-plan`` on the top's ECO layout and the slice's ECO layout, at
commit ``10e3d29`` of the repository, before this document and its scripts were committed. The generated tables are
included at the end (`Bus plan figures`_). The top is not signed off, and flat timing across both levels still
fails, on some of these buses as elsewhere. The figures are given as they are.

Buses
-----

================ ================== ============================ ============================ ========================
Bus              Bits               From                         To                           Registers on the way
================ ================== ============================ ============================ ========================
request (4)      100 data, 8 valid  host port p (north edge)     the slices' stations for p   port station, slice
                                                                                              station
station ready    1 per station      each of the 32 slice         its port station             none
                                    stations
verdict (8)      101 data, valid,   slice c's verdict register   ``mc{c}_vrd_*`` pins         none at the top
                 ready
update broadcast 40 data, 8 valid   update sequencer             the link beside each slice   link register
credit (8)       1                  slice c's window             the sequencer's credit count link register
response (8)     39 data, valid,    slice c's update engine      response collector           link register
                 ready
write (8)        576                ``dp{c}_wr_in`` (north)      ``dp{c}_wr_out`` (south)     the slice's feedthrough
                                                                                              register
read-return (8)  576                ``dp{c}_rd_in`` (south)      ``dp{c}_rd_out`` (north)     the slice's feedthrough
                                                                                              register
================ ================== ============================ ============================ ========================

A request word is the 96-bit request with the host port's reject flag and 3-bit cause. Each port's bus has one
valid bit for each slice, so a slice station takes only the requests for its own slice, while the data wires are
shared by all eight.

How a request travels
---------------------

Take a request from host port 0 to channel 7, one of the two longest routes on the die. Host port 0 has its pins
over the channel between slices 0 and 1, and its input register stands just below them, around x = 138 um, y = 149
um. It takes the request at edge 1, decodes the channel and checks the range and the host mask. The port station's
bus register, around x = 145 um, y = 139 um, takes the request at edge 2. From there the request crosses the strip
in one cycle to the station that slice 7 keeps for port 0, 844 um further east and 12 um lower, and is written
there at edge 3. Slice 7's round-robin arbiter picks among its four stations, and the slice's input register takes
the request at edge 4. The slice then needs six more edges for its two dependent SRAM reads, the correction between
them and the check, and its verdict register drives ``mc7_vrd_data`` from edge 10.

The port station sends only when the slice station for the request's slice shows room on its registered ready, so
there is no combinational loop across the row. The bus and the ready are each a one-way hop from one register to
another. Because both are registered, a freed entry in a slice station can be refilled only three cycles later. A
slice station therefore holds three requests, since a station of two would give a port two requests in three
cycles.

The stations are placed by regions. Each host port stands in a 90 um box under the port's pins in the upper strip,
and so does its port station, except that no part of a station's box may lie more than 760 um from the centre of
either end slice. That moves the stations of ports 0 and 3 about 170 um towards the middle, so their hops to the far
end slice are about 820 um at most instead of about 950 um, and their host ports reach them over a register hop of
about 170 um. Each slice's four stations, its arbiter and its link stand in the lower 64 rows of the strip, across
the slice's own width. The registers table in the figures gives where every group ended up.

Why two stations, and what the bound leaves
-------------------------------------------

The latency from a host port's input to the verdict at the slice's south edge must be at most 11 cycles. The slice
needs seven edges (4 to 10) for its input register, the block read, the correction, the tag address, the tag read
and the check. The host port needs edge 1, because its input register stands at its pins so that the 450 ps input
budget covers only the wire to it. That leaves at most three edges for the trip along the row, and the plan uses
two, the port station and the slice station. An uncontended request therefore takes 10 cycles, and one cycle of the
bound is left.

The bound would admit a third station, but only at exactly 11 cycles, with nothing left. We keep the spare cycle
rather than spend it on the longest hops, for two reasons:

- Every route has exactly two stations, so the latency is 10 cycles from every port to every channel. The
  *Donghae-ACU interface specification* states it (section Latency and throughput), and the bench's latency run
  checks each of the 32 routes for exactly 10. A station on the longest routes only would make the latency depend
  on the route.
- A register in the middle of a hop lengthens the loop between the port station and its slice station's ready. Each
  cycle added to that loop needs one more entry in every slice station to keep one request a cycle, or 32 x 99 =
  3,168 more flops. A full station with a ready of its own costs more still.

So each hop must fit in one cycle. The longest ones run from port 3's station to slice 0's stations and from port
0's station to slice 7's, 870 and 856 um between the register groups' centres and up to 950 um between the farthest
registers. At SS they still miss by 17.9 and 20.9 ps (see Timing below).

The bench measures the latency directly. Its latency run sends single requests with no contention from every port
to every channel and prints the largest request-to-verdict time that it saw as ``FIGURE latency_cycles``. In the
sign-off command's bench on the RTL it printed 10. In the gate-level simulation of the routed top's netlist, in the
same sign-off run, it printed 10 as well. That is the plan's count, one cycle under the bound, and it is the same
on every route because the number of stations does not depend on the distance.

Layers
------

The kit routes M2, M4 and M6 horizontally and M1, M3, M5 and M7 vertically, and the top keeps M8 and M9 for power,
so M6 is the highest horizontal signal layer. The strip's buses run east to west, so their long runs go on M4 and
M6. M2 carries only about a tenth of the long hops' wire, since the cells' pins crowd it under the stations. The
router gets M2 to M7 and no layer rule of its own for the buses. Its resistance-aware mode moves the nets of the
worst paths up, which is why the station readies, the most critical of the long nets, have half of their wire on
M6, against 29% for the request data. With the platform's figures M6 has about 12 ohm per um against 20 ohm on M4
and 46 ohm on M2, at about the same capacitance (0.18 fF per um), so M6 is the better layer for a long hop. M4
takes the rest, since the strip has about 700 M6 tracks for about 810 horizontal bus wires where they are densest
(*Donghae-ACU design specification*, section Floorplan).

The wires that cross the slice row are vertical. The feedthrough and verdict ports stand straight above and below
the slice's pins on the pins' own layers, M3 and M5, so those wires go straight up or down. Inside the slice the
feedthrough crosses the macro row on M5, which the SRAMs leave free because their obstructions stop at M4. The plan
named M5 and M7 for the feedthrough at the top. As built, the top uses M3 and M5, with a few percent on M7, because
the ports follow the slice's pins.

Repeaters
---------

An unbuffered wire of 900 um has an RC delay (RC/2) of about 1.5 ns on M4 and 0.9 ns on M6, so every long hop needs
repeaters. The flow's timing repair inserted them, mostly ``BUFx2`` to ``BUFx16f``. The request buses have about
ten on every bit of the long hop (4,060 on 428 drivers), and the update broadcast has 351 on 48.

Hold cells (``HB4xp67``) make up most of the rest. The flow's hold repair put them where a pin feeds a register
through little logic and the clock reaches that register late against the pin's earliest arrival: the host inputs
at the top, and the request, update and feedthrough inputs inside the slice. The segment table in the figures
splits every bus into its hops and gives the repeaters of each, with the hold cells among them.

Timing
------

Flat timing loads both levels' final netlists with their extracted parasitics and the functional constraints, and
times the paths of each bus by the registers and pins that they join. Setup is checked at SS and hold at FF. The
top is not signed off, and these paths fail:

- Request: the long hops from port 0 to slice 7 and from port 3 to slice 0 miss setup by 20.9 and 17.9 ps (18 and 6
  endpoints). Read in full, the first takes 868 ps from the port station's clock pin to the slice station's D pin,
  through an inverter and eight buffers, and the port station's bus register gets its clock 99 ps later than the
  slice station (797 against 698 ps at SS), which is more than the path misses by. The station ready from slice 0
  back to port 2's station misses by 39.6 ps. After about 400 ps of wire and six buffers it still goes through
  about 400 ps of the port station's send decision into the clock-gate enables of its entries. The paths from the
  slice stations through the arbiter into the slices miss by up to 59.7 ps (slice 4). That path starts at a
  station's valid flop with 245 ps of slew at its output, and inside the slice it passes two hold cells of the
  slice's own repair, which add 259 ps.
- Verdict: the memory controller's ready misses setup by up to 43.4 ps into the verdict queue's clock-gate enables
  (198 of 640 endpoints).
- Response: the hop from the slice's pins to its link register misses hold at FF by up to 6.2 ps (62 of 328
  endpoints). The link register stands within 18 um of the slice's pins.
- Feedthrough: the inputs miss setup in every slice, by up to 82.8 ps on the write buses and 96.6 ps on the
  read-return buses (1,301 and 1,038 of 4,608 endpoints). Each is one port buffer at the top in front of the
  slice's pin, so it is set by the slice's input budget and the top's port budget.

The update broadcast, the credits and the rest of each bus meet setup at SS and hold at FF. The update broadcast to
slice 7, about 800 um from the sequencer, has the least setup slack of them (3.0 ps), and there too the launching
register gets its clock later than the capturing one, by 113 ps.

The flat session that made these figures counts the top's port delays from the mean of the top's own registers, as
the top's sign-off does, since commit ``1068ed1``. Before it the mean took in the slices' registers too. An earlier
run of the same timing script with that session read every path from a port about 61 ps better at SS and every path
to a port about 61 ps worse (the feedthrough inputs at -35.6 ps, as in the run record *Top ECO on the routed
database*), and the other paths as they are here.

The fixes that remain are larger drivers and repeaters on the long hops, or a clock balance that does not launch
them late, hold margin on the response inputs, and slice input budgets that fit the top's port budgets. Each needs
a new clock tree or routing of the top or the slice, and none has been run here. Commit ``10e3d29`` changes how the
top's clock columns are balanced, and the layout read here was built before it.

.. include:: bus_plan_tables.rst
