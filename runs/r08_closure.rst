Run 8: rebuild with the stitch along the tree and SLVT clock gates
==================================================================

Run 7 failed sign-off on hold at FF and TT and on three slew pins of a scan
net. This run rebuilt the block from synthesis in a clean clone of main with
a work folder of its own (``/var/cache/pse-r08``), with the scan stitch along
the clock tree, the SRAM clock aim at both corners and the changes listed
below. Every stage ran at eight threads, the detailed route at twelve.

The clone was taken at commit bdc0a9a and ran synthesis through global
placement. It was brought to commit d5e769a before the resizing step, whose
results were removed so that it ran again, because that commit adds the slew
margin that the step reads. The stages from resizing to the detailed route
ran with d5e769a. The routing stage's hook scripts were brought to commit
cfa539e while the detailed route ran, before the hook started, so the hook
(the ``cfg_clk`` trim and the threshold swaps) and ``check_targets.py`` are
those of cfa539e. The detailed route was held for 22 minutes before it began,
while a 38 GB timing ECO route of run 7 finished its first pass. Beside the
detailed route ran openroad sessions of 3 to 6 GB on run 7's database.

Causes and fixes
----------------

* Clock-gate enables. The readout's output-gate enables from
  ``m0_axis_tready`` read -9.3 ps after the tree with RVT gates, whose enable
  needs 20 to 25 ps more setup than the SLVT gate at SS. The gate clones are
  now SLVT and the port-register trim chooses LVT or SLVT gates only.
* Chain ends. The cut points of one stitch walk fell up to 500 um from the
  scan ports, and the last flop of a chain is timed against ``scan_out`` at
  the functional period. Each chain now ends on the flop of its domain nearest
  its scan output buffer.
* Slew. Repair keeps slews 20% under the library limit in every stage.
* Hold left after routing. The routing stage's extraction session now mends
  setup and hold misses by threshold swaps (specification, Timing closure).

Clock tree and global route
---------------------------

::

   [INFO FLW-0964] added 923 clock gate clones, 1148 gated nets
   [INFO FLW-0966] resized 12 of 22 clock drivers of port registers beyond 20 ps, worst offset 29.9 to 23.4 ps
   [INFO FLW-0963] hung 24 SRAM clock pins on the register tree, 6 of them 20 to 30 ps early at every corner, 17 SRAMs trimmed
   [INFO FLW-0965] cfg_clk chain of 1 BUFx4_ASAP7_75t_L, 10 BUFx4_ASAP7_75t_SL, 1 BUFx4_ASAP7_75t_R, offset from core_clk -263.6 to -36.0 ps slow (aim -43.0), -186.8 to -36.2 ps fast (aim -27.0)
   [INFO FLW-0956] restitched 19609 scan flops along the clock tree: 18197 links within one clock net, 6 between gated and ungated flops, 106 scan buffers removed
   [INFO RSZ-0032] Inserted 5016 hold buffers.
   Total          9057545       1243885           13.73%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 365 hold buffers.

The clock-tree stage took 21.6 minutes and the global route 21.8. Setup
after the global route's repair was +1.8 ps on the estimate and hold at its
10 ps margin, with no overflow.

.. image:: r08_congestion.png
   :width: 300
   :alt: global-route usage per gcell, worst layer, in five bands from blue (50% or less) to red (over 100%), macros outlined

``scripts/hold_buffers.py --stage 5_1_grt --corners fast`` (estimates):

.. list-table:: hold buffers by endpoint kind
   :header-rows: 1

   * - endpoint
     - run 6 (extracted)
     - run 8 (global route)
   * - scan inputs
     - 7,568
     - 176
   * - data pins
     - 4,882 (3,604 on port paths)
     - 4,578 (3,370 on port paths)
   * - SRAM pins
     - 1,920
     - 626
   * - total
     - 14,370
     - 5,381

Of the 19,609 scan links 18,195 stay within one clock leaf and 3 cross
between the gated and the ungated trees.

Detailed route and trim
-----------------------

