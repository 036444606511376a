# Donghae-ACU

Donghae-ACU is the shared-extent access enforcer of a multi-headed CXL pooled-memory controller. It checks every
request from four host ports against the extents that its host holds in a 512 GiB pool and sends a verdict to the
memory controller of the request's DDR5 channel: serve it, poison a read, or drop a write. Eight channel slices
(`acu_slice`, the hardened partition) each keep the block and tag tables of their 1,024 blocks in five SRAMs, and the
top level (`acu_top`) steers requests to them, carries extent commands from a register port on its own clock and
lets the data-path buses pass through. The kit is ASAP7 and the main clock runs at 1.0 GHz at SS.

![Placed slice](runs/acu_slice_place.png)

The picture is the placed slice: the five SRAMs in one row across the middle, the request-side logic above them,
the check and verdict logic below, and the M5 and M6 supply straps.

**Status: not signed off.** Both levels are placed at full size. The slice meets 1.0 GHz after placement; the top
misses by 162 ps on two paths that need RTL changes (each host port's ready is gated by a reset synchronizer at
the west end of the row, and the response collector adds eight slices' acknowledges in one cycle). Clock trees,
routing, GDS and the sign-off runs of the layout are the next pass, and every miss of the sign-off command so far
is listed in `signoff/pending`.

![Placed top](runs/acu_top_place.png)

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Main clock at SS, slice | 1.0 GHz | setup WNS +6.9 ps, TNS 0 after placement (ideal clocks) | `runs/acu_slice_place_depth14.rst` |
| Main clock at SS, top | 1.0 GHz | setup WNS -161.8 ps, TNS -705 ps after placement (ideal clocks, provisional slice abstract) | `runs/acu_top_first_place.rst`, fourth run |
| Throughput | 4 requests a cycle | 4.000 (workload run), 3.98 (uniform random traffic) | bench, commit of this README |
| Latency, host port to verdict | at most 11 cycles | 10 cycles | bench `latency` run |
| Slice cells | about 23,000 and 5 SRAMs | 22,627 synthesized (window depth 14), 27,439 placed | slice flow synthesis and placement |
| Top cells | about 22,000 planned, corrected to 29,000 | 28,955 synthesized (26,783 without buffers and ties), slices as black boxes | top flow synthesis, fourth run |
| Slice utilization | 53% | 52.5% | slice placement |
| Slice aspect ratio | about 1.2 | 1.202 (127.5 x 106.1 um core) | slice placement |
| SLVT share | at most 32% | 11.2% of slice cells | slice target check |
| Static IR drop | 1.5% per level | not run yet | |
| Hold at FF | met | -12.0 ps on SRAM inputs before hold repair | slice placement |
| Mutants caught | 85% of 30, 70% of 20 in control | 20 of 30 and control met, before the sweep run was added | sign-off mutant check |

Figures on the SRAM paths rest on the kit's typical-only SRAM model and are estimates.

## Test

    make ci

runs the landing checks: the sign-off command's `lock`, `design`, `bench` and `mutants` checks at both levels,
the slice flow through global placement with its placement and target checks, and `signoff run --early` on the
placed slice and on the top's synthesized netlist. It needs the tools below on the `PATH`. From the separate
steps we expect about an hour on 15 cores, most of it in the bench's Verilator builds, the mutant checks and the
top's early run; a whole run from a clean checkout has not been timed yet.

Other targets: `make bench` (every bench run with Verilator), `make xcheck` (the four-state reset run in Icarus),
`make model` (the protocol models, outside CI), `make slice-place`, `make top-place` and `make signoff`.

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the `signoff` command, which is the project's
sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | reference model, scoreboard and the top-level bench |
| `model/` | Murphi models of the command protocol and the slice pipeline |
| `flow/` | constraints by mode, ORFS settings and Tcl hooks of each level, scan and check scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | unit benches, the four-state run and the bad inputs that each own check is seen to fail on |
