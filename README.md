# Ritzville-PSE

Ritzville-PSE is a two-channel Parquet DELTA_BYTE_ARRAY string encoder for a
data-analytics accelerator, hardened as one flat block in ASAP7 at 1.0667 GHz
(`core_clk`, 0.9375 ns). Each channel takes a page of byte-array values on a
256-bit AXI4-Stream, one beat a cycle, finds each value's prefix against the
value before it, compacts the suffix bytes into a heap, delta-packs the prefix
and suffix lengths, and returns the encoded page on a 256-bit AXI4-Stream with
a 64-bit size descriptor. A 32-bit AXI4-Lite port on `cfg_clk` (533 MHz) holds
the limits, enables and counters. Each channel has ten SRAM macros, 20 in all.

<img src="runs/r02_place.png" width="300" alt="placed layout: macros in blue with their pin edges in red, flops green, logic grey, buffers yellow, scan chains white">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The RTL is **frozen** (unchanged since
commit 59a28d9, see the specification's RTL freeze section): it passes the
bench, coverage and mutation checks, and its scan netlist fixes the outline
at 252.56 x 328.32 um (13,368.6 um2 of cells and 24,201.7 um2 of macros at
46%). Run r05, a clean-checkout pass, reached detailed routing with no
global-route overflow, and sign-off's logic checks (equivalence, RTL match,
crossings, structure, gate-level simulation) pass on its global-routed
database. Run r06 rebuilt the clock tree with the current hooks, which put
every port register within 30 ps of its clock's mean (94 were outside in
r04), and is being routed. No layout has yet been through the whole sign-off
run, and the ECOs are not started. Open items are listed in
`signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.9375 ns at SS, 0.63 V, 100 C | setup +3.4 ps at global route, flow's estimate, not signed off | r06 |
| setup WNS after placement (slow corner, OCV, uncertainty) | -47 ps or better | -7.9 ps (TNS -7.9 ps) | r02 |
| hold at FF | no violation | +10.0 ps at global route, flow's estimate | r06 |
| long-value rate | 990 beats per 1,000 cycles | 997 | bench `workload` |
| short-value rate per unit of packer width | 990 values per 1,000 cycles | 995 (1,990 at width 2) | bench `workload` |
| placed cells | about 50,000 | 103,213 after the tree (miss, listed in signoff/pending) | r06 |
| utilization | 46% of the scan netlist | 46.00% frozen, 48.43% after the tree | r06 |
| aspect ratio | 1.3 | 1.300 (252.56 x 328.32 um) | r06 |
| SLVT share | 32% or less | 4.5% | r06 |
| port registers from their clock's mean | within 5% of the period | worst -27.1 ps, none beyond 30 ps, placement parasitics | r06 |
| `cfg_clk` register mean against `core_clk`'s | balanced | +13.2 ps slow, -9.9 ps fast | r06 |
| RTL line and branch coverage | 90% | 99.93% lines, 98.99% branches | `make function` on 666b980 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 95% | `make function` on 666b980 |
| static IR drop per rail | 3% | not run | |
| global-route overflow | 0 | 0 (13.83% of resources used) | r06 |

The runs are recorded in [runs/README.rst](runs/README.rst).

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), Yosys with its built-in `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3 with pytest. Sign-off is only what
`signoff run signoff/pse.toml` reports; the project's own scripts cover the
targets that it does not measure.

The test command, which CI runs, is:

    make ci

It runs the model's tests, `signoff run signoff/pse.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, `signoff run
signoff/pse.toml --early` on the placed database, and the floorplan and scan
check (`scripts/check_floorplan.py`) with its deliberate faults, the four-state
check (`scripts/xcheck.py`) and the scan shift simulation of the placed
netlist (`scripts/scan_shift.py`). From a clean clone it took 30 and 35
minutes on this machine, most of it the flow to placement.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final` (the flow stages, eight threads each), `make model`,
`make vectors` (regenerates the bench vectors from the model), `make function`
and `make signoff` (the whole sign-off on the finished layout).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macros' behavioural models |
| `tb/` | the top-level bench and its generated vectors |
| `model/` | the Python reference model |
| `tests/` | the model's worked cases and tests, and the floorplan check's fault runner |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's SDC |
| `flow/` | the flow configuration and its Tcl and Python hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review |
| `runs/` | the run table, run records and layout pictures |
