Donghae-ACU interface specification
===================================

Donghae-ACU checks every host request to the pooled memory against the extents that the host holds and
tells the channel's memory controller whether to serve it. Requests enter on four host ports, each channel
slice answers on its own verdict port, and extent commands arrive on a register port in the management clock
domain. This document gives what is seen at the ports and registers, in enough detail to verify the design
from it. Field positions are also given as constants in ``rtl/acu_pkg.sv``.

Ports of ``acu_top``
--------------------

=========================== ===== ========= ==========================================================
Port                        Dir   Width     Description
=========================== ===== ========= ==========================================================
``clk``                     in    1         main clock, 1.0 GHz
``rst_n``                   in    1         main reset, active low
``mgmt_clk``                in    1         management clock, 200 MHz, asynchronous to ``clk``
``mgmt_rst_n``              in    1         management reset, active low
``host{p}_req_valid``       in    1         request valid, port p = 0 to 3
``host{p}_req_ready``       out   1         request ready
``host{p}_req_data``        in    96        request
``mc{c}_vrd_valid``         out   1         verdict valid, channel c = 0 to 7
``mc{c}_vrd_ready``         in    1         verdict ready
``mc{c}_vrd_data``          out   101       verdict
``dp{c}_wr_in``             in    576       write data bus, north side
``dp{c}_wr_out``            out   576       write data bus, south side
``dp{c}_rd_in``             in    576       read-return bus, south side
``dp{c}_rd_out``            out   576       read-return bus, north side
``reg_req``                 in    1         register request
``reg_write``               in    1         1 for a write, 0 for a read
``reg_addr``                in    4         register word address
``reg_wdata``               in    32        write data
``reg_ack``                 out   1         register acknowledge
``reg_rdata``               out   32        read data, valid while ``reg_ack`` is high
``scan_en``                 in    1         scan shift enable, 0 in functional mode
``test_mode``               in    1         test mode, 0 in functional mode
``scan_in``                 in    40        scan chain inputs
``scan_out``                out   40        scan chain outputs
=========================== ===== ========= ==========================================================

All ports but ``mgmt_clk``, ``mgmt_rst_n`` and the ``reg_`` ports are sampled or driven on the rising edge of
``clk``. The ``reg_`` ports are on the rising edge of ``mgmt_clk``. ``scan_en`` and ``test_mode`` must be 0 in
functional operation, and ``scan_in`` is then ignored.

Host requests
-------------

A host port takes a request at a rising edge of ``clk`` at which ``host{p}_req_valid`` and ``host{p}_req_ready``
are both 1. Once the host raises valid it must hold valid and data until the request is taken.
``ready`` may change in any cycle and does not depend on ``valid``. Each port can take one request every cycle.

============ ======== ==========================================================================
Bits         Field    Description
============ ======== ==========================================================================
3:0          host     host ID, 0 to 15
7:4          opcode   bit 4 (opcode bit 0) is 1 for a write and 0 for a read; the rest is passed on
53:8         dpa      device physical address, 46 bits
65:54        tag      transaction tag, passed on unchanged
95:66        attr     attributes, passed on unchanged
============ ======== ==========================================================================

The pool is 512 GiB in 8,192 blocks of 64 MiB. For a request with address ``dpa``:

- ``dpa[45:39]`` must be zero, or the request is out of range;
- ``dpa[28:26]`` is the channel c, and the request is answered on ``mc{c}`` whatever its range;
- ``dpa[38:29]`` is the block index inside the channel's slice, and ``dpa[38:26]`` is the global block number.

So global block g belongs to channel ``g % 8`` at index ``g / 8``. Each host port p has a 16-bit host mask. A
request whose host ID has a 0 in the mask of the port it came in on is rejected for host mask. After the main
reset the mask of port p is ``0x000F << 4p``, so port 0 serves hosts 0 to 3 and so on. The SET_HOST_MASK command
changes it.

Verdicts
--------

