Run r15: release 1.0's base read at the speed grade's clocks
=============================================================

Run r15 rebuilt release 1.0's base with ``make signoff-base`` in a clean
clone of commit 2d8eca0 (release 1.0's flow, with the speed grade's locked
limits added), empty HOME, placed beside the locked files so that sign-off
judges the lock. It ended with exit status 0 in 2 hours 22 minutes 24
seconds at 38.9 GB at most, beside the grade's synthesis, placement, clock
tree and global route, which stayed under 4 GB each.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS
   16 passed, 0 failed            (scan shift, 6_final)
   XCHECK PASS

The record check compares every figure with ``runs/signoff.csv`` and finds
them equal. Setup is +16.4 ps at SS and hold +1.4 ps at FF, as in runs r11 to
r14.

Stage hashes
------------

The final database's SHA-256 is ``e8622b44…``, not the ``8780f0f0…`` of runs
r11 to r14. Every stage of run r15 equals the hashes of the clean-checkout
run of commit 260aef8 on another machine of the same kind (AMD EPYC, 15
cores, 47 GB) that first showed the difference:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits, run r15
     - the other machine's run
   * - ``1_2_yosys.v``
     - ``1a0de3d3c0c1b1fd``
     - equal
   * - ``2_floorplan.odb``
     - ``f7caa4c497212717``
     - equal
   * - ``3_3_place_gp.odb``
     - ``52172815841cdb00``
     - equal
   * - ``3_place.odb``
     - ``cdefc2c9d44c5f85``
     - equal
   * - ``4_cts.odb``
     - ``fa6d351f816933f0``
     - equal
   * - ``5_1_grt.odb``
     - ``5a59f31398c5f01c``
     - equal
   * - ``5_2_route.odb``
     - ``71c0a5cac5a5b383``
     - equal
   * - ``5_route.odb``
     - ``0f030cee9445f8c6``
     - equal
   * - ``6_final.odb``
     - ``e8622b4454b29aea``
     - equal
   * - ``6_final.v``
     - ``b9a4e087f75a26ef``
     - equal
   * - ``6_final.def``
     - ``ced89dd03f651842``
     - equal
   * - ``6_final.gds``
     - ``71249801c704ee5e``
     - not given

Runs r11 to r14 recorded the final database's hash only, but run r10's
record keeps the routing stage's trim line, and that is where the rebuilds
part:

::

   run r10  [INFO FLW-0981] cfg_clk chain trimmed on extracted parasitics, offset from core_clk 13.0 to 5.9 ps slow, -6.9 to -9.2 ps fast
   run r15  [INFO FLW-0981] cfg_clk chain trimmed on extracted parasitics, offset from core_clk 13.0 to 6.1 ps slow, -6.9 to -9.0 ps fast

The offset before the trim is the same, and the trim took other flavours for
two chain links (``cfg_clk_delay_1`` SLVT, ``cfg_clk_delay_2`` RVT). The trim
session (``flow/scripts/cfg_trim.tcl``) orders the chain links and its swap
candidates with ``lsort`` on the database handles, whose text is the
object's address. Addresses move with the heap, which the tool build, the
environment and even the script's length change: a copy of the script with
100 more bytes of comment took the links in another order on the same
database. The clone's path is not the cause, since the final stage, run
again from run r15's ``5_route.odb`` at a path as long as run r14's, wrote
the same ``e8622b44…``. The bit-for-bit claim therefore holds between runs
on one machine image, where the tools and the environment are the same.
Across images the figures hold, as sign-off's record check shows, but for
the ``cfg_clk`` register mean, which is not among them (+6.0 and -9.0 ps at
SS and FF here, +5.7 and -9.2 ps in run r14). Release 1.0 keeps its script,
since sorting by name would change its databases. The speed grade's copy
sorts by name. The stage hashes above are the reference that a later
rebuild of release 1.0 is compared with, stage by stage.

Routing stage's closing figure
------------------------------

Run r15's trim session repeated run r11's figure, ``setup -871.3 ps at the
slow corner`` after its 18 hold swaps, while a fresh session on the same
database with the same swaps read +16.4 ps of setup and +2.1 ps of hold. The
figure is minus the clock arrival at ``clkload47/Y``, a clock load pin with
no check. After the trial swaps, OpenSTA's incremental worst slack kept that
pin with a required time of zero. Pin slacks, path reports and a full update
in the same session read correctly, and reading the SPEF again changed
nothing, so no parasitics were lost. The swaps rest on pin slacks and path
ends and were not affected. The grade's copy of the session
(``flow/pse_8800/cfg_trim.patch``) reads its figures after a full update and
stops with FLW-0989 when reading the SPEF again moves them. On run r15's
database, with the links and candidates ordered by name as well, it closes
at +16.4 ps and +2.1 ps, equal to a fresh session's, with the same 18 swaps
and trim (``13.0 to 6.1 ps slow, -6.9 to -9.0 ps fast``) as run r15, and the check stops a session that keeps the incremental
reading (``figures ... moved ...: setup -871.3 ps ..., then setup 16.4 ps``).

