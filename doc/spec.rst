Donghae-ACU design specification
================================

Donghae-ACU is the access enforcer of a multi-headed CXL pooled-memory controller. Every host request is checked
against the extents that its host holds in the 512 GiB pool, and the memory controller of the request's channel
gets a verdict that tells it to serve the access, poison a read or drop a write. Extents are added, released and
shared through a register port on the management clock, and the tables change under live traffic with a strict
order between each change and the requests around it.

The block is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). What is seen at its ports and registers, and the
outcome wherever requests and commands meet, is defined in the *Donghae-ACU interface specification*. This
document explains how the design is built and where its sizes and budgets come from.

Levels and clocks
-----------------

There are two levels. The channel slice ``acu_slice`` is the hardened partition, and ``acu_top`` places it eight
times as slices 0 to 7 (one generate loop, no parameter override, instances ``g_slice[0].u_slice`` to
``g_slice[7].u_slice``), one slice for each DDR5
channel. A slice owns 1,024 blocks of 64 MiB and keeps their permission tables. The top holds everything else: the
host ports, the buses that carry requests and updates along the row of slices, the update sequencer and the
register port.

============ ============ ============= ======================
Clock        Period       Shift period  Reaches
============ ============ ============= ======================
``clk``      1.0 ns       10 ns         top and every slice
``mgmt_clk`` 5.0 ns       10 ns         register port only
============ ============ ============= ======================

The two clocks are asynchronous. ``clk`` is a quarter of the DDR5-8000 memory clock, so a slice that takes one
request a cycle keeps pace with its channel's 64-byte transfers. There are two modes. In ``func`` the design runs
as specified. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks come from their own pins at
100 MHz. Uncertainty is 30 ps for setup and 8 ps for hold in both modes, with 5% OCV on cells and nets and 10% on
the SRAMs, which have only a typical timing view. Every mode is timed at SS and at FF, and hold is mostly a
question of the FF corner.

Resets
------

``rst_n`` resets the main domain and ``mgmt_rst_n`` the management domain. Each is asserted asynchronously and
released through a two-flop synchronizer (``acu_reset_sync``) in its own domain. Every slice has its own
synchronizer on its ``rst_n`` pin, so recovery and removal are timed inside the slice and never along the row.
Behind the synchronizers every register has a synchronous reset, because the kit's scan flops have no
asynchronous one. In ``test_mode`` the synchronizers are bypassed and the pins drive the resets directly. The
reset synchronizers are the only registers off the scan chains.

When the main reset ends, every slice writes all entries of its five SRAMs to "no access" with a valid code
(``acu_table_init``, 256 cycles, all macros at once) and only then raises ``req_ready``. The host ports keep their
``ready`` low until all eight slices are clear. The update sequencer starts with no credits, and a slice returns
its ``WINDOW_DEPTH`` credits when its clear is done, so no update can reach a table that is still being cleared.
No port takes a transfer while the logic behind it is in reset or clearing.

Each domain's reset is also synchronized into the other domain, where it returns that side of the command
handshake to idle. Without this, a reset of one side alone would leave the two handshake toggles out of step and
the other side would see a command or a completion that never happened. The register port starts a command only
while a synchronized main-ready bit shows the main side out of reset and clear. A command that a main reset cuts
off ends as aborted. After a management reset alone, the main side stops sending the old command's updates, waits
for the acknowledges of all the updates it had already sent, and throws the result away. Main ready stays 0 until
then, so the old command's acknowledges can never complete a new one.

The minimum length of each reset, and what each reset alone does at the ports, are given in the *Donghae-ACU
interface specification*, section Resets.

Request path
------------

A request holds a host ID, an opcode, a 46-bit device physical address (DPA), a 12-bit tag and 30 bits of
attributes that pass through unchanged. ``dpa[28:26]`` selects the channel, ``dpa[38:29]`` is the block index in
the slice, and bits 9:8 of that index select one of the four block-table banks. The table follows one request
with no contention, counted from the edge at which its host port takes it.

