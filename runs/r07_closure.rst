Run 7: closure rebuild from the floorplan
=========================================

Run 6 failed sign-off on three classes: hold on ``core_clk`` to ``cfg_clk``
paths, static IR drop at the block buffers, and one M4 spacing where two
macros touched. This run rebuilt the block from the floorplan with a fix for
each, in a clean clone with a work folder of its own
(``/var/cache/pse-r07``). Synthesis was taken from run 6, whose RTL and
synthesis settings are the same. Every stage ran at eight threads except the
detailed route, which ran at twelve, alone on the machine but for single-core
simulations and openroad sessions of 3 GB or less.

The flow scripts are those of commit 4f6034a. The stages up to global route
ran with commit e0f960d, whose scripts for those stages are the same. The
routing hook of e0f960d stopped after the detailed route had finished and
written its database, because the routing stage's written SDC does not load
the clock-arrival helper (``invalid command name "::clock_arrival::macros"``).
The hook was fixed (4f6034a), and the rest of the stage, the hook, the
antenna check and the database write, was run on that database by a script
that does exactly what the stage does after ``detailed_route``. ``make
signoff SIGNOFF_FLAGS=--record`` then went on from the fill stage.

Causes and fixes
----------------

* Hold from ``core_clk`` to ``cfg_clk``. The chain behind ``cfg_clk`` was
  sized on placement estimates, which put ``core_clk``'s long tree too late
  against the short chain: run 6 had ``cfg_clk`` 13.2/-9.9 ps from
  ``core_clk`` on the estimate and +56.6/+16.8 ps once extracted (slow/fast).
  The chain now aims 43/27 ps early on the estimate, and after the detailed
  route a hook extracts the layout, measures both means at both corners and
  trims the chain by threshold swaps, which change no wire.
* IR drop. Between two M8 straps the current spreads over M5 and the thin M7
  pairs only, and the block buffers are fed only where M5 crosses their M4
  pins. M8 and M9 went from 21.6 to 10.8 um, the M7 pairs from every 84 to
  every 42 tracks, and every macro type with supply pins got a macro grid of
  M5 straps, at least four pairs across it. On run 6's placement the flow's
  solver gave 25.1 mV for the old grid and 9.1 mV for the new one.
* Spacing. Flush macros now stand one M4 pitch (48 nm) apart, corners
  included, and the floorplan check fails on a closer pair.

Floorplan and clock tree
------------------------

::

   [INFO FLW-0911] placed 20 macros: row from x 91.06, windows at the centre line 164.16
   [INFO FLW-0985] macro grids for fakeram_256x128, fakeregfile_128x64, fakeram7_64x256
   [INFO FLW-0953] reserved 1315 of 3946 M7 tracks, phase 2
   [INFO FLW-0966] resized 17 of 19 clock drivers of port registers beyond 20 ps, worst offset 31.7 to 29.5 ps
   [INFO FLW-0965] cfg_clk chain of 1 BUFx4_ASAP7_75t_L, 10 BUFx4_ASAP7_75t_SL, 1 BUFx4_ASAP7_75t_R, offset from core_clk -261.3 to -38.4 ps slow (aim -43.0), -184.9 to -36.2 ps fast (aim -27.0)
   [INFO RSZ-0032] Inserted 13051 hold buffers.

The clock-tree stage took 18.5 minutes. ``scripts/check_targets.py --stage
4_cts`` passed outline, SLVT (4.54%), port_clock (worst -22.7 ps) and
prefix_to_mask (251.3 ps at SS on the placement estimate).

Global route
------------

::

   Total          9057666       1254101           13.85%             0 /  0 /  0
   [INFO RSZ-0094] Found 65 endpoints with setup violations.
       final |       0 |      15 |        2 |      0 |     1 |    +0.0% |    0.831 |        0.0 |        0.0 |      0 | u_channel1.u_front.u_ingress.u_port_gate.u_icg_21/ENA
   [INFO RSZ-0032] Inserted 1136 hold buffers.

The stage took 36.4 minutes with no overflow. Setup was repaired to +0.8 ps
and hold to its 10 ps margin.

.. image:: r07_congestion.png
   :width: 300
   :alt: global-route usage per gcell, worst layer, in five bands from blue (50% or less) to red (over 100%), macros outlined

Detailed route and trim
-----------------------

::

   [INFO FLW-0984] detailed routing on 12 threads
   [INFO DRT-0199]   Number of violations = 24302.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2193.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:37:14[h:]min:sec. CPU time: user 56976.94 sys 2095.29 (1012%). Peak memory: 38655172KB.
   [INFO ANT-0001] Found 0 pin violations.

The detailed route took 97 minutes at twelve threads (run 6: 135 minutes at
eight) with a 38.7 GB peak, and ended with no violation.

.. list-table:: register means, extracted parasitics
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``cfg_clk`` before the trim
     - ``cfg_clk`` after the trim
     - run 6, ``cfg_clk`` minus ``core_clk``
   * - slow
     - 402.6 ps
     - 412.6 ps (+10.0)
     - 409.0 ps (+6.4)
     - +56.6 ps
   * - fast
     - 260.6 ps
     - 253.8 ps (-6.8)
     - 253.0 ps (-7.6)
     - +16.8 ps

