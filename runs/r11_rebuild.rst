Run 11: the base rebuilt with the slew split, SIGNOFF PASS
=========================================================

Run 11 is ``make signoff-base SIGNOFF_FLAGS=--record`` in a clean clone of
commit 9628bf9 (``/var/cache/pse-r11``) with an empty HOME. That commit adds
the slew split to the routing stage's end and changes nothing before it, so
every stage up to the detailed route repeats run 10 (the same trim, the same
18 hold swaps, the same 0-overflow global route with 13.73% usage, and a
global-route usage picture and drop map that are byte for byte those of run
10). Every stage ran at eight threads and the detailed route at twelve, with
nothing beside it.

Sign-off passes: ``SIGNOFF PASS pse: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``. The lock is not
applicable in the clone, whose folder has no locked limits beside it;
``signoff lock`` in the checkout gives ``LOCK PASS`` with the same
``signoff/pse.limits.toml``. The project's checks pass too. This database is
the frozen base.

.. image:: r11_final.png
   :width: 400
   :alt: layout of run 11's final database, macros, cells by unit and scan chains

Slew split
----------

Run 10 failed on slew alone, on the loads of ``net11120``, which a placement
buffer (``place11121``, ``BUFx10_ASAP7_75t_L``) drives to 104 loads. The
wire makes that slew: the library gives the SLVT flavour of the buffer about
6% less output slew at FF, which would not bring 0.342 ns under 0.32 ns. The
trim session now lists every net with a pin over 288 ps (10% under the
limit) on the extracted layout, and the routing stage splits each of them.
In run 11 that was this one net. Its 52 loads away from the driver moved to a
twin of the driver on the same input, placed at their centre, and the three
changed nets were routed again. A second extracted session found no net over
288 ps and mended four port paths for hold.

::

   [INFO FLW-1044] 1 nets with pins over 288 ps on extracted parasitics, worst 342.01 ps
   [INFO FLW-1037] net11120: 52 of 104 loads to slew_split_1, a twin of place11121 (BUFx10_ASAP7_75t_L)
   [INFO FLW-1041] 1 nets split for slew, 3 nets routed again, 0 violations in the router's report
   [INFO FLW-0988] threshold swaps: 4 for hold on 16 endpoints (12 left), 0 for setup on 0 endpoints (0 left); setup 16.4 ps at the slow corner, hold 2.1 ps at the fast corner before, setup 16.4 ps at the slow corner, hold 2.1 ps at the fast corner after
   [INFO FLW-1044] 0 nets with pins over 288 ps on extracted parasitics

The first session's closing figure read -871.3 ps of setup after its 18
hold swaps. The second session, which reads the written database with those
swaps afresh, reads +16.4 ps before its own swaps, and so does sign-off, so
the first figure is a fault of the first session's incremental timing, not of
the layout. Its cause was not looked into.

.. list-table::
   :header-rows: 1

   * - slew, worst pin
     - run 10
     - run 11
   * - SS
     - 0.3203 ns, 8 pins over 0.32 ns
     - 0.2806 ns (``_127992_/A``), none over
   * - TT
     - 12 pins over
     - 0.2582 ns, none over
   * - FF
     - 0.342 ns, 29 pins over
     - 0.2597 ns, none over

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1.7 min
     - 88,522 cells
   * - floorplan
     - 1.3 min
     -
   * - global placement
     - 4.9 min
     -
   * - resizing, detailed placement
     - 1.9 min
     -
   * - clock tree
     - 10.3 min
     - 5,016 hold buffers
   * - global route
     - 10.4 min
     - 0 overflow, 13.73% used, 365 hold buffers
   * - detailed route
     - 38.4 min
     - 0 violations after 7 iterations, 37.2 GB peak
   * - trim, swaps, slew split and its route, second session
     - 29.6 min
     - split route 20.1 min, 0 violations after 4 iterations, 37.6 GB peak
   * - fill, report, GDS
     - 5.7 min
     -
   * - sign-off
     - 17.6 min
     -
   * - own checks and SRAM clock report
     - about 8 min
     -

``/usr/bin/time`` read 2 hours 10 minutes of wall time for the whole target
and a 38.5 GB peak. This machine is faster than run 10's: the routing stage
took 68.0 minutes here with the split and its route, against 90.6 minutes
there without them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - setup at SS
     - +16.4 ps
     - +16.4 ps
   * - hold at SS, TT, FF
     - +11.5, +8.9, +1.4 ps
     - +11.5, +8.9, +1.4 ps
   * - static drop, VDD and VSS
     - 1.41%, 1.16%
     - 1.41% (9.9 mV), 1.16% (8.1 mV)
   * - port skew, ``core_clk`` at SS
     - 31.9 ps
     - 31.9 ps (at most 46.9)
   * - clock pin slew at TT
     - not in its record
     - 38.4 ps (at most 60)
   * - placed standard cells, cell area
     - 95,632, 14,483 um2
     - 95,633, 14,483 um2
   * - wire length
     - 719,216 um
     - 719,220 um
   * - power
     - 204.8 mW
     - 204.8 mW

The worst setup path runs from ``fetched_kind_q[2]`` to
``rotated_data_q[117]`` in channel 0's readout. The worst hold paths are
channel 1's prefix spill register into its buffer macro at SS (+11.5 ps) and
``s1_axis_tuser[5]`` into channel 1's port register at TT and FF (+8.9 and
+1.4 ps). The drop map is run 10's (``r10_drop_vdd.png``), the worst VDD
drop at channel 1's prefix buffer macro.

Project checks
--------------

``scripts/check_targets.py`` passes on the final database: SLVT 6.07%, port
registers worst +31.9 ps with none beyond 5% of the period, ``cfg_clk``
register mean +5.7 ps from ``core_clk``'s at SS and -9.2 ps at FF,
prefix-to-mask slack 252.8 ps (channel 0 268.6 ps), overflow 0, no wire on
the 1,315 reserved M7 tracks, pins and routing layers. ``eco_room`` finds a
leaf with room within 20 um of every ECO 2 place, the least being 3
registers at the register file's ``core_clk`` leaf. The scan shift passes 16
of 16 chains on the final netlist and the four-state check passes (31 and 32
items). The SRAM clock report passes at SS, TT and FF, the tightest side
being input hold at FF, +3.4 ps at channel 1's heap bank 1.

Not run in this record: the hand-off views and the clock-tree report
(``make clock-tree``) on this database.
