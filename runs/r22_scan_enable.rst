Run r22: release 1.0 signed off with scan_en timed in the shift mode
====================================================================

Until commit 336d11f, ``constraints/pse_shift.sdc`` held ``scan_en`` at 1
by case analysis, as ``constraints/pse_func.sdc`` holds it at 0. A port that
case analysis holds constant starts no timing path, so no sign-off run timed
the scan enable tree at any corner: not its setup and hold at the scan
enable (SE) pin of any scan flop, nor at the test enable of any clock gate.
The only timing of ``scan_en`` was the flow's own hold check on the base's
layout (``constraints/pse_flow.sdc``), and the ECO stages add loads to the
tree after it. The shift mode now leaves ``scan_en`` free, with the scan
ports' budget of 0 to 2.5 ns against ``core_clk`` at the 10 ns shift period,
so the changes between shift and capture are timed at every SE pin. With
``scan_en`` free, the data inputs of the flops are timed at the shift
period as well. The speed grade reads the same shift-mode file. No input of
the flow changed, so the layouts are those of run r21.

Run r22 is ``/usr/bin/time -v make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 336d11f at ``/work/g22``, beside the locked files, with
an empty HOME, on a new machine, started at 03:19. No other route or
sign-off ran beside it. CI of commit 41d1780 ran beside ECO 1's sign-off,
and the views and the checks before the mend (below) beside ECO 1 plus 2's
final report and sign-off, each under 3 GB.

The gap and the mend
--------------------

The same sign-off check, ``signoff run signoff/NAME.toml --only slack``,
was run on each revision's final database of run r22 with the constraints
of commit d6be83d (before the mend, in a second clone whose ``build/``
points at run r22's) and, within run r22's whole sign-off, with those of
commit 336d11f. The table counts the endpoints in sign-off's own timing
facts (``timing/MODE/CORNER/sta.tsv``, one row an endpoint with its worst
path's start) whose worst path starts at ``scan_en``, and gives the worst
slack among them.

.. list-table::
   :header-rows: 1

   * - revision, shift mode
     - constraints
     - endpoints timed
     - from ``scan_en``
     - worst setup from ``scan_en`` (SS)
     - worst hold from ``scan_en`` (SS, FF)
   * - base
     - before the mend
     - 44,155
     - 0
     - no path
     - no path, no path
   * - base
     - after
     - 64,912
     - 20,757
     - +6.612 ns
     - +187.5 ps, +118.4 ps
   * - ECO 1
     - before the mend
     - 44,155
     - 0
     - no path
     - no path, no path
   * - ECO 1
     - after
     - 64,912
     - 20,757
     - +6.611 ns
     - +187.6 ps, +118.4 ps
   * - ECO 1 plus 2
     - before the mend
     - 44,167
     - 0
     - no path
     - no path, no path
   * - ECO 1 plus 2
     - after
     - 64,930
     - 20,763
     - +6.611 ns
     - +186.7 ps, +118.4 ps

Every one of these endpoints is an SE pin, of a scan flop or of a clock
gate; ECO 1 plus 2 adds six, the SE pins of its new flops. The functional mode, with ``scan_en`` at 0, times 44,155
endpoints (44,167 in ECO 1 plus 2) before and after. Lines of the base's facts after the mend:

::

   slack  max  setup  0  6.612173  u_channel1.u_back.u_heap.u_read_gate.u_icg_9/SE  scan_en        (shift, SS)
   slack  min  hold   0  0.118429  u_channel0.u_front.u_prefix_compare.c1_data[236]$_DFF_P_/SE  scan_en   (shift, FF)

The scan enable tree meets both checks with room, so no repair was needed.
The worst hold path of the shift mode is still the base's worst path of the
functional mode, ``s1_axis_tuser[5]`` to its port register, at +1.4 ps at
FF, since the data inputs timed there now have the same hold budget.

Sign-off
--------

The command ended with exit status 0 after 4 h 30 min 25 s, at
38.7 GB of resident memory at most (the detailed routes); the base's flow
took about 1 h 45 min and each ECO about 1 h 10 min with its sign-off.

::

   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pse-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pse-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check only writes with ``--record``, so each revision counts
one check fewer than in run r21. Every project check passed on each
revision: TARGETS PASS, scan shift 16 of 16, XCHECK PASS and the SRAM clock
report. Every stage of the base, and each revision's final database,
netlist and DEF, has the SHA-256 of run r21:

.. list-table::
   :header-rows: 1

   * - revision
     - ``6_final.odb``
     - ``6_final.v``
     - ``6_final.def``
   * - base
     - ``e8622b4454b29aea``
     - ``b9a4e087f75a26ef``
     - ``ced89dd03f651842``
   * - ECO 1
     - ``a7eabea935aa9b10``
     - ``e8d914cbaa70f933``
     - ``12aa36842fcb9bee``
   * - ECO 1 plus 2
     - ``70726300a9f81ff1``
     - ``8c7ef73928b8b1e5``
     - ``af9fa3d58f11374f``

``runs/r22_final.png`` is the base's final layout of this run (``make
picture STAGE=6_final``). The
project's clock report in this run gives the ``cfg_clk`` register mean
against ``core_clk``'s as +6.0 and -9.0 ps (base), +4.0 and -10.4 ps (ECO 1)
and +5.6 and -9.1 ps (ECO 1 plus 2) at SS and FF, and the worst port
register +31.9, +32.0 and +31.8 ps from its clock's mean.

Views
-----

``make views REVISION=base``, ``eco1`` and ``eco2`` were run in the same
clone on run r22's databases, about six minutes and 2.8 GB each. The
written ``pse_shift.sdc`` has no case analysis, and times ``scan_en`` with
``set_input_delay`` of 0 (min) and 2,500 ps (max) against ``core_clk``;
``pse_func.sdc`` keeps ``set_case_analysis 0`` on ``scan_en``.

What changed in ``runs/signoff.csv``
------------------------------------

Against the rows of run r21 for ``pse``, ``pse-eco1`` and ``pse-eco2``,
only two figures changed in each revision: ``exceptions`` from 2 to 1 (the
case analysis that was taken out) and ``timed_endpoints`` from 88,310 to
109,067 in the base and ECO 1 (from 88,334 to 109,097 in ECO 1 plus 2), the
SE pins. Setup, hold, slew, drop and every other recorded figure are equal
to run r21's; ECO 1 plus 2's wire length reads 721,954 um against 721,952,
within the record check's tolerance, on the same database.

Not run
-------

The speed grade reads the same ``constraints/pse_shift.sdc``, so its
shift mode now times ``scan_en`` too, but no sign-off of the grade has run
with it: its rows in ``runs/signoff.csv`` are from runs r19 and r20, and a
sign-off of the grade that compares them will differ in ``exceptions`` and
``timed_endpoints`` until the grade is signed off again with ``--record``.
The release bars (``signoff run ... --release``) were not run on the
mended constraints; run r14 ran them last. The hold margin at FF is
unchanged at +1.4 to +1.6 ps, on functional paths.
