--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -215,7 +215,8 @@
 Each value's prefix is the number of leading bytes that it shares with the
 value before it in the same page, capped at 2,048. The first value of a page
 has a prefix of 0. Its suffix is the rest of the value, and its suffix length
-is its length minus its prefix.
+is its length minus its prefix. In the ECO revisions a prefix of 1 or 2 bytes
+is coded as 0 (see Revisions).
 
 A page is recorded while it keeps within two limits, which it takes from the
 registers with its first beat (see Registers). The value limit is the
@@ -534,3 +535,56 @@
 In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. In shift mode
 both clocks run at 10 ns and the 16 chains shift from ``scan_in`` to
 ``scan_out``. The ``cfg_clk`` registers form their own chain.
+
+Revisions
+---------
+
+The block is delivered in the revisions below. They differ only as this
+section states, and everything else in this document applies to each of them.
+``INFO`` reads the same in every revision.
+
+.. list-table::
+   :header-rows: 1
+
+   * - revision
+     - change against the base
+     - sign-off configuration
+   * - base
+     -
+     - ``signoff/pse.toml``
+   * - ECO 1
+     - prefixes under 3 bytes coded as 0
+     - ``signoff/pse_eco1.toml``
+
+Short prefixes
+~~~~~~~~~~~~~~
+
+This applies to ECO 1 and later revisions. A value whose prefix, as defined
+in Values and pages, is 1 or 2 bytes is coded with a prefix of 0. Its prefix
+length is 0, its suffix length is its whole length, and all of its bytes go
+into the heap. Prefixes of 0 bytes and of 3 bytes or more are coded as in the
+base. The next value is still compared with the whole of the value before it.
+
+The byte limit counts the coded suffix lengths, so a page can reach its byte
+limit at an earlier value than in the base, and ``suffix_bytes`` and
+``heap_bytes`` in the descriptor follow the coded lengths. The encoded page is
+still a correct DELTA_BYTE_ARRAY encoding of the recorded values.
+
+.. list-table::
+   :header-rows: 1
+
+   * - values
+     - revision
+     - prefix lengths
+     - suffix lengths
+     - heap
+   * - ``axis``, ``axle``, ``babble``, ``babyhood``
+     - base
+     - 0, 2, 0, 3
+     - 4, 2, 6, 5
+     - ``axislebabbleyhood`` (17 bytes)
+   * - the same
+     - ECO 1
+     - 0, 0, 0, 3
+     - 4, 4, 6, 5
+     - ``axisaxlebabbleyhood`` (19 bytes)
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1086,6 +1086,61 @@
 clear. Because the register file performs at most one write every two
 ``cfg_clk`` cycles, two consecutive clears give two pulses.
 
+Revisions and patches
+~~~~~~~~~~~~~~~~~~~~~
+
+The frozen RTL and scripts stay as they are and keep rebuilding the base.
+Each ECO is kept as unified diffs against the base in ``eco/``, which make
+applies to a copy of the checkout. A revision's patches go on in the order
+``rtl``, ``model``, ``doc``, ``tb``, then any others by name, and a later
+revision's patches go on top of the earlier ones. ``make eco1-tree`` writes
+the ECO 1 copy to ``build/eco1/src`` and stops at the first hunk that does not
+apply. The behaviour of each revision at the ports and registers is given in
+the Ritzville-PSE interface, section "Revisions".
+
+.. list-table::
+   :header-rows: 1
+
+   * - revision
+     - patches
+     - copy
+     - sign-off configuration
+   * - base
+     -
+     -
+     - ``signoff/pse.toml``
+   * - ECO 1
+     - ``eco/eco1``
+     - ``make eco1-tree``
+     - ``signoff/pse_eco1.toml``
+
+ECO 1 logic
+~~~~~~~~~~~
+
+ECO 1 changes only ``pse_prefix_loop``, at the inputs of its M0 register, so
+both channels take it. Three compares find a prefix under 3 bytes: the short
+slot 0 lead (``c2_lead``), the slot 1 lead (``c2_lead_high``) and, for a long
+value, ``c2_lead`` at its first beat or the running ``prefix_q`` at a later
+beat. The slot 0 and long-value compares select 0 for ``m0_prefix`` and the
+strip count ``m0_strip``, and the slot 1 compare selects 0 for
+``m0_strip_high``. The suffix mask then keeps the value's
+bytes, the crossbar moves them into the heap, and page control and the
+packers take the coded lengths, with no change behind M0.
+
+The long-value compare reads ``prefix_q`` rather than the loop's sum. A running
+prefix under 3 lost its match at the value's first beat and cannot grow, so the
+two give the same result, and the compare stays beside the loop adder instead
+of after it. The long-value loop itself is unchanged. The C2 to M0 path gains a
+compare and a select, for which its 50 ps of slack is kept. ECO 1 adds no
+register.
+
+In the ECO copies, the reference model codes prefixes through
+``MINIMUM_PREFIX`` (3), and its tests run the base's worked cases with a
+minimum of 0 beside worked cases of ECO 1. The ECO 1 testbench takes every base
+run with vectors from the ECO 1 model and adds prefixes of 1, 2 and 3 bytes in
+both slots of short beats and at the first beat of long values, and a page
+whose coded suffix crosses the byte limit.
+
 Verification and sign-off
 -------------------------
 
