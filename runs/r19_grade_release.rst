Run r19: the speed grade with the routing stage's hold delay cells
===================================================================

Run r19 is ``/usr/bin/time -v make signoff GRADE=8800 SIGNOFF_FLAGS=--record``
in a clean clone of commit acbb7ef at ``/work/g19``, beside the locked files
(as in runs r15 and r18), with an empty HOME, started at 09:10. Commit acbb7ef
differs from run r18's 5dbca73 by the routing stage's hold delay cells
(commit 18f3bba), records, and the pending list without the grade's slack and
record rows. The figures below are read from the run's log and from
sign-off's ``report.json`` of each revision. The layout picture of the base
(``make picture GRADE=8800 STAGE=6_final``) is ``r19_final.png``.

Base: SIGNOFF PASS
------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 416 s
   PASS  slack        36 of 36 items passed, 422 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pse_8800: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   TARGETS PASS
   16 passed, 0 failed        (scan shift of the final netlist)
   XCHECK PASS

The stages up to global route repeat run r18 to the bit (first 16 hex digits
of SHA-256):

.. list-table::
   :header-rows: 1

   * - file
     - run r18
     - run r19
   * - ``1_2_yosys.v``
     -
     - ``1a0de3d3c0c1b1fd``
   * - ``2_floorplan.odb``
     -
     - ``f7caa4c497212717``
   * - ``3_place.odb``
     - ``863aca8cc9b5b601``
     - ``863aca8cc9b5b601``
   * - ``4_cts.odb``
     - ``a173ba57ff2c0446``
     - ``a173ba57ff2c0446``
   * - ``5_1_grt.odb``
     - ``198bbf7a7a67165d``
     - ``198bbf7a7a67165d``
   * - ``5_2_route.odb``
     - ``1e7c065a388840b0``
     - ``57a1ffe78215a59f``
   * - ``5_route.odb``
     -
     - ``5a9980904eed9600``
   * - ``6_final.odb``
     - ``50b63d13a833da16``
     - ``1454a61a3e397160``
   * - ``6_final.v``
     -
     - ``29f390281957ae03``
   * - ``6_final.def``
     -
     - ``088489b51cc0b237``

The routing stage's hold delay stage printed::

   [INFO FLW-1055] u_channel0.u_front.u_prefix_compare.c2_data[226]$_DFF_P_/SI: 4 delay cells for hold -16.1 ps against its goal of 15.0 ps
   ...                (19 more endpoints, each with 1 or 2 cells)
   [INFO FLW-1056] 24 hold delay cells on 20 endpoints, 43 nets routed again, 0 violations in the router's report

which equals the trial on run r18's routed database. The hold figures of
those lines time the flow's constraints, whose SRAM clock pins carry 20 ps
more than sign-off's.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - release 1.0 at 937.5 ps (run r15)
     - run r18
     - run r19
   * - setup at SS
     - +16.4 ps
     - +27.4 ps
     - +27.4 ps
   * - hold at SS, TT, FF
     - +11.5, +8.9, +1.4 ps
     - -12.2, -12.5, -12.8 ps (one endpoint, a scan port)
     - +28.2, +14.3, +3.8 ps
   * - clock latency, skew at SS
     -
     - 0.387 ns, 0.080 ns
     - 0.387 ns, 0.080 ns
   * - port skew on ``core_clk``
     -
     - 24.1 ps
     - 24.1 ps
   * - static drop, VDD
     - 1.41%
     - 1.46%
     - 1.46% (10.25 mV)
   * - placed cells, cell area
     - 95,901, 13,368.6 um2 scan netlist
     - 97,715, 14,618.8 um2
     - 97,739, 14,620.6 um2
   * - wire length
     - 721,952 um (ECO 1 plus 2)
     - 726,347 um
     - 726,357 um
   * - SLVT share
     - 6.07%
     - 6.02%
     - 6.02%
   * - prefix-to-mask slack at SS
     - 252.8 ps
     - 235.9 ps
     - 235.9 ps

The project's checks on the base: outline 46.00% of the scan netlist and
47.94% routed; SLVT 5,870 of 97,471 cells (6.02%); 1,490 port registers, the
worst -24.1 ps from its clock's mean, none beyond 30 ps; ``cfg_clk`` mean
minus ``core_clk`` mean +5.9 ps at SS and -5.6 ps at FF; prefix-to-mask
235.9 ps (channel 1 252.9 ps); clock-leaf room for ECO 2 at every one of the
six places; global-route overflow 0 (13.86% used); no wire on the 1,315
reserved M7 tracks; pins and routing layers as set. Scan shift: 16 of 16
chains, 0 bits wrong. Four-state check: 31 of 31 cases, 32 checks in all.