Every request that a host port takes gets exactly one verdict, on the verdict port of its channel. Verdicts of one
channel leave in the order in which the slice took the requests. Requests from one host port to one channel keep
their order. Requests from different ports to the same channel are taken round robin when they meet, so their order
is free. A verdict is taken at a rising edge of ``clk`` at which ``mc{c}_vrd_valid`` and ``mc{c}_vrd_ready`` are
both 1, and it stays unchanged while it waits.

============ ======== ==========================================================================
Bits         Field    Description
============ ======== ==========================================================================
95:0         request  the request as it arrived
96           poison   1 for a read that violates
97           drop     1 for a write that violates; the memory controller discards its data
100:98       cause    see below
============ ======== ==========================================================================

===== ================== ====================================================================
Cause Name               Meaning
===== ================== ====================================================================
0     allowed            served; poison and drop are 0
1     no block           the block entry gives the host no right for this access
2     tag mode           the shared tag does not allow the access
3     range              ``dpa[45:39]`` is not zero
4     host mask          the host ID is not in the port's host mask
5     block ECC          the block entry has an uncorrectable error
6     tag parity         the tag entry has a parity error and the block is shared
===== ================== ====================================================================

When several causes hold, the one listed first in this order is given: host mask, range, block ECC, no block, tag
parity, tag mode. A host mask or range reject does not look at the tables.

Permission check
~~~~~~~~~~~~~~~~

Each block has an entry with a 16-bit read bitmap, a 16-bit write bitmap, an 8-bit shared-tag index, a 2-bit state
(0 none, 1 private, 2 shared) and a 14-bit generation, which wraps from 16,383 to 0. Each of the 256 shared tags of
a slice has a 2-bit mode per host (0 none, 1 read-only, 2 coherent) and a valid bit. For a request of host h:

- state none (or the unused state 3) gives no block;
- a read needs bit h of the read bitmap, and a write bit h of the write bitmap, else no block;
- in state private that is all;
- in state shared the entry's tag is then checked: a parity error gives tag parity, an invalid tag or mode none
  gives tag mode, read-only allows reads and gives tag mode for writes, and coherent allows both.

Shared tags are kept in every slice, and SET_TAG_MODE writes all eight copies.

Violation counters
~~~~~~~~~~~~~~~~~~

Each slice has a 32-bit counter for each host ID that counts the violating verdicts of that host on the channel,
range rejects included. A host mask reject is counted instead in a 32-bit counter of the host port that took it,
because the host ID of such a request is not trusted. A request that waits at its host port while the port's
mask changes takes its cause and its count from the same mask, so every violating verdict is counted exactly
once. Counters start at zero after the main reset, stop at ``0xFFFFFFFF`` and are read by READ_COUNTER without
being cleared.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency of a request is the number of ``clk`` cycles from the edge that takes it at the host port to the first
edge at which its verdict is seen valid at the ``mc`` port. With no other request for the same slice, no earlier
request of its host port still waiting in the top, no verdict backpressure and no update at work, it is 10 cycles.
The bound is 11.

Each host port takes one request every cycle and each slice one every cycle, so four ports with requests for four
different channels run at four requests a cycle for as long as the memory controllers take the verdicts. An update
enters a slice's pipeline in a cycle that no request uses. When requests fill every cycle, the oldest waiting update
waits at most 16 cycles and then takes one cycle from them, and its write to the table takes at most one more.
Updates enter in arrival order. So in the worst case each update costs a fully loaded slice two request cycles.

Data-path feedthrough
---------------------

Each channel's write bus and read-return bus cross its slice with exactly one register stage:
``dp{c}_wr_out`` is ``dp{c}_wr_in`` one ``clk`` cycle later, and ``dp{c}_rd_out`` is ``dp{c}_rd_in`` one cycle
later, in every mode but scan shift. These registers have no reset, and their outputs are unknown until the first
edge after the inputs are driven.

Register port
-------------

