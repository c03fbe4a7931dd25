Run 10: the base rebuilt from a clean checkout
==============================================

Run 10 is ``make signoff-base SIGNOFF_FLAGS=--record`` in a clean clone of
commit 1cb2471 (``/var/cache/pse-r10``) with an empty HOME, the first rebuild
of the routing stage's end with chain 15 on ``cfg_clk`` from synthesis on. The
flow and constraints are those of commit a4b0ef7, since the later commits
change only the project's checks, the ECO scripts and the documents. Every
stage ran at eight threads and the detailed route at twelve, with function
and clock-report jobs of at most four threads beside it.

Run 9, the same target on commit a4b0ef7, reached the end of its detailed
route (84.6 minutes, 0 violations, 37.0 GB peak) and was lost when its
machine stopped, before its fill, report and sign-off.

Sign-off fails on slew alone: ``SIGNOFF FAIL pse (not signed off): 26
passed; failed: electrical``. Setup, hold, IR drop, routing, drc and lvs
pass, and so do the project's checks.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.1 min
     - 88,522 cells
   * - floorplan
     - 1.7 min
     -
   * - global placement
     - 9.3 min
     - WNS -46.8 ps at SS, hold -1.9 ps at FF (estimates)
   * - resizing, detailed placement
     - 4.9 min
     -
   * - clock tree
     - 18.3 min
     - 5,016 hold buffers
   * - global route
     - 20.0 min
     - 0 overflow, 13.73% used, 365 hold buffers
   * - detailed route, trim and swaps
     - 90.6 min
     - 0 violations after 7 iterations, 37.3 GB peak
   * - fill, report, GDS, sign-off, own checks
     - about 60 min
     -

``/usr/bin/time`` read 3 hours 26 minutes of wall time for the whole target
and a 37.3 GB peak.

::

   [INFO FLW-0965] cfg_clk chain of 1 BUFx4_ASAP7_75t_L, 10 BUFx4_ASAP7_75t_SL, 1 BUFx4_ASAP7_75t_R, offset from core_clk -263.6 to -36.0 ps slow (aim -43.0), -186.8 to -36.2 ps fast (aim -27.0)
   [INFO FLW-0956] restitched 19609 scan flops along the clock tree: 18197 links within one clock net, 6 between gated and ungated flops, 106 scan buffers removed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0981] cfg_clk chain trimmed on extracted parasitics, offset from core_clk 13.0 to 5.9 ps slow, -6.9 to -9.2 ps fast
   [INFO FLW-0988] threshold swaps: 18 for hold on 23 endpoints (12 left), 0 for setup on 0 endpoints (0 left); setup 16.4 ps at the slow corner, hold -0.9 ps at the fast corner before, setup 16.4 ps at the slow corner, hold 2.1 ps at the fast corner after

The ``core_clk`` register mean is 386.9 ps at SS and 255.3 ps at FF on the
extracted layout, and the trim brings ``cfg_clk``'s from 400.0 to 392.8 ps
and from 248.4 to 246.1 ps.

.. image:: r10_congestion.png
   :width: 300
   :alt: global-route usage per gcell, worst layer, in five bands from blue (50% or less) to red (over 100%), macros outlined

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run 8b
     - run 10
   * - setup at SS
     - +5.2 ps
     - +16.4 ps
   * - hold at SS, TT, FF
     - +11.5, +9.1, +1.3 ps
     - +11.5, +8.9, +1.4 ps
   * - static drop, VDD and VSS
     - 1.41%, 1.16%
     - 1.41% (9.9 mV), 1.16% (8.1 mV)
   * - slew
     - pass
     - 8, 12 and 29 pins over 0.32 ns at SS, TT and FF
   * - placed standard cells, cell area
     - 95,632, 14,483 um2
     - 95,632, 14,483 um2
   * - wire length
     - 719,198 um
     - 719,216 um
   * - power
     - not read
     - 204.8 mW

The worst setup path runs from ``fetched_kind_q[2]`` to
``rotated_data_q[117]`` in channel 0's readout (+16.4 ps). The worst hold
paths are ``s1_axis_tuser[5]`` to channel 1's port register at TT and FF
(+8.9 and +1.4 ps) and channel 1's prefix spill register to its buffer
macro at SS (+11.5 ps).

The slew misses are the loads of one net, ``net11120``, which a placement
buffer (``place11121``, ``BUFx10_ASAP7_75t_L``) drives to 105 pins. Its
worst pins (``_109034_/A1`` and ``_108030_/A1``) read 0.3203 ns at SS and
0.342 ns at FF against 0.32 ns. The stage repair kept slews 20% under the
limit on the estimates, and the extracted wire takes them past it. The
routing stage's swap session mends setup and hold on the extracted layout,
not slew. The next step is a slew pass in that session: a driver whose
loads exceed the limit on the extracted layout takes its SLVT flavour,
which shares its footprint, so no wire moves. The floorplan, pins, macros,
grid and clock tree stay as they are.

.. image:: r10_drop_vdd.png
   :width: 300
   :alt: static drop on VDD per 2 um tile from sign-off's voltage file, bands of 0.5% from dark blue up to red at 3%, macros outlined

Project checks
--------------

``scripts/check_targets.py`` passes every target on the final database:
outline, SLVT share 6.07%, port registers (worst +31.9 ps, none beyond 5%),
prefix-to-mask slack 252.8 ps (channel 0 268.6 ps), overflow 0, no wire on
the 1,315 reserved M7 tracks, pins and routing layers. ``eco_room`` finds a
leaf with room under the cluster size within 20 um of every ECO 2 place, the
least being 3 registers at the register file's ``core_clk`` leaf
(``clkbuf_leaf_61_core_clk_regs``, 17 registers). The scan shift passes 16
of 16 chains on the final netlist and the four-state check passes.

``make sram-clocks`` on the final database (one corner a session): every
SRAM path meets, with the pins from 72.9 ps early to 22.7 ps late at SS,
55.4 ps early to 0.5 ps late at TT and 47.0 to 10.6 ps early at FF. The
tightest side is input hold at FF, +3.4 ps at channel 1's heap bank 1.

Not checked in this run: the lock (the clone has no locked limits beside
it), and the SRAM clock report and the ECO stages, which are not part of
``make signoff-base`` at 1cb2471 and ran by hand (the clock report) or not at
all (the ECOs).

.. image:: r10_final.png
   :width: 300
   :alt: final layout of run r10: macros outlined in blue with their pin edges in red, flops green, logic grey, buffers yellow, scan chains white, pins magenta