Stage times, by the files' stamps: synthesis to placement 10 min (09:10 to
09:21), tree 12 min, global route 14 min, detailed route with the trim,
split and hold delay sessions 115 min (09:47 to 11:42; run r18 took 80 min
without the hold delay stage), final report and GDS 2 min, sign-off about 28
min (report at 12:11). The run's peak resident memory was 39.2 GB, in the
detailed route.

ECO 1: SIGNOFF PASS
-------------------

::

   PASS  frozen       5 of 5 items passed, 322 s
   SIGNOFF PASS pse_8800-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   TARGETS PASS
   16 passed, 0 failed        (scan shift)
   XCHECK PASS

ECO 1's stage added 135 cells and removed 85, moved or changed none of the
108,900 kept cells and rerouted 253 nets (FLW-1002); sign-off counts 0.138%
of the instances changed, against 2%. Setup +27.4 ps at SS, hold +27.1,
+13.2 and +3.3 ps at SS, TT and FF, drop 1.46%, wire 726,832 um, SLVT 6.03%,
port registers within -24.2 ps of their mean. Final database
``1f323db88b906a8d``; written at 12:52, its sign-off report at 13:16.

ECO 1 plus 2: SIGNOFF FAIL on one setup path
--------------------------------------------

::

   PASS  frozen       6 of 6 items passed, 245 s
   FAIL  slack        35 of 36 items passed, 284 s
           fail setup/func/SS: -0.012233 ns (at least 0), core_reset_n_q$_DFF_P_/QN to u_channel1.u_back.u_heap.u_read_gate.u_icg_3/ENA; 1 of 43435 endpoints miss, by 0.01223 ns in all

ECO 2's stage added 111 cells and removed 32, moved none of the 109,003 kept
cells and rerouted 220 nets (FLW-1002). Its own timing after
``repair_design`` covers only the endpoints of the nets that it changed
(setup WNS +171.0 ps there, FLW-1020), and the failing endpoint, a clock
gate's enable behind the core reset register, is not one of them. The six
new flops are reset from that register, so the likeliest cause is the load
that they add to its net; that has not yet been read from the timing
reports. The final database is ``88bddd81cca128ab`` (13:49).

The failing path, read from sign-off's ``timing/func/SS/setup.rpt`` of ECO 1
plus 2: it starts at ``core_reset_n_q`` (launch clock 0.401 ns through the
register tree) and runs through eight buffers of the reset's fan-out tree,
one of them (``place11982``, BUFx12f, 14 loads, 16.6 fF) at 113.1 ps, then
``_144998_`` (AO21) and five more buffers, to 1.154 ns at the enable of a
heap read clock gate. The gate hangs on the gated-clock side of the tree
(``clkbuf_4_1_0_core_clk``, 0.286 ns after the period's edge), so the common
point is at the root buffers and only 13.1 ps of pessimism is removed. The
base's and ECO 1's slack at this endpoint, and which of these stages ECO 2's
new loads slowed, have not been read yet.

Views
-----

``make views GRADE=8800 REVISION=base`` in the same clone, while ECO 1 ran,
took 5 min 46 s at 2.8 GB at most and wrote GDS, LEF abstract, netlist, pin
table, SPEF and Liberty at SS, TT and FF (one session a corner), and the
``func`` and ``shift`` SDC into ``build/views/pse_8800/base``. ``make views
GRADE=8800 REVISION=eco1`` followed while ECO 1 plus 2 was signed off: 5 min
08 s, 2.8 GB, 13 files in ``build/views/pse_8800/eco1``. ECO 1 plus 2 has no views, since
it is not signed off.

Run time
--------

The base and ECO 1 took 4 h 06 min, from 09:10 to ECO 1's sign-off report
at 13:16. ECO 1 plus 2's sign-off ended at about 14:10 with the verdict
``SIGNOFF FAIL pse_8800-eco2 (not signed off): 28 passed; failed: slack``,
and its project checks followed: TARGETS PASS (SLVT 6.03%, port registers
within -24.2 ps), scan shift 16 of 16 (chains 0, 1 and 15 one to three flops
longer), XCHECK PASS. Its hold is +27.0, +13.2 and +0.9 ps at SS, TT and FF,
its wire 729,261 um, 97,868 placed cells. ``/usr/bin/time`` gave 5:03:34 of
wall time for the whole command, 39,222,836 kB of peak resident memory and
exit status 2 (from ECO 1 plus 2's sign-off). The peak resident memory was 39.2 GB, in
the base's detailed route.

What stays open
---------------

* ECO 1 plus 2's setup miss (pending row ``pse_8800-eco2:slack``): cause to
  be read, then a fix in the ECO stage and a new run of that revision.
  ``signoff run signoff/pse_8800_eco2.toml --only slack`` in the clone
  with that row added gave ``open: slack`` on the same miss, so the row's
  key matches.
* Release 1.0's full three-revision rebuild from the current commit (G2).
* The figures of ECO 1 plus 2 in ``runs/signoff.csv``, written only once it
  passes.