==== ===== ================================== ===============================================================
Edge Level Loaded at this edge                Work in the cycle before
==== ===== ================================== ===============================================================
1    top   host port input register           none, the request comes straight from the pins
2    top   port station near the host port    channel decode, range check, host mask check
3    top   slice station beside the slice     one hop along the row, up to about 950 um
4    slice slice input register               the top's round-robin 4:1 arbiter over the slice's stations
5    slice block SRAM address, window match   bank select, compare with every window entry in the request's set
6    slice block SRAM read                    address wires to the bank's pins
7    slice corrected block entry              SRAM output (218 ps), bank mux, SEC-DED correction, substitution
8    slice tag SRAM address                   shared-tag index carried to the tag SRAM's pins
9    slice tag SRAM read                      address wires to the macro's pins
10   slice verdict register at the south edge tag entry (218 ps), parity, tag substitution, permission check
==== ===== ================================== ===============================================================

The memory controller can take the verdict at edge 11, so the latency is 10 cycles against the bound of 11. Every
route from every host port has exactly two stations, so the latency does not depend on how far apart the port and
the slice are. The port station sends a request only when the slice station for its destination has room, which
it learns from that station's registered ready. The only long wires are therefore one-way hops of at most about
800 um. A port stalls only when its queue at the slice of its head request is full, so under uniform traffic a
busy slice seldom holds up requests to idle ones.

The block-then-tag read with ECC correction between them cannot be pipelined away, so the two dependent SRAM reads
sit in their own stages (edges 6 to 7 and 9 to 10). The cycle from edge 7 to edge 8 is kept whole for the wire
from the ECC logic to the tag SRAM's pins at the east end of the slice.