The grade's constraints on release 1.0's layout
-----------------------------------------------

Run r15's final database was timed with ``scripts/clock_tree.py --groups``
on its SPEF, once with release 1.0's functional constraints and once with
the grade's (``constraints/pse_8800_func.sdc``), in one session for each
corner. Setup is at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - group
     - setup, release 1.0
     - setup, grade
     - hold, FF
   * - internal
     - +49.8
     - +21.4
     - +2.1
   * - input ports
     - +100.0
     - +71.6
     - +1.4
   * - output ports
     - +120.9
     - +92.5
     - +44.5
   * - ``core_clk`` to ``cfg_clk``
     - +435.6
     - +407.2
     - +8.1
   * - ``cfg_clk`` to ``core_clk``
     - +483.7
     - +455.3
     - +32.0
   * - SRAM outputs
     - +443.7
     - +415.2
     - +111.6
   * - SRAM inputs
     - +128.5
     - +100.1
     - +3.4
   * - readout
     - +16.4
     - -12.0
     - +2.4
   * - crossbar
     - +158.1
     - +129.7
     - +11.0
   * - crossbar to heap writer
     - +177.0
     - +148.6
     - +12.8
   * - heap offset loop
     - +499.1
     - +470.7
     - +31.9
   * - prefix loop
     - +271.3
     - +242.9
     - +16.6
   * - register port in
     - +168.9
     - +112.1
     - +10.4
   * - register port out
     - +635.6
     - +578.8
     - +42.5

Every group loses the 28.4 ps (56.8 ps on the register port), the port
groups included (finding G1), and only the readout misses. Its worst path
runs from ``u_channel0.u_back.u_readout.fetched_kind_q[2]`` to
``rotated_data_q[117]`` through 14 cells, 12 of them RVT and none SLVT.
Both clock paths part at ``clkbuf_3_6_0_core_clk`` (BUFx24, LVT) after eight
common cells, with three uncommon cells a side (156.4 ps late, 106.4 ps
early) and 36.2 ps of CRPR. The internal group's worst path shows the cost
of the tree's shape: it launches from the gated branch and captures on the
register branch, whose paths part after three cells, so 313.2 ps (launch,
late) and 247.6 ps (capture, early) of the clock paths are uncommon, and the
5% derates on them take about 28 ps. Of the tree's 510 buffers after the
clock tree stage, 451 are LVT BUFx24. Hold at FF is unchanged by the
periods.

Plan of the grade's first run
-----------------------------

* The tree's buffers take the SLVT cell of the same size after the tree is
  built (``clock_slvt.tcl`` of commit 6fec7a8, dropped after run r17), which shortens the uncommon
  clock paths that carry the derate.
* Repair aims 10 ps past zero at the tree and at global route
  (``SETUP_SLACK_MARGIN``), so that the readout's RVT cones take faster
  cells where they need them, within the 32% SLVT bound.
* No late clock on input port registers (finding G4), and no useful skew
  yet, since only the readout misses and by less than a cell's delay.

At the grade's clock tree and global route, with release 1.0's settings and
with the two changes above (both from the same placement), the flow's own
timing read:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0's settings
     - with SLVT tree and margin
   * - tree, setup before repair
     - -159.7 ps
     - -155.7 ps
   * - tree, setup after repair
     - +1.3 ps
     - +10.2 ps
   * - tree, hold buffers
     - 4,797
     - 4,754
   * - global route, setup before repair
     - -47.8 ps
     - -33.7 ps
   * - global route, setup after repair
     - +0.1 ps
     - +7.5 ps
   * - global route, hold buffers
     - 378
     - 465
   * - overflow
     - 0 (13.74%)
     - 0 (13.73%)

Both start from the grade's placement (88,680 cells, 5.11% SLVT). The
second column's databases are the ones that the committed settings give: a
clean clone of commit 6fec7a8 rebuilt them to the same ``5_1_grt.odb``
(``ee0408645d2ad180``), and its detailed route is run r16.
