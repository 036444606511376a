Donghae-ACU protocol models
===========================

Two parts of Donghae-ACU carry a protocol whose order matters more than its data: the extent command, which
crosses from the register port to the slices and comes back as acknowledges, and the slice's lookup pipeline,
which must give every request the table entry that the ordering rule assigns to it while updates rewrite the
tables underneath. We model each of them in Murphi and check them exhaustively with rumur. The rules that the
models settled are stated in the *Donghae-ACU design
specification* (Ordering in the lookup pipeline) and the *Donghae-ACU interface specification* (Resets), and
every counterexample below is also a directed test for the testbench.

``make model`` (or ``make -f model/model.mk model``) translates each model to C with rumur, compiles it with
``cc -O2 -mcx16``, runs it on 4 threads under a limit of 300 s and prints a table of the runs. It fails when a
model finds an error, does not finish, or leaves a ``cover`` property unreached, and when a failing case does not
stop on its own property. Everything is written to ``build/model/``. The models do not run in CI.

Message model
-------------

``model/messages.m`` follows one extent command from the register port to the slices and back. Every part below
is a process of its own, and rumur tries every order in which their steps can happen. A message that arrives in a
state that does not expect it is an error.

========================== ==========================================================================================
Part                       What the model keeps
========================== ==========================================================================================
register port              state (idle or busy), result, request toggle, last result toggle seen, synchronized
                           result toggle and main-ready bit, the held command, the main reset as seen in
                           ``mgmt_clk``
main side of the handshake synchronized request toggle, last toggle taken, result toggle, state (idle, running,
                           draining), the management reset as seen in ``clk``
update sequencer           the running command (first and last block, next block), acknowledges owed, credits for
                           each slice (zero after reset)
update broadcast           an in-order queue of updates for each slice
credit wire                credits on their way back from each slice
slice                      state (in reset, clearing, ready), a window of 2 entries (operation, command, older
                           request count), up to 2 requests in order, acknowledges not yet sent
response path              acknowledges taken by the collector and on their way to the sequencer
resets                     each pin, each domain's own reset, and each domain's view of the other's reset
========================== ==========================================================================================

The size is 2 slices, 2 blocks (block b in slice b, so that one extent spans both), a window depth of 2 and 2
requests in flight in each slice. A run has at most 3 commands (add or release over block 0, block 1 or both),
3 host requests and 2 resets of either domain. Each command carries a number that only the checks read.

=================================== ================================================================================
Property                            How it is checked
=================================== ================================================================================
unexpected messages                 error on an acknowledge with none outstanding, an update at a slice that is
                                    clearing or has no free entry, a credit beyond the window depth, a result with
                                    no command waiting, a command while the main side is busy, not ready, or not
                                    sent by the register port
result belongs to its command       the result that the register port takes carries the number of the command it
                                    waits for
command done only when acknowledged no update of the command is still owed an acknowledge when the main side returns
                                    the result, and the sequencer's count equals the updates owed
release drained                     when a release ends, no request that a slice took before the release reached it
                                    is still in that slice, and a window entry of a release is freed only then
credits                             credits held, on the wire, on the broadcast and in use add up to the window
                                    depth in each ready slice, and are all zero while it clears
deadlock                            from every state the model can reach a state with no command, update,
                                    acknowledge or reset in progress (rumur ``liveness``)
=================================== ================================================================================

A rule that gives up the remaining resets makes the liveness property mean that every state reaches quiet
without the help of a further reset. Without it, a stuck command could be rescued by a reset that the budget
still allows. Seven ``cover`` properties make sure that the interesting cases are reached: a release that waits for
an older request, a release over both slices that completes, a command cut off by a main reset, a management
reset with updates in flight, an abandoned command's acknowledge drained, a command done after a reset, and the
sequencer waiting for a credit.

The message model leaves out:

- the tag-mode command, which sends the same messages as a release to every slice, and the counter read;
- the error flag in an acknowledge and the result code it gives (the pipeline model checks the flag);
- host IDs, addresses and table contents, which the pipeline model covers;
- clock cycles and the skew between the reset synchronizers of the top and the slices. A slice's clear may end
  only after the top has left reset, because the clear's 256 cycles are far longer than that skew;
