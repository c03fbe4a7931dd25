Run 6: port-register skew met by the tree, routed to GDS
========================================================

Run 4's tree left 94 port registers more than 30 ps from the mean and
``cfg_clk`` 30 ps early, and run 5 showed that its gate clones drove clock
pins with up to 111 ps of slew at the typical corner, against sign-off's
60 ps. This run restarted from run 5's placement (same commit for every
placement input) with the clock-tree hooks of commit 07d007e, in a work
folder of its own, and ran the stages after it with eight threads.

Causes
------

* The gate clone groups were bisected by register count alone, so each
  gate's stragglers ended in one last group spread over up to 120 um. Those
  clones had the slow clock pins and most of the late port registers.
* Each SRAM hung on an early tree net loaded it with the whole wire to its
  macro. That moved ``core_clk``'s register mean by 35 ps after the
  ``cfg_clk`` chain had been sized, made the registers below the loaded nets
  late (``count_out_beat`` +50.7 ps under ``clkbuf_leaf_80``) and the others
  early (``skid_valid_q`` -45.9 ps).

Fixes
-----

* A clone group is also split while its registers span more than 30 um
  (``[INFO FLW-0964] added 917 clock gate clones, 1142 gated nets``).
* Each SRAM branch has a tap buffer at the tree net's driver, which drives
  the wire to the macro.
* The clock drivers of port registers beyond 20 ps from the mean are resized
  by measured trial (``[INFO FLW-0966] resized 19 of 21 clock drivers of port
  registers beyond 20 ps, worst offset 32.7 to 27.9 ps``).
* The ``cfg_clk`` chain is built last and measured after every link
  (``[INFO FLW-0965] cfg_clk chain of 2 BUFx4_ASAP7_75t_L, 9
  BUFx4_ASAP7_75t_SL, 2 BUFx4_ASAP7_75t_R, offset from core_clk -250.2 to
  9.2 ps slow, -178.5 to -11.9 ps fast``).

After the tree
--------------

Figures from ``scripts/check_targets.py --stage 4_cts`` (placement
parasitics) and the stage log.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (and 5)
     - run 6
   * - port registers beyond 30 ps, slow and fast
     - 94, 18
     - 0, 0
   * - worst port register from the mean
     - +50.7 ps
     - -27.1 ps (``u_csr.s_axil_rdata[27]``, slow)
   * - ``cfg_clk`` mean minus ``core_clk`` mean, slow and fast
     - -29.6 ps, -30.0 ps
     - +13.2 ps, -9.9 ps
   * - ``core_clk`` register mean, slow and fast
     - 496.5 ps, 318.8 ps
     - 462.5 ps, 295.9 ps
   * - clock-pin slew at the typical corner, worst
     - 111.5 ps (251 pins over 60 ps)
     - 45.4 ps
   * - setup WNS (slow) after the stage's repair
     - +0.4 ps
     - +4.7 ps
   * - hold buffers, hold WNS at the end of repair
     - 13,859, +6.9 ps
     - 13,123, +9.8 ps
   * - stage time
     - 17.5 min
     - 24.8 min

Global route
------------

::

   Total          9109358       1259637           13.83%             0 /  0 /  0
   [INFO RSZ-0094] Found 129 endpoints with setup violations.
       final |       0 |      33 |        0 |      1 |     0 |    +0.0% |    3.394 |        0.0 |        0.0 |      0 | u_channel0.u_back.u_readout.u_out_gate.u_icg_17/ENA
   [INFO RSZ-0046] Found 1281 endpoints with hold violations.
       final |       0 |    1247 |            0 |    +0.2% |  10.000 |   0.000 | u_channel1.u_front.u_heap_writer.staging_q[237]$_DFFE_PN_/SI
   [INFO ANT-0002] Found 0 net violations.

Setup fell to -75.7 ps at global route on clock-gate enables and was
repaired to +3.4 ps by 33 resizes and a clone. Hold started at -0.2 ps
(1,281 endpoints below the 10 ps margin) and took 1,247 buffers. The stage
took 44.6 minutes, 13 of them pin access.

