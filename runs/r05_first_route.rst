Run 5: first pass from a clean checkout, stopped in detailed routing
====================================================================

This run was ``make signoff`` in a clean clone of commit 666b980, in an empty
work folder, with eight threads. It rebuilt synthesis, floorplan, placement
and the clock tree of run 4 and took the design through global routing. It was
stopped 45 minutes into detailed routing, in the first iteration, to free
memory and cores for run 6, whose clock tree met what this one missed. It left
no GDS and ran no sign-off on a layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis (canonicalize, Yosys, database)
     - 4.0 min
     - 0.9 GB
   * - floorplan (four steps)
     - 2.7 min
     - 1.2 GB
   * - placement (five steps)
     - 19.1 min
     - 2.2 GB
   * - clock tree
     - 17.5 min
     - 2.6 GB
   * - global route with repair
     - 39.4 min
     - 3.7 GB
   * - detailed route, first iteration at 60%
     - 45 min when stopped
     - 30.7 GB resident

The scan netlist, placement and tree were the same as in run 4: the clock-tree
stage printed the same lines (``[INFO FLW-0964] added 779 clock gate clones,
1004 gated nets``, hold repair ended at +6.879 ps with 13,859 buffers), and a
second global route of the same tree in the main work folder gave the same
figures.

Global route
------------

::

   Total          9109584       1263277           13.87%             0 /  0 /  0
   [INFO RSZ-0094] Found 181 endpoints with setup violations.
       final |       0 |      34 |        1 |      0 |     1 |    +0.0% |    0.582 |        0.0 |        0.0 |      0 | u_channel0.u_back.u_readout.u_out_gate.u_icg_14/ENA
   [INFO RSZ-0046] Found 1306 endpoints with hold violations.
       final |       0 |    1285 |            0 |    +0.2% |  10.002 |   0.000 | u_channel1.u_front.u_prefix_loop.m0_data[193]$_DFF_P_/SI
   [INFO ANT-0002] Found 0 net violations.

With global-route parasitics, setup fell to -56.7 ps on clock-gate enables
(181 endpoints) and was repaired to +0.58 ps by 34 resizes and one buffer.
Hold fell to -16.3 ps (1,306 endpoints, the worst on ingress port registers)
and took 1,285 more buffers. The router needed three extra iterations and
ended with no overflow. Pin access took 13 of the 39 minutes.

Sign-off checks on the global-routed database
---------------------------------------------

The logic checks were run with ``--only`` on a copy of the same global-routed
database (``5_1_grt.odb`` of the main work folder), whose scan enable buffer
nets had been renamed as the committed stitch script names them (an older
stitch gave a net and a buffer one name, which stopped Yosys: ``ERROR: Cannot
add cell `\scan_enable_1' because a signal with the same name was already
created``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - fail: 10 constant outputs not listed (``mn_desc_data[15:12]``,
       ``s_axil_bresp[0]``, ``s_axil_rresp[0]``); all reserved or fixed by
       the interface, now listed with the reason, after which it passes
   * - equiv
     - pass, 115 s, compared with ``scan_en`` at 0
   * - rtl
     - pass, 327 s
   * - crossings
     - pass, 127 s
   * - gatesim
     - pass, 24 of 24 items, 475 s

What failed or was not done
---------------------------

* Detailed routing was not finished, so there is no GDS, no extraction and no
  sign-off timing, layout, DRC or LVS from this run.
* Its clock tree is run 4's, with 94 port registers more than 30 ps from the
  mean and 251 clock pins above 60 ps of slew at the typical corner
  (measured in run 6's work), which sign-off's clock checks would fail.
* Detailed routing needs about 31 GB at eight threads in its first iteration,
  so two routing runs cannot share this 47 GB machine.
