Run 11: ECO 1 and ECO 1 plus 2 on the frozen base
=================================================

Both ECOs ran in run 11's clone, after its base passed sign-off, as ``make
signoff-eco1 SIGNOFF_FLAGS=--record`` and then ``make signoff-eco2
SIGNOFF_FLAGS=--record``, with an empty HOME. Before them the clone was
brought from commit 9628bf9 to dfcd515, which adds the ECO 1 bench case of a
value sharing one byte with a capped value and changes only ``eco/`` and the
records, so the base database and the flow are those of the frozen base.
The three targets together are the steps of ``make signoff``, run as three
commands with that update between the first and the second.

ECO 1
-----

``make eco1`` synthesized the patched copy (88,491 cells against the base's
88,522), copied the changed cones into the base's final database, swept the
dead gates and routed only the changed nets.

::

   [INFO FLW-0996] 135 cells added, 85 cells of the start swept as dead logic, 0 registers removed
   [INFO FLW-1020] after repair, endpoints of the ECO's nets: setup WNS 253.1 ps, hold WNS 30.8 ps
   [INFO FLW-1024] decap removed under the ECO's cells: 112 cells, 1640 sites (...)
   [INFO FLW-1002] 135 cells added, 85 removed, 0 of the 107062 kept cells moved or changed, 254 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

The detailed route of the changed nets took 20.8 minutes at twelve threads
(36.4 GB peak) and ended with 0 violations after four iterations. Sign-off
gives ``SIGNOFF PASS pse-eco1: 28 passed; not applicable: lock, antenna,
rebuilt, levels, faults, record``. Its frozen check finds no change to the
ports, pins, pin order, outline or clock tree, and its goal on changed cells
reads 0.14% (135 added, 85 removed, 0 moved) against 2%. The project's ECO
targets, the scan shift (16 of 16 chains, lengths unchanged, since ECO 1
adds no register) and the four-state check pass. The whole target took
57.4 minutes and 37.3 GB at most.

ECO 1 plus 2
------------

``make eco2`` started from ECO 1's final database and synthesized the copy
with both patches (88,886 cells). It adds the cap flag, its clear pulse
register and the register file's clear bit for each channel, six flops in
all, each on an existing clock leaf and scan chain.

::

   [INFO FLW-0996] 77 cells added, 32 cells of the start swept as dead logic, 0 registers removed
   [INFO FLW-1022] 6 nets of the start isolated from their new loads
   [INFO FLW-1023] 22 delay cells for hold on the ECO's endpoints, 0 pins without setup room
   [INFO FLW-1020] after repair, endpoints of the ECO's nets: setup WNS 263.7 ps, hold WNS 7.9 ps
   [INFO FLW-1002] 109 cells added, 32 removed, 0 of the 107165 kept cells moved or changed, 216 nets rerouted

The detailed route took 20.2 minutes (36.3 GB peak) and ended with 0
violations. Sign-off gives ``SIGNOFF PASS pse-eco2: 28 passed; not
applicable: lock, antenna, rebuilt, levels, faults, record``, with no change
to ports, pins, pin order, outline or clock tree, and 0.11% of cells changed
(109 added, 32 removed, 0 moved) against 2%. The project's ECO targets pass.
The scan shift passes 16 of 16 chains, chain 0 now 1,296 flops long (1,293
before), chain 14 1,295 (1,294) and chain 15 on ``cfg_clk`` 208 (206). The
four-state check, which reads ``CAP_STATUS`` after reset in this tree,
passes 33 items. The whole target took 59.1 minutes and 37.2 GB at most.

Weaknesses
----------

* The ECO patch hangs a new flop on the leaf with the fewest registers
  within 20 um of the flop. It counts registers only, so leaves that clock
  nothing but clock-gate clones count as empty, and all six ECO 2 flops went
  to such leaves (``clknet_leaf_32``, ``_33`` and ``_39`` of ``core_clk`` and
  ``clknet_leaf_1`` of ``cfg_clk``, each driving nine or ten ``ICGx4``
  cells). Those leaves sit on the gate branch of the tree and clock earlier
  than the register leaves around them, a likely cause of the hold that 22
  delay cells mend on the ECO's endpoints (not measured apart). Sign-off passes with them, but the
  choice is not the one that ``eco_room`` measures, which counts register
  leaves only and starts from the centre of each unit's registers. A trial
  of ECO 2 in the same clone with ``ECO_LEAF_CHOICE=register`` (run 11c),
  which leaves such leaves out and takes the nearest register leaf where
  none lies within 20 um, put all six flops on register leaves (7 to 16
  registers before), four of them beyond 20 um (23.2 and 25.1 um for
  channel 1's flops, 35.9 and 44.5 um for the register file's clear bits).
  Its hold repair took 28 delay cells instead of 22, so the gate leaves are
  not shown to cost hold. The delivered ECO 2 keeps the default choice.
  It also gives ``SIGNOFF PASS pse-eco2`` (115 cells added, 32 removed,
  0.12%; setup +16.4 ps, hold +1.5 ps at FF) and passes the scan shift and
  the four-state check, in 63.4 minutes. Its figures are not the ones in
  ``runs/signoff.csv``, which holds the delivered ECO 2.

* ECO 1 moves the extracted ``cfg_clk`` register mean to 10.7 ps before
  ``core_clk``'s at FF, 0.7 ps beyond the 10 ps that the routing stage trims
  the base to. The clock tree is unchanged (sign-off's frozen check), so the
  shift comes from the extraction of the rerouted neighbourhood; the chain
  is not trimmed again in an ECO. Hold passes at every corner. ECO 1 plus 2
  reads -9.4 ps.
* The three targets ran as three commands in one clone, with the update to
  dfcd515 between the base and ECO 1, not as one ``make signoff`` from a
  clean checkout of one commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 11)
     - ECO 1
     - ECO 1 plus 2
   * - setup at SS
     - +16.4 ps
     - +16.4 ps
     - +16.4 ps
   * - hold at SS, TT, FF
     - +11.5, +8.9, +1.4 ps
     - +11.5, +9.1, +1.6 ps
     - +11.5, +9.0, +1.6 ps
   * - worst slew (SS)
     - 0.2806 ns
     - 0.2806 ns
     - 0.2806 ns
   * - static drop, VDD and VSS
     - 1.41%, 1.16%
     - 1.41%, 1.16%
     - 1.41%, 1.16%
   * - cells added, removed, moved
     -
     - 135, 85, 0 (0.14%)
     - 109, 32, 0 (0.11%)
   * - synthesized cells
     - 88,522
     - 88,491
     - 88,886
   * - placed standard cells
     - 95,633
     - 95,683
     - 95,760
   * - wire length
     - 719,220 um
     - 719,714 um
     - 721,952 um
   * - ``cfg_clk`` register mean against ``core_clk``'s, SS and FF
     - +5.7, -9.2 ps
     - +3.7, -10.7 ps
     - +5.2, -9.4 ps
   * - wall time, peak memory
     - 2 h 10 min, 38.5 GB
     - 57.4 min, 37.3 GB
     - 59.1 min, 37.2 GB

Hand-off views
--------------

``make views REVISION=base``, ``eco1`` and ``eco2`` in the same clone built
every view of each revision from its final database in 6.0, 5.0 and 5.5
minutes, the later two beside ECO 2's stages. The three pin tables
(``pse_pins.csv``, 1,407 ports) are byte for byte the same, and the SS
timing models give areas of 38,171.6, 38,177.2 and 38,185.5 um2. The views
are build outputs and are not committed.