.. image:: r06_congestion.png
   :width: 300
   :alt: global-route usage per gcell, worst layer, in five bands from blue (50% or less) to red (over 100%), macros outlined

Usage is from ``flow/scripts/congestion_picture.py`` on the stage's guides,
against free tracks without the router's derating, so a red gcell is not an
overflow. The busiest area is the channel west of channel 0's and channel 1's
window macros (x 56 to 73 um, y 112 to 197 um), on M3 and M6, where the
window read data and the prefix compare meet.

Detailed route and finish
-------------------------

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 13648 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 1433 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 725 violations.
   [INFO DRT-0199]   Number of violations = 1.
   Took 8098 seconds: detailed_route ... -droute_end_iter 64 ...
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 2 hours 15 minutes at eight threads, with 35.6 GB at
its peak, and left one violation, a Metal Spacing on M4 between
``u_channel0.u_back.u_length_page.g_bank[1].u_ram.read_data[0]`` and the
block buffer macro of channel 0's suffix packer at (234.66, 243.22) um. The
final report took 11.1 minutes.

The first final report printed ``STA-1652`` for pins such as
``cfg_clk_delay_12:10``: the ``cfg_clk`` chain names each link's output net
after the link, and a net and an instance of one name are ambiguous in the
SPEF and in the written Verilog (Yosys stops on them). The final-report hook
now renames such nets (``[INFO FLW-0970] renamed 13 nets that shared an
instance's name``), and the final report and GDS were made again from the
same routed database. The clock-tree hook still names the nets alike, so a
rebuild gives the same database.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the run's checkout (commit
e8f00b3 for everything after the routed database) ran the final report, the
GDS, the whole sign-off in both modes at the slow, typical and fast corners,
and the project's own checks:

::

   FAIL  slack        30 of 36 items passed, 924 s
           fail hold/func/SS: -0.021298 ns (at least 0), u_channel1.u_counters.in_beat_count[24]$_SDFF_PN0_/QN to u_csr.s_axil_rdata[24]$_DFFE_PP_/D; 17 of 43390 endpoints miss, by 0.198 ns in all
           fail hold/func/FF: -0.017513 ns (at least 0), u_channel1.u_counters.in_beat_count[24]$_SDFF_PN0_/QN to u_csr.s_axil_rdata[24]$_DFFE_PP_/D; 53 of 43390 endpoints miss, by 0.3735 ns in all
   FAIL  ir           0 of 2 items passed, 1794 s
           fail drop/VDD: 3.8219 % (at most 3), 26.8 mV at u_channel0.u_back.u_prefix_packer.u_buffer.u_macro (202.218, 226.56)
           fail drop/VSS: 3.0963 % (at most 3), 21.7 mV at u_channel0.u_back.u_prefix_packer.u_buffer.u_macro (202.218, 226.176)
   PASS  drc          3 of 3 items passed, 2502 s
   PASS  clocks       16 of 16 items passed, 3093 s
   FAIL  routing      5 of 6 items passed, 3731 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_channel0.u_back.u_suffix_packer.u_buffer.u_macro and u_channel0.u_back.u_length_page.g_bank[1].u_ram.read_data[0] at 234.683 243.240 um
   figures: ... cell_area_um2=15113 ... power_mw=204.61 period_ns=0.9375 setup_slack_ns=0.024442 hold_slack_ns=-0.021298 timed_endpoints=88298 ...
   SIGNOFF FAIL pse (not signed off): 24 passed; failed: routing, ir, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other 22 checks passed: design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, power, lvs,
corners, parasitics, electrical, sdc, constrained, exceptions and
goals. The drc check ran the deck on 172 of the die's 858 windows. The run
wrote ``runs/signoff.csv``.

