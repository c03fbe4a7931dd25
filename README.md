# Ritzville-PSE

Ritzville-PSE is a two-channel Parquet DELTA_BYTE_ARRAY string encoder for a
data-analytics accelerator, hardened as one flat block in ASAP7 at 1.0667 GHz
(`core_clk`, 0.9375 ns). Each channel takes a page of byte-array values on a
256-bit AXI4-Stream, one beat a cycle, finds each value's prefix against the
value before it, compacts the suffix bytes into a heap, delta-packs the prefix
and suffix lengths, and returns the encoded page on a 256-bit AXI4-Stream with
a 64-bit size descriptor. A 32-bit AXI4-Lite port on `cfg_clk` (533 MHz) holds
the limits, enables and counters. Each channel has ten SRAM macros, 20 in all.

<img src="runs/r11_final.png" width="300" alt="final layout of run r11: macros outlined in blue with their pin edges in red, flops green, logic grey, buffers yellow, scan chains white, pins magenta">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst).

## Status

**The base is signed off and frozen.** Run r11 rebuilt it from a clean
checkout of commit 9628bf9 with `make signoff-base SIGNOFF_FLAGS=--record`
and gave `SIGNOFF PASS pse: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record` (the lock is not applicable in the clone;
`signoff lock` in the checkout passes). Setup is +16.4 ps at SS, hold +11.5,
+8.9 and +1.4 ps at SS, TT and FF, the worst slew 0.2806 ns against 0.32,
and the static drop 1.41% on VDD and 1.16% on VSS. The project's own checks,
the scan shift (16 of 16 chains), the four-state check and the SRAM clock
report pass on its final database. The run took 2 hours 10 minutes and
38.5 GB at most (record in [runs/r11_rebuild.rst](runs/r11_rebuild.rst)).
Its floorplan, pins, macros, power grid and clock tree are frozen for the
ECOs, as the specification's ECO provisions section states.

Run r10, the same flow without the slew split, failed sign-off on the slew
of one 105-pin net (0.342 ns at FF). The routing stage now splits every net
whose extracted slew comes within 10% of the limit, and routes only the
changed nets again ([runs/r10_rebuild.rst](runs/r10_rebuild.rst)).

