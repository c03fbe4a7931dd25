Run 14: ``make signoff`` of all three revisions passes as one command
======================================================================

Run 14 is ``/usr/bin/time -v make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit cb6d2e2 (``/var/cache/pse-r14``) with an empty HOME,
on the machine of run 13 (15 cores, 47 GB), with no other sign-off or
detailed route beside it. Commit cb6d2e2 differs from run 13's commit
9519b16 in documents and records only. One command built the base, ECO 1 and
ECO 1 plus 2, and ran each revision's sign-off and the project's own checks
in turn.

It took 3 hours 35 minutes 1 second and 38.3 GB at most (``time -v``:
``Elapsed (wall clock) time: 3:35:01``, ``Maximum resident set size
(kbytes): 38273180``, the base's detailed route) and ended with **exit
status 0**. All three sign-offs give SIGNOFF PASS in it, and all of the
project's checks of all three revisions pass. ``runs/signoff.csv`` is
unchanged by its ``--record``, since the figures equal run 11's and run
13's.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
     - minutes
   * - base: synthesis to final database
     - 11:45
     - 13:06
     - 81
   * - base: sign-off
     - 13:11
     - 13:27
     - 16
   * - ECO 1: synthesis to final database
     - 13:34
     - 13:59
     - 25
   * - ECO 1: sign-off
     - 14:04
     - 14:20
     - 16
   * - ECO 1 plus 2: synthesis to final database
     - 14:25
     - 14:54
     - 29
   * - ECO 1 plus 2: sign-off
     - 14:59
     - 15:17
     - 17

Times are the files' stamps (final databases, sign-off folders and reports);
the gaps between the phases are the project's checks (targets, scan shift,
four-state check, SRAM clock report) and the GDS and final report steps. Run
13 took 14 minutes longer with the base's ``--release`` sign-off and two
view builds running beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO 1
     - ECO 1 plus 2
   * - sign-off in the one ``make signoff``
     - ``SIGNOFF PASS pse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
     - ``SIGNOFF PASS pse-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``
     - ``SIGNOFF PASS pse-eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``
   * - final database SHA-256, against run 13's
     - ``8780f0f0…``, equal (and equal to runs 11 and 12)
     - ``52720fd8…``, equal
     - ``cecb4c91…``, equal
   * - setup at SS
     - +16.4 ps
     - +16.4 ps
     - +16.4 ps
   * - hold (``hold_slack_ns``, the worst of SS, TT and FF)
     - +1.4 ps
     - +1.6 ps
     - +1.6 ps
   * - ECO stage
     -
     - 135 cells added, 85 removed, 0 of the 107,062 kept cells moved or changed, 254 nets rerouted, 0 delay cells
     - 109 cells added, 32 removed, 0 of the 107,165 kept cells moved or changed, 216 nets rerouted, 22 delay cells
   * - cells changed, sign-off's ``eco_changed_cells_fraction``
     -
     - 0.14% against 2%
     - 0.11% against 2%
   * - sign-off's ``placed_cells``
     - 95,901
     - 95,951
     - 96,028
   * - ``TARGETS PASS``
     - yes
     - yes
     - yes
   * - scan shift
     - 16 passed, 0 failed
     - 16 passed, 0 failed
     - 16 passed, 0 failed
   * - four-state check
     - 32 passed, 0 failed
     - 32 passed, 0 failed
     - 33 passed, 0 failed (``CAP_STATUS`` read)

The lock is not applicable in the clone, whose folder has no locked limits
beside it; ``signoff lock`` in the checkout passes. Every figure in the
three sign-off reports (``report.json``) equals run 13's (``r13_release.rst``)
but the RTL simulation's run time, as the databases are the same to the bit.

Sign-off's ``placed_cells`` counts the 268 tie cells (256 tie-high, 12
tie-low) of the base. Earlier records from run 11 on give 95,633, 95,683 and
95,760, which are the same layouts counted without the tie cells (a count of
the base's final database by cell class in this run: 95,633 core cells, 256
tie-high, 12 tie-low, 11,226 taps, 20 macros).

Views
-----

``make views REVISION=base``, ``eco1`` and ``eco2`` in the same clone, the
first two while ECO 1 plus 2's final report and sign-off ran and the third
after its sign-off, took 5.1, 5.5 and 4.6 minutes at 2.8 GB at most. Every
view equals run 13's byte for byte (netlist, LEF abstract, Liberty, SDC, pin
table), except the GDS files, which differ only in the date stamps of their
library and structure records (same sizes, 844 to 1,266 differing bytes, all
in those records). The SS timing models give 38,171.6, 38,177.2 and 38,185.5
um2.

Release bars
------------

After ``make signoff`` had ended, ``signoff run signoff/pse.toml --release``
and the same for ``pse_eco1.toml`` and ``pse_eco2.toml`` ran one at a time on
the same databases, as in run 13 (``time -v`` for each):

.. list-table::
   :header-rows: 1

   * - revision
     - result
     - wall time
     - peak memory
   * - base
     - ``SIGNOFF PASS pse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
     - 16 min 21 s
     - 16.1 GB
   * - ECO 1
     - ``SIGNOFF PASS pse-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
     - 18 min 46 s
     - 18.2 GB
   * - ECO 1 plus 2
     - ``SIGNOFF PASS pse-eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
     - 17 min 59 s
     - 18.5 GB

All three pass the release bars, and each record check compares its
figures with ``runs/signoff.csv``.

What stays open
---------------

Run 14 closes the one open step of the release: the three revisions pass
sign-off from one ``make signoff`` on a clean checkout. The weaknesses of the
ECOs stand as run 11 and run 13 list them, since the databases are the same:

* The ECO 2 flops hang on leaves that clock only clock-gate clones, which
  sign-off accepts and the ECO leaf room check does not measure; the
  ``ECO_LEAF_CHOICE=register`` trial also passes sign-off, with more hold
  delay cells (``r11_eco.rst``).
* ECO 1 leaves the ``cfg_clk`` register mean 10.7 ps before ``core_clk``'s at
  FF, 0.7 ps beyond the routing stage's trim aim, with hold met.
* Hold at FF is +1.4 to +1.6 ps for the block timed alone; no flat analysis
  with the chip's clock has run (integration notes, Revisions).
* ``placed_cells`` stays a pending row against the specification's first
  estimate (``signoff/pending``).
* The bench holds the case of one byte shared with a capped value on channel
  0 only (``eco_function.rst``).
