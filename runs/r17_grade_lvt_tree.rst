Run r17: the speed grade with release 1.0's LVT tree
====================================================

Run r17 took run r16's placement (the same ``3_place.odb``) through the tree,
global route and detailed route with release 1.0's tree (no SLVT swap,
``POST_CTS_TCL`` set back to ``cts_post.tcl`` on the command line) and the
grade's 10 ps setup margin, in the working checkout of commit 17133d3 as the
``g2`` variant. It was not a clean-checkout run, and its routing stage used
release 1.0's copy of the trim session.

.. list-table::
   :header-rows: 1

   * - stage
     - run r16 (SLVT tree)
     - run r17 (LVT tree)
   * - tree, setup after repair
     - +10.2 ps
     - +10.9 ps
   * - tree, hold buffers
     - 4,754
     - 4,797
   * - global route, setup before and after repair
     - -33.7, +7.5 ps
     - -40.6, +11.3 ps
   * - global route, hold buffers
     - 465
     - 378
   * - longest single-load signal net
     - 293.6 um (a scan link)
     - 155.8 um
   * - longest SRAM clock feed
     - 258.2 um (240 um, BUFx6f, on the SRAM that missed)
     - 270.5 um (BUFx6f, as in release 1.0)
   * - extracted setup at SS (trim session)
     - +23.6 ps
     - +35.7 ps
   * - extracted hold at FF, before and after the swaps
     - -21.0, -17.3 ps (266 endpoints left)
     - -7.2, -4.2 ps (93 endpoints left)
   * - nets over 288 ps
     - 3, worst 393.6 ps
     - 1, 312.1 ps (``u_channel1.u_back.u_length_page.g_bank[1]``'s clock feed)

The LVT tree gives more setup once routed and less hold to mend, and its
tree stage placed no long scan link. Hold at FF still misses by 4.2 ps after
161 swaps.

The routing stage then stopped:

::

   [WARNING FLW-1033] u_channel1.u_back.u_length_page.g_bank\[1\].u_ram.u_macro_clock_feed is a CLOCK net, not split
   global_route -end_incremental
   Error: detail_route.tcl, 79 Design has unrouted nets.

The one listed net was a clock feed, which the split refuses, so the split
opened and closed an incremental global route with nothing changed, and the
database it handed back had unrouted nets. Release 1.0 never met this case,
since each of its runs split one signal net. The split must not open the
incremental route before it has a net to change.

A third variant, ``g3``, raised ``SLEW_MARGIN`` to 30 from placement on.
Its tree stage then hung one SRAM on a feed of 359 um and another on 231 um
behind a BUFx4, so it was stopped at global route.

Split trial on run r16's database
---------------------------------

A stronger tap cannot mend a long feed. On run r16's extracted parasitics
the feed of ``u_channel1.u_back.u_length_page.g_bank[0]`` leaves its BUFx6f
tap at 42 ps of slew and reaches the macro's buffer at 360.6 ps, and the
timer gave 340.8, 336.3 and 332.7 ps for a BUFx12f, BUFx16f and BUFx24 on
the same wire. A trial split that puts a buffer at the midpoint of every
listed net with one load (a copy of the tap's cell on a clock feed, and
``PSE_SLEW_BUFFER`` on a signal net) placed both of run r16's buffers with
at most 0.3 um of legalisation, but the routing of the changed nets (36
minutes, 37.2 GB) stopped with 32 router violations, all M1 and M2 spacing
between the top-level clock nets (``clknet_0_core_clk_regs``,
``clknet_0_cfg_clk``) and the rails, none on a changed net. Its cause was
not found, so the trial is not part of the grade's scripts, and no slew or
hold after it was measured.

Next
----

The SRAM clock feeds, chosen on placement estimates, decide the grade's hold
at FF in both runs. The grade's next run takes the LVT tree, the split that
also handles a clock feed and a single-load net, and no incremental route
without a change.