The RTL is **frozen** (unchanged since commit 59a28d9, see the
specification's RTL freeze section), and its scan netlist fixes the outline
at 252.56 x 328.32 um (13,368.6 um2 of cells and 24,201.7 um2 of macros at
46%).

The two ECOs are written as patches with their bench cases. Both ECO trees
pass the design, bench, coverage, mutant and four-state checks
([runs/eco_function.rst](runs/eco_function.rst)). Neither ECO is yet routed
or signed off on the frozen base, and no hand-off views of any revision are
built from a signed-off database yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.9375 ns, OCV and uncertainty | no violation | +16.4 ps (sign-off) | r11 |
| slew at SS, TT and FF | 0.32 ns | 0.2806, 0.2582 and 0.2597 ns, none over (sign-off; r10 0.342 ns at FF on one net, before the slew split) | r11 |
| hold at SS, TT and FF | no violation | +11.5, +8.9 and +1.4 ps (sign-off) | r11 |
| setup WNS after placement (slow corner, OCV, uncertainty) | -47 ps or better | -46.8 ps (TNS -73.0 ps) | r08 |
| long-value rate | 990 beats per 1,000 cycles | 997 | bench `workload` |
| short-value rate per unit of packer width | 990 values per 1,000 cycles | 995 (1,990 at width 2) | bench `workload` |
| cells (`placed_cells`) | first estimate about 50,000 placed; corrected plan 88,500 at synthesis and 97,000 to 106,000 placed | 88,522 at synthesis, 95,633 placed after routing (miss against the first estimate and under the corrected plan, in signoff/pending) | r11 |
| utilization | 46% of the scan netlist | 46.00% frozen, 47.77% routed | r11 |
| aspect ratio | 1.3 | 1.300 (252.56 x 328.32 um) | r06 |
| SLVT share | 32% or less | 6.07% | r11 |
| port registers from their clock's mean | within 5% of the period | worst +31.9 ps, none beyond 5% (extracted); sign-off clocks check passes | r11 |
| `cfg_clk` register mean against `core_clk`'s | within 10 ps at SS and FF | +5.7 ps at SS, -9.2 ps at FF (extracted, after the trim; before it +13.0 and -6.9; r06 +56.6 and +16.8) | r11 |
| static IR drop per rail | 3% (2.7% in the base, for the ECOs) | 1.41% VDD (9.9 mV), 1.16% VSS (sign-off; r06 3.82% and 3.10%) | r11 |
| global-route overflow | 0 | 0 (13.73% of resources used) | r11 |
| M7 reservation | every third track free | 0 wires on the 1,315 reserved tracks | r11 |
| DRC | kit deck, no class beyond a stock block's | detailed route ends with 0 violations; sign-off's routing, drc and lvs checks pass | r11 |
| scan | 16 chains shift | 16 of 16 pass on the final netlist | r11 |
| clock-leaf room for the ECO 2 flops | a leaf within 20 um of each place with room under the cluster size of 20 (specification, ECO provisions) | room 3 to 15 registers on the best leaf of each place, least at the register file's `core_clk` leaf (`eco_room` passes; in r08 the nearest leaves alone held 11 to 22) | r11 |
| RTL line and branch coverage | 90% | 99.93% lines, 98.99% branches | r11 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 95% | r11 sign-off |
| `make signoff` from a clean checkout | recorded | `make signoff-base` (the base alone): 2 h 10 min, 38.5 GB peak, detailed route at twelve threads and the other stages at eight, nothing beside it | r11 |

The figures are from run r11 (sign-off and the project's checks on its final
database, commit 9628bf9, see the run record) unless the run column names
another. The runs are recorded in [runs/README.rst](runs/README.rst).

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
lock,design,bench,coverage,mutants` and the four-state check
(`scripts/xcheck.py`) beside the flow, which stops after global placement
(`3_3_place_gp`, where the scan chains are stitched). On that database it then
runs `signoff run signoff/pse.toml --early`, the floorplan, supply and scan
check (`scripts/check_floorplan.py`) with its deliberate faults and the scan
shift simulation (`scripts/scan_shift.py`), four jobs at a time. From a clean
clone with an empty HOME it took 27.1 and 22.0 minutes on commit 04b3cd7 with
this target, 23.8 minutes on commit c33e3a8, 21.7 minutes on commit
e654b28 and 19 minutes on commit a55a1db, each beside other jobs (a global
route or a sign-off run beside the two before last, the clock tree and global
route of run r10 beside the last). Global placement takes 10 to 15 of them.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final` (the flow stages, eight threads each, the detailed
route twelve), `make model`,
`make vectors` (regenerates the bench vectors from the model) and `make
function`. `make signoff` builds the layout to GDS, runs the whole sign-off
and then the project's own checks on the final database
(`scripts/check_targets.py` for outline, SLVT share, port-register arrival,
the prefix-to-mask slack, global-route overflow, the M7 reservation, pins,
routing layers and the clock-leaf room for the ECO 2 flops, the scan shift of the final netlist and the four-state
check), and it fails if any of them fails. `scripts/hold_buffers.py` breaks
a stage's hold buffers down by endpoint, clock relation and scan link.
`make targets-faults` shows each target check failing on a bad copy. `make
views REVISION=base` (or `eco1`, `eco2`) writes the hand-off views of a
revision, `make congestion-picture` draws the global-route usage, and
`make timing-eco` and `make reroute-eco` are the scripted repair stages on
the routed database (both write the `eco` variant; neither has yet produced
a signed-off result). The functional ECOs are
patches in `eco/`: `make eco1-tree` and `make eco2-tree` build the patched
copies of the checkout, `make eco1` and `make eco2` carry them into the
routed database, and `make signoff-eco1` and `make signoff-eco2` sign them
off (run so far up to the incremental global route, on run r06's layout).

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
| `signoff/` | sign-off configurations of the base and the two ECOs, locked limits and the pending list |
| `eco/` | the two functional ECOs as patches (RTL, model, documents, bench) on the frozen base |
| `doc/` | specification, interface, integration notes and review |
| `runs/` | the run table, run records and layout pictures |