::

   [INFO DRT-0199]   Number of violations = 24996.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2230.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.
   Took 6567 seconds: detailed_route ...
   [INFO FLW-0981] cfg_clk chain trimmed on extracted parasitics, offset from core_clk 13.2 to 6.3 ps slow, -6.8 to -8.9 ps fast
   [INFO FLW-0988] threshold swaps: 10 for hold on 16 endpoints (3 left), 0 for setup on 0 endpoints (0 left); setup 5.2 ps at the slow corner, hold -0.9 ps at the fast corner before, setup -933.8 ps at the slow corner, hold 2.4 ps at the fast corner after

The detailed route took 109 minutes at twelve threads (run 7: 97 minutes,
alone) with a 36.5 GB peak and ended with no violation. The setup figure
that the swap session printed after its swaps (-933.8 ps) is wrong: the
written database, read again with the same parasitics, gives +5.2 ps setup at
the slow corner and +2.4 ps hold at the fast corner. The three endpoints left
were above 2.4 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (fill, final report, GDS and
sign-off):

::

   PASS  electrical   13 of 13 items passed, 602 s
   FAIL  slack        32 of 36 items passed, 619 s
           fail hold/func/TT: -0.006312 ns (at least 0), scan_in[15] to u_csr.s_axil_awready$_SDFF_PN0_/SI; 1 of 43396 endpoints miss, by 0.006312 ns in all
           fail hold/func/FF: -0.008998 ns (at least 0), scan_in[15] to u_csr.s_axil_awready$_SDFF_PN0_/SI; 3 of 43396 endpoints miss, by 0.01133 ns in all
   PASS  lvs          7 of 7 items passed, 783 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1819 s
   PASS  routing      6 of 6 items passed, 2032 s
   SIGNOFF FAIL pse (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: run 7 against run 8, sign-off
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - setup at SS
     - +6.6 ps
     - +5.2 ps
   * - hold at TT, FF
     - -2.4 ps (1 scan input), -11.3 ps (59 endpoints)
     - -6.3 ps (1 scan input), -9.0 ps (3 endpoints)
   * - slew over 320 ps at SS
     - 3 pins, worst 353.5 ps
     - none
   * - static drop, VDD and VSS
     - 1.41%, 1.10%
     - 1.41% (9.9 mV), 1.16%
   * - ``cfg_clk`` minus ``core_clk``, slow and fast (extracted)
     - +6.4, -7.6 ps
     - +6.3, -8.9 ps
   * - hold buffers (tree, global route)
     - 13,051, 1,136
     - 5,016, 365
   * - placed standard cells
     - 104,269
     - 95,632
   * - cell area
     - 15,098 um2
     - 14,483 um2

.. image:: r08_drop_vdd.png
   :width: 300
   :alt: static drop on VDD per 2 um tile from sign-off's voltage file, bands of 0.5% from dark blue up to red at 3%, macros outlined

The FF misses are ``scan_in[15]`` to the first flop of the ``cfg_clk`` chain
(-9.0 ps) and two ``s1_axis_tuser`` inputs to channel 1's port register
(-1.8 and -0.5 ps); the TT miss is the first of them. Chain 15 holds the
``cfg_clk`` registers, but both mode files timed its scan ports against
``core_clk``, so sign-off held the path with the 28 ps inter-clock hold
uncertainty. The other two are port paths. A port's budget counts from the
register nearest its clock's mean, which sign-off picks for each corner
alone and the routing stage's session for both corners at once, so the flow
read these endpoints at +2.4 ps or more. Commit dc6cfc1 times chain 15's
ports against ``cfg_clk`` and mends port paths to 15 ps in the swap session.

``make signoff`` took 4 hours 0 minutes from the resizing step to the end of
the project's checks, the 22-minute hold included, with a 37.4 GB peak in the
detailed route. The scan shift of the final netlist passes 16 of 16 chains,
and the four-state check passes.

Project checks on the final database: ``TARGETS FAIL`` on ``eco_room``
alone. Outline, SLVT (6.07%), port_clock (worst +34.6 ps, none beyond 5% of
the period), prefix_to_mask (252.6 ps), overflow, the M7 reservation, pins
and routing layers pass. ``eco_room`` finds the nearest ungated leaves to
channel 1's counters and to the register file on ``core_clk`` holding 21 and
22 registers, over the tree's cluster size of 20; the tree builder itself
exceeds that size, so the figure says more about the check's premise than
about room on the leaves (see the specification's ECO provisions).

Not checked in this run: the lock (the clone has no locked limits beside
it).

.. image:: r08_final.png
   :width: 300
   :alt: final layout of run r08: macros outlined in blue with their pin edges in red, flops green, logic grey, buffers yellow, scan chains white, pins magenta

Run 8b: the routing stage's end again, with chain 15 on ``cfg_clk``
------------------------------------------------------------------

Commits dc6cfc1 and eaf0ec2 time chain 15's scan ports against ``cfg_clk``,
mend port paths to 15 ps in the swap session, and let that session read the
project's constraints alone (with the stage's written SDC read first, OpenSTA
crashed once the project's file moved ``scan_in[15]`` to ``cfg_clk``). A
clone at eaf0ec2 took run 8's results up to the database written before the
trim (``/var/cache/pse-r08b``) and ran the end of the routing stage again:
the rename, the trim and the swaps in their own session, the antenna check
and the database write, as the stage does after ``detailed_route``. ``make
signoff SIGNOFF_FLAGS=--record`` then went on from the fill stage. The
stages up to the detailed route are run 8's, whose repair read the earlier
constraints for chain 15's two ports, so run 8b is not a rebuild of
eaf0ec2 from a clean checkout.

::

   [INFO FLW-0981] cfg_clk chain trimmed on extracted parasitics, offset from core_clk 13.2 to 6.1 ps slow, -6.8 to -9.1 ps fast
   [INFO FLW-0988] threshold swaps: 28 for hold on 31 endpoints (13 left), 0 for setup on 0 endpoints (0 left); setup 5.2 ps at the slow corner, hold -0.9 ps at the fast corner before, setup 5.2 ps at the slow corner, hold 2.4 ps at the fast corner after
   PASS  electrical   13 of 13 items passed, 617 s
   PASS  slack        36 of 36 items passed, 636 s

The swaps took 25 cells to RVT and 3 to SLVT besides the chain links. The
13 endpoints left are port paths between 9.8 and 13.9 ps, short of the
15 ps asked, and three others above 2.4 ps.

.. list-table:: worst slack in sign-off, run 8b
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +5.2 ps
     - +11.5 ps
     - +9.1 ps
     - +1.3 ps
   * - shift
     - +6.82 ns
     - +11.5 ps
     - +9.1 ps
     - +1.3 ps

::

   PASS  ir           2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1862 s
   PASS  routing      6 of 6 items passed, 2157 s
   SIGNOFF PASS pse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The static drop is 1.41% on VDD (9.9 mV at channel 1's prefix block buffer)
and 1.16% on VSS, as in run 8. The project's checks on run 8b's final
database: outline, SLVT (6.07%), port_clock (worst +34.6 ps, ``cfg_clk``
minus ``core_clk`` +5.7/-9.2 ps), prefix_to_mask (252.6 ps), the M7
reservation, pins and routing layers pass. ``eco_room`` fails for the same
two leaves as in run 8. ``overflow`` fails because the global route's log is
older than the clock-tree database: to make the flow take run 8's results as
current in the new clone, their dates were moved forward in stage order,
and the logs kept theirs. The log itself reads 0 overflow, as in run 8. The scan shift of the final
netlist passes 16 of 16 chains and the four-state check passes. ``make
signoff`` took 55.6 minutes from the fill stage, with a 15.5 GB peak.
``runs/signoff.csv`` holds run 8b's recorded figures.

Not checked in this run: the lock (the clone has no locked limits beside
it). Open: a rebuild of the head of main from a clean checkout, which would
repair chain 15's ports against ``cfg_clk`` from the clock tree on, must give
the same verdict before the base is frozen for the ECOs.
