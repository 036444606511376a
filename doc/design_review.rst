Design review
=============

The plan was reviewed before any design work by reviewers who had no part in writing it and who had only the
requirements and the plan. Each fault below was shown with a concrete case worked through the plan step by step
(traffic, resets, area and pin counts, timing across boundaries and corners, clock and power). The plan was fixed
for each one, and the specification follows the fixed plan. A second reading of the fixed plan added four cases,
R2-1 to R2-4. R2-5 is a change that the top's RTL work made to the plan. It is covered by the workload run and
has not yet had a review of its own. A third reading, again by a reviewer with only the requirements, the plan
and a note of the changes, covered the closure work's changes to the clock trees and the slice's port budgets
(R3-1 to R3-6). A fourth reading of the same kind covered the scan chains' order by clock leaf and an early
branch for the slice's feedthrough registers alone (R4-1 to R4-6). The branch failed on the routed slice as
R4-1 and R4-2 said it could, and was withdrawn, which returns the clock plan to the one the third reading saw.
A fifth reading of the same kind covered the top's reworked power grid, the delay of each host port's ungated
registers to its gated ones in the top's tree, and the slice's write-bus input minimum from a second flat reading
(R5-1 to R5-4). It worked the grid's pitches and the IR shares through and found them sound, and left the grid's
DRC open, since the top had not been routed with it then. A sixth reading of the same kind covered the move of the
end host ports' stations towards the middle of the row and a 200 um limit on the top's repeater spacing (R6-1 to
R6-3).

The budgets that were recomputed and held are the 10-cycle latency against the bound of 11, the SRAM stages, the
code and entry widths, the 256-cycle table clear, the slice outline and halos, pin density on every edge, the
feedthrough over the banks, the strip's horizontal tracks, the feedthrough and verdict port budgets, the IR split,
round-robin fairness and counter saturation.