- more than 3 commands, 3 requests and 2 resets in one run.

Pipeline model
--------------

``model/pipeline.m`` is one slice, clock cycle by clock cycle. One rule firing is one rising edge of ``clk``.
Every register of the lookup pipeline, the window, both tables and the verdict queue is in the state. Below, Sk
is the register captured at edge k of the latency table in the *Donghae-ACU design specification*, so S4 is the
slice input register.

======== ================================================================================================
Register Contents, and what is computed on the way into it
======== ================================================================================================
S4       a request, or an update in a cycle with no request, with the set of window entries in use when it
         enters. An update takes a free window entry as it enters.
S5       block SRAM address and the registered match, which is the youngest entry of the item's set that
         targets the block table, has the same index and has not ended forwarding, including an entry whose
         value is not computed yet
S6       raw block entry from the SRAM. A pending block write lands only in a cycle with no S5 read of its
         bank.
S7       corrected entry after the first substitution, in which the registered entry's value replaces the
         SRAM's if the entry holds its value and still forwards
S8       entry after the second substitution, in which an item directly behind a block update to the same
         index, carrying that update's entry, takes the update's new value from S8. A block update's new value
         is computed from its S7 entry and also enters its window entry at this edge. A request's tag match
         registers the youngest tag entry of its set.
S9       raw tag entry, read for requests whose block entry is shared and correct and for tag updates. A
         pending tag write lands only in a cycle with no such read in S8.
S10      verdict queue, after the tag substitution done as at S7. A tag update's new value is computed here
         and enters its window entry at this edge.
======== ================================================================================================

A window entry is free, computing (taken, value not yet written), forwarding (value written, SRAM write pending)
or ended (write landed). The pending writes of each table land in the order in which their entries were taken.
An entry is freed, at most one in a cycle, when it has ended and, for a release or a mode change, when its count
of older requests has reached zero. The count is the number of requests in the slice when the update entered and
drops by one for each verdict that leaves the queue, which is exact because requests leave in order. A freed
entry is cleared from the set and the registered match of every item in flight.

