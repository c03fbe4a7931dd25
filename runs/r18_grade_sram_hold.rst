Run r18: the speed grade with a hold margin at the SRAM inputs
===============================================================

Run r18 is ``/usr/bin/time -v make signoff GRADE=8800 SIGNOFF_FLAGS=--record``
in a clean clone of commit 5dbca73 at ``/work/g18``, beside the locked files
(as in run r15), with an empty HOME. A first clone of commit 4a71e54 stopped
in the tree stage, because the SRAM hold margin's SDC used a variable name
(``sram_clock_pins``) that the flow reads at the top level, where it replaced
the tree stage's own list; commit 5dbca73 renames the SDC's variables.

Base: SIGNOFF FAIL on one hold path
-----------------------------------

The base took 2 h 25 min from synthesis (03:48) to the end of its sign-off
(06:13), by the files' stamps: synthesis to placement 11 min, tree 11 min,
global route 13 min, detailed route with its sessions 80 min, final report
and GDS 8 min, sign-off 22 min. The project's checks followed.

::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  electrical   13 of 14 items passed, 358 s
           fail pending/*: nothing fails under the pending row pse_8800:electrical: remove the row
   OPEN  slack        30 of 36 items passed, 365 s
           fail hold/func/FF: -0.012757 ns (at least 0), scan_in[2] to u_channel0.u_front.u_prefix_compare.c2_data[226]$_DFF_P_/SI; 1 of 43423 endpoints miss, by 0.01276 ns in all
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pse_8800:record: remove the row
   SIGNOFF FAIL pse_8800 (not signed off): 26 passed; failed: electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS

The same path misses hold in both modes at every corner (-12.2 ps at SS,
-12.5 ps at TT, -12.8 ps at FF); it is the only endpoint of 43,423 that
misses. Every other check passes: setup +27.4 ps at SS, slew 0.282 ns at
most, IR drop 1.46% on VDD and 1.11% on VSS, port skew 24.1 ps on
``core_clk`` against 45.5 ps. ``electrical`` and ``record`` fail only
because their pending rows no longer have anything to hold open: the
electrical row is removed, and the record row stays until a passing run
records the grade's figures (this run's ``--record`` wrote them into the
clone's ``runs/signoff.csv``, which is not committed, since they hold the
hold miss). The project's checks pass: targets (SLVT 6.02%, port registers
within -24.1 ps of their mean, prefix-to-mask 235.9 ps, overflow 0, no wire
on the reserved M7 tracks), scan shift 16 of 16, the four-state check, and
the SRAM clock report (every pin met at SS, TT and FF; at FF the least room
is +3.7 ps, at ``u_channel1.u_front.u_prefix_compare.u_window0``).

The SRAM inputs, which missed in runs r16 and r17, now hold with room: the
routing stage's last session, timing the flow's constraints with the extra
20 ps at the SRAM clock pins, found no SRAM input under its goal.

The missing path runs from scan port ``scan_in[2]`` through its port buffer
straight to the first flop of chain 2. Global route estimated that wire at
57.4 ps with 193 ps of slew at the flop, and the flow's hold repair saw
+16.8 ps; extracted, the wire is 27.2 ps with 95.5 ps of slew, and the
routing stage's swaps (the port buffer to RVT) took it only to -12.8 ps.
Repair before routing cannot see such an error, and the swaps cannot add
delay.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - release 1.0 at 937.5 ps (run r15)
     - run r16 (SLVT tree)
     - run r18
   * - setup at SS
     - +16.4 ps
     - +23.6 ps
     - +27.4 ps
   * - hold at FF
     - +1.4 ps
     - -17.3 ps (230 endpoints, one SRAM)
     - -12.8 ps (one endpoint, a scan port)
   * - worst slew
     - 0.2806 ns
     - 0.3936 ns
     - 0.282 ns
   * - clock latency, skew (sign-off)
     -
     - 0.362 ns, 0.066 ns
     - 0.387 ns, 0.080 ns
   * - SLVT share (targets)
     - 6.07%
     - 6.56%
     - 6.02%
   * - tree stage hold buffers
     - not read
     - 4,754
     - 6,372
   * - IR drop, VDD and VSS
     - 1.41%, 1.16%
     - 1.48%
     - 1.46%, 1.11%
   * - wire length
     - 719,220 um
     - 719,186 um
     - 726,350 um

.. image:: r18_final.png
   :width: 300

.. image:: r18_drop_vdd.png
   :width: 300

The drop map is drawn by ``flow/scripts/drop_picture.py`` from sign-off's
VDD voltages of this run.

Stage hashes (SHA-256, first 16 digits): ``1_2_yosys.v``
``1a0de3d3c0c1b1fd`` and ``2_floorplan.odb`` ``f7caa4c497212717`` (as in
runs r15 and r16), ``3_place.odb`` ``863aca8cc9b5b601``, ``4_cts.odb``
``a173ba57ff2c0446``, ``5_1_grt.odb`` ``198bbf7a7a67165d``,
``5_2_route.odb`` ``1e7c065a388840b0``, ``5_route.odb``
``9c4342bd300a6cb0``, ``6_final.odb`` ``50b63d13a833da16``, ``6_final.v``
``9bd217ea4a166b40``, ``6_final.def`` ``135694f404b52937``,
``6_final.gds`` ``5d9157b3b567aa55``. The placement differs from run r16's
from global placement on; the hold uncertainty in the flow's constraints is
the only input of placement that changed. A tree stage run from the same placement with six threads
in the working checkout gave the same ``4_cts.odb``.

Hold delay cells on run r18's routed base (trial)
-------------------------------------------------

The grade's routing stage now ends with hold delay cells
(``hold_delay::apply`` in ``flow/pse_8800/slew_split.patch``, called from
``route_post.patch``). As a trial, the routing stage's hook of commit
18f3bba ran again, in the working checkout (variant ``ht``, 8 threads), on
this run's routed database ``5_2_route.odb``: a trim session, no net to
split, then the hold list of that session, then a third session.

::

   [INFO FLW-0988] threshold swaps: 0 for hold on 20 endpoints (20 left), ...; setup 27.4 ps at the slow corner, hold -16.1 ps at the fast corner before, ...
   [INFO FLW-1055] u_channel0.u_front.u_prefix_compare.c2_data[226]$_DFF_P_/SI: 4 delay cells for hold -16.1 ps against its goal of 15.0 ps
   [INFO FLW-1056] 24 hold delay cells on 20 endpoints, 43 nets routed again, 0 violations in the router's report
   [INFO FLW-0988] threshold swaps: 6 for hold on 7 endpoints (1 left), ...; setup 27.4 ps at the slow corner, hold 2.9 ps at the fast corner before, setup 27.4 ps at the slow corner, hold 3.0 ps at the fast corner after
   [WARNING FLW-1058] 1 hold items still over their goal after the hold delay cells: u_channel1.u_front.u_ingress.port_q[269]$_DFF_P_/D 14.5 15.0 227.3

The sessions time the flow's constraints (the SRAM clock pins with 20 ps
more); the one item left has +14.5 ps against a port goal of 15 ps. The
route of the 43 nets took 28 minutes at 36.5 GB, the whole trial 39 minutes. A session of OpenSTA with
the grade's functional constraints alone and the third session's SPEF, one
corner loaded at a time, read on the result:

.. list-table::
   :header-rows: 1

   * - figure
     - run r18's base (sign-off)
     - after the delay cells (own session)
   * - hold at FF
     - -12.8 ps (``scan_in[2]`` to ``c2_data[226]/SI``)
     - +3.6 ps (``u_channel1.u_counters.value_count[0]/SI``); the scan
       path +63.9 ps
   * - setup at SS
     - +27.4 ps
     - +27.4 ps
   * - hold at SS
     - -12.2 ps
     - +27.4 ps

This is the project's own timing session on a trial database, not sign-off:
fill, the final report, the GDS and sign-off were not run on it, and the
grade's next clean run has to show the stage in place. Four cells gave the
scan path 76 ps where 31 were asked, since a BUFx2 RVT chain gives more than
the 10 ps a cell that the stage counts; its setup room there is over 400 ps.

ECO 1: the same one path
------------------------

ECO 1 followed in the same command: its patch stage added 135 cells and
removed 85 with none of the 108,876 kept cells moved, its route left 0
violations, and its sign-off passed every check but ``slack``, whose only
miss is the base's path (-13.1 ps at FF)::

   PASS  frozen       5 of 5 items passed, 314 s
   PASS  electrical   13 of 13 items passed, 350 s
   FAIL  slack        30 of 36 items passed, 360 s
           fail hold/func/FF: -0.013126 ns (at least 0), scan_in[2] to u_channel0.u_front.u_prefix_compare.c2_data[226]$_DFF_P_/SI; 1 of 43423 endpoints miss, by 0.01313 ns in all
   SIGNOFF FAIL pse_8800-eco1 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
   TARGETS PASS

Its own checks (targets, scan shift 16 of 16 and the four-state check of
the ECO's tree) pass. The command was stopped at the start of ECO 2's
synthesis at 07:26, since both revisions carry the base's miss and the hold
fix needed the machine's memory. ``time -v``: ``Elapsed (wall clock) time:
3:38:05``, ``Maximum resident set size (kbytes): 38829220`` (the base's
detailed route), exit status 2.

ECO 2's leaf rule on the grade (R20)
------------------------------------

``make eco2-patch GRADE=8800`` ran twice on this run's ECO 1 database, each
in its own copy of the clone, with the default leaf rule and with
``ECO_LEAF_CHOICE=register``; the patch stage stops after global routing and
times on placement estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - default rule
     - register rule
   * - counter flops (four, ``core_clk``)
     - gate-clone leaves, a sink 1.0 to 3.1 um away
     - register leaves; none within 20 um for two (23.7 and 28.2 um)
   * - register file flops (two, ``cfg_clk``)
     - ``clknet_leaf_0_cfg_clk``, no ungated leaf within 20 um
     - ``clknet_1_1__leaf_cfg_clk_regs``, 70.8 and 81.5 um away
   * - hold on the ECO's endpoints before repair
     - -102.9 ps
     - -102.9 ps
   * - delay cells for hold
     - 21
     - 30
   * - hold and setup after repair
     - +6.3 ps, +171.0 ps
     - +7.0 ps, +193.0 ps
   * - cells added, removed
     - 111, 32
     - 120, 32

The default rule takes nearer leaves and nine fewer delay cells, so it stays
the stage's default for the grade as for release 1.0. ECO 2's routed figures
are open.

Cause of run r17's hold miss
----------------------------

Run r17's routed base missed hold at FF by 7.2 ps (before the trim
session's swaps) at the inputs of one SRAM, ``u_channel1.u_back.u_heap.g_bank[1].u_high``.
The table sets each SRAM clock pin's offset from core_clk's register mean
at the tree stage (placement estimates, ``4_sram_clocks.rpt``) beside the
same offset on the extracted parasitics of the routed, untrimmed database
(``scripts/sram_clocks.py`` on ``5_2_route_untrimmed.odb`` with the trim
session's SPEF), with the feed length from the tap to the macro's buffer,
and the worst hold slack at FF over the pin's inputs. The tree stage aims
each pin 25 ps early.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - feed
     - tree stage SS / FF
     - extracted SS / FF
     - hold at FF
   * - ``u_channel1.u_back.u_heap.g_bank[1].u_high`` clk
     - 141.6 um, BUFx4 SLVT tap
     - -8.8 / -15.9 ps
     - -0.9 / -7.1 ps
     - -7.2 ps
   * - ``u_channel1.u_front.u_prefix_compare.u_window1`` clk
     - 182.1 um, BUFx4 LVT tap
     - +5.9 / -5.9 ps
     - -2.3 / -9.2 ps
     - +1.7 ps
   * - ``u_channel0.u_back.u_prefix_packer.u_buffer`` wclk
     - 88.9 um
     - -20.7 / -28.8 ps
     - -3.8 / -17.4 ps
     - +0.2 ps
   * - ``u_channel1.u_back.u_length_page.g_bank[1]`` clk
     - 270.5 um, BUFx6f SLVT tap
     - -27.1 / -10.6 ps
     - -24.7 / -6.8 ps
     - +8.8 ps
   * - ``u_channel0.u_back.u_heap.g_bank[1].u_high`` clk
     - 203.2 um
     - -27.0 / -17.6 ps
     - -47.2 / -34.2 ps
     - +19.3 ps

Extraction moved the SRAM clocks by up to 17 ps either way, and the move
does not follow the feed's length: the 270 um feed moved 4 ps, an 89 um one
11 ps. Timed at global route on the same database with the grade's flow
constraints, the missing path (``heap_write_data[158]`` to ``wd_in[30]``)
had +11.6 ps of hold at FF against the flow's 10 ps margin, so extraction
took 18.8 ps from it. The other SRAMs' inputs stayed above zero.

Two fixes were tried
--------------------

Repeaters on long feeds (not taken)
   A patch of the tree stage cut every feed longer than 90 um into equal
   spans with BUFx4 repeaters, and counted each span and repeater in the
   feed's estimate. From run r17's placement (variant ``g4``, tree stage
   only) it hung the SRAMs between 51.2 ps early and 23.2 ps late at SS,
   and 11.6 to 44.9 ps early at FF, none of the 24 pins within 20 to 30 ps
   at every corner (run r17's tree stage: 5). Each round of the choice
   rebuilds the chain for another tree net, so the measured error of one
   round no longer corrects the next. The patch was stopped at the tree
   stage and is not part of the grade.

Hold margin at the SRAM inputs (taken)
   The grade's flow constraints (``constraints/pse_8800_flow.sdc``) set a
   hold uncertainty of 28 ps on the 24 SRAM clock pins, 20 ps past
   sign-off's 8 ps, so every stage's hold repair keeps the SRAM inputs
   20 ps further from the limit. Sign-off reads the functional constraints
   alone. Their setup has over 350 ps of room at SS in run r17. On run
   r17's global-route database, 1,482 of the 3,052 timed SRAM inputs had
   less than the flow's 10 ps margin at FF with the wider uncertainty, and
   783 were below zero, which bounds the repair's new work.

The slew split's empty incremental route
----------------------------------------

The grade's copy of ``slew_split.tcl`` (``flow/pse_8800/slew_split.patch``)
opens the incremental global route only when a listed net can be split.
On run r17's untrimmed routed database with run r17's list (its one clock
feed), the split returned 0 with FLW-1033 and FLW-1047, no incremental
route was opened, and every connected signal net still had its wire.
Release 1.0's script, given the same list in run r17, stopped the stage
with "Design has unrouted nets".

Next
----

A clean ``make signoff GRADE=8800 SIGNOFF_FLAGS=--record`` beside the locked
files, with the routing stage's hold delay cells in place, for all three
revisions (about 4 h 30 min on this machine, with nothing else beside its
detailed routes); then the grade's views, the README's grade columns and
release 1.0's three-revision rebuild (G2).
