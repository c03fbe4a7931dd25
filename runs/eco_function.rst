ECO function checks
===================

The two ECO trees were built from a clean clone at commit 1cb2471 (``make
eco1-tree eco2-tree eco1-design eco2-design``, every patch applied without
fuzz) and checked with ``signoff run signoff/pse_eco1.toml -j 4 --only
lock,design,bench,coverage,mutants`` and the same for ``pse_eco2.toml``, one
after the other, then ``make eco1-xcheck eco2-xcheck``. In each tree the
model tests ran with pytest, and the bench vectors were regenerated into a
scratch folder and compared with the tree's own.

.. list-table::
   :header-rows: 1

   * - check
     - ECO 1
     - ECO 1 plus 2
   * - model tests
     - 46 passed
     - 48 passed
   * - vectors against their generator
     - identical
     - identical
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16, every run passes
     - 16 of 16, every run passes
   * - line coverage
     - 99.93% (1,335 of 1,336)
     - 99.93% (1,348 of 1,349)
   * - branch coverage
     - 99.02% (503 of 508)
     - 99.03% (509 of 514)
   * - mutants caught
     - 29 of 30 (96.7%), control 19 of 20 (95%)
     - 29 of 30 (96.7%), control 19 of 20 (95%)
   * - four-state check
     - 32 passed, 0 failed
     - 32 passed, 0 failed

Both trees keep the rates of the base: 997 long beats per 1,000 cycles and
1,990 short values per 1,000 cycles at packer width 2. The lock check was
not applicable in the clone, whose folder has no locked limits beside it.
The uncovered line and branches and the two surviving mutants (the heap's
bank select stuck at 1 and ``d1_valid_q`` in the page control stuck at 0)
lie in base code and are the same as in the base.

Cases and where the bench holds them:

.. list-table::
   :header-rows: 1

   * - case
     - bench run
   * - prefix lengths 0 to 3 in short and long values, after short and after long values
     - ``long`` (generator ``short_prefixes``), and most other runs
   * - a page whose first value shares 1 to 3 bytes with the page before
     - ``long``, ``drops``, ``phases``, ``short``
   * - values sharing 2 and 3 bytes with a capped value
     - ``long``
   * - a value sharing 1 byte with a capped value, coded 0 with the byte in the suffix
     - ``long`` (channel 0 only)
   * - byte limit, the dropped value sharing 2 bytes
     - ``limits`` (generator ``short_prefix_limits``, limit 60)
   * - value limit, the last recorded value sharing 2 bytes and coded 0
     - ``limits`` (limit 3)
   * - encoded pages decode back to their input
     - model tests on every vector file, with a reader that shares no code with the model, and with fastparquet
   * - a flag set and a clear in the same cycle, sets from two edges before to two after the clear
     - ``regs`` (ECO 2)
   * - two clears back to back without waiting for the response
     - ``regs`` (ECO 2)
   * - a ``core_clk`` domain reset alone in mid-traffic, with flags set and a capped value in flight
     - ``core_reset`` (ECO 2)
   * - a ``cfg_clk`` domain reset alone with pages streaming
     - ``cfg_reset`` (ECO 2)
   * - a read and a clear in the first cycle after each reset ends
     - ``core_reset`` and ``cfg_reset`` (ECO 2)

Weaknesses found in this run:

* A clear in the first cycle after a ``core_clk`` reset can only meet flags
  that the reset has already cleared, so that case shows the write taken and
  answered, not a flag cleared.
* The mutant draw hit no line of ECO 1 and one of ECO 2 (``cap_reached``
  stuck at 0, caught). No second draw was run.
* The four-state check of this run did not read ``CAP_STATUS`` in the ECO 2
  tree. The ECO 2 patch now has it read the register after reset and fail on
  an unknown bit: ``make eco2-xcheck`` then gives 33 passed, 0 failed, and
  its fault run (``--fault cap``, the flag without its reset) fails with
  ``CAP_STATUS`` read as ``0000000X``, which the earlier check missed.
* Not run: the gate-level bench and every layout check, which need the
  routed ECO databases.

