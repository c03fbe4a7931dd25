Run r16: the speed grade's first routed base
============================================

Run r16 built the speed grade pse_8800 from a clean clone of commit 6fec7a8
beside the locked files: ``make GRADE=8800 orfs-5_1_grt`` (38 min 47 s,
beside run r15's detailed route), then ``make GRADE=8800 signoff-base`` once
run r15's sign-off had ended (1 h 45 min 29 s, 38.5 GB at most, exit status
2). Its settings are release 1.0's with the grade's constraints, the tree's
buffers in SLVT and a 10 ps setup margin in repair
(``runs/r15_grade_reading.rst``). The synthesized netlist equals release
1.0's (``1a0de3d3c0c1b1fd``), since the clock given to ABC does not change
the mapping here.

::

   FAIL  electrical   7 of 13 items passed, 348 s
           fail slew/func/SS: 2 pins over; worst u_channel1.u_back.u_readout.issued_bytes_q[3]$_SDFF_PN0_/SI 0.3936 ns (at most 0.32),
                u_channel1.u_back.u_length_page.g_bank[0].u_ram.u_macro_clock_buffer/A 0.3606 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 357 s
           fail hold/func/FF: -0.017273 ns (at least 0), u_channel1.u_back.u_suffix_packer.section_data[94]$_SDFF_PN0_/QN
                to u_channel1.u_back.u_length_page.g_bank[0].u_ram.u_macro/wd_in[94]; 230 of 43383 endpoints miss, by 2.04 ns in all
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pse_8800: run once with --record, and commit it
   SIGNOFF FAIL pse_8800 (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS

Setup met with room: +23.6 ps at SS, against +7.5 ps on the global route's
estimate. The project's checks pass: targets (SLVT 6.56%, port registers
within -24.5 ps of their mean, ``cfg_clk`` mean +10.8 and -10.9 ps from
``core_clk``'s, prefix-to-mask 220.7 ps, 0 overflow, no wire on the reserved
M7 tracks), scan shift 16 of 16 and the four-state check.

Cause
-----

Every hold miss lies at the inputs of one SRAM,
``u_channel1.u_back.u_length_page.g_bank[0]``. The tree stage hangs each
SRAM's clock pin on a net of the register tree through a tap buffer and a
buffer by the macro, choosing the net whose estimated arrival puts the pin
20 to 30 ps early. For this SRAM it took a net near the root, 240 um away,
driven by a BUFx6f. The placement estimate put the pin 24.6 and 23.4 ps
early at SS and FF. Routed, the feed has 0.36 ns of slew and the pin is
22.6 and 17.6 ps late, so the data from the suffix packer's early-clocked
registers misses hold at FF by 17.3 ps. The routing stage's threshold swaps
(288) took the miss from -21.0 to -17.3 ps and could do no more. In release
1.0 the longest feed was 271 um and passed, so the choice rests on an
estimate that is blind to the feed's slew.

The other slew lies on a scan link of 294 um into ``issued_bytes_q[3]/SI``,
whose last segment the global route's repair buffered with a BUFx16f on an
estimate that was 20% under the limit. A net with one load cannot be split
by the routing stage's slew split.

The bogus closing figure of the routing stage's first session appeared
again (``setup -918.4 ps at the slow corner`` in the second session, where
a fresh reading gives +23.6 ps). Run r16's clone predates the grade's fixed
copy of that session.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - release 1.0 at 937.5 ps (run r15)
     - grade at 909.09 ps (run r16)
   * - setup at SS
     - +16.4 ps
     - +23.6 ps
   * - hold at FF
     - +1.4 ps
     - -17.3 ps (230 endpoints, one SRAM)
   * - worst slew
     - 0.2806 ns
     - 0.3936 ns (two pins)
   * - clock latency, skew (sign-off)
     -
     - 0.362 ns, 0.066 ns
   * - SLVT share
     - 6.07%
     - 6.56%
   * - placed cells (sign-off)
     - 95,901
     - 95,780
   * - IR drop
     - 1.41%
     - 1.48% (macro power 6.2, 5.2 and 2.1 mW)
   * - wire length
     - 719,220 um
     - 719,186 um

.. image:: r16_final.png
   :width: 300

Stage hashes (SHA-256, first 16 digits): ``2_floorplan.odb``
``f7caa4c497212717`` (release 1.0's), ``3_place.odb`` ``babdae7bab687ad3``,
``4_cts.odb`` ``3acf832344eef95f``, ``5_1_grt.odb`` ``ee0408645d2ad180``,
``5_2_route.odb`` ``7c10d0c5fc8ec5bf``, ``5_route.odb``
``fce49ea80413318c``, ``6_final.odb`` ``886a1ad72097b6c4``, ``6_final.v``
``82dedee4c076cee1``, ``6_final.def`` ``af99eeb0f9f94d58``.

Next
----

The next run takes release 1.0's LVT tree, which at global route reaches
+11.3 ps with the same margin (run r17), and the grade's copy of the
routing stage's session. Both faults above follow from estimates that the
tree and global route stages cannot see, so the SRAM feeds and the longest
single-load nets are measured on the extracted layout of each run before
it is signed off.