The register port is on ``mgmt_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` is 1. ``reg_ack`` is 1 for exactly one cycle, one or two cycles after
``reg_req`` is seen. A read's data is on ``reg_rdata`` in that cycle, and a write takes effect at that edge.
``reg_req`` must then be low for at least one cycle. ``reg_ack`` stays 0 while the management domain is in reset.

======= ========== ====== ===========================================================================
Address Name       Access Contents
======= ========== ====== ===========================================================================
0x0     ID         RO     ``0x41435501``
0x1     STATUS     RO     bit 0 main ready, bit 1 busy, bit 2 done, bits 5:3 result
0x2     ARG_BLOCK  RW     command argument, bits 12:0
0x3     ARG_COUNT  RW     command argument, bits 15:0
0x4     ARG_HOST   RW     command argument, bits 18:0
0x5     ARG_FLIP   RW     command argument, bits 17:0
0x6     COMMAND    WO     bits 2:0 start a command; reads as 0
0x7     RESULT     RO     value returned by the last READ_COUNTER or READ_ENTRY
======= ========== ====== ===========================================================================

Unused bits read as 0 and other addresses read as 0 and ignore writes. The argument registers, STATUS and RESULT
are 0 after the management reset.

STATUS bit 0 (main ready) is 1 while the main domain is out of reset, every slice has cleared its tables, and no
command cut off by a management reset is still being wound up. Bit 1 (busy) is 1 from a COMMAND write that starts a
command until its result arrives. Bit 2 (done) is then 1, with the result code in bits 5:3, until the next command
starts.

====== ========== ===============================================================================
Result Name       Meaning
====== ========== ===============================================================================
0      ok         done
1      ECC error  done, but at least one entry was found uncorrectable and was written as no access
2      aborted    a main reset cut the command off
3      rejected   not started: main ready was 0, or an argument was out of range
====== ========== ===============================================================================

Extent commands
~~~~~~~~~~~~~~~

A write to COMMAND with a code from 1 to 7 starts a command, unless busy is 1, in which case the write is ignored.
If main ready is 0, or an argument is out of range, the command ends at once with result rejected (done 1, busy 0).
Code 0 does nothing.

==== ================ ==================== ============ =============================================== =====================
Code Command          ARG_BLOCK            ARG_COUNT    ARG_HOST                                        ARG_FLIP
==== ================ ==================== ============ =============================================== =====================
1    ADD_EXTENT       first block 12:0     count 13:0   host 3:0, read 4, write 5, shared 6, tag 15:8
2    RELEASE_EXTENT   first block 12:0     count 13:0   host 3:0, read 4, write 5
3    SET_TAG_MODE                                       host 3:0, tag 15:8, mode 17:16
4    READ_COUNTER     channel or port 2:0               host 3:0, source 18
5    INJECT           block 12:0                        tag 15:8                                        see below
6    SET_HOST_MASK    port 2:0             mask 15:0
7    READ_ENTRY       block 12:0
==== ================ ==================== ============ =============================================== =====================

Out of range: a count of 0 or over 8,192, a first block plus count over 8,192, mode 3, a port over 3 for
SET_HOST_MASK or for READ_COUNTER with source 1, a tag-table INJECT with a bit position over 33, and a
block-table INJECT with double 1 and B equal to A.

ADD_EXTENT, for each block of the extent, sets bit host of the read bitmap if read is 1 and of the write bitmap if
write is 1, and increments the generation. With shared 1 the state becomes shared and the entry takes the tag.
With shared 0 a block in state none becomes private, and a shared block stays shared with its tag.

RELEASE_EXTENT, for each block, clears bit host of the read bitmap if read is 1 and of the write bitmap if write
is 1, and increments the generation. A block whose bitmaps are then both empty goes to state none with tag 0.

SET_TAG_MODE sets the mode of host for the tag in every slice and makes the tag valid.

READ_COUNTER returns a violation counter in RESULT: with source 0, the counter of host in channel ARG_BLOCK[2:0],
and with source 1 the host mask reject counter of port ARG_BLOCK[2:0].

INJECT damages one stored entry for test. ARG_FLIP holds bit position A (5:0), bit position B (13:8), double (16)
and table (17). With table 0 it rewrites block ARG_BLOCK with its code word's bit A inverted, and also bit B if
double is 1 (B must then differ from A). With table 1 it rewrites tag ARG_HOST[15:8] of channel ARG_BLOCK[2:0] with
bit A of its 34-bit word inverted, which gives a parity error. The entry's contents are otherwise unchanged. INJECT
starts from the corrected entry and writes its fresh code word with the chosen bits inverted, so an earlier
injection's damage is replaced. On an uncorrectable block entry, or a tag entry with a parity error, it writes no
access and the result is ECC error. A single inverted bit of a block entry is corrected on every read, and two give
an uncorrectable entry.

SET_HOST_MASK sets the host mask of a port.

READ_ENTRY returns a summary of a block entry in RESULT: generation (13:0), tag (21:14), state (23:22) and its code
status (25:24: 0 clean, 1 one bit corrected, 2 uncorrectable).

A command is done when every update that it sent has been acknowledged. An ADD_EXTENT or RELEASE_EXTENT of n blocks
sends n updates, one a cycle at most, and SET_TAG_MODE sends eight. An update that finds its block entry
uncorrectable, or its tag entry with a parity error, writes the entry as no access (every field 0, the generation
included, and for a tag, invalid with every mode none), leaves the rest of the command to go on, and makes the
result ECC error.

Ordering
--------

A slice keeps one order of the requests and updates that it takes. At the slice, an update takes its place in this
order in the cycle in which it enters the pipeline, not at the edge that samples ``upd_valid``. Every request taken
after an update is checked against the update's new value, and every request taken before it against the old value.
A release, and a SET_TAG_MODE that lowers a mode (coherent to read-only or none, read-only to none), is acknowledged
only when no request checked against the old value is left in the slice, so the release's done means that every such
verdict has left on its ``mc`` port.

Where requests and commands can meet, the outcome is:

=============================================== ===================================================================
Case                                            Outcome
=============================================== ===================================================================
two host ports send to one channel together     both are served, round robin; their order is free
one port, several requests to one channel       verdicts in the order the port took them
one port, requests to several channels          each channel keeps the port's order; across channels order is free
request and extent command on one block         a request taken at the host port after the command is done sees the
                                                new entry; one taken before the command is done sees the old or the
                                                new one, and the order is free
request and SET_TAG_MODE on one tag             as for a block
request and SET_HOST_MASK on one port           as for a block
two updates on one block or tag                 applied in command order; the second starts from the first's value
command while the tables clear after reset      rejected (main ready is 0)
COMMAND write while busy                        ignored; the running command goes on
READ_COUNTER while violations of that host      the value counts every violation whose verdict left before the
are still in flight                             command was written, and may count those in flight then and those
                                                taken at a host port before the write is acknowledged
READ_ENTRY and an update on one block           sees every update of an earlier command
=============================================== ===================================================================

Resets
------

``rst_n`` resets the main domain and ``mgmt_rst_n`` the management domain. Each is taken asynchronously and ends
two cycles of its own clock after the pin rises. The minimum length of ``rst_n`` is 4 ``clk`` cycles and of
``mgmt_rst_n`` 4 ``mgmt_clk`` cycles, with the clocks running. The management domain needs no longer main reset
to see it, because main ready stays 0 for the whole table clear that follows every main reset, which is over 50
``mgmt_clk`` cycles. In ``test_mode`` the pins drive the registers' resets directly.

Main reset alone. Every request, verdict and update in flight is discarded, the host masks return to their reset
values and the counters to zero. The host ports hold ``ready`` at 0 and the verdict ports ``valid`` at 0 from the
pin's fall. After the reset ends, every slice clears its block and tag tables to no access (256 cycles), and the
host ports raise ``ready`` once all eight are clear, about 260 cycles after the reset ends. STATUS main ready is 0
from the reset until then, as seen through a synchronizer three ``mgmt_clk`` cycles long. A command that was running
ends with done 1 and result aborted. So does a command whose COMMAND write is acknowledged within six ``mgmt_clk``
cycles of the fall of ``rst_n``, while STATUS still shows main ready 1: it is never carried out. The register port
goes on answering throughout.

Management reset alone. The register port's registers return to 0 and ``reg_ack`` stays 0. Host traffic goes on.
A command that was running stops sending updates, and the main domain waits for the acknowledges of every update
it had sent, then discards the command's result. Main ready stays 0 until then, so a new command can never be
completed by the old one's acknowledges or result. Part of the old extent may have been applied.

Both together. Everything above happens at once, and the design starts as from power-up.

Scan
----

In ``test_mode`` the reset synchronizers are bypassed. With ``scan_en`` 1 every register but the reset
synchronizers shifts along its chain: 40 chains at the top, ``scan_in[i]`` to ``scan_out[i]``, none of which mixes
``clk`` and ``mgmt_clk`` registers. The SDFH scan cells of the kit have an inverting output, so a chain may invert.
The chains are stitched by the flow, and the RTL ties ``scan_out`` to 0.

Ports of the slice ``acu_slice``
--------------------------------

The slice is the hardened partition, placed eight times. Its ports are internal to ``acu_top`` and are given here
for integration and for the slice's own constraints.

=================== ===== ====== ==================================================================
Port                Dir   Width  Description
=================== ===== ====== ==================================================================
``req_valid``       in    1      request from the top's arbiter
``req_ready``       out   1      registered; 1 when the slice takes a request in this cycle if valid
``req_data``        in    100    request (95:0), reject (96), reject cause (99:97)
``vrd_valid``       out   1      straight to ``mc{c}_vrd_valid``
``vrd_ready``       in    1
``vrd_data``        out   101    verdict
``upd_valid``       in    1      update for this slice, one cycle
``upd_data``        in    40     update, below
``upd_credit``      out   1      one cycle for each freed window entry, and one for each entry after the clear
``rsp_valid``       out   1      response
``rsp_ready``       in    1
``rsp_data``        out   39     response, below
``dp_wr_in``        in    576    write bus, north
``dp_wr_out``       out   576    write bus, south
``dp_rd_in``        in    576    read-return bus, south
``dp_rd_out``       out   576    read-return bus, north
``scan_en``         in    1
``test_mode``       in    1
``scan_in``         in    4
``scan_out``        out   4
``clk``, ``rst_n``  in    1      each slice has its own reset synchronizer
=================== ===== ====== ==================================================================

The top's arbiter presents a request only while ``req_ready`` is 1, and the request is taken at that edge.

Update (``upd_data``):

======= ========= ==============================================================================
Bits    Field     Description
======= ========= ==============================================================================
2:0     op        0 block add, 1 block release, 2 tag mode, 3 block flip one bit, 4 block flip two
                  bits, 5 tag flip, 6 counter read, 7 entry read
12:3    index     block index (9:0); for tag operations the tag is in 10:3
16:13   host      host ID
18:17   rights    read (17) and write (18) for add and release; the mode for tag mode
19      shared    add: the block becomes shared
27:20   tag       add: shared tag index
33:28   bit A     flip operations
39:34   bit B     flip two bits
======= ========= ==============================================================================

Operations 0 to 5 each take one window entry, so the top sends them only against a credit. The top has no credit
after the main reset, and each slice returns its window depth in credits when its clear ends. Operations 6 and 7
take no entry and no credit, and the top has at most one of them outstanding.

Response (``rsp_data``): acknowledges (4:0, the number of window entries freed since the last response), read
valid (5, a counter or an entry summary in 37:6) and error (38, at least one of these acknowledges found an
uncorrectable entry). The slice raises ``rsp_valid`` while it has acknowledges not yet sent or a read result, and
counts acknowledges that arrive while a response waits into the next one, so none is lost.
