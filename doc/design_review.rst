Ritzville-PSE design review
===========================

Rows R1 to R10 are the faults found when the plan was reviewed before design
work, rows S1 to S4 those found in a second reading of it, and rows R11 to R17
those found in the review of the first routed layout (run r06). Figures of
R11 to R14 are from run r06's routed database with sign-off's extracted
parasitics unless the row names another run. Each row gives
the failing case, its severity, the fix now in the specification and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 18 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The ready inputs of the output interfaces were registered at the pin.
       With ``m0_axis_tready`` at 1, 0, 1, an output register that sees ready
       a cycle late loses a beat or sends one twice, and dropping ``tvalid``
       to wait breaks the AXI rules. The descriptor and the AXI4-Lite
       responses had the same fault.
     - high
     - Each output interface's ready input drives its output register's load
       enable in the same cycle, within the input budget. Ingress ``tready``
       and the AXI4-Lite ready outputs come from registers with a two-entry
       skid buffer.
     - short, long, regs, stress (random back-pressure on every output and on
       bready and rready, with protocol assertions)
     - covered, passing
   * - R2
     - At a page boundary the heap needed two writes in one cycle. Page N's
       last beat leaves part of a word for bank A, and page N+1 opens with a
       40-byte value that completes word 0 of bank B in the next cycle, while
       both banks share the slice's write-data bus.
     - high
     - The closing page's partial heap word is written in the cycle after
       ``tlast``. The next page's first beat is held back for that cycle when
       it holds 32 bytes, because a smaller beat cannot complete a heap word.
     - phases (a partial heap word at ``tlast``, then a long value or two
       incompressible short values)
     - covered, passing
   * - R3
     - A two-block buffer stalled ingress 43 cycles on a page that ends 41
       deltas into a block (88.8% of the rate). With two 32-bit deltas a
       word, a beat's pair of deltas could straddle two words of a buffer
       with one write port, halving the rate.
     - medium
     - 16-bit deltas four to a word, placed by delta index so that no word
       straddles a miniblock, in a ring of four blocks.
     - phases, workload (short_values_per_kcycle 1,990)
     - covered, passing
   * - R4
     - For 16-byte sorted keys with 12-byte suffixes (341-beat pages), a
       64-cycle flush and a 307-cycle readout exceeded the next page's 341
       ingress cycles, and the rate fell to 95.8%.
     - medium
     - Pass two runs at twice the pass-one rate, and the sustained workload
       meets the stated rule ``F + R <= T``.
     - workload (997 long beats and 1,990 short values per 1,000 cycles),
       incompressible
     - covered, passing
   * - R5
     - Clock gates blocked the synchronous reset. A limit written to 256 kept
       256 through a reset of ``cfg_rst_n`` alone because its gate was shut,
       a packer's block count survived a core reset during an ingress gap,
       and gated control state started unknown.
     - high
     - Each gate's enable is the load enable or the domain's reset. Control
       registers have a synchronous reset and wide data registers none.
     - core_reset, cfg_reset; the four-state check in CI (no control output
       unknown after reset); sign-off's gatesim from random starts and all
       ones on the global-routed netlist of run r05
     - covered, passing
   * - R6
     - A byte limit written to 12,288 let a 10,000-byte page wrap the 8 KB
       heap and overwrite words 0 to 56 without an overflow flag. A value
       limit of 2,048 let the prefix section overrun its 2 KB region.
     - medium
     - Both limits saturate on write at the sizes of the page memories.
     - limits
     - covered, passing
   * - R7
     - ECO 2's flag lost a prefix-cap event that fell in the first core cycle
       of the two-cycle clear strobe, and its behaviour under each reset
       alone disagreed with the plan.
     - medium
     - Write-one-to-clear bits in the ``core_clk`` domain clear on a
       one-cycle pulse from an edge detector, a set wins over a clear, and
       they follow ``core_rst_n``. The Ritzville-PSE interface lists which
       reset clears each register.
     - regs (a cap event in each cycle around the clear, set winning),
       core_reset and cfg_reset on the ECO 2 tree (``eco/eco2``): 12 of 12
       bench runs pass, and mutants with a level clear, a clear that wins, a
       late pulse and either reset clearing wrongly are each caught. Run
       r11's ECO 1 plus 2 layout passes sign-off (SIGNOFF PASS, gate-level
       bench included) and the four-state check with ``CAP_STATUS`` read
     - covered
   * - R8
     - Scan and SRAM hold buffers, the tree and repair took 49,500 cells at
       synthesis to 57,000 to 60,000 placed, and an outline at 46% from the
       scan netlist reads 47 to 49% after routing.
     - medium
     - 50,000 is a placed count (``placed_cells``), so 43,000 to 45,000 are
       expected at synthesis. SRAM clocks arrive 20 to 30 ps early to remove
       most SRAM input hold buffers. The outline uses the scan netlist's area
       and the routed utilization is reported beside it.
     - runs r01 and r02: 113,420 and then 88,542 cells at synthesis, 88,557
       placed; run r06: 104,466 after routing (13,123 hold buffers at the
       tree, 1,247 at global route), utilization 46.00% from the scan
       netlist and 48.54% routed
     - open, size miss listed in signoff/pending
   * - R9
     - The 160 um heap and length row covers the middle of the north edge, so
       the AXI4-Lite, clock, reset and scan pins and the register file
       planned there were about 86 um from the nearest standard-cell row.
     - medium
     - The north pins and the register file go west of channel 0's macro
       row (x under about 70 um), over channel 0's ingress zone.
     - check_floorplan.py in CI (pins), run r02
     - covered, passing
   * - R10
     - With only R0 and MY allowed, channel 1 could not mirror channel 0, and
       its macros' pins faced away from its logic.
     - low
     - Macros may be R0, MY, MX or R180, which all keep the pins on a
       vertical M4 edge.
     - check_floorplan.py in CI (orientation and pin edges), run r02
     - covered, passing
   * - S1
     - A short beat always held two values and length 0 is a legal empty
       string, so three short values, or one short value before a 100-byte
       value, forced the sender to pad slot 1. The page gained an empty
       value, and the next prefix was taken against it.
     - high
     - ``tuser`` bit 11 is ``slot1_valid``. An absent slot adds no length,
       heap byte or count, and slot 0 becomes the previous value.
     - short, long (odd runs before long values and at ``tlast``)
     - covered, passing
   * - S2
     - With both cap flags set, writes of 1 and then 2 to the status register
       taken in consecutive ``cfg_clk`` cycles gave one four-cycle strobe with
       one rising edge. Only channel 0's flag cleared, though both writes got
       OKAY, and the register port is frozen before ECO 2.
     - medium
     - The register file performs at most one write every two ``cfg_clk``
       cycles, so the strobe falls between writes.
     - regs (two writes back to back without waiting for the first response)
     - covered, passing
   * - S3
     - The skew between the ``core_clk`` and ``cfg_clk`` pins was neither
       limited nor timed. With ``cfg_clk`` 30 ps late, a counter path into a
       ``cfg_clk`` register signed off at zero hold slack fails by 22 ps, and
       an early ``cfg_clk`` breaks configuration paths into ``core_clk``,
       both seen only after the tree is frozen.
     - high
     - The two clock pins may differ by at most 20 ps, a requirement on chip
       integration, and the SDC adds 20 ps to the setup and hold uncertainty
       between the two clocks.
     - the SDC's inter-clock uncertainty; sign-off of run r06, whose hold
       misses on ``core_clk`` to ``cfg_clk`` paths (-21.3 ps) show the 28 ps
       uncertainty at work against a ``cfg_clk`` tree 57 ps late; run r07,
       whose trimmed chain puts the two means within 7.6 ps at SS and FF and
       whose sign-off finds no hold miss between the clocks
     - covered
   * - S4
     - With 8,180 heap bytes against a limit of 8,192, a long value with a
       40-byte suffix over two beats could be recorded at 40 bytes with 12 in
       the heap, or dropped with 12 stray heap bytes. The writer, packers,
       model and page assembler could then disagree on the count, the sizes
       and the place of ``tlast``.
     - medium
     - The first value that would exceed a limit is dropped whole with all
       later values of the page. The header counts only recorded values, and
       the readout sends exactly their heap bytes.
     - limits, drops
     - covered, passing
   * - R11
     - The ``core_clk`` register mean read about 496 ps at SS (run r04, on the
       placement estimate), over half the period, so the 5% derate on the
       uncommon part of the tree would cost about 25 ps a side between
       distant leaves.
     - medium
     - Measured, not a level count: the extracted mean is 398.2 ps (early
       367.9, late 428.5), with 12 levels to ungated flops and 11 to gated
       ones. The worst setup path (+24.4 ps) shares 9 cells and has 4 and 3
       uncommon ones, CRPR 36.8 ps. The cost lies where a gated and an
       ungated flop meet: the gate-clone tree and the register tree share
       only the port-side buffers, so the worst same-clock hold path has
       272 and 306 ps uncommon, about 29 ps of derate, of which CRPR returns
       13.2. The scan links, most of those meetings, now stay within one
       tree (R12). A shared trunk for the two trees is not built.
     - analysis of run r06; hold_buffers.py. ``scripts/clock_tree.py`` on
       run r10's final database with its SPEF, with the flow's written
       constraints and ``scan_en`` at 0: the ``core_clk`` register mean is
       386.9 ps at SS (345.0 to 419.2, gated 390.5, ungated 371.6) and
       255.3 ps at FF, with 10 to 11 levels to gated flops, 11 to ungated
       ones and 16 on ``cfg_clk``, the port wire's three buffers included.
       The worst setup path (+16.4 ps) shares 8 cells, up to
       ``clkbuf_3_6_0_core_clk``, and has 3 uncommon on each side (156.4
       and 106.4 ps), CRPR 36.2 ps. The worst register hold path at FF
       (+2.1 ps) shares 7 cells, 85.0 and 107.4 ps uncommon, CRPR 21.1 ps.
       Its fault run (no SPEF, a leaf cut off its clock) exits 2 and 1 on
       the clock-tree stage's database. Run r11 keeps run r10's tree and
       passes setup and hold at every corner in sign-off, the paths between
       the two trees included
     - covered; no shared trunk, since every path meets and the tree is
       frozen with the base
   * - R12
     - The 13,859 hold buffers (2.6% of the area) were never broken down.
     - medium
     - ``scripts/hold_buffers.py`` breaks them down (run r06, FF): 14,370
       BUFx2, 7,568 before scan inputs, 4,882 before data pins (3,604 of
       them on input-port paths) and 1,920 before SRAM pins. Scan links
       within one clock leaf need none, links between leaves of one tree
       0.48 each, and the 1,562 links between the gated and the ungated
       trees 1.94 each. The chain order is the cause, since the chains are
       stitched before the tree exists, so the chains are now stitched again
       along the tree after it is built.
     - clock-tree stage on run r07's placement: 13,051 hold buffers with the
       old order, 5,887 with the new one (231 against 7,052 before scan
       inputs). Run r08 (global route, fast corner, estimates): 5,381 in
       all, 176 before scan inputs, 4,578 before data pins (3,370 of them on
       input-port paths) and 626 before SRAM pins; 18,195 of 19,609 scan
       links stay within one clock leaf and 3 cross between the trees
     - covered (run r08)
   * - R13
     - The SRAM clock pins arrive -37.6 to +4.0 ps from the register mean,
       while the specification asks 20 to 30 ps early.
     - medium
     - Per macro (run r06): -48.0 to +10.1 ps at SS and -37.8 to -3.3 ps at
       FF. Read setup slack is at least 469 ps and input setup at least
       137 ps, so the early clock costs nothing that matters, while input
       hold at FF is the tight side (-1.8 ps at channel 0's prefix block
       buffer). The tree script measures the rising edge at both corners
       against the register mean, aims at 25 ps early and trims the tap and
       macro buffers. A block buffer's two clock pins load its buffer with
       50 fF, which had given 161 ps of slew. The tap buffer and the long
       wire to each macro still spread the pins over more than the band, so
       the specification now asks for the window of each macro's own paths
       instead of the band (Clock tree section), measured by
       ``scripts/sram_clocks.py`` at SS, TT and FF.
     - clock-tree stage on run r07's placement: 3 of 24 pins in the band
       (1 before); run r07's sign-off: 35 SRAM input pins miss hold at FF,
       worst -11.3 ps. Run r08b's final database: pins from 72.9 ps early to
       22.7 ps late at SS and 47.0 to 10.6 ps early at FF, 6 to 12 of 24 in
       the old band, every SRAM path met, input hold at FF +3.1 ps at worst,
       input setup +128.5 ps and read setup +443.7 ps at worst. The fault
       runs (no parasitics, a disconnected SRAM clock) exit 2 and 1
     - covered, specification changed
   * - R14
     - In run r06 some scan hops crossed most of the die's height.
     - low
     - The longest hop was 101.1 um, over both channels' window slices, and
       the chains held 47,359 um of wire, each running from the north edge
       to the south edge and back. Each domain is now cut near the centre
       line so that no chain runs from one channel to the other, and ordered
       in 2.16 um bands, before the stitch along the tree (R12) takes over.
     - run r06's global placement: 33,394 um and a longest hop of 76.5 um;
       run r07's: 47,225 to 33,759 um. After the stitch along the tree each
       chain ends on the flop nearest its scan output (clock-tree stage on
       run r07's placement: worst ``scan_out`` setup +210.6 ps, against
       +0.9 ps), and run r08 carries both through sign-off
     - covered (run r08)
   * - R15
     - The plan put the block at about 50,000 cells as placed (49,500 at
       synthesis). The frozen RTL synthesizes to 88,522 standard cells and
       places at 104,466 after routing. ``PACKER_WIDTH`` 1 saves only 326
       cells, because pass two and the block rings work at four deltas a
       cycle at either width, so the sizing parameter cannot reach the
       estimate.
     - medium
     - The specification's size section gives the corrected plan, 88,500
       cells at synthesis and 97,000 to 106,000 placed, with a count per unit
       measured from the synthesized netlist. No logic is added or removed.
       The plan lies within the 100,000 cells of the sign-off limits.
     - run r06: 88,542 cells in the synthesis statistics, size check 81,795
       cells (buffers and ties aside) against 150,000, 104,466 placed
     - open, placed count against the first estimate listed in
       signoff/pending
   * - R16
     - CI ran the flow through detailed placement and took 30 to 35 minutes
       against an aim of 20, while the requirements ask only for the flow
       through global placement.
     - low
     - ``make ci`` stops the flow after global placement (``3_3_place_gp``,
       where the scan chains are stitched) and runs the early sign-off, the
       floorplan and supply check with its faults and the scan shift on that
       database, four jobs at a time beside the function checks. ``make
       place`` and the full flow are unchanged.
     - ``.ci/run`` from a clean clone with an empty HOME: 27.1 and 22.0
       minutes on commit 04b3cd7 with the new target, 23.8 on c33e3a8 and
       21.7 on e654b28, every check passing; 19 minutes on a55a1db beside
       the clock-tree stage and global route of run r10; 9.9 minutes on
       704d9f6 on a faster machine, beside an ECO's synthesis and patch
     - covered, 9.9 minutes on the latest run
   * - R17
     - The timing ECO's detailed route was killed for memory beside a
       sign-off run. A detailed route of the block takes about 36 GB of the
       machine's 48 GB.
     - medium
     - Detailed routes run one at a time with only small jobs beside them,
       and the run records say what ran beside each.
     - run records from r07 on
     - covered

