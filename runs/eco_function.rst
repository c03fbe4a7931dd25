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

* No vector holds a value that shares exactly one byte with a capped value.
  A page with that case made the ECO 2 vectors 1,507,025 bytes, over the
  model test's 1,500,000, and the smaller variants tried either saved too
  little or no longer followed a capped value, so the case is not in.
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
