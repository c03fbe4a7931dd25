Run 13: ``make signoff`` of all three revisions from a clean checkout, release 1.0
==================================================================================

Run 13 is ``/usr/bin/time -v make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 9519b16 (``/var/cache/pse-r13``) with an empty HOME,
on a machine of the same kind as run 11's, set up afresh (15 cores, 47 GB).
Run 12, the same command on commit 6288d96 on the machine before, was
stopped by a restart of that machine during ECO 1's sign-off; its base part
matched run 11 (below) and it is not counted further. That commit
differs from the base's frozen commit 9628bf9 and from the ECO commit
dfcd515 of run 11 in ``eco/`` options, documents and records only; the RTL,
constraints and flow of the base are those of run 11. One command built the
base, ECO 1 and ECO 1 plus 2 and ran each revision's sign-off and the
project's own checks in turn.

It took 3 hours 49 minutes 30 seconds and 38.3 GB at most (``time -v``:
``Maximum resident set size (kbytes): 38307032``), and ended with exit
status 2, because ECO 1's sign-off was killed out of memory (below). The
base's sign-off and ECO 1 plus 2's pass in it, and so do all of the
project's checks of all three revisions.

Base
----

The base stages repeat run 11 to the bit: the final database's SHA-256 is
``8780f0f0…62bc4`` in run 11, in the interrupted run 12 and in run 13, on two
machines. Sign-off gives ``SIGNOFF PASS pse: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`` with run 11's figures
(setup +16.4 ps at SS, hold +11.5, +8.9 and +1.4 ps at SS, TT and FF, static
drop 1.41% on VDD and 1.16% on VSS, 0 router and DRC violations). The
project's checks pass: ``TARGETS PASS`` (outline 46.00% and 47.77%, SLVT
6.07%, port registers worst +31.9 ps, prefix-to-mask 252.8 ps, ECO leaf
room, overflow 0 at 13.73% usage, 0 wires on the 1,315 reserved M7 tracks,
pins, routing layers), the scan shift 16 of 16 chains, the four-state check
(32 passed) and the SRAM clock report. The lock is not applicable in the
clone; ``signoff lock`` in the checkout passes. Base stages took 2 hours 15
minutes including sign-off (synthesis at 05:53, sign-off passed at 08:07).