One byte shared with a capped value
-----------------------------------

The run above had no value that shares exactly one byte with a value whose
prefix reached the cap. A page can hold only one value after a capped value
at little cost, because after a value that shares a few bytes, a prefix at
the cap again needs another 2,048 bytes of heap (64 expected output beats).
Five of the six pages with a capped value in the ECO 1 vectors already use
that place for shared lengths of 2, 3 or 2,047 bytes, and a page of its own
for each channel took the ECO 2 vectors over the limit. The flag pages of the
ECO 2 vectors also end on capped values, but a case placed there would not
reach the ECO 1 tree.

The sixth, channel 0's page of 2,100-byte values in the ``long`` run, ends on
a capped value, and the case now closes it. The added value holds the capped
value's first 40 bytes with the second byte changed, so the prefix count must
stop at 1 while every other byte of both beats still matches. Its beats are
packed apart from the page's other values, so the run's random draws are
unchanged. ``test_short_prefixes_are_exercised`` in
``tests/test_vector_pages.py`` now asks for shared lengths of 1, 2 and 3
after a capped value. Channel 1 does not get the case, because a page for it
alone adds 5,944 bytes and would take the ECO 2 vectors to 1,501,221 bytes.

.. list-table::
   :header-rows: 1

   * - vectors
     - before
     - after
   * - ECO 1
     - 1,423,109 bytes
     - 1,423,331 bytes
   * - ECO 1 plus 2
     - 1,495,055 bytes
     - 1,495,277 bytes

The limit in ``tests/test_vectors.py`` stays at 1,500,000 bytes. Only
``long.hex`` changed in either tree. Compared page by page and command by
command with the files before, it differs in channel 0's page 1, which keeps
its three values and gains the fourth, and in the expected ``VALUE_COUNT0``,
``IN_BEAT_COUNT0`` and ``OUT_BEAT_COUNT0`` (one value, two ingress beats and
one output beat more). Every other page and command of both trees is
unchanged, so each case in the table above is still held by its run. A query
through the test's reader and the model finds the case once in each tree::

   long.hex channel 0 segment 0 page 1 value 3: 40 bytes, shares 1 with value 2
   (prefix 2048); stream prefix 0, model prefix 0, suffix 40 bytes, suffix == value True

On the vectors before the change, the same query found nothing and the test
failed in both trees with ``assert ('after cap', 1) in {...}``.

The trees were built with ``make eco1-tree eco2-tree eco1-design
eco2-design``, and trees built from a clean clone at commit f035573 were
identical to them. Both ``tb.patch`` files apply without offset or fuzz. The
``doc.patch`` files, which this change does not touch, apply at offsets of
197 (ECO 1) and 112 (ECO 2) lines, without fuzz. The checks were
``python3 -m pytest -q tests`` in each tree, ``signoff run
signoff/pse_eco1.toml -j 3 --only design,bench,coverage``, then ``--only
mutants``, the same for ``pse_eco2.toml``, and ``make eco1-xcheck
eco2-xcheck``.

.. list-table::
   :header-rows: 1

   * - check
     - ECO 1
     - ECO 1 plus 2
   * - model tests
     - 46 passed
     - 48 passed
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16, every run passes
     - 16 of 16, every run passes
   * - line coverage
     - 99.93% (1,335 of 1,336)
     - 99.93% (1,348 of 1,349)
   * - branch coverage
     - 99.02% (503 of 508)
     - 99.03% (509 of 514)
   * - mutants caught
     - 29 of 30 (96.7%), control 19 of 20 (95%)
     - 29 of 30 (96.7%), control 19 of 20 (95%)
   * - four-state check
     - 32 passed, 0 failed
     - 33 passed, 0 failed

The ``long`` run reports ``2823 cycles, channel 0 29 pages, channel 1 29
pages, 0 errors`` in both trees, and the rates stay at 997 long beats and
1,990 short values per 1,000 cycles. Coverage, the mutant draw and its two
survivors are the same as in the run above. The gate-level bench and the
layout checks were not run.
