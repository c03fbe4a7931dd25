# Ritzville-PSE

Ritzville-PSE is a two-channel Parquet DELTA_BYTE_ARRAY string encoder for a
data-analytics accelerator, hardened as one flat block in ASAP7 at 1.0667 GHz
(`core_clk`, 0.9375 ns). Each channel takes a page of byte-array values on a
256-bit AXI4-Stream, one beat a cycle, finds each value's prefix against the
value before it, compacts the suffix bytes into a heap, delta-packs the prefix
and suffix lengths, and returns the encoded page on a 256-bit AXI4-Stream with
a 64-bit size descriptor. A 32-bit AXI4-Lite port on `cfg_clk` (533 MHz) holds
the limits, enables and counters. Each channel has ten SRAM macros, 20 in all.

<img src="runs/r22_final.png" width="300" alt="final layout of the base, run r22 (run r21 built the same database): macros outlined in blue with their pin edges in red, flops green, logic grey, buffers yellow, scan chains white, pins magenta">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.0: the base, ECO 1 and ECO 1 plus 2 are signed off**, each with
SIGNOFF PASS in the frozen outline, and their hand-off views are built.
Run r22, one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
commit 336d11f with an empty HOME, beside the locked files and with no
other route or sign-off beside it, built all three revisions and ended with exit status 0 in
4 h 30 min 25 s, at 38.7 GB at most
([runs/r22_scan_enable.rst](runs/r22_scan_enable.rst)): `SIGNOFF PASS pse:
28 passed`, `SIGNOFF PASS pse-eco1: 29 passed` and `SIGNOFF PASS pse-eco2: 29 passed`, the record
check writing `runs/signoff.csv` rather than comparing it, and the project's
own checks (targets, scan shift, four-state check, SRAM clock report) pass
on all three. Sign-off's shift mode times `scan_en` at every scan enable
pin, 20,757 of them (20,763 in ECO 1 plus 2), with at least +6.61 ns of setup at SS and +118.4 ps of
hold at FF in each revision. The commits after 336d11f change documents and
records only. The release bars (`--release`) were last run in run r14,
before `scan_en` was timed, where all three passed.

The base repeats run r11, which froze it, to the bit on one machine image:
its final database has the same SHA-256 in runs r11, r12, r13 and r14, on
two machines of that image. On the current image, run r15 and a clean
rebuild on a second machine give `e8622b44…` at every stage alike, with
every sign-off figure equal to `runs/signoff.csv`, so across images the
figures hold but not the hashes
([runs/r15_grade_reading.rst](runs/r15_grade_reading.rst)); runs r21 and
r22 gave the same hashes for all three revisions on the current image
(`e8622b44…`, `a7eabea9…`, `70726300…`). Setup is
+16.4 ps at SS, hold +11.5, +8.9 and +1.4 ps at SS, TT and FF, the worst
slew 0.2806 ns against 0.32, and the static drop 1.41% on VDD and 1.16% on
VSS. Its floorplan, pins, macros, power grid and clock tree are frozen for
the ECOs, as the specification's ECO provisions section states. The RTL is
**frozen** (unchanged since commit 59a28d9, see the specification's RTL
freeze section), and its scan netlist fixes the outline at 252.56 x
328.32 um (13,368.6 um2 of cells and 24,201.7 um2 of macros at 46%).

ECO 1 (short prefixes coded as 0) and ECO 1 plus 2 (the per-channel prefix
cap flag) are scripted stages on the base's routed database. Each passes its
frozen check (ports, pins, pin order, outline and clock tree unchanged) and
changes 0.14% and 0.11% of the cells against 2%. Both ECO trees pass the
design, bench, coverage, mutant and four-state checks
([runs/eco_function.rst](runs/eco_function.rst)). ECO 1 waits for the
customer's approval, so the base and ECO 1 both ship
([doc/integration.rst](doc/integration.rst) says how to choose).

Still open: the ECO patch
hangs a new flop on the emptiest leaf by register count, and in ECO 2 those
were leaves that clock only clock-gate clones, which sign-off accepts
(`eco_room` now measures them, and finds room); `ECO_LEAF_CHOICE=register` takes register
leaves instead, and its trial also passes sign-off with more hold delay
cells, so the default stands ([runs/r11_eco.rst](runs/r11_eco.rst)). ECO 1
leaves the `cfg_clk` register mean 10.4 ps before `core_clk`'s at FF, 0.4 ps
beyond the trim's aim, with hold met. Hold at FF is +1.4 to +1.6 ps for the
block timed alone; no flat analysis with the chip's clock has run. The cell
count stays a pending row against the specification's first estimate
(`signoff/pending`), and the bench holds the case of one byte shared with a
capped value on channel 0 only ([runs/eco_function.rst](runs/eco_function.rst)).