In each cycle the environment chooses whether a request enters (with its block), an update enters, or nothing,
whether the memory controller takes a verdict, and whether a pending write that may land does land. A request is
taken only while the pipeline and the queue hold fewer requests than the queue has slots, because the queue is
sized for everything in flight. An update is offered only while a window entry is free, which is what the credits
guarantee. Updates may come in any order, which is more than the sequencer sends (it never has two updates to one
index in a slice's window), so the slice does not depend on that.

The size is 3 blocks (blocks 0 and 1 in bank 0, block 2 in bank 1), 1 shared tag, 2 hosts, a window depth of 2 and
a verdict queue of 2. At the start, block 0 is private to host 0, block 1 is shared by both hosts under tag 0, block
2 is unowned, host 0's tag mode is coherent and host 1's read-only. A block entry is modelled as an access bit for
each host, a shared bit and an uncorrectable flag, and a tag entry as the two hosts' modes. The updates offered are
an add of host 1 to block 0 or 1 (block 1 becomes shared), a release of host 0 from block 0 or 1, a change of host
0's mode on tag 0 to none or read-only, and a double-bit error injected into block 0. The stream is bounded in two
runs of the same model, because both bounds together do not finish in time:

======================= ======== =======
Run                     Requests Updates
======================= ======== =======
``pipeline_1r3u``       1        3
``pipeline_3r2u``       3        2
======================= ======== =======

========================= ===========================================================================================
Property                  How it is checked
========================= ===========================================================================================
ownership                 when a request is taken, the golden tables give the entry that it must see (every update
                          taken before it applied, none after). Its block entry after the second substitution and,
                          for a shared entry, its tag entry after the tag substitution must equal those values
order                     when a release or a mode change is freed, no request taken before it is left in the
                          pipeline or the verdict queue
data                      when every window entry is free, both SRAMs equal the golden tables
errors                    an update that finds an uncorrectable block entry writes "no access", and the error flag of
                          each acknowledge matches the golden expectation
one verdict, one ack      requests answered, in flight and not yet sent add up to the stream, and so do updates
                          acknowledged, in the window and not yet sent
deadlock                  from every state the model can reach the state with an empty pipeline, queue and window
                          (rumur ``liveness``), so every update is acknowledged and every request answered
========================= ===========================================================================================

Comparing the entries that a request sees, rather than its verdict, checks every host and opcode at once, so
requests carry only a block index. Fourteen ``cover`` properties show that the cases of the design review are
reached: an update at T and a same-block request at T+1 (the second substitution, DR-2), a request substituting a
block and a tag entry from the window, an update directly behind an update, a release held for an older request
and an add to the same block while it waits (DR-4), a mode change with an older request in the slice (DR-5), a
request and an update meeting an uncorrectable entry (DR-7), a freed entry cleared from an older set, block and
tag writes held by reads, a full window and a verdict held by the memory controller.

The pipeline model leaves out:

- the host ID, opcode, address range and host mask of a request, and the permission check itself;
- tag parity errors, the generation field and the code bits (the uncorrectable flag stands for a double error);
- the update's forced slot after 16 cycles of waiting. The bounded stream always leaves idle cycles;
- the updates not in the list above, among them mode upgrades, updates to block 2 (the only block in bank 1) and
  the other host's adds and releases. The entry comparison does not depend on which host an update names;
- runs with more than one request and three updates together, such as a release held for one request while a
  second request and two more updates pass it;
- the violation counters, the counter read and the response port, which the message model covers.

Results
-------

The figures are from the rumur output of one ``make model`` run on this machine, 4 threads for the passing runs
and 1 thread for the failing cases so that their traces are the same in every run.

========================================= ========= =========== ===== =================
Run                                       States    Rules fired Time  Result
========================================= ========= =========== ===== =================
``messages``                              2,920,369 19,423,080  96 s  no error
``pipeline_1r3u``                         336,554   756,874     74 s  no error
``pipeline_3r2u``                         526,858   1,367,566   143 s no error
``case_messages_ready_not_held``          13,984    66,716      0 s   stops as expected
``case_messages_reset_view_synchronized`` 1,004     2,983       0 s   stops as expected
``case_messages_ready_sync_kept``         7,074     29,752      0 s   stops as expected
``case_pipeline_match_written_only``      13,213    15,079      2 s   stops as expected
``case_pipeline_no_update_bypass``        13,697    16,358      2 s   stops as expected
``case_pipeline_no_clear``                151,417   248,477     17 s  stops as expected
========================================= ========= =========== ===== =================

The whole ``make model`` took 7 min 37 s with compilation. Most of the time of a passing run goes into the
liveness check, which rumur does after the search. A state is 186 bits in the message model and 412 bits in the
pipeline model. The pipeline model's first version, with 3 requests, 3 updates and every host in every update,
had passed 24 million states when a 15-minute limit stopped it, which is why the stream was split into two runs
and the updates were narrowed to the list above.

Decisions
---------

The plan leaves some points open, and the models need an answer for each. These are the answers that the passing
runs check.

Command handshake and resets:

- Each domain's view of the other domain's reset comes from the other pin through a reset synchronizer in its own
  clock. It asserts at once and is released two cycles after the pin. While it is asserted, that side's half of
  the handshake is held idle, and this includes the synchronizers of the toggles and of main-ready. A view that
  asserts only after a synchronizer lets a toggle changed by the reset cross first (counterexample M-2).
- The register port's main-ready synchronizer is cleared by its view of the main reset, so a 1 sampled before the
  reset cannot outlive it (M-3).
- After a management reset the main side stops the command's updates, waits for every acknowledge it is owed,
  discards the result and only then shows main-ready again (M-1).
- A main reset aborts the command even when its result toggle has already flipped but has not reached the
  register port, because the reset clears the tables anyway.
- The minimum length of either reset covers the other domain's synchronizer, so each side sees every reset.

Lookup pipeline:

- An entry forwards from the edge at which its value is written. The S5 and S8 matches also take an entry whose
  value is still being computed, and the substitution uses an entry only when its value is there (P-1). A form
  that substitutes whatever the entry holds and counts on the second substitution to replace it at T+1 would
  give the same values, but it is not the form that the model checks.
- The match registers the youngest matching entry, so the S7 stage, which already holds the SRAM read and
  SEC-DED, needs only a 2:1 mux. This makes the clearing of freed entries necessary (P-3).
- The second substitution also serves an update in S7, which computes its new value from the value of the update
  directly ahead (P-2).
- Forwarding ends at the edge at which the entry's write lands. No item that read the SRAM before that write is
  still short of the S7 substitution then, because the write may not use a cycle in which S5 reads the bank, and
  the second substitution reads the update's stage rather than the window. A younger update to the same index
  takes over only through the youngest-entry choice and does not end the older entry early.
- An entry freed at an edge is not taken again at the same edge, and an item that enters at that edge does not
  carry it.
- Every mode change waits for older requests before it is freed, because the slice learns whether the change is
  a downgrade only when the tag entry is read at S9.
- The oldest eligible entry is freed first, and pending writes of one table land in window order.

Counterexamples
---------------

Each counterexample is kept in ``tests/cases/`` as the model with one switch turned off (regenerated by
``make model-cases``), and ``make model`` checks that it still stops on its property. Cycle numbers in the
pipeline cases count from the cycle in which the first item sits in S4.

M-1: main-ready not held after a management reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``model_messages_ready_not_held.m`` (``HOLD_READY`` false), stopping on "acknowledge not expected".

#. The slices finish their clear and return their credits, and main-ready reaches the register port.
#. The register port takes an add over block 0. The main side starts it and the sequencer sends one update to
   slice 0.
#. Slice 0 frees the entry, and the response collector takes its acknowledge toward the sequencer.
#. The management reset is asserted. In this variant the main side drops the command and shows main-ready at once.
#. The acknowledge reaches the sequencer, which runs no command.

With the error limit raised (``--max-errors 100000``), the same case also stops on "the sequencer counts exactly
the updates of its command": a new command is taken, and the old acknowledge completes it while its own update is
still in a window. The rule is the drain after a management reset. Bench test: start an add over several blocks of
two slices, assert ``mgmt_rst_n`` for its minimum length after the first update is sent and before its acknowledge
returns, then write a new command in the first cycle in which STATUS shows main ready. The new command must end
only after its own updates are acknowledged, and requests to its extent must then be allowed.

M-2: the other domain sees a reset through a synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``model_messages_reset_view_synchronized.m`` (``ASYNC_RESET_VIEW`` false), stopping on "command that the
register port did not send".

#. Main-ready reaches the register port, which takes an add over block 0 and flips its request toggle.
#. The main side's synchronizer picks up the new toggle.
#. The management reset is asserted. The register port's toggle and held command return to their reset values,
   but the main side has not yet seen the reset.
#. The main side finds its synchronized toggle different from the last one it took and starts a command from
   held data that the register port no longer holds.

With the error limit raised, the same case also stops on a result with no command waiting and on a result of
another command: a main reset returns the result toggle to 0, and the register port sees the change before it
sees the reset. The rule is the reset view that asserts at once. Bench test (``reset_min``): assert each reset for
its minimum length in each ``mgmt_clk`` and ``clk`` cycle of a command's request and result transfers. No command
may start or end that software did not issue, and a command that a main reset cuts off must end as aborted.

M-3: main-ready kept through a main reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``model_messages_ready_sync_kept.m`` (``READY_SYNC_RESET`` false), stopping on "command while main is not
ready".

#. Main-ready reaches the register port as 1.
#. A main reset is asserted and released. The slices start their clear.
#. The register port's view of the reset ends, while its main-ready synchronizer still holds the 1 from before.
#. The register port takes a command, and the main side receives it while the slices are still clearing.

The rule is that the view of the main reset clears the main-ready synchronizer. Bench test (``reset_main``): with
main ready read as 1, pulse ``rst_n`` for its minimum length and write a command in each ``mgmt_clk`` cycle from
the pin's rise until STATUS shows main ready again. Every such command must end as rejected, and none may reach a
slice.

P-1: a request two cycles behind an update misses it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``model_pipeline_match_written_only.m`` (``MATCH_PENDING`` false, so the match takes only entries whose value
is written), stopping on "request sees a block entry other than the one the ordering rule gives".

===== ===================================================================================================
Cycle Event
===== ===================================================================================================
0     update U (add host 1 to block 0) is in S4 and takes entry 0
2     request R to block 0 is in S4. Entry 0 has no value yet, so R registers no match
3     U in S7 computes its value, written to entry 0 at the end of the cycle. R in S5 reads the SRAM, which
      still holds the old entry because U's write cannot land yet
4     R in S6 has no match and keeps the old entry
5     R in S7. The item in S8 is not U, so the second substitution does not apply. R sees block 0 without
      host 1, although it was taken after the add
===== ===================================================================================================

A request at T+3 fails the same way, and one at T+1 is saved only by the second substitution. The rule is that
the matches take entries whose value is still to come. Bench test (``ordering``): an add, and in a second run a
release, with a request to the same block swept over the cycles around the update's arrival, so that requests
reach the slice input 1, 2, 3 and 4 cycles after the update. Each must see the new value.

P-2: an update directly behind an update loses its value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``model_pipeline_no_update_bypass.m`` (``UPDATE_BYPASS`` false), stopping on "request sees a block entry
other than the one the ordering rule gives". On 4 threads the search can stop first on "tables agree with the
golden tables once every write has landed", which is the same fault seen in the SRAM.

===== ===================================================================================================
Cycle Event
===== ===================================================================================================
0     update U1 (add host 1 to block 0) is in S4 and takes entry 0
1     update U2 (release host 0 from block 0) is in S4 and takes entry 1
2     request R to block 0 is in S4 and registers entry 1, the youngest match
3     U1 in S7 writes its value (hosts 0 and 1) to entry 0. U2 in S6 finds entry 0 without a value and keeps
      the SRAM's entry (host 0)
4     U2 in S7 computes the release from host 0 alone, because the second substitution serves only
      requests, and writes "no access" to entry 1
5     R in S7 takes U2's value from S8. R sees no access for host 1, whose add was taken before it
===== ===================================================================================================

U1's add is also lost from the table once U2's write lands. The rule is that the second substitution serves
updates too. The sequencer never sends two updates to one index while the first is in the window, so this test
needs the slice's update port driven directly: two updates to one block in consecutive cycles, then requests of
both hosts, with the table read back after the acknowledges.

P-3: a freed entry left in a request's set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``model_pipeline_no_clear.m`` (``CLEAR_ON_FREE`` false), stopping on "request sees a tag entry other than the
one the ordering rule gives".

===== ===================================================================================================
Cycle Event
===== ===================================================================================================
0     update A (add host 1 to block 0) is in S4 and takes entry 0
3     update C (host 0's mode on tag 0 to none) is in S4 and takes entry 1
4     request R to block 1, shared under tag 0, is in S4 and carries entries 0 and 1. A's write lands at
      the end of the cycle, and A's forwarding ends
5     A is freed at the end of the cycle. Without the rule, R still carries entry 0
7     update B (host 0's mode on tag 0) is in S4 and holds entry 0, which is younger than C. R in S7 takes
      the youngest tag entry of its set as its tag match, which is B, taken after R
8     R in S8 reads the tag SRAM, which still has host 0 coherent. C writes its value to entry 1
9     R in S9. B has no value yet, so R keeps the SRAM's tag entry and misses C, which was taken before R. Host
      0 keeps coherent access to the shared block after its mode was set to none
===== ===================================================================================================

The rule is that a freed entry is cleared from every set and registered match in flight. The failure needs a
younger entry of the same table to hide an older one at the match. We also ran this case by hand with the whole
set of matching entries registered and the youngest entry with a value chosen at the substitution, and it passed
at both stream sizes (415,005 and 688,427 states), so the clearing is needed because of the choice at the match.
A reused entry never lends its own value to a stale request, because it gets its value only after that request
has passed its substitution. Like P-2, this case needs two mode changes to one tag in the window at once, which
the sequencer does not send, so the test drives the slice's update port: an add to a private block, a mode
downgrade of host 0 three cycles later, a request of host 0 to a shared block of that tag in the next cycle, and a
second mode change on the same tag three cycles after the request. The request must be refused.
