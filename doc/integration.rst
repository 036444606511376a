Integration notes
=================

Donghae-ACU is delivered as the top level ``acu_top`` with its hardened channel slice ``acu_slice`` placed eight
times inside. The ports, registers and behaviour are defined in the *Donghae-ACU interface specification*, and the
floorplan and budgets in the *Donghae-ACU design specification*. These notes cover what chip integration needs on
top of that.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/`` (to be produced, the target is not built
yet). Each level gets the same set.

=========== ================================== =====================================================================
View        File                               Notes
=========== ================================== =====================================================================
GDS         ``LEVEL.gds``                      final layout with the kit's standard cells merged in
LEF         ``LEVEL.lef``                      abstract with pins and obstructions
Liberty     ``LEVEL_ss.lib``, ``LEVEL_ff.lib`` timing model of the ``func`` mode, one file per corner
netlist     ``LEVEL.v``                        final netlist, scan stitched
SPEF        ``LEVEL.spef``                     parasitics of the final layout (the kit has one RC set)
SDC         ``LEVEL_func.sdc``,                constraints of each mode, as used for sign-off
            ``LEVEL_shift.sdc``
=========== ================================== =====================================================================

``LEVEL`` is ``acu_top`` or ``acu_slice``. The kit ships no layout for its SRAM macros (``fakeram_256x64``,
``fakeram7_256x34``), so the GDS does not contain their layout. The Liberty views are written from an SDC with no
driving cell on ``clk``, each in a session with one corner, so the chip's own clock driver must be added in the
chip's timing.

Clock reference
---------------

Every input and output delay in the SDC counts from the mean arrival of ``clk`` at the registers behind the ports,
not from the ``clk`` pin. For example, the host inputs must be stable 450 ps after the clock edge reaches the host
port registers. The planned insertion delay from the ``clk`` pin to those registers is about 300 ps at SS and
170 ps at FF, and the measured figures are to be written into the hand-off from the top's clock tree run. The
Liberty views time every arc from the ``clk`` pin, so they already contain the insertion delay.

==================== =========== ========== ==========================================
Ports                Input       Output     Clock
==================== =========== ========== ==========================================
``host{p}_req_*``    450 ps      450 ps     ``clk``
``mc{c}_vrd_*``      400 ps      400 ps     ``clk``
``dp{c}_*``          500 ps      500 ps     ``clk``
``reg_*``            2.5 ns      2.5 ns     ``mgmt_clk``
==================== =========== ========== ==========================================

The minimum input delay is 0 ps at every port, so inputs may change right at the mean arrival. ``mgmt_clk`` is
asynchronous to ``clk`` and needs no alignment.

Resets and ready
----------------

``rst_n`` and ``mgmt_rst_n`` are asserted asynchronously and released inside the block through synchronizers, so
they need no timing relation to the clocks. Their minimum lengths are given in the interface specification,
section Resets. From the fall of ``rst_n``, every ``host{p}_req_ready`` and ``mc{c}_vrd_valid`` is 0. After
``rst_n`` rises the slices clear their tables, and the host ports raise ``ready`` about 260 cycles later. STATUS
bit 0 (main ready) shows the same condition on the register port, and a command written while it is 0 is
rejected. The register port keeps answering during a main reset, and ``reg_ack`` stays 0 during a management
reset.

Data-path feedthrough
---------------------

Each channel's 576-bit write bus enters at the north edge (``dp{c}_wr_in``) and leaves at the south edge
(``dp{c}_wr_out``), and its read-return bus runs the other way. Every bit has its north and south pins at the
same x, and each bus is in bit order from west to east, so the data-path buses can run straight through. Each bus
has exactly one register stage inside the slice, so an output is its input one ``clk`` cycle later in every mode
but scan shift. These registers have no reset.

Power
-----

The top's supply grid is on M8 and M9, and the block's own static drop is at most 3% per rail from its supply
pins (1.5% in the top's grid and 1.5% inside each slice). The drop of the chip's grid up to those pins is the
chip's. Each slice's macros draw 18.5 mW for IR analysis, and the power of a whole slice and of the top is to be
measured on the workload (slice and top power runs).

Scan
----

The scan ports are on the west edge. With ``test_mode`` 1 the reset synchronizers are bypassed, and with
``scan_en`` 1 the 40 chains shift from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz on both clocks. 32
chains run through the slices (four in each) and 8 stay in the top, one of them on ``mgmt_clk``, so drive
``mgmt_clk`` for that chain. A chain holds at most 1,870 flops (the top's own ``clk`` chains, 1,392 in a slice and 233 on ``mgmt_clk``) and may invert, because the kit's scan flops
have an inverting output. The map of chains to registers is written by the scan step (to be produced with the
hand-off). ``scan_en`` and ``test_mode`` must be 0 in functional operation.