Run r10, the same flow without the slew split, failed sign-off on the slew
of one 105-pin net (0.342 ns at FF). The routing stage now splits every net
whose extracted slew comes within 10% of the limit, and routes only the
changed nets again ([runs/r10_rebuild.rst](runs/r10_rebuild.rst)).

### Speed grade pse_8800 (release 1.1)

**Release 1.1, the speed grade: all three revisions passed sign-off, from two
runs in one clone, before the shift mode timed `scan_en`; one clean-checkout
run of all three with the current constraints is still to be made.** The
grade reads release 1.0's `constraints/pse_shift.sdc`, so its shift mode now
times `scan_en` too, but no sign-off of the grade has run since commit
336d11f. Its figures below and its rows of `runs/signoff.csv` are from runs
r19 and r20, and a sign-off of the grade that compares them will differ in
`exceptions` and `timed_endpoints` until the grade is signed off again with
`--record`.
Run r19, one `make signoff GRADE=8800 SIGNOFF_FLAGS=--record` from a clean
clone of commit acbb7ef beside the locked files with an empty HOME, gave
`SIGNOFF PASS pse_8800: 28 passed` (lock judged, 3 of 3) and
`SIGNOFF PASS pse_8800-eco1: 29 passed`, every project check passing on
both (targets, scan shift 16 of 16, the four-state check, the SRAM clock
report); the command took 5 h 04 min at 39.2 GB at most and ended with exit
status 2 from ECO 1 plus 2, which missed setup by 12.2 ps at SS on the core
reset's path to a heap read clock gate
([runs/r19_grade_release.rst](runs/r19_grade_release.rst)). ECO 2's stage
had hung reset loads on the reset register's own output and timed only the
endpoints of its own nets. The grade's ECO stage now reads the setup slack
at every driver of the start before and after the edits and puts new loads
that cost a driver over 2 ps, and leave it under 60 ps, behind an
isolation buffer (`flow/pse_8800/eco_isolate.patch`). Run r20, in the same
clone updated to commit 0feb189, built ECO 1 plus 2 again on run r19's
ECO 1 with `make signoff-eco2 GRADE=8800 SIGNOFF_FLAGS=--record`:
`SIGNOFF PASS pse_8800-eco2: 29 passed`, setup +27.4 ps at SS (the reset
path +32.7 ps), hold +0.4 ps at FF, TARGETS PASS, scan shift 16 of 16,
XCHECK PASS, in 1 h 10 min at 37.4 GB
([runs/r20_grade_eco2.rst](runs/r20_grade_eco2.rst)). The changed stage
gives run r19's ECO 1 patch database to the bit, and no input of the base's
flow changed, so the current commit should rebuild run r19's base and ECO 1;
no clean run has shown it yet. The views of all three revisions are built
(runs r19 and r20). Open:
one `make signoff GRADE=8800 SIGNOFF_FLAGS=--record` of the current commit
from a clean checkout (about 5 h), and ECO 1 plus 2's hold margin at FF, +0.4 ps on a `core_clk`
to `cfg_clk` register read path that ECO 1 held at +3.3 ps.
The grade runs `core_clk` at 1.1 GHz
(909.09 ps) and `cfg_clk` at 550 MHz for DDR5-8800 fabrics, with release
1.0's RTL, outline, pins, macros and outside delays, and its own
constraints (`constraints/pse_8800_*.sdc`), design description
(`design_8800.json`), flow settings over release 1.0's (`flow/pse_8800.mk`,
with patched copies of three hook scripts from `flow/pse_8800/`) and sign-off
configurations (`signoff/pse_8800*.toml`). `make signoff GRADE=8800` builds
its three revisions in `build/pse_8800`.

Timed with the grade's constraints, release 1.0's layout misses only in the
readout (-12.0 ps at SS) and every port group keeps at least 71.6 ps
([runs/r15_grade_reading.rst](runs/r15_grade_reading.rst)). The first routed
base, run r16, meets setup at +23.6 ps at SS but fails sign-off on hold at
FF (-17.3 ps at the inputs of one SRAM whose clock feed came out slower
than the tree stage estimated) and on two slews, that feed and a 294 um scan
link ([runs/r16_grade_first.rst](runs/r16_grade_first.rst)). Run r17,
with release 1.0's LVT tree, which the grade now keeps, read +35.7 ps of
setup and -4.2 ps of hold at FF on the extracted layout, and its routing
stage stopped on unrouted nets when the slew split, whose only listed net
was a clock feed, changed nothing
([runs/r17_grade_lvt_tree.rst](runs/r17_grade_lvt_tree.rst)). Run r18, a
clean `make signoff GRADE=8800` with a hold margin of 20 ps at the SRAM
clock pins in the flow's constraints alone and the split fixed, brought the
base to one failing path: hold at FF -12.8 ps from scan port `scan_in[2]`
to its chain's first flop, whose wire global route estimated at twice its
extracted delay. Setup is +27.4 ps at SS, slew 0.282 ns, IR drop 1.46%,
and every project check passes; ECO 1 built on it (135 cells added, 85
removed, none moved) carries the same one miss and passes everything else
([runs/r18_grade_sram_hold.rst](runs/r18_grade_sram_hold.rst)). ECO 2's
patch stage on the grade needed 21 delay cells with the default leaf rule
and 30 with the register rule, so the default stays (R20). The routing
stage of the grade now puts delay cells ahead of each hold endpoint that its
threshold swaps leave under their goal: on run r18's routed base it put 24
cells on 20 endpoints and the project's own timing session then read
+3.6 ps of hold at FF and +27.4 ps of setup at SS; in run r19 the same
stage put the same 24 cells, and sign-off read hold +3.8 ps at FF (+28.2 ps
at SS) and setup +27.4 ps at SS on the base.