The trim swapped one LVT link for an SLVT one, and the two means now lie
within 7.6 ps of each other at both corners.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (1 h 22 min for fill, final report,
GDS, sign-off and the project's checks, 15.5 GB peak):

::

   PASS  ir           2 of 2 items passed, 1953 s
   FAIL  slack        32 of 36 items passed, 922 s
           fail hold/func/TT: -0.002365 ns (at least 0), scan_in[12] to u_channel0.u_back.u_suffix_packer.section_data[122]$_SDFF_PN0_/SI; 1 of 43392 endpoints miss, by 0.002365 ns in all
           fail hold/func/FF: -0.011346 ns (at least 0), u_channel0.u_front.u_ingress.u_skid.out_data[134]$_DFF_P_/QN to u_channel0.u_front.u_prefix_compare.u_window1.u_macro/wd_in[134]; 59 of 43392 endpoints miss, by 0.1731 ns in all
   FAIL  electrical   11 of 13 items passed, 909 s
           fail slew/func/SS: 3 pins over; worst u_channel0.u_front.u_prefix_compare.c1_data[3]$_DFF_P_/SI 0.3535 ns (at most 0.32), _086770_/A 0.3343 ns (at most 0.32)
   FAIL  lvs          6 of 7 items passed, 935 s
           fail gds/wires: 30 wires, vias or pins of the database are missing from the GDS: on M2 at 218.316 38.997 um, ... and 25 more
   FAIL  drc          2 of 8 items passed, 1956 s
           fail rule/V1.M2.EN.2: 36091 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   FAIL  routing      5 of 19 items passed, 3710 s
           fail rules/Min_Area/M2: 33245 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   figures: ... cell_area_um2=15098 wire_length_um=7.2428e+05 power_mw=204.64 period_ns=0.9375 setup_slack_ns=0.006647 hold_slack_ns=-0.011346 timed_endpoints=88302 ...
   SIGNOFF FAIL pse (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: run 6 against run 7, sign-off
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - static drop, VDD and VSS
     - 3.82%, 3.10% (26.8 mV at a block buffer)
     - 1.41%, 1.10% (9.9 mV at channel 1's prefix block buffer)
   * - hold at SS, TT, FF
     - -21.3, -19.4, -17.5 ps (``core_clk`` to ``cfg_clk``)
     - met, -2.4 ps (1 scan input), -11.3 ps (59 endpoints)
   * - setup at SS
     - +24.4 ps
     - +6.6 ps
   * - ``cfg_clk`` minus ``core_clk``, slow and fast (extracted)
     - +56.6, +16.8 ps
     - +6.4, -7.6 ps
   * - detailed route
     - 135 min at 8 threads, 1 violation
     - 97 min at 12 threads, 0 violations
   * - hold buffers (tree, global route)
     - 13,123, 1,247
     - 13,051, 1,136
   * - placed standard cells
     - 104,466
     - 104,269

.. image:: r07_drop_vdd.png
   :width: 300
   :alt: static drop on VDD per 2 um tile from sign-off's voltage file, bands of 0.5% from dark blue up to red at 3%, macros outlined

The drop map is drawn by ``flow/scripts/drop_picture.py`` from sign-off's
VDD voltage file. Run 6's map is ``r06_drop_vdd.png``, with the same bands.

The routing, lvs and drc misses have one cause, which the routing check
names: the trim hook extracted the layout in the routing stage's own
session, extraction drops the router's patch wires from the database it runs
on, and the database written afterwards had none. Hence the 33,245 M2
minimum-area markers, the corner-spacing and enclosure markers and the 30
shapes missing from the GDS. The database written before the hook holds
154,992 patch rectangles and keeps each of the router's short M2 end stubs as
a path of its own. After the extraction the database and ``6_final.def``
hold none (run 6's DEF: 155,199), and the wires come back as chained paths,
which KLayout's DEF reader joins at the 32 short end stubs (``Joining path
... short-edged`` in the merge log) with an end extension of 0, so 6 nm of
each wire end is lost on M2 at scan flop pins, the 30 shapes that lvs
names. The hook now measures a written copy in a
session of its own and applies only the threshold swaps (commit fc7e2b1),
and the routing stage's end was run again that way on the database written
before the trim (same swap, same offsets). The final DEF of that rerun holds
154,992 patch rectangles again, and the GDS merge printed no ``Joining path``
warning.

The sign-off of that database (``make signoff``, 42 minutes to the last
section) passes routing, lvs and drc, and fails only slack and electrical,
with the same figures as before::

    PASS  lvs          7 of 7 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2067 s
    PASS  routing      6 of 6 items passed, 2517 s
    SIGNOFF FAIL pse (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The hold misses at FF are 35 SRAM input pins (window and block buffer
macros, whose clocks the tree does not yet bring 20 to 30 ps early, see
review finding R13), 19 data pins and 5 scan inputs, each by 11.3 ps or less,
and the one at TT is a scan input.
The slew miss is on a scan input net. Both are left for the rebuild with the
stitch along the tree, which moves the scan nets, or for a timing ECO.

Project checks on the final database: ``TARGETS PASS`` (port_clock worst
+22.6 ps, ``cfg_clk`` minus ``core_clk`` +6.4/-7.6 ps, prefix_to_mask 254.9
ps, SLVT 4.50%, routed utilization 48.52%, no wire on the reserved M7
tracks), the scan shift of 6_final (16 of 16 chains) and ``XCHECK PASS``.

Not checked in this run: the lock (the clone has no locked limits beside
it).
