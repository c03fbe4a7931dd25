Run r20: the speed grade's ECO 1 plus 2 with the start's drivers timed
======================================================================

Run r19's ECO 1 plus 2 missed setup at SS by 12.2 ps on one endpoint, the
enable of ``u_channel1.u_back.u_heap.u_read_gate.u_icg_3``, behind the core
reset register (``runs/r19_grade_release.rst``). Run r20 reads the cause,
changes the grade's ECO stage, and builds and signs off ECO 1 plus 2 again on
run r19's ECO 1.

Cause
-----

The path was timed on run r19's ECO 1 and ECO 1 plus 2 final databases with
the flow's extraction (``6_final.spef``) at SS, ``report_checks -through
core_reset_n_q$_DFF_P_/QN -to ...u_icg_3/ENA -fields {input_pins fanout cap
slew}``:

.. list-table::
   :header-rows: 1

   * - pin
     - ECO 1
     - ECO 1 plus 2
   * - ``core_reset_n_q`` QN (SDFHx1): fanout, load, slew
     - 2, 1.47 fF, 40.5 ps
     - 4, 6.71 fF, 94.3 ps
   * - arrival at QN
     - 82.4 ps
     - 120.4 ps
   * - ``place11999`` Y (BUFx5): fanout, load
     - 2, 8.63 fF
     - 3, 9.89 fF
   * - ``load_slew12019`` Y (BUFx16f): fanout, load
     - 2, 12.28 fF
     - 3, 17.68 fF
   * - arrival at the clock gate's enable
     - 687.6 ps
     - 746.0 ps

ECO 2's patch names the reset register's QN as the reset input of four new
NOR2s, and the stage moves each such input to the tap of the reset's buffer
tree nearest its cell (FLW-1005). Two stayed on the register's own QN, a
weak SDFHx1 output, with 5.2 fF of new wire, and the other two went one
each to the next two buffers. Everything behind them on the reset tree
arrives later; at this clock gate's enable it is 58.4 ps. The
isolation rule of the stage (FLW-1021) looks only at distance (a new load
more than 20 um from every pin of the net), and the new NOR2s were closer
than that. The stage's own timing covered only the endpoints of its own
nets (FLW-1020), so nothing in it read the loss; its closing figure for the
whole block on placement estimates did (slow corner WNS -6.5 ps before the
ECO, -17.9 ps after), without a gate on it.

Change
------

The grade's copy of the ECO stage (``flow/pse_8800/eco_isolate.patch``,
settings in ``flow/pse_8800.mk``) reads the setup slack at the output of
every driver of the start before the edits (98,679 drivers, FLW-1027). The
worst path through a driver's output covers its whole fan-out. After the
distance rule, each driver of the start that carries new loads is read
again, and where the new loads cost it more than 2 ps and leave it under
60 ps, they go behind one isolation buffer beside the driver (FLW-1029); a
driver whose only new load is already such a buffer is listed (FLW-1028).
After the ECO the stage prints the largest loss and the worst slack over
all such drivers (FLW-1048). Release 1.0 runs ``flow/scripts/eco_patch.tcl``
unchanged: the ``Makefile`` gives the grade's ECO stages the grade's patched
copy of the scripts and release 1.0 the same script paths as before.

ECO stage
---------

``make eco2 GRADE=8800`` in run r19's clone at ``/work/g19``, updated to
commit de338c9 (records, documents, this stage change and the ``Makefile``
path; the base's and ECO 1's inputs are unchanged), with run r19's ECO 2
results moved aside. The patch stage ran from 15:01 to 15:11, beside the
start of release 1.0's rebuild (run r21); its detailed route was held
until that rebuild had finished, since each takes about 37 GB. Lines of
``6_0_eco_patch.log``::

   [INFO FLW-1004] before the ECO, slow corner on placement estimates: setup WNS -6.5 ps, hold WNS 7.5 ps
   [INFO FLW-1027] setup slack of 98679 drivers of the start read before the ECO
   [INFO FLW-1022] 11 nets of the start isolated from their new loads
   [INFO FLW-1029] _018934_: setup through its driver -17.9 ps with 2 new loads, 34.0 ps before the ECO, 22.6 ps with them behind an isolation buffer
   [INFO FLW-1029] net12018: setup through its driver 22.6 ps with 1 new loads, 34.0 ps before the ECO, 23.5 ps with them behind an isolation buffer
   [WARNING FLW-1028] net11998: setup through its driver 23.5 ps, 34.0 ps before the ECO, with no new load left to isolate
   [INFO FLW-1022] 2 more nets of the start isolated for the setup of their drivers
   [INFO FLW-1020] after repair, endpoints of the ECO's nets: setup WNS 171.0 ps, hold WNS 6.3 ps
   [INFO FLW-1002] 113 cells added, 32 removed, 0 of the 109003 kept cells moved or changed, 222 nets rerouted
   [INFO FLW-1004] after the ECO, slow corner on placement estimates: setup WNS -6.6 ps, hold WNS 7.5 ps
   [INFO FLW-1048] 78 drivers of the start with new loads: largest setup loss 201.6 ps on _000916_ (672.8 to 471.2 ps), worst setup 23.4 ps on _018934_ (34.0 ps before)

