# Donghae-ACU

Donghae-ACU is the shared-extent access enforcer of a multi-headed CXL pooled-memory controller. It checks every
request from four host ports against the extents that its host holds in a 512 GiB pool and sends a verdict to the
memory controller of the request's DDR5 channel: serve it, poison a read, or drop a write. Eight channel slices
(`acu_slice`, the hardened partition) each keep the block and tag tables of their 1,024 blocks in five SRAMs, and the
top level (`acu_top`) steers requests to them, carries extent commands from a register port on its own clock and
lets the data-path buses pass through. The kit is ASAP7 and the main clock runs at 1.0 GHz at SS.

![Routed top](runs/acu_top_route_small.png)

The picture is the routed top (1,088.7 x 161.2 um): the strip with the host ports, stations, arbiters and the
update sequencer along the north edge, the eight slices in a row below it, and the band of port buffers along the
south edge. `runs/acu_slice_route.png` shows a routed slice.

**Status: the slice's second layout is signed off, the layout that the current flow builds and the top are not, and the assembled design does not close flat.** The slice's
second layout, built by an earlier flow with a scripted ECO that swaps threshold-voltage flavors only, ended its
full sign-off run with **SIGNOFF PASS acu_slice** (`runs/acu_slice_signoff.rst`, `runs/acu_slice_eco.rst`).

The current slice flow builds the fourteenth layout (`runs/acu_slice_layout14.rst`). Its RTL now selects on
`req_valid` last in every register that the request input steers, so the accept path, which missed by 18.3 ps on
the thirteenth layout, meets. After two rounds of threshold-voltage swaps the sign-off command's slack and
electrical checks give setup -2.9 ps at SS on 2 endpoints, hold -6.7 ps at FF on 34 endpoints and 2 pins over the
slew limit (324.0 ps), all on read-return feedthrough inputs, whose hold cells leave a window of a few ps between
setup at SS and hold at FF. So `make signoff` from this commit does not sign the slice off. Its whole sign-off
run ends with SIGNOFF OPEN acu_slice: 26 checks pass (DRC, LVS, IR, clocks, equivalence, mutants and coverage among
them), and slack and electrical are open on their pending rows (`runs/acu_top_route6.rst`).

The flow at this commit builds the sixth top layout on the fourteenth slice layout's views (`runs/acu_top_route6.rst`).
After its threshold-voltage ECO the flow's readout meets setup at SS (+5.2 ps; the nearest paths are the long request hops,
such as port 3 into slice 0, and the update broadcast into slice 7) and hold at FF (+7.1 ps) in functional mode, with 4 pins over the slew limit at SS. Flat
timing with the fourteenth slice layout gives setup +5.5 ps at SS and hold -3.2 ps at FF, only on read-return inputs of
slices 0 and 1, which miss in the slice alone too; every other feedthrough register path meets. The whole sign-off
run of this layout ends with SIGNOFF FAIL acu_top: 26 checks pass, among them slack (setup +5.2 ps, hold +7.1 ps in
both modes at every corner), DRC, LVS, IR, port skew, equivalence and the gate-level runs. Slew is open on 4 pins,
clock slew at TT fails on 5 register-port registers on `mgmt_clk` (69.8 ps against 60 ps), and `levels` failed
because the slice's layout had no run of its own yet. With the slice's whole run made, `levels` is open, as that
run is (`runs/acu_top_route6.rst`). Every miss stands in
`signoff/pending`, and the hand-off views (`make handoff`) come from the final layouts above.