## Targets and results

The columns 1.0 are release 1.0 (`pse`, `pse-eco1`, `pse-eco2`). Every
figure there is from run r22 (sign-off and the project's checks on each
revision's final database, built by one `make signoff` from commit 336d11f,
[runs/r22_scan_enable.rst](runs/r22_scan_enable.rst)) unless the row names
another run. The columns 1.1 are the speed grade (`pse_8800`,
`pse_8800-eco1`, `pse_8800-eco2`) at its own periods, signed off before its
shift mode timed `scan_en`: the base and ECO 1 from run r19
([runs/r19_grade_release.rst](runs/r19_grade_release.rst)), ECO 1 plus 2
from run r20 ([runs/r20_grade_eco2.rst](runs/r20_grade_eco2.rst)), built on
run r19's ECO 1.

| target | specification | 1.0 base | 1.0 ECO 1 | 1.0 ECO 1 plus 2 | 1.1 base | 1.1 ECO 1 | 1.1 ECO 1 plus 2 |
|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks (the record written, not compared) | PASS, 29 checks | PASS, 29 checks | PASS, 28 checks, lock judged | PASS, 29 checks | PASS, 29 checks (r20) |
| setup at SS, 0.9375 ns (1.1: 0.90909 ns), OCV and uncertainty | no violation | +16.4 ps | +16.4 ps | +16.4 ps | +27.4 ps | +27.4 ps | +27.4 ps (r19: -12.2 ps on the reset path to a heap read clock gate, now +32.7 ps) |
| hold at SS, TT and FF | no violation | +11.5, +8.9, +1.4 ps | +11.5, +9.1, +1.6 ps | +11.5, +9.0, +1.6 ps | +28.2, +14.3, +3.8 ps | +27.1, +13.2, +3.3 ps | +27.0, +13.2, +0.4 ps |
| `scan_en` in the shift mode, setup at SS and hold at FF, at every scan enable pin | no violation | +6.612 ns, +118.4 ps (20,757 pins) | +6.611 ns, +118.4 ps | +6.611 ns, +118.4 ps (20,763 pins) | not timed: signed off before the shift mode timed `scan_en` | not timed | not timed |
| slew at SS, TT and FF | 0.32 ns | 0.2806, 0.2582, 0.2597 ns (r10: 0.342 ns at FF on one net, before the slew split) | 0.2806 ns at SS | 0.2806 ns at SS | 0.282, 0.267, 0.2768 ns | 0.282, 0.267, 0.2768 ns | 0.282, 0.267, 0.2768 ns |
| static IR drop per rail | 3% (2.7% in the base, for the ECOs) | 1.41% VDD (9.9 mV), 1.16% VSS (r06: 3.82%, 3.10%) | 1.41%, 1.16% | 1.41%, 1.16% | 1.46% VDD (10.25 mV), 1.11% VSS | 1.46%, 1.11% | 1.46%, 1.11% |
| cells added or moved by an ECO | 2% of the base's instances | | 0.14% (135 added, 85 removed, 0 moved) | 0.11% (109 added, 32 removed, 0 moved) |  | 0.138% (135 added, 85 removed, 0 moved) | 0.116% (113 added, 32 removed, 0 moved) |
| frozen ports, pins, pin order, outline, clock tree | no change | | no change | no change |  | no change (5 of 5) | no change (6 of 6) |
| scan | 16 chains shift | 16 of 16 | 16 of 16, lengths unchanged | 16 of 16, chains 0, 14 and 15 one to three flops longer | 16 of 16 | 16 of 16 | 16 of 16 |
| four-state check | no control output unknown after reset | pass | pass | pass, `CAP_STATUS` read | pass | pass | pass |
| long-value rate | 990 beats per 1,000 cycles | 997 | 997 | 997 | 997 | 997 | 997 |
| short-value rate per unit of packer width | 990 values per 1,000 cycles | 995 (1,990 at width 2) | 995 | 995 | 995 (1,990 at width 2) | 995 | 995 |
| cells (`placed_cells`) | first estimate about 50,000 placed; corrected plan 88,500 at synthesis and 97,000 to 106,000 placed | 88,522 synthesized, 95,901 placed (miss against the first estimate, in signoff/pending; 95,633 without the 268 tie cells) | 88,491, 95,951 | 88,886, 96,028 | 88,522 synthesized, 97,739 placed (14,620.6 um2 of cells) | 88,491, 97,789 (14,626.3 um2) | 88,886, 97,870 (14,634.8 um2) |
| utilization | 46% of the scan netlist | 46.00% frozen, 47.77% routed | 47.77% | 47.78% | 46.00% frozen, 47.94% routed | 47.94% | 47.95% |
| SLVT share | 32% or less | 6.07% | 6.08% | 6.09% | 6.02% | 6.03% | 6.03% |
| port registers from their clock's mean | within 5% of the period | worst +31.9 ps | +32.0 ps | +31.8 ps | worst -24.1 ps | -24.2 ps | -24.2 ps |
| `cfg_clk` register mean against `core_clk`'s | within 10 ps at SS and FF (the routing stage's trim) | +6.0, -9.0 ps (r06 +56.6, +16.8, before the trim) | +4.0, -10.4 ps (not trimmed in an ECO) | +5.6, -9.1 ps | +5.9, -5.6 ps | +5.5, -5.9 ps | +8.3, -3.1 ps |
| prefix-to-mask setup slack at SS | 50 ps, kept for ECO 1 | 252.8 ps (channel 0 268.6 ps) | changed by ECO 1, not a target | | 235.9 ps (channel 1 252.9 ps) | changed by ECO 1, not a target |  |
| clock-leaf room for the ECO 2 flops | a leaf within 20 um of each place with room under the cluster size of 20 | room 3 to 15 registers, least at the register file's `core_clk` leaf | pass | pass | pass, room 2 to 12 registers at the best leaf, least at the register file's `core_clk` leaf | pass | pass |
| global-route overflow | 0 | 0 (13.73% used) | incremental route | incremental route | 0 (13.86% used) | incremental route | incremental route |
| M7 reservation | every third track free | 0 wires on the 1,315 reserved tracks | 0 | 0 | 0 wires on the 1,315 reserved tracks | 0 | 0 |
| DRC, LVS, routing | kit deck, no class beyond a stock block's | pass | pass | pass | pass | pass | pass |
| RTL line and branch coverage | 90% | 99.93%, 98.99% | 99.93%, 99.02% | 99.93%, 99.03% | 99.93%, 98.99% | 99.93%, 99.02% | 99.93%, 99.03% |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% |
| setup WNS after placement (slow corner, OCV, uncertainty) | -47 ps or better | -46.8 ps (TNS -73.0 ps, run r08) | | | -77.3 ps (TNS -201.1 ps, run r19's placement report); not a target of the grade, which judges setup at global route |  |  |
| aspect ratio | 1.3 | 1.300 (252.56 x 328.32 um) | frozen | frozen | 1.300, release 1.0's outline | frozen | frozen |
| wall time and peak memory | recorded | 4 h 30 min, 38.7 GB for all three in one `make signoff` (r22); sign-off 20 to 24 min each in it | | | 5 h 04 min, 39.2 GB for all three in one `make signoff GRADE=8800` (r19; the base and ECO 1 in 4 h 06 min) |  | 1 h 10 min, 37.4 GB for `make signoff-eco2 GRADE=8800` (r20: ECO 2's synthesis, stage, route and sign-off) |

The runs are recorded in [runs/README.rst](runs/README.rst), and
`runs/signoff.csv` holds the figures that sign-off recorded for each
revision.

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
route of run r10 beside the last). On the faster machine of run r11, `.ci/run`
took 9.9 minutes on commit 704d9f6, beside ECO 2's synthesis and patch.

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
off. A sign-off run needs up to 19 GB and a detailed route about 37 GB, so
on a 47 GB machine run one sign-off at a time and none beside a detailed
route.

Every target above takes `GRADE=8800` for the speed grade, which builds in
`build/pse_8800` with `flow/pse_8800.mk` and signs off with
`signoff/pse_8800*.toml`, for example `make signoff GRADE=8800
SIGNOFF_FLAGS=--record` (its first passing run writes the grade's rows of
`runs/signoff.csv`) or `make views GRADE=8800 REVISION=eco1`. Without
`GRADE` every command is release 1.0's as before. `scripts/clock_tree.py
--groups` tables the worst path of each path group with its clock paths.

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