``_018934_`` is the reset register's QN net, ``net12018`` the output of
``load_slew12019`` and ``net11998`` that of ``place11999``. On the stage's
estimates the reset path keeps 23.4 ps of its 34.0 ps: the isolation
buffer's own input on the SDFHx1 output still costs about 7 ps there
(QN slew 39.6 to 48.4 ps) and 3 ps more downstream. The slow corner's WNS
after the ECO is -6.6 ps against -6.5 ps before it (run r19: -17.9 ps).
The patch stage's database ``6_0_eco_grt.odb`` was ``faabfd6b4b5a0675``
(run r19: ``7875198f18a4350d``).

The changed stage leaves ECO 1 as it was: its patch stage, run again in the
same clone with the changed script on run r19's base (variant ``eco1t``,
15:13 to 15:20), isolated no driver for setup (``0 more nets``), printed
``135 cells added, 85 removed``, ``93 drivers of the start with new loads:
largest setup loss 232.8 ps on _001052_ (697.2 to 464.4 ps), worst setup
187.6 ps on _073933_``, and wrote a ``6_0_eco_grt.odb`` equal to run r19's
ECO 1 to the bit (``0d3df886b8875a04``). ECO 1's route starts from that
database, so the current commit's ECO 1 should be run r19's signed-off
ECO 1; its route was not run again.

Route and sign-off
------------------

ECO 1 plus 2's detailed route was started from a script that was to wait
for release 1.0's rebuild (run r21) to end, but its wait condition matched
a line already in that run's log, so the route started at about 18:08
beside release 1.0's ECO routes, and the kernel's out-of-memory killer
stopped it (``Error 137``, 34.2 GB resident) and, later, release 1.0's ECO
1 plus 2 route. The same script then ran
``make signoff-eco2 GRADE=8800 SIGNOFF_FLAGS=--record``, which found no
final database and built ECO 2 again from its synthesis: the patch stage
printed the same lines as above, the detailed route ran alone from 18:35 to
19:04 (0 violations, 0 antenna violations) and the final report ended at
19:11. The second patch stage wrote ``6_0_eco_grt.odb`` as
``3c4105e0a0d34af1``, not the first's ``faabfd6b4b5a0675``, from the same
synthesis netlist and patch file (``ff1b71d820ea6fce`` and
``67e4f3614b159da4``, both equal to run r19's), with equal log figures; the
cause of the difference has not been read. The whole command took 1 h 09 min
56 s at 37.4 GB at most and ended with exit status 0.

::

   PASS  frozen       6 of 6 items passed, 316 s
   PASS  slack        36 of 36 items passed, 340 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pse_8800-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   TARGETS PASS
   16 passed, 0 failed        (scan shift)
   XCHECK PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run r19
     - run r20
   * - setup at SS
     - -12.2 ps (reset to ``u_icg_3`` ENA)
     - +27.4 ps (the readout, as in the base); the reset path +32.7 ps
   * - hold at SS, TT, FF
     - +27.0, +13.2, +0.9 ps
     - +27.0, +13.2, +0.4 ps
   * - cells added, removed, moved
     - 111, 32, 0
     - 113, 32, 0 (0.116% of the instances)
   * - placed cells, cell area
     - 97,868, 14,634.7 um2
     - 97,870, 14,634.8 um2
   * - wire length
     - 729,261 um
     - 729,261 um
   * - SLVT share, port registers
     - 6.03%, -24.2 ps
     - 6.03%, -24.2 ps
   * - ``cfg_clk`` mean against ``core_clk``'s, SS and FF
     -
     - +8.3, -3.1 ps
   * - static drop VDD, VSS
     - 1.46%
     - 1.46%, 1.11%
   * - slew at SS, TT, FF
     -
     - 0.282, 0.267, 0.2768 ns

The reset path in sign-off's ``timing/func/SS/setup.rpt``: the register's
QN now carries 3 loads and 2.18 fF (run r19: 4 and 6.71 fF), arrives at
0.498 ns (0.529 ns), and the clock gate's enable at 1.109 ns (1.154 ns).
Hold at FF is +0.4 ps, on ``u_channel1.u_counters.in_beat_count[9]`` to
``u_csr.s_axil_rdata[9]`` (``core_clk`` to ``cfg_clk``), a path of the
start through the register read mux that ECO 2 changes; ECO 1 holds it at
+3.3 ps and run r19's ECO 1 plus 2 at +0.9 ps. It passes, with the
smallest margin of any revision. Final database ``f632116b6cbf3b82``,
netlist ``26ab0db976fdda85``, DEF ``274f42a76aca3d7e``. The layout picture
(``make picture GRADE=8800 STAGE=6_final
RESULTS=build/pse_8800/results/asap7/pse/eco2``) is ``r20_eco2_final.png``.

``make views GRADE=8800 REVISION=eco2`` then took 5 min 45 s at 2.8 GB and
wrote the 12 view files (GDS, LEF, netlist, pins, SPEF and Liberty at SS,
TT and FF in one session a corner, ``func`` and ``shift`` SDC) into
``build/views/pse_8800/eco2``.

What stays open
---------------

* One ``make signoff GRADE=8800`` of the current commit from a clean
  checkout. The base and ECO 1 are run r19's (commit acbb7ef), and ECO 1 plus
  2 is this run's, in the same clone updated to 0feb189; the ECO stage's
  change gives ECO 1 to the bit, and the base's inputs did not change.
* ECO 1 plus 2's hold margin at FF, +0.4 ps.
* The two patch stages' different database hashes from the same inputs.