**RTL freeze:** commit `b2f1897`. Later RTL changes need a reason from a report, a review or a failing test.
Since the freeze, five register arrays are declared packed (no change of logic), because the RTL comparison of
the slice's first sign-off run found that synthesis had turned them into memories and renamed their flops
(`runs/acu_slice_signoff.rst`). Commit `522ec07` restructures the slice's request stage, verdict queue and window
so that `req_valid` selects last between next values made from the other inputs (setup misses of the thirteenth
layout); an equivalence check proved the new slice RTL equal to the old one, and the bench, coverage and mutant
checks pass on it (`runs/acu_slice_layout14.rst`). Commit `5a44c12` makes the host port count a host mask reject
from the cause that its port station takes, because a bench run that holds requests in their host ports across a
SET_HOST_MASK found the port counter and the verdicts in disagreement (`mask_wait`, which fails on the old port).

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Main clock at SS, slice | 1.0 GHz | second layout (ECO): setup WNS +1.1 ps, no endpoint misses (TT, FF and shift mode meet). Fourteenth layout (current flow, commit `8bd8a86`) after its ECO: -2.9 ps on 2 endpoints, both read-return inputs (thirteenth: -18.3 ps on 23) | sign-off command on the ECO layouts, `runs/acu_slice_eco.rst`, `runs/acu_slice_layout14.rst` |
| Hold at FF, slice | met | second layout: +0.8 ps at FF, +9.5 ps at SS. Fourteenth layout: -6.7 ps at FF on 34 read-return inputs, met at SS (thirteenth: -5.5 ps on 5) | sign-off runs of the ECO layouts |
| Main clock at SS, top | 1.0 GHz | sixth layout (current flow) after its ECO: setup +5.2 ps at SS, hold +7.1 ps at FF in functional mode (flow readout; the sign-off command's slack check agrees, both modes and corners met); flat with the fourteenth slice layout +5.5 ps at SS, hold -3.2 ps at FF on read-return inputs of slices 0 and 1 | the flow's ECO readout, the sign-off command's slack check and `make checks-flat`, `runs/acu_top_route6.rst` |
| Throughput | 4 requests a cycle | 4.000 (workload run), 3.98 (uniform random traffic) | bench at the RTL freeze |
| Latency, host port to verdict | at most 11 cycles | 10 cycles | bench `latency` run |
| Slice cells | about 23,000 and 5 SRAMs | 22,715 synthesized (window depth 14), 27,504 placed; 22,879 synthesized from the current RTL | second layout, slice flow synthesis and placement; fourteenth layout's synthesis |
| Top cells | about 22,000 planned, corrected to 29,000 | 29,598 synthesized from the current RTL (27,411 logic cells), slices as black boxes | top flow synthesis (`runs/acu_top_route6.rst`) |
| Slice utilization | 53% | 52.6% placed, 59.7% routed (after the clock tree and hold repair); 58% to 61% after global routing in the third to twelfth layouts, best 58.0% (fourth); 59% to 60% routed in the tenth to fourteenth (the thirteenth 55% after the tree, 8,049 um2 routed; the fourteenth 8,080 um2) | second layout, `runs/acu_slice_route.rst`; later layouts, `runs/acu_slice_layout4.rst`, `runs/acu_slice_layout10.rst`, `runs/acu_slice_layout13.rst` and `runs/acu_slice_layout14.rst` |
| Slice aspect ratio | about 1.2 | 1.202 (127.5 x 106.1 um core) | slice placement |
| Top channels | at most 12 um | 6.8 um | top floorplan |
| Scan chains | 4 a slice, 8 at the top, no mixed clocks | slice: 4 of 1,391 to 1,392 flops; top: 7 of 1,869 to 1,870 on `clk` and 1 of 233 on `mgmt_clk`; all 40 chains of the sixth top layout's ECO netlist (with the slice's in each slice) shift through | `make scan-slice` and `make scan-top` on the final netlists (`runs/acu_top_route6.rst`) |
| SLVT share | at most 32% | slice 17.2%, top's own cells 3.4%, top with eight slices 14.6% | `make checks-vt` on the fourteenth slice layout and the sixth top layout, both after their ECOs |
| Static IR drop | 1.5% per level | fourteenth slice layout 0.67% (VDD) and 0.82% (VSS), the signed-off second 1.00%; sixth top layout 0.93% and 1.10%; both levels added up, every slice rail within 3% (worst 1.22% on VSS, of which the top adds 0.39% at the slice pins) (estimates: SRAM power as the limits state) | sign-off IR checks of the two whole runs (`runs/acu_top_route6.rst`); `make checks-ir` on the two |
| Coverage of the RTL | 90% of lines and branches | top 99.3% lines, 99.0% branches; slice 98.8% lines, 98.2% branches | sign-off coverage check on the bench of this landing |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20 (one of each set aside by the command); slice 27 of 30 and 16 of 20 | sign-off mutant check on the bench of this landing |

Figures on the SRAM paths rest on the kit's typical-only SRAM model and are estimates.

## Test

    make ci

runs the landing checks: the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks at both
levels, the slice flow through global placement with its placement and target checks, and `signoff run --early` on
the placed slice and on the top's synthesized netlist. It needs the tools below on the `PATH`. A whole run from a
clean checkout took 55 minutes on 15 cores beside a top placement run, most of it in the bench's Verilator builds,
the mutant and coverage checks and the top's early run.

Other targets: `make bench` (every bench run with Verilator), `make xcheck` (the four-state reset run in Icarus),
`make model` (the protocol models, outside CI), the flow stages `make slice-place`, `slice-cts`, `slice-final`,
`slice-eco` (the scripted ECO on the routed slice, which `slice-final` runs, with a readout of each mode and
corner), `slice-final-views`, `top-place`, `top-cts`, `top-final`, `top-eco` (the same ECO on the routed top), `top-route-image` (the top's picture), the
own checks `make checks` (flat timing across both levels, Vt mix, outline and channels, IR drop of both levels added
up) and `make checks-bad` (each on its bad input), the scan shift runs `make scan-slice`, `scan-top` and `scan-bad`,
and `make signoff`, which rebuilds both levels to GDS and runs the sign-off command and all of these on them.

The buffer ECO (`make slice-eco-buffers` and `make top-eco-buffers`, script `flow/scripts/eco_route.tcl`) stays in
the tree but outside the build, `make signoff` and CI, because its reroute did not end clean on either level: on the
thirteenth slice layout its rerouted nets cost setup, and on the fourteenth its route kept 66 violations around the
new buffers. It was last run at commit `804ad20` on the fourteenth slice layout and at commit `1755981` on the
fourth top layout, where it was stopped in its route (`runs/acu_slice_layout14.rst`, `runs/acu_top_route4.rst`).

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, rumur (for `make model`), ImageMagick (for `make readme-image`) and the `signoff` command, which is the project's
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