Setup is met by 24.4 ps at SS. The hold misses are all paths from
``core_clk`` counters into the register file's read data on ``cfg_clk``,
whose inter-clock uncertainty is 28 ps. With extracted parasitics the
``cfg_clk`` register mean is 56.6 ps (slow) and 16.8 ps (fast) after
``core_clk``'s, against +13.2 and -9.9 ps with the placement estimate after
the tree: the estimate put ``core_clk``'s insertion 64 ps too late at slow,
while the chain behind ``cfg_clk`` has almost no wire. The drop is worst at
channel 0's prefix block buffer, a fakeregfile whose supply pins are reached
only through the macro straps above it. The spacing marker is where channel
0's suffix block buffer touches the length macro beside it corner to corner,
so that the only on-track via to the pin ``rd_out[0]`` is 70 nm from the
buffer's obstruction against 72 nm. Channel 1's mirror has a 48 nm gap and is
clean.

Project checks on the final database, from the same target:

::

   PASS port_clock: 1501 port registers, 0 beyond 5% of the period and 0 beyond 30 ps, worst +27.9 ps (u_channel0.u_back.u_readout.m_axis_tdata[221]$_DFF_P_, slow), cfg_clk mean 454.8/274.7 ps, core_clk mean 398.2/258.0 ps, cfg_clk minus core_clk +56.6/+16.8 ps (slow/fast), 54 clock gates on port paths not counted, parasitics extracted (6_final.spef)
   PASS slvt: 4686 SLVT of 104466 placed standard cells (4.49%), fill, decap, tap, tie and macros not counted
   PASS outline: die 252.560 x 328.320 um, aspect 1.3000, scan netlist 46.00% (13369 um2 of cells, 24202 um2 of macros), 48.54% in 6_final with tree, repair, taps and ties
   PASS overflow: total overflow 0 (max H 0, max V 0), usage 13.83% in build/pse/logs/asap7/pse/base/5_1_grt.log
   PASS m7_tracks: 107904 routed nets, 856 M7 shapes, 0 on the 1315 reserved tracks (every third from track 2)
   PASS pins: 1407 ports: streams west and east by channel, the rest north and west of the macro row from 91.158 um
   16 passed, 0 failed          (scan shift of 6_final: 2,844 cycles, chains of 1,293 and 1,294 flops and cfg_clk's 206)
   XCHECK PASS

``tests/checks/targets_faults.py --stage 6_final`` then made one bad copy
for each target check and each was caught, with all checks passing on the
clean inputs (``clean inputs: exit 0``, ten ``CAUGHT`` lines, ``FAULTS
PASS``).

Wall time and memory
--------------------

``make signoff`` was measured in two parts, because run 5 was stopped in
detailed routing and this run restarted from its placement.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - peak memory
   * - synthesis, floorplan, placement (run 5, clean checkout)
     - 25.8 min
     - 2.2 GB
   * - clock tree
     - 24.8 min
     - 2.6 GB
   * - global route with repair
     - 44.6 min
     - 3.7 GB
   * - detailed route, fill cells
     - 137 min
     - 35.6 GB
   * - final report, GDS, sign-off, project checks
     - 81.2 min
     - 16.0 GB
   * - all, eight threads
     - about 5.2 hours
     - 35.6 GB

Still open
----------

* The three sign-off failures above, listed in ``signoff/pending``
  (``hold_core_to_cfg``, ``ir_drop``, ``route_spacing``).
* A timing ECO (``make timing-eco`` with sign-off's SPEF) was started on this
  database. It saw exactly sign-off's figures (``before the ECO, slow
  corner: setup WNS 23.2 ps TNS 0.0 ps, hold WNS -21.3 ps TNS -198.0 ps``) and
  added 168 hold buffers (``hold WNS 13.5 ps`` slow, ``5.0 ps`` fast, with
  changed nets estimated from placement), but its detailed route of the 334
  touched nets had not finished when the work stopped, so it has no result.
* A via move that clears the spacing marker was tried on a copy
  (``flow/scripts/reroute_eco.tcl``); the router's checker showed no marker
  within 2 um and the DEF changed only in that net, but sign-off was not run
  on it.