A request that the host port rejects (out of range, or a host ID outside the port's host mask) still travels to
its slice, which gives it a violation verdict, so every request gets exactly one verdict. A block entry with an
uncorrectable error, or a tag entry with a parity error, always gives a violation with its own cause. A violation
increments the slice's counter for the request's host ID, except a host mask reject, which is counted per port at
the top because the host ID of such a request cannot be trusted.

Slice units
-----------

========================== ============================== =============================================================
Unit                       Module                         Contents
========================== ============================== =============================================================
request stage              ``acu_req_stage``              input register, bank select, window match
block table                ``acu_block_table``            four ``acu_sram_256x64`` (``fakeram_256x64``), read mux,
                                                          write scheduling
SEC-DED                    ``acu_secded_dec``,            (64,56) code over read bitmap (16), write bitmap (16), tag
                           ``acu_secded_enc``             index (8), state (2) and generation (14)
tag table                  ``acu_tag_table``              one ``acu_sram_256x34`` (``fakeram7_256x34``), a 2-bit mode
                                                          for each of 16 hosts, valid and parity
permission check           ``acu_perm_check``             bitmaps, state, tag mode and opcode to verdict and cause
update window              ``acu_window``                 ``WINDOW_DEPTH`` entries (planned 8, range 4 to 16)
update engine              ``acu_update_engine``          read-modify-write of one entry per update
table clear                ``acu_table_init``             writes every entry to "no access" after the main reset
verdict queue              ``acu_verdict_queue``          room for every request in flight, head drives the south pins
violation counters         ``acu_violation_counters``     16 saturating 32-bit counters, one incrementer
feedthrough                ``acu_feedthrough``            1,152 registers, one per bit of the two data-path buses
========================== ============================== =============================================================

A window entry holds the target table (block or tag), the index, the new value, its state and a count of older
requests still in the slice.

An update enters the lookup pipeline in an input slot that no request uses. It reads the entry like a request,
computes the new value from the corrected entry in the cycle after edge 7, and writes it back with a fresh code in a
later cycle in which no request reads that bank. The oldest waiting update, once it has waited 16 cycles for a free
slot or a free bank cycle, takes one, and updates enter in arrival order, so a slice under a full request stream
loses at most two request cycles per update. The update engine never writes a value computed from an uncorrectable
entry. It writes such an entry as "no access" with a fresh code and flags an error in its acknowledge.

Ordering in the lookup pipeline
-------------------------------

Every request that a slice takes after an update must see the update's new value, and every request taken before
it the old one. The window keeps this order with the following rules, which are checked on the pipeline model (see
*Donghae-ACU protocol models*) before the RTL is written.

- Each request carries the set of window entries that were present when the slice took it. The block match and
  the tag match look only at entries in that set, so an older request can never pick up a younger update.
- The match includes entries whose value is still being computed. Substitution uses an entry only once its value
  is there, and the request directly behind an update takes the value from the update's own stage instead. Read
  literally, the plan matched only entries already written, and the model showed requests two and three cycles
  behind an update then seeing the old entry.
- Among the matching entries the youngest wins. A younger update to the same index takes over through this choice
  alone and does not end the older entry's forwarding early.
- The second substitution, from the update's own stage, also serves an update directly behind another update to
  the same block. Without it the model lost the first update's value (an add disappeared).
- An entry forwards until the edge at which its write lands. No request that read the SRAM before that write is
  still short of substitution then, because a write never uses a cycle in which a request reads its bank.
- An entry is freed when its forwarding has ended and, for a release or a mode downgrade, when no request checked
  against the old value is left in the slice, in the pipeline or in the verdict queue. Every entry keeps its count
  of older requests from the start, because whether a mode change lowers a mode is known only once its tag entry
  has been read. The pipeline model makes every mode change wait. The RTL frees an upgrade without waiting, which
  is safe because the older requests were checked against a mode that allowed less.
- At most one entry is freed in a cycle, and a freed entry is not taken again at the same edge. Each freed entry
  returns one credit on ``upd_credit`` and one acknowledge. The slice counts the acknowledges not yet sent and
  reports them with the next response that the top takes, so none is lost while the response port is busy. When
  the window is full the slice stops returning credits.
- When an entry is freed, its bit is cleared in the set and in the registered match of every request in flight.

The last rule is needed because the youngest entry is chosen at the match, a cycle or more before the value is
used. The pipeline model found this case. Update A adds a host to block 0 and takes entry 0, and update C, three
cycles later, sets host 0's mode on tag 0 to none and takes entry 1. Request R to block 1, which is shared under
tag 0, is taken the next cycle and carries entries 0 and 1. A's write lands and A is freed. Update B, another mode
change on tag 0, then takes entry 0, which is now younger than C. Without the rule R still holds entry 0, takes B
as its youngest tag match, finds no value in it yet and keeps the SRAM's tag entry. So R misses C, which was taken
before R, and host 0 keeps coherent access after its mode was set to none. With the rule R drops entry 0 and takes
C's value. A reused entry never lends its own value to such a request, because it gets its value only after the
request has passed substitution.

Top units
---------

======================= =========================== ==================================================================
Unit                    Module                      Contents
======================= =========================== ==================================================================
host port (4)           ``acu_host_port``           input register, decode, host mask check, reject counter, ready
port station (4)        ``acu_port_station``        2-entry skid station near the host port, drives the port's bus
                                                    along the row
slice station (32)      ``acu_bus_station``         3-entry queue for each port and slice beside the slice, registered
                                                    ready back to the port station
slice arbiter (8)       ``acu_slice_arbiter``       round robin over the slice's four stations, combinational into
                                                    the slice
update sequencer        ``acu_update_sequencer``    steps a command through its blocks, at most one update a cycle,
                                                    a credit count per slice, acknowledge count
update broadcast        ``acu_bus_station``         one bus from the sequencer along the row, each slice takes the
                                                    updates for its channel
response collector      ``acu_rsp_collector``       takes every slice's response in the cycle it is offered and adds
                                                    up the acknowledges, one read outstanding at a time
register port           ``acu_reg_port``            32-bit request/acknowledge registers on ``mgmt_clk``
wrappers                ``acu_sync``,               two-flop synchronizer, reset synchronizer, the kit's ICG cell
                        ``acu_reset_sync``,
                        ``acu_clock_gate``
======================= =========================== ==================================================================

A command written to the register port crosses to the main domain as held data qualified by a synchronized
request toggle, and its result comes back the same way. The sequencer turns an extent command into one update per
block (eight for a tag mode, one per slice), sends each against a credit of its slice, and counts the
acknowledges that the collector brings back. The command is done when every update it sent has been acknowledged.

Floorplan
---------

Slice
~~~~~

The slice outline comes from its planned cell count and its five macros.

============================================== =================
Item                                           Area
============================================== =================
23,000 cells at about 0.11 um2                 2,530 um2
four ``fakeram_256x64`` (16.72 x 42.0 um)      2,809 um2
one ``fakeram7_256x34`` (8.93 x 42.0 um)       375 um2
core at 53% utilization                        about 10,800 um2
============================================== =================

The Liberty areas of the macros add up to 3,117 um2, but placement counts the LEF outlines (3,184 um2). At 1.2 to 1
the core is about 114 x 95 um. The floorplan sets the final core from the cell area of the first synthesis (to be
measured, slice synthesis run) and keeps the 1.2 to 1 shape.

The macros stand in one row across the middle of the slice, pins on one vertical edge each (M4, read data low,
address high). From west to east:

============ =========== ============ ==============================================
Macro        Orientation Pins face    Neighbour on the pin side
============ =========== ============ ==============================================
bank 0       mirrored    east         logic channel shared with bank 1
bank 1       as drawn    west         logic channel shared with bank 0
bank 2       mirrored    east         logic channel shared with bank 3
bank 3       as drawn    west         logic channel shared with bank 2
tag SRAM     as drawn    west         logic channel with the ECC and check logic
============ =========== ============ ==============================================

Banks 1 and 2 stand back to back. The row needs 75.8 um of macros and 20 um of halos (2 um on each side of each
macro), which leaves about 18 um for the three pin channels, or about 6 um each. The kit's default halo of 10 um
would need 100 um of halos alone, so the row would not fit. The row is 46 um tall with its halos, which leaves
about 24 um for each band. The north band holds the request stage, window and update engine, with the write-bus
registers under their pins. The south band holds SEC-DED, the tag check, the counters and the verdict queue, with
the read-return registers over their pins. The flow puts every feedthrough register there after global placement,
in the 16 rows (4.3 um) along its input edge, because the placer alone left about half of the write-bus registers
far to the south, where their input wires missed setup (``runs/acu_slice_layout10.rst``).

Pins are on the north and south edges only, on the vertical layers M3 (36 nm pitch) and M5 (48 nm pitch), which
offer 48.6 tracks per um together.

===== ============================================ ========================== ===============================
Edge  Functional pins                              Feedthrough pins           Density
===== ============================================ ========================== ===============================
north 197 (request, update, response, clock,       1,152 (``dp_wr_in``,       functional 13 per um (27% of
      reset, scan) in a 15 um window at the centre ``dp_rd_out``)             tracks), feedthrough 11.6 per um
                                                                              over 99 um (24%)
south 103 (verdict) in a 15 um window at the       1,152 (``dp_wr_out``,      functional 7 per um (14%),
      centre                                       ``dp_rd_in``)              feedthrough as north
===== ============================================ ========================== ===============================

A feedthrough bit has its north and south pins at the same x, and each bus is in bit order from west to east. The
wire of every feedthrough bit crosses the macro row on M5, which the SRAMs leave free because their obstructions
stop at M4. At 11.6 wires per um against 20.8 M5 tracks per um, less the M5 straps (a pair every 5.4 um takes
about 7 of its 112 tracks), the feedthrough takes about 60% of the free M5 tracks over the banks. The slice's own
north-south nets therefore keep to the logic channels and the centre window.

Top
~~~

========================= ===================== ===========================================================
Region                    Size                  Contents
========================= ===================== ===========================================================
die                       1,088.7 x 161.2 um
slice row                 8 slices, 6 um apart  slices in channel order from west to east, near the south
                                                edge
channels between slices   6.8 um (12 at most)   routing only, no cells
strip above the slices    44.8 um (166 rows)    host ports, stations, arbiters, sequencer, collector,
                                                register port, horizontal buses on M4 and M6
band below the slices     about 5 um tall       taps, rails and the buffers of the south ports
========================= ===================== ===========================================================

The plan's die of about 980 x 140 um assumed a slice of 114 x 94 um. The slice as built is 129.7 x 108.3 um
(depth-14 window, 53% utilization), so eight slices at a pitch of 136.5 um (79 sites, which leaves channels of
6.8 um) take 1,085.3 um of the width, and the band (5.4 um), a slice and the strip (44.8 um) take 161.2 um of
the height. The plan's strip of about 36 um was too low: the top's first detailed route did not converge in the
strip where port 2's request path meets slice 5's stations, although its global route, given 95% of the upper
layers, had no overflow (*Top global and detailed routing* in the run records). The strip is therefore 166 rows
tall, which adds a quarter to its horizontal tracks.

Host port p has its pins on the north edge over the channel between slices 2p and 2p+1.
``clk`` and ``rst_n`` enter at the centre of the north edge, and the register port, ``mgmt_clk`` and the scan pins
at the west end of the strip. Each channel's ``dp`` pins are straight above and below its slice's pins, and its
``mc`` pins straight below its verdict pins. Every switching port has a buffer, so the top places about 19,800
port buffers (18,432 on the feedthrough) and each slice about 2,600.

Inside the strip, the lower 64 rows (17.3 um) above each slice hold that slice's four stations, its arbiter and
its link, across the slice's width, so the ready loop through the arbiter stays within about 65 um of the slice's
request pins. The upper rows hold each host port in a 90 um box under the port's pins, and the sequencer,
collector and register port take the space that is left. Each port station has a box of the same size, under its
port's pins where every part of the box lies within 760 um of both end slices' centres, and otherwise moved
towards the middle of the row until it does. Ports 1 and 2 keep their stations under their pins. The stations of
ports 0 and 3 stand about 170 um further in (262 to 352 um and 737 to 827 um from the west edge), so the wire
from those host ports to their stations is a register hop of its own. Placement regions put the registers
there, and the gates follow them. A gap of 20 rows between the two holds those gates and the clock trunk. The
long hop of every request is then the one between the port station and the slice station, as the bus table below
has it.

==================================== =============================== ============================== ========
Bus                                  Longest route                   Stations                       Layers
==================================== =============================== ============================== ========
request (4 x 101 bits)               about 820 um, port 0 to slice 7 2 on every route               M4, M6
update broadcast (41 bits)           about 900 um                    as needed, latency free        M4, M6
response (8 x 41 bits)               about 900 um                    as needed                      M4, M6
verdict (8 x 103 bits)               about 4 um                      none                           M3, M5
feedthrough (8 x 2,304 pins)         46 um north, 4 um south         the slice's one register       M5, M7
==================================== =============================== ============================== ========

The strip carries about 810 horizontal wires where they are densest (four request buses with their readies, the
update broadcast with the credits, eight response ports). Its 44.8 um offer about 930 M4 and 700 M6 tracks, so
the buses take about half of them before local routing.

Clock tree
----------

The top's tree enters at the north centre and runs along the strip to the top's own registers and to each slice's
clock pin at the centre of its north edge. The slice builds its own tree from that pin, and the top balances the
slices' internal insertion delay against its own registers. ``mgmt_clk`` has a small tree at the west end.

Every port budget counts from the mean clock arrival at the registers behind the ports of that level (the
convention of the sign-off command's timing check). A host input delay of 450 ps therefore means that the data are
stable at the pins 450 ps after the clock edge reaches the host port registers, not 450 ps after it reaches the
``clk`` pin. The hand-off states this reference. The insertion delay is budgeted as follows (planned figures).

=============================================== =========================== =========== ===========
Segment                                         Route                       SS          FF
=============================================== =========================== =========== ===========
``clk`` pin to the farthest slice clock pin     about 420 um along the      200 ps      110 ps
                                                strip and 40 um down
slice clock pin to its farthest register        about 150 um                100 ps      55 ps
``clk`` pin to every boundary register          balanced                    300 ps      170 ps
=============================================== =========================== =========== ===========

The clock wires are planned on M5 for vertical runs and M6 for horizontal ones. The FF figures scale the SS ones
by 0.55, the ratio of a ``BUFx4f`` delay at FF to SS in the kit's tables (17.3 ps against 31.5 ps at 10 ps slew and
11.5 fF), and are rounded up because the wire part does not scale. The measured insertion at both corners is to be
taken from each level's clock tree run and written into the hand-off.

At FF the feedthrough inputs are the hard case for hold, because the outside may change them at 0 ps after the
mean arrival and the path from pin to register is one port buffer and a short wire (about 15 ps). A register
30 ps later than the mean needs about 33 ps (a ``SDFHx1`` hold of about -5 ps, plus 8 ps uncertainty and the 30 ps),
so the path is about 18 ps short. Two ``BUFx2``-sized cells (about 12 ps each at FF) cover that, so we reserve room
for two hold cells on each of the 1,152 feedthrough inputs of a slice, 2,304 cells and about 170 um2, or 1.6% of
the core.

With the minimum of -45 ps that flat timing later gave these inputs, about 70 ps of delay cells are needed at
the mean, and those cells take about twice as long at SS, where the inputs' setup window is. The hold cells are
therefore LVT or SLVT, whose SS delay is 1.78 and 1.65 times their FF delay against 1.98 in RVT (``HB4xp67``),
and the feedthrough registers stay on the tree builder's balanced branch. With the clock and slew of the routed
paths the ratio is nearer 2.5 for ``HB4xp67`` (about 31 ps at FF against 78 ps at SS), and the repair puts one
whole cell into each fix. After global routing the repair therefore uses buffers only (``BUFx2`` in LVT or SLVT,
about 12 ps at FF), whose smaller steps fit the setup left at SS. The write-bus inputs now get -35 ps and the
read-return inputs keep -45 ps (Slice port budgets). An early branch for them alone was
tried in the eighth to tenth layouts. Routed, it put them up to 64 ps before the port registers' mean at SS,
outside the port-skew limit of 50 ps (``runs/acu_slice_layout10.rst``).

Power grid
----------

The slice has M1 and M2 rails, M5 straps and M6 straps. The M5 straps cross the macros to reach their M4 supply
pins, and the M6 straps are the slice's supply pins. The top has M8 and M9 over the whole die, with via stacks
through M7 to the slices' M6 pins and down to its own rails in the strip and the band.

The slice pitch (136.5 um) is no multiple of the 10.8 um M7 pitch, so with one M7 pattern every slice would meet
the straps at another offset from its pins. Over each slice the top's M7 therefore comes in VDD and VSS pairs at
10.8 um counted from the slice's own outline, with one pair on its centre line, and elsewhere it runs at 10.8 um
with a VDD strap at each end of the rows. M8 pairs run at the slice's supply-pin pitch, each centred on a pin
pair, and M9 pairs at an eighth of the slice pitch, so that a pair straddles every slice's centre line. The vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, because the kit's default
arrays break the deck's cut spacing.

The static drop limit of 3% per rail is split between the levels, because their drops add. The slice may drop 1.5%
from its M6 pins to any cell, and the top 1.5% from its own supply pins to the slices' pins and its own cells
(10.5 mV each at the typical corner's 0.7 V). For IR analysis each ``fakeram_256x64`` counts 4 mW and each
``fakeram7_256x34`` 2.5 mW, so a slice's macros draw 18.5 mW. In the top's IR analysis, each ``acu_slice``
instance is entered as a macro with the slice's total power (SRAMs plus logic under the sustained workload, from
the slice's own power run), and the top's run fails if that figure is missing. The slice's total power is to be
measured (slice power run on the workload).

Scan
----

Every register but the reset synchronizers is scanned. OpenROAD's ``scan_replace`` crashes on this kit, so the
project's own scan step maps the registers to the kit's SDFH cells and stitches the chains by placement. The SDFH
cells have an inverting output, so a chain may invert. Once the clock tree is built, each chain is put in order
again so that the registers of one leaf net follow one another, with its members, its ends and its rough path
kept. A hop between two registers of one leaf shares the whole clock path but the leaf wire, so it needs no hold
delay. Stitched by placement alone, about three hops in four ran between different leaf nets, and they took more
than half of each level's hold cells. The test enables of the clock gates are driven by
``scan_en``. A chain never mixes ``clk`` and ``mgmt_clk`` registers, because a shift path between them would have
no timed hold.

======= ================================== =========================================
Level   Chains                             Scan ports
======= ================================== =========================================
slice   4, all on ``clk``                  ``scan_in[3:0]``, ``scan_out[3:0]``
top     8 of its own (7 on ``clk``, 1 on   ``scan_in[39:0]``, ``scan_out[39:0]``,
        ``mgmt_clk``) and 32 through the   40 chains in all
        slices
======= ================================== =========================================

The scan step stitched the slice's chains with 1,391 or 1,392 flops each, and the top's seven ``clk`` chains with
1,869 or 1,870 and its ``mgmt_clk`` chain with 233. The plan's limit of about 1,300 flops a chain assumed a top of
22,000 cells. With 13,319 scan flops in the top's own logic and 40 scan ports fixed, a load takes about 19 us at
the shift clock of 100 MHz.


The slice stations hold three entries where the plan had two. The station's ready is a register and so is the
port station's bus driver, so an entry that the arbiter frees is seen free, refilled and written again three
cycles later. With two entries a port that sends to one slice every cycle gets only two requests through in three
cycles, which breaks the four-a-cycle workload. The third entry costs 32 x 101 registers, about 3,200 cells.

The response collector takes a response from every slice in the cycle it is offered and adds the eight
acknowledge counts. This keeps ``rsp_ready`` at 1 once the reset has ended, so no ready wire runs back along the
row. The slice still counts unsent acknowledges against a ``rsp_ready`` of 0, as its interface requires.

Budgets
-------

================== ===================================================================================================
Item               Budget
================== ===================================================================================================
slice cells        about 23,000 synthesized and 5 macros, plus about 2,600 port buffers and up to 2,304 hold cells as
                   placed
top cells          about 29,000 synthesized (the plan's 22,000 with three entries in each slice station and the
                   checks behind the host ports' input registers), plus about 19,800 port buffers as placed
utilization        slice 53%
top port delays    host 450 ps, memory controller 400 ps, feedthrough 500 ps in and out, register port 2.5 ns
throughput         one request a cycle per host port, four in all, and one a cycle into each slice, with at most
                   two request cycles lost per update on a fully loaded slice
latency            10 cycles planned, 11 at most
Vt                 SLVT at most 32% of cells, LVT unrestricted
routing            slice M1 to M6, top up to M7, M8 and M9 for power
static IR drop     1.5% per rail in the slice and 1.5% in the top
================== ===================================================================================================

A count by hand gives the slice about 13,000 cells against the 23,000 planned, so ``WINDOW_DEPTH`` was set after
the first synthesis. The flow's synthesis at SS gave 18,958 cells at depth 8, 21,364 at 12, 22,635 at 14 and
24,588 at 16, and depth 14 comes nearest, so the slice's planned size stands. The top synthesizes to 29,333 cells
of its own with the slices as black boxes (27,150 without buffers and ties, with each slice link kept as a module
of its own), above the plan's 22,000 because each slice station holds three entries (see below), and the planned
size is corrected to about 29,000. The slice budgets
at its own ports follow from the top's and are set in the slice's constraints. They
are set from flat timing across both levels, worst of the eight slices at SS for the maximums and at FF for the
minimums, and the slice's budgets document gives both readings and the margins.

Dependent reads
~~~~~~~~~~~~~~~

The two stages that start at an SRAM clock are the longest in the slice. For the block read (edge 6 to edge 7) at
SS:

============================================================ ==========
Item                                                         ps
============================================================ ==========
clock period                                                 1,000
setup uncertainty                                            -30
setup of the capturing ``SDFHx1``                            about -25
SRAM clock to output, 218 ps with the 10% derate             -240
left for bank mux, SEC-DED correction and substitution       about 705
============================================================ ==========

That logic is about 15 gate levels (4:1 bank mux, syndrome trees, syndrome decode, correction, a 2:1 substitution
mux and some buffering), about 330 ps at 20 to 25 ps a level in the kit's SS tables, so the stage arrives at about
570 ps and keeps about 375 ps. The substitution needs only a mux here because the match was registered at edge 5.
The tag read (edge 9 to edge 10) has parity, the 16:1 mode select, the tag substitution and the cause priority
after its 240 ps, about the same depth. These figures rest on the SRAMs' typical-only model (218 ps clock to
output, 50 ps setup), so they are estimates until the slice's timing runs at SS.

Request hop
~~~~~~~~~~~

The longest hop, from port 0's station to its slice station at slice 7, is about 790 um in one cycle between the
slices' centres. A ``BUFx4`` every 100 um or so of M4 (20 ohm and 0.19 fF per um) gives about 0.75 ps per um at
SS, so the wire takes about 600 ps. With about 70 ps of clock to output, 25 ps of setup, 30 ps of uncertainty and
5% OCV, the hop uses about 760 ps of the 1,000 ps. M6 is faster. As placed, the stations sit across the slice's
whole width and the longest hop between registers is about 950 um (port 3 to slice 0). After setup repair at
placement it reads -46.7 ps with placement parasitics, which take one average layer for every wire
(``runs/acu_top_place_7.rst``). These are estimates, to be measured in the top's routed timing.

Verification plan
-----------------

The self-checking testbench is written from the interface specification and compares every verdict, counter and
command result with its own reference model. It drives the top with all eight slices. Its runs are:

================ ===================================================================================================
Run              What it does
================ ===================================================================================================
``workload``     four ports at one request a cycle to four channels, with extent commands mixed in. It reports
                 requests per cycle and gives the activity for power.
``random``       uniform random traffic and commands on every port. It reports requests per cycle.
``latency``      single requests with no contention. It measures request to verdict.
``ordering``     a release followed by a request to the same block in each of the next eight cycles, a release with
                 a slow verdict drain followed by an add and a request, a tag downgrade with requests in the four
                 cycles before it, the reuse of a freed window entry, and a release and a downgrade while the slice
                 holds as many requests of the old entry as it can take
``errors``       single and double errors injected into block and tag entries, then requests, then an add on the
                 damaged entry
``rejects``      out of range addresses, host mask rejects and a forged host ID
``reset_main``   the main reset alone in mid-traffic and mid-command, then a command and a request in the first
                 cycle that allows them
``reset_mgmt``   the management reset alone in mid-command, then a new command
``reset_min``    both resets at their minimum length, alone and together, from a random state and in each cycle of
                 a transfer between the clocks
``backpressure`` stalled verdict ports, two slices finishing releases in the same cycle, a long release with every
                 verdict port stalled
``one_bank``     a stream to one bank of one slice with updates, which records the worst-case cost of an update,
                 also for two extents of 40 blocks that fill the slice's window and two longer ones under bursts
                 of the stream, then streams with an idle cycle in four and in twelve, in which every verdict must
                 take exactly 10 cycles
``sweep``        requests to rows one address bit apart in every bank, every host's counter in every slice, code
                 bits of block and tag entries, every window entry, saturated slices, and a read-back of table
                 rows after the window has been filled once
================ ===================================================================================================

The top uses the slice more narrowly than the slice's ports allow, so some mutants of the slice cannot be caught
from the top. The update sequencer runs one command at a time and a command ends only when every window entry
that it used is free. Every command therefore starts on an empty window, a tag-mode update always takes window
entry 0, all updates in the window are of one kind, and no other update reaches a slice while an entry read waits.
The response collector takes every response as it is offered, so a slice never sees ``rsp_ready`` low with a
response pending. Mutants of the tag match and drain flag of other entries, of the age pair of entries 3 and 6 at
the tag store, of the kind flag of entry 3, of the capture of an entry read and of the hold of an untaken response
survive for that reason; a bench of the slice alone would reach them, and the project has none yet. Mutants of the
block age order are reached only in the reuse orders that a saturated stream produces, and ``one_bank`` misses
some of them (entry 10 followed by entry 6 as the two oldest).

The message model and the pipeline model are described in *Donghae-ACU protocol models*. Each counterexample they
give becomes a case in the ``ordering`` or reset runs.

Besides the bench, the project runs a short four-state simulation in Icarus, in which no control output may be
unknown after reset, and a scan shift simulation through every chain of both levels on the final netlists. Mutants
and coverage come from the sign-off command (``signoff run signoff/acu_slice.toml`` and ``signoff/acu_top.toml``),
which also runs the bench on the netlists and checks equivalence, crossings, timing at both corners, the layout, the
power grid and IR drop. Flat timing across both levels with extracted parasitics, with every feedthrough path in
all eight slices, is a script of the project's own. ``make signoff`` rebuilds both levels and runs all of these.