``signoff run signoff/pse.toml --release --out build/signoff/release_base``
on the same database, started after ECO 1's stages had written its final
database, gives ``SIGNOFF PASS pse: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` in 18 minutes 56 seconds at 15.0 GB: the
release bars hold, and the record check compares the figures with
``runs/signoff.csv``.

ECO 1
-----

``make eco1`` repeats run 11's ECO 1: ``135 cells added, 85 removed, 0 of
the 107062 kept cells moved or changed, 254 nets rerouted``, endpoints of the
ECO's nets at setup WNS 253.1 ps and hold WNS 30.8 ps, no delay cell, and 0
router violations.

Its sign-off in the ``make signoff`` passed the size, placement, structure,
bench, design, equivalence, coverage, crossings and frozen groups and was
then stopped: the kernel's out-of-memory killer ended a 14.4 GB Python
process of it (``Out of memory: Killed process 28274 (python3)``). Beside it
ran the base's ``--release`` sign-off above (15.0 GB at most) and ECO 2's
synthesis, all on a 47 GB machine. The run's own follow-up job had started
that ``--release`` run as soon as ECO 1's final database appeared, while
``make signoff`` went on to ECO 1's sign-off; two sign-offs side by side do
not fit in this machine's memory. The project's checks of ECO 1 ran after the
kill and pass (``TARGETS PASS``, scan shift 16 of 16, four-state check 32
passed). ``make signoff`` went on to ECO 2 and ended with exit status 2 for
ECO 1 alone.

``make signoff-eco1 SIGNOFF_FLAGS=--record`` in the same clone, started
when ``make signoff`` had ended and with no other sign-off beside it, ran
ECO 1's whole sign-off again on the same final database (the target's
database has no prerequisite, so nothing was rebuilt). It gives ``SIGNOFF
PASS pse-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels,
faults, record``, with the frozen check passing and 0.14% of the cells
changed (135 added, 85 removed, 0 moved) against 2%, and the project's checks
pass again (``TARGETS PASS``, scan shift 16 of 16, four-state check 32
passed). It took 24 minutes 44 seconds and 18.8 GB at most, beside the views
of ECO 1 and ECO 1 plus 2 (2.8 GB each).

So ECO 1's layout comes from the one ``make signoff`` on a clean checkout,
but its passing sign-off comes from that second command in the same clone,
not from the one ``make signoff``.

ECO 1 plus 2
------------

``make eco2`` repeats run 11's ECO 2: ``109 cells added, 32 removed, 0 of
the 107165 kept cells moved or changed, 216 nets rerouted``, 22 delay cells
for hold on the ECO's endpoints, hold WNS 7.9 ps after repair, 0 router
violations. Sign-off gives ``SIGNOFF PASS pse-eco2: 28 passed; not
applicable: lock, antenna, rebuilt, levels, faults, record``, with the
frozen check passing and 0.11% of the cells changed (109 added, 32 removed,
0 moved) against 2%. The project's checks pass: ``TARGETS PASS``, the scan
shift 16 of 16 (chains 0, 14 and 15 now 1,296, 1,295 and 208 flops long) and
the four-state check (33 passed, ``CAP_STATUS`` read after reset).

.. image:: r13_eco2_final.png
   :width: 400
   :alt: layout of ECO 1 plus 2's final database in run 13, drawn by make picture STAGE=6_final RESULTS=build/pse/results/asap7/pse/eco2

The picture of ECO 1 plus 2's final database (``make picture STAGE=6_final
RESULTS=build/pse/results/asap7/pse/eco2``) is drawn as the base's is; it does
not mark the ECOs' cells apart (220 cells of ECO 1 and 141 of ECO 2 changed,
among about 95,700).

Release bars
------------

After ECO 1's second sign-off, ``signoff run signoff/pse_eco1.toml --release``
and ``signoff run signoff/pse_eco2.toml --release`` ran in turn on the same
databases, one at a time: ``SIGNOFF PASS pse-eco1: 29 passed; not
applicable: lock, antenna, rebuilt, levels, faults`` in 17 minutes 55
seconds (18.7 GB) and ``SIGNOFF PASS pse-eco2: 29 passed; not applicable:
lock, antenna, rebuilt, levels, faults`` in 16 minutes 19 seconds (18.4 GB).
With the base's release run above, all three revisions pass the release
bars, and each record check compares its figures with ``runs/signoff.csv``.

Figures
-------

Sign-off's figures of all three revisions equal run 11's, and
``runs/signoff.csv`` is unchanged by this run's ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
     - ECO 1 plus 2
   * - sign-off in run 13
     - PASS, 27 checks (28 with ``--release``)
     - killed out of memory; PASS, 28 checks, in ``make signoff-eco1`` after it
     - PASS, 28 checks
   * - setup at SS
     - +16.4 ps
     - +16.4 ps
     - +16.4 ps
   * - hold at SS, TT, FF
     - +11.5, +8.9, +1.4 ps
     - +11.5, +9.1, +1.6 ps
     - +11.5, +9.0, +1.6 ps
   * - static drop, VDD
     - 1.41%
     - 1.41%
     - 1.41%
   * - cells added, removed, moved
     -
     - 135, 85, 0 (0.14%)
     - 109, 32, 0 (0.11%)
   * - ``cfg_clk`` register mean against ``core_clk``'s, SS and FF
     - +5.7, -9.2 ps
     - +3.7, -10.7 ps
     - +5.2, -9.4 ps
   * - scan chains
     - 16 of 16
     - 16 of 16, lengths unchanged
     - 16 of 16, chains 0, 14, 15 longer by 3, 1, 2

Hand-off views
--------------

``make views REVISION=base``, ``eco1`` and ``eco2`` in the same clone built
every view of each revision from its final database in 5.1, 6.5 and 6.8
minutes at 2.8 GB at most, the base's beside ECO 2's stages and the others
beside ECO 1's second sign-off. The three pin tables (``pse_pins.csv``, 1,407
ports) are byte for byte the same, and the SS timing models give areas of
38,171.6, 38,177.2 and 38,185.5 um2, as in run 11. The views are build
outputs and are not committed.

What this run leaves open
-------------------------

* ``make signoff`` did not pass as one command: ECO 1's sign-off in it was
  killed out of memory beside a second sign-off that the run's follow-up job
  started, and passed when run again alone on the same database. A
  ``make signoff`` with nothing beside it has not yet run to its end; on this
  machine it needs about four hours, and one sign-off at a time.
* The weaknesses of run 11's ECOs stand unchanged, since the databases are
  the same: the ECO 2 flops hang on leaves that clock only clock-gate clones
  (the ``ECO_LEAF_CHOICE=register`` trial also passes), and ECO 1 leaves the
  ``cfg_clk`` register mean 10.7 ps before ``core_clk``'s at FF, 0.7 ps
  beyond the routing stage's trim aim, with hold met (``r11_eco.rst``).
* ``placed_cells`` stays a pending row against the first cell estimate
  (``signoff/pending``); it does not block the release bars.
* Hold at FF is +1.4 to +1.6 ps, met for the block timed alone; no flat
  analysis with the chip's clock has run (integration notes, Revisions).