Speed grade
-----------

Rows G1 to G4 are the faults found in the review of the speed grade's plan
(core_clk at 909.09 ps), and rows R18 to R21 those found in the review of
release 1.0 as it was released, which the grade's work covers.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 28 18 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - Port budgets scaled with the period would have cut the outside
       delays to 408, 456 and 999 ps, which takes 12, 14 and 31 ps from the
       neighbours while the block's own share grows.
     - high
     - The grade keeps release 1.0's outside delays (420, 470 and 1,030 ps),
       so its port paths lose the whole 28.4 ps (56.8 ps on the register
       port).
     - sign-off's port budgets on the grade; the port groups in run r15's
       reading (input +71.6 ps, output +92.5 ps, register port +112.1 ps
       in and +578.8 ps out at SS on release 1.0's layout); run r18's
       sign-off of the grade's base: output setup +99.4 ps and output hold
       +38.1 ps at FF, while one input path from a scan port misses hold;
       run r19's sign-off of the grade's base and ECO 1 and run r20's of
       ECO 1 plus 2: every port path meets setup and hold at every corner
       (slack 36 of 36 items each; output setup +99.2 ps at SS and output
       hold +35.6 ps at FF in ECO 1 plus 2)
     - covered
   * - G2
     - An edit of a shared RTL, constraint, flow setting or hook script
       changes release 1.0's base database, and an RTL parameter can stop
       the ECO patches from applying.
     - high
     - The grade has its own design description, constraints and flow
       settings (``flow/pse_8800.mk`` includes release 1.0's and overrides
       it), and its script changes are patches on a copy
       (``flow/pse_8800/``). The shared scripts that changed are the ``Makefile`` (paths by grade),
       the project's checks and the views script (a grade's constraints by
       name), none of which the flow reads.
     - ``make -n`` of release 1.0's flow and ECO targets prints the same
       commands as before; run r15 rebuilt the base with its figures equal
       to ``runs/signoff.csv``; run r21 rebuilt all three revisions from
       commit fbefedf, each passing sign-off with the record check equal to
       ``runs/signoff.csv`` and each final database equal to the other
       machine's clean run (``e8622b44…``, ``a7eabea9…``, ``70726300…``);
       the grade-only ECO stage change after it touches only
       ``flow/pse_8800.mk`` and ``flow/pse_8800/``
     - covered
   * - G3
     - One ``make signoff`` of six revisions takes over seven hours, and two
       detailed routes of 37 GB do not fit the 47 GB machine.
     - medium
     - ``make signoff`` builds release 1.0 and ``make signoff GRADE=8800``
       the grade, in ``build/pse`` and ``build/pse_8800``. A detailed route
       or a sign-off runs alone.
     - wall time and peak memory in each run record (r15: 2 h 22 min,
       38.9 GB; r18, the grade's base and ECO 1 in one command: 3 h 38 min,
       38.8 GB; r19, the grade's three revisions in one command: the base
       and ECO 1 in 4 h 06 min, 39.2 GB)
     - covered
   * - G4
     - A late clock on input port registers costs nearly all its gain in
       hold buffers, since input hold at FF is the block's tightest (+1.4 ps)
       and the tree is about 1.5 times slower at SS than at FF.
     - medium
     - No late clock on input port registers. Useful skew only inside the
       readout and crossbar and at output registers, within 5% of the
       period. The grade's first run uses none.
     - hold at FF and the port-register check on the grade: run r19, base
       hold +3.8 ps at FF, port registers within -24.1 ps of their mean
       (none beyond 30 ps); ECO 1 +3.3 ps and -24.2 ps; run r20, ECO 1
       plus 2 +0.4 ps and -24.2 ps; no late clock was set on any register
     - covered
   * - R18
     - The routing stage's first trim session printed -871.3 ps of setup
       after its 18 hold swaps, while a fresh session read +16.4 ps on the
       written database. That session chooses the swaps.
     - medium
     - The figure is minus the clock arrival at a clock load pin without a
       check, which OpenSTA's incremental worst slack kept after the trial
       swaps. The swaps rest on pin slacks and were right. The grade's copy
       of the session reads its figures after a full update and stops with
       FLW-0989 if reading the SPEF again moves them. Release 1.0 keeps its
       script, whose swaps the change would move (R21).
     - run r15's routed base: the grade's session closes at +16.4 ps and
       +2.1 ps, equal to a fresh session with the same swaps; FLW-0989 stops
       the incremental reading (-871.3 ps); run r18, the grade's own
       routing stage: its last session closes setup at +27.4 ps at SS,
       which sign-off read on the final database (+27.355 ps); its hold
       figure times the flow's constraints, whose SRAM clock pins carry
       20 ps more
     - covered
   * - R19
     - Every release run judged the lock as not applicable, because its
       clean clone had no locked files beside it.
     - medium
     - Release and record runs clone the checkout beside the locked files.
     - run r15: ``PASS lock 3 of 3 items passed``
     - covered
   * - R20
     - ECO 2's new flops hang on leaves that clock only clock-gate clones,
       which ``eco_room`` did not measure.
     - low
     - ``eco_room`` now measures every leaf that the ECO stage may choose,
       under its default and register rules, counting every sink, and a
       fault case fills the gate-clone leaves beyond the cluster size. On
       release 1.0's base the default rule's gate-clone leaves clock 7 to
       11 ps earlier at FF than the register rule's. The grade keeps the
       default rule: on the grade's ECO 1 database (run r18) ECO 2's patch
       stage under the default rule hung the four counter flops on leaves
       with a sink 1.0 to 3.1 um away and put 21 delay cells on the ECO's
       endpoints (hold +6.3 ps, setup +171.0 ps on placement estimates),
       while the register rule found no register leaf within 20 um for four
       of the six flops (23.7, 28.2, 70.8 and 81.5 um) and needed 30 delay
       cells (hold +7.0 ps, setup +193.0 ps).
     - ``eco_room`` on run r15's database: pass, 359 leaves on ``core_clk``
       and 4 on ``cfg_clk`` as the stage sees them; run r18's base: pass,
       356 and 4; ECO 2's patch stage under both rules on run r18's ECO 1
       (``make eco2-patch GRADE=8800`` with and without
       ``ECO_LEAF_CHOICE=register``, each in its own copy of the clone);
       run r20, the grade's ECO 1 plus 2 routed and signed off under the
       default rule: frozen clock tree, hold +0.4 ps at FF, ``eco_room``
       pass
     - covered
   * - R21
     - A clean rebuild of release 1.0 on another machine passed with equal
       figures but another SHA-256 for the base database, and 2 um more wire
       in ECO 1 plus 2.
     - low
     - Run r15 equals that rebuild at all 11 of its stage hashes. Against
       run r10's record the first stage that differs is the routing
       stage's trim, which took other flavours for two chain links, because
       the trim orders links and candidates by handle text, that is by
       object address. The README states that the hashes hold on one
       machine image and the figures across images. Release 1.0 keeps its
       script. The grade's copy sorts by name, and run records give every
       stage's hash.
     - run r15 (``runs/r15_grade_reading.rst``)
     - covered