The last column names the test or run that covers each case. It is filled in as the tests land, and "planned"
marks one that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one request bus per port and shared stations, a head request for a busy slice blocks the port, and
       uniform random traffic reaches only about 3.1 to 3.3 requests a cycle. A shared station's ready loop to
       slice 7 also spans 1,580 um in one cycle (about 1,176 ps on M4).
     - serious
     - A port station beside each host port and a station for each port and slice beside the slice, with a
       registered ready, so every long wire is a one-way hop. The slice stations hold three entries (R2-5).
     - bench ``workload`` (4.000 requests a cycle) and ``random`` (3.98 under uniform random traffic); placed top timing of the hops with the stations beside their slices (``runs/acu_top_place_7.rst``: worst hop -46.7 ps at 949 um with placement parasitics; after the clock tree -147.1 ps, ``runs/acu_top_cts.rst``; on the routed top after its ECO -20.6 ps at SS, ``runs/acu_top_eco.rst``, so the two longest hops still miss and are open)
   * - DR-2
     - An update at cycle T and a request to the same block at T+1. The request substitutes before the new value
       exists and passes on the old entry. A request that reads just before the write-back and substitutes after
       the entry is freed also sees the old entry, and the release is acknowledged while it is in flight.
     - serious
     - The new value is computed in the cycle after edge 7 and forwarded from the update's own stage to the
       request right behind it. The entry forwards until its write has landed and every request that read the
       SRAM before the write has passed substitution.
     - pipeline model; bench ``ordering`` (release then same-block requests in each following cycle)
   * - DR-3
     - The response port had no ready. Two slices, or one slice freeing two entries, answer in the same cycle,
       one acknowledge is lost, the command never completes and a credit leaks.
     - serious
     - A valid/ready response port, a count of unsent acknowledges in the slice, at most one entry freed a cycle
       and one counter read outstanding.
     - message model; bench ``backpressure``
   * - DR-4
     - A release entry held for older requests outlives a younger add to the same block. A later request or
       update takes the stale released value, and an acknowledged add is lost.
     - serious
     - An entry forwards only to requests taken after it and before its write landed, the youngest match wins,
       and a younger update to the same index ends the older entry's forwarding.
     - pipeline model; bench ``ordering``
   * - DR-5
     - The tag match had no notion of age, so a request older than a mode change took the change's value before
       the change existed.
     - serious
     - Each request carries the set of window entries present when it was taken, and both matches use only that
       set.
     - pipeline model; bench ``ordering`` (mode downgrade with requests in the cycles before it)
   * - DR-6
     - A reset of one clock domain alone leaves the command handshake toggles out of step. A management reset
       makes the main side replay a command, and a main reset in mid-command gives a false completion or a replay
       during the table clear.
     - serious
     - Each domain's reset is synchronized into the other, where it idles that side. Commands start only while
       main ready is set, and a command cut off by a main reset ends as aborted.
     - message model (cases M-1 to M-3); bench ``reset_main``, ``reset_mgmt`` and ``reset_min``
   * - DR-7
     - A double-bit error in a block entry did not reach the check, so the entry was served. An update then wrote
       a value built from the corrupted entry with a fresh code, which gave other hosts valid access.
     - serious
     - An uncorrectable block entry or a tag parity error forces a violation with its own cause. The update
       engine writes such an entry as "no access" and reports an error.
     - bench ``errors``
   * - DR-8
     - Updates acknowledged during the 256-cycle table clear were erased by the clear.
     - serious
     - The sequencer's credits start at zero, each slice returns its credits when its clear ends, and commands
       wait for main ready.
     - bench ``reset_main`` (commands during the clear are refused, a command in the first allowed cycle)
   * - DR-9
     - The top had no rows for its port buffers. About 10,000 south-edge ports could only be buffered in the
       strip, 130 um away over the slices, where only M7 is open (22 wires per um against 15.6 tracks).
     - serious
     - A band of rows with taps below the slices holds the south port buffers. About 19,800 port buffers at the
       top and 2,600 in each slice are counted as placed.
     - top placement run (``make top-place``); the routed top has no router violation, and the sign-off command's DRC and routing checks pass on it (``runs/acu_top_signoff.rst``)
   * - DR-10
     - Updates took request slots, so a slice under a full request stream fell to 0.75 to 0.875 requests a cycle
       during an extent command.
     - moderate
     - Updates use idle input slots and idle bank cycles, and take a slot only after waiting 16 cycles. The worst
       case is stated in the interface specification.
     - bench ``one_bank`` (at most two request cycles lost per update, none while an idle cycle comes within 16
       cycles) and ``workload``
   * - DR-11
     - Chains stitched by placement ran from ``mgmt_clk`` registers into ``clk`` registers, a shift path whose
       hold is never timed.
     - moderate
     - No chain mixes the clock domains. The top has a chain of its own for the management registers, 40 chains
       in all.
     - slice target check (four chains, one clock); scan shift simulation (``make scan-slice``, ``make scan-top``), which shifts each clock's chains alone through all 40 chains; the top's scan step keeps its ``mgmt_clk`` registers on chain 7
   * - DR-12
     - A request with a forged host ID was counted against the host whose ID it carried.
     - moderate
     - Host mask rejects are counted per port at the top.
     - bench ``rejects`` (forged host ID moves the port's counter only)
   * - R2-1
     - A window entry can be freed and reused between a request's match and its substitution. Update A to block
       X holds entry 0 and writes at cycle 100. Request R to X, taken at 100, matches entry 0 at 101 and reads the
       SRAM after the write. A is freed at 101, update B to block Y takes entry 0 at 102, and at 103 R substitutes
       B's value.
     - serious
     - When an entry is freed, its bit is cleared in the set and the registered match of every request in flight.
     - pipeline model (case P-3 and its clearing rule); not reachable from the top's bench, since the sequencer never has two updates to one index in flight
   * - R2-2
     - Boundary timing had no budget for clock insertion delay. Slice 0's clock pin is about 415 um from the
       ``clk`` port, so 500 ps feedthrough output budgets counted from the pin leave little for the tree, and at
       FF an input that changes at 0 ps fails hold.
     - serious
     - Every port budget counts from the mean clock arrival at the level's own port registers, and the hand-off
       states that reference. The insertion delay to boundary registers is budgeted at 300 ps at SS and 170 ps
       at FF (planned), and room is reserved for two hold cells on every feedthrough input.
     - slice and top port budgets against the mean arrival (constraints); sign-off timing at SS and FF and flat timing on the top's ECO layout (``runs/acu_top_eco.rst``), which miss on the feedthrough inputs into the slices, so this case is open until the slice's budgets are set again
   * - R2-3
     - After a management reset alone, the acknowledges or the result of the old command can complete a new one.
     - serious
     - Main ready stays 0 until the sequencer has stopped the old command, collected the acknowledges of every
       update it had sent, and discarded the result.
     - message model (case M-1); bench ``reset_mgmt`` and ``reset_min``
   * - R2-4
     - The top's IR analysis had no current for the eight slices, so it could pass with the slices' drop on the
       top grid left out.
     - moderate
     - Each slice's total power (SRAMs and logic under the workload, from the slice's own power run) is entered
       as the ``acu_slice`` macro power in the top's IR analysis, and the top's run fails if it is missing.
     - sign-off IR check of the routed top, which counts each slice at its own run's 48.2 mW (``runs/acu_top_signoff.rst``)
   * - R2-5
     - With the plan's two-entry slice stations, a registered ready and a registered bus hop, a freed entry is
       refilled three cycles later, so one port sending to one slice every cycle gets two requests through in three
       cycles and the workload falls short of four a cycle. Found while writing the top RTL.
     - serious
     - Three entries in each slice station, about 3,200 more cells at the top.
     - bench ``workload`` (4.000 requests a cycle)
   * - R3-1
     - The slice's first budgets from flat timing kept 0 ps input minimums on the groups fed straight from the
       top's ports. Their FF figures (``dp_rd_in`` -66.1 ps, ``dp_wr_in`` -60.6, ``vrd_ready`` -61.6) would need a
       negative port-buffer delay if the ports counted from the top's mean, and with no register on the way the
       top's tree cannot raise them. The 40 to 46 ps of padding then costs 57 to 65 ps at SS on top of maximums
       sized without it.
     - serious
     - The flat session now times the top's ports from the top's own register mean (the slices' registers had
       pulled the reference 25 ps early at FF). Read that way the port-fed groups give -37.2 to -41.7 ps at FF
       and 510.1 to 638.9 ps at SS, and get -45 ps and 520 to 650 ps. The slice pads them, and their maximums
       leave it at least 320 ps, which covers that padding at SS.
     - slice budgets (``make checks-budgets``); the slice's third layout and its sign-off run; flat timing on it (planned)
   * - R3-2
     - The top's column balance works at SS with placement parasitics only. In the last run it fell 12.6 to
       20.6 ps short of its own target, and the new target moves 96.6 ps at SS but about 60 ps at FF, so the
       slices can end 20 to 35 ps late at FF, which costs the crossing inputs their hold margin.
     - serious
     - The balance now aims at the slice's mean insertion. The top's clock run reports the slice-to-strip offset
       at SS and FF, and the remaining offset at each corner goes into the budgets document. Balancing at both
       corners is not built yet.
     - top clock-tree trial on the new balance; flat timing (planned)
   * - R3-3
     - With 0 ps input minimums on both sides of a crossing, the 5% derate on the top's part of the slice's clock
       (20 ps at FF) is carried by neither level, so a crossing that both meet alone misses by 20 ps flat.
     - moderate
     - Inputs from the top's registers get -20 ps in the slice, and the top must meet 0 ps at each slice pin.
     - slice budgets; flat timing (planned)
   * - R3-4
     - Taking the delay buffers out of the slice's ungated branch moves every ungated register, not only the
       feedthrough, and leaves the gated port registers 11 to 18 ps later against the mean. The earliest
       feedthrough register came within 1.6 ps of the 50 ps port-skew limit at SS in the placed trial.
     - moderate
     - Both buffers stay out, because the routed second layout had its latest feedthrough register
       (``wr_out[203]``) 33 ps late at SS and 48.5 ps late at FF, far more than the placed estimate showed. The
       routed layout's port skew at every corner decides.
     - sign-off clocks check (port skew at SS, TT and FF) on the slice's third layout (planned)
   * - R3-5
     - The request's 650 ps maximum leans on a larger cell at the arbiter's output, but ``OAI21x1`` is already the
       kit's largest OAI21. Without a gain of 72 ps the flat path is 1,072 ps long.
     - moderate
     - The top must buffer that output or drive the pin from a register (one spare cycle of latency remains).
       Only ``req_valid`` needs the slice's full share, since the data bits go straight into a register.
     - top run on the new slice views (planned)
   * - R3-6
     - With the clock branches moved at both levels, scan hops from an ungated register into a gated one change
       their skew by 30 to 50 ps, and the functional mode holds ``scan_en`` at 0, so those hops are not timed
       there.
     - moderate
     - None needed in the flow: both levels repair hold with ``scan_en`` and ``test_mode`` free after the tree,
       so the shift paths are repaired, and the sign-off command times the shift mode at SS and FF.
     - sign-off slack check, shift mode at FF, on the new layouts; ``make scan-slice`` and ``make scan-top`` (planned)
   * - R4-1
     - An early branch for the feedthrough registers alone gains only about 7 ps of hold at FF once its setup cost
       at SS is paid in delay cells (3.06 times as slow at SS as at FF), and the port-skew limit stops it at about
       18 ps, below the 30 ps that the repair was missing.
     - serious
     - Withdrawn. The branch was kept for the seventh to tenth layouts, because with it the hold repair after
       global routing ran to its end. The tenth layout, routed, failed the sign-off command's port-skew check at
       SS (64.5 ps, 292 of 1,549 port registers over 50 ps, the earliest a write-bus register), as the case
       predicted. Part of the hold repair's trouble had other causes (a reference register picked before the
       tree was final, write-bus registers far from their pins, RVT hold cells), which are fixed, and the
       feedthrough registers are back on the tree builder's balanced branch.
     - ``runs/acu_slice_layout4.rst``, ``runs/acu_slice_layout10.rst``
   * - R4-2
     - The port-skew limit has about 6 ps left at SS on the earliest feedthrough register, and a chain end on a
       late gated register (up to 59 ps after the mean at SS) would fail the limit at its scan port in shift mode.
     - moderate
     - The first half happened: the tenth layout's port skew at SS was 64.5 ps (``clocks`` check, functional
       mode). Closed with R4-1 by withdrawing the branch. Shift mode passed (0.5 ns limit there), so chain ends
       stay where the stitch step put them.
     - sign-off ``clocks`` check on the tenth layout (``runs/acu_slice_layout10.rst``)
   * - R4-3
     - If the chains were ordered before the branch edit, the groups would follow leaf nets that the edit splits,
       and hops between early and late registers inside one group would go uncounted. Hops from an early group
       into a late one still need a delay cell each.
     - moderate
     - The flow orders the chains after every clock edit, by the final leaf nets. Ordering neighbouring groups
       from later to earlier clocks, which would cost only shift-mode setup, is not done.
     - ``scan order`` lines of the tree step's log
   * - R4-4
     - With feedthrough registers clocked 23 ps early at FF, their outputs keep only about 4 ps of clock-to-output
       against the 0 ps minimum, 8 ps of uncertainty and the 10 ps margin, so every output bit may need a delay
       cell.
     - minor
     - Left to the hold repair, whose cells on the outputs have far more setup room (590 ps budget). The eighth
       layout's worst hold after global routing is on the request stage, not on a feedthrough output.
     - ``runs/acu_slice_layout4.rst``
   * - R4-5
     - The chains hold 1,391 to 1,870 flops against the plan's limit of about 1,300, which lengthens the shift.
     - minor
     - Known and stated in the specification's Scan section. The top's ``mgmt_clk`` chain holds 233 flops. The
       order step changes no chain's length.
     - ``make scan-slice``, ``make scan-top``
   * - R4-6
     - The change note gave no shift-mode delays for the slice's scan ports.
     - minor
     - The budgets hold them (500 ps maximum, 0 ps minimum, in both modes). The note left them out.
     - ``make checks-budgets``
   * - R5-1
     - The second flat reading puts the request inputs at -35.1 ps at FF against their -20 ps minimum, besides
       the 843.5 ps maximum against 650. A request bit with under 15 ps of hold slack in the slice then fails
       flat hold at FF while both levels pass alone, and hold delay added at the top costs it about 38 ps more
       at SS on a hop that already misses by 193 ps.
     - serious
     - Left to the top: its request hops are to be rebuilt (repeaters on the upper layers, or the slice pins
       driven from a register), and the rebuilt hop must meet 0 ps at the slice pins at FF. Open in pending
       under flat timing.
     - flat timing (``make checks-flat``), failing until the hops are rebuilt
   * - R5-2
     - The update inputs read -78.8 ps at FF against -20 ps. The top would need about 59 ps more hold delay at
       FF, about 148 ps at SS with its hold cells, against 38 ps of room under the 260 ps maximum.
     - serious
     - The update and response inputs get -85 ps (6 ps of margin) and the slice adds the hold delay, since
       behind these pins it has about 670 ps at SS.
     - slice budgets (``make checks-budgets``); the slice's thirteenth layout and its sign-off run; flat timing
   * - R5-3
     - The write-bus minimum keeps 3 ps over its flat figure (-32.0 against -35 ps) and the verdict ready's
       maximum 0.5 ps (519.5 against 520). The top balances the slice columns at SS only, and at FF the slices
       land 8.5 to 15.1 ps after the top's mean, a spread that nothing controls, so a rebuilt slice 4 ps later
       at FF fails flat hold on the write bus with both levels passing alone.
     - moderate
     - The slice's views give its mean insertion at SS, TT and FF, and flat timing at both corners runs after
       every rebuild of either level as part of ``make signoff``, so such a shift shows there. Balancing the
       top's columns at FF as well is not built.
     - flat timing (``make checks-flat``)
   * - R5-4
     - The grid is built on a slice pitch of 136.512 um, but the plan's 113 um slices, 6 um channels and 980 um
       die leave no room for it, and the longest request hop grows to about 887 um.
     - moderate
     - None needed: the specification's floorplan gives the die (1,088.7 x 161.2 um), the 6.8 um channels and
       the longest hop (about 950 um, port 3 to slice 0) from the slice as built. The change note given to the
       reader left that out.
     - specification, Floorplan section (Top)
   * - R6-1
     - With the station 127 um from its host port, the host port's registered ready would fall one cycle late if
       it followed the station's registered full flag: the input register and a two-entry station hold three
       requests, and a fourth is taken while every port sends to one channel.
     - serious
     - None needed in the design: the host port's ready follows the station's next-state full flag
       (``full_next``), so the fourth request is never taken; the change note had given the registered flag.
       That flag comes from the slice station's registered ready, so its path from slice 7's station to host port
       0's ready register stays about 890 um long, as before the move, and the top's setup check at SS covers
       it.
     - bench ``one_bank`` run (every port on one channel, one verdict for every request); the top's setup at SS
   * - R6-2
     - A 200 um limit does not bound the routed slew by itself: the worst routed net drove 300 um from a BUFx3 at
       987.6 ps, and the same driver on 200 um of that wire would still be over 320 ps.
     - serious
     - The limit makes the slew repair see each segment on its own, and the repair sizes the segment's driver
       on global-route parasitics, which for that net's layers come to about 0.75 times the extracted resistance and 0.85
       times its capacitance. The repair also runs again after the timing repair, which had removed and moved
       buffers behind it. On the next routed top the readout gave 15 pins over the limit at SS instead of 100, so
       the change is not yet enough either.
     - the flow's readout of the top's fifth layout (``acu_top_route5.rst``); the sign-off slew check, not yet run
   * - R6-3
     - The reach was measured to the centre of the station's 90 um region, so a station register at the region's
       near edge would still stand 805 to 845 um from the far slice's station, and the hop could miss again.
     - moderate
     - The whole region now lies within 760 um of the far end slice's centre (port 0's station at 262.2 to
       352.2 um, port 3's at 736.6 to 826.6 um), clear of the neighbouring host ports' regions.
     - the top's placement regions (``regions.tcl`` log); the top's setup at SS on the hop
