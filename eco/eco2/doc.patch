--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -361,10 +361,10 @@
      - bits 3:0 ``PACKER_WIDTH`` (2 as built), bits 7:4 channel count
    * - 0x04
      - ``CAP_STATUS``
-     - RO
+     - RW1C
      - 0
-     -
-     - reserved, reads 0
+     - core_rst_n
+     - bit ``n`` the prefix cap flag of channel ``n`` (see Revisions)
    * - 0x40 + 0x40n
      - ``CTRL``
      - RW
@@ -425,7 +425,7 @@
 bank. A page is open from the edge that takes its first beat to the edge that
 takes its ``tlast``. An ``enable`` of 0 holds ``sn_axis_tready`` low from the
 page boundary, which is the edge that takes ``tlast``. ``CAP_STATUS`` is held
-free for a later status flag.
+free for a later status flag, which ECO 2 adds.
 
 Counters are 32 bits wide and wrap. They count the events sampled from the
 edge at which the logic leaves reset. The table gives the ``core_clk`` cycles
@@ -555,6 +555,9 @@
    * - ECO 1
      - prefixes under 3 bytes coded as 0
      - ``signoff/pse_eco1.toml``
+   * - ECO 2
+     - ECO 1, and a prefix cap flag per channel in ``CAP_STATUS``
+     - ``signoff/pse_eco2.toml``
 
 Short prefixes
 ~~~~~~~~~~~~~~
@@ -588,3 +591,123 @@
      - 0, 0, 0, 3
      - 4, 4, 6, 5
      - ``axisaxlebabbleyhood`` (19 bytes)
+
+Prefix cap flag
+~~~~~~~~~~~~~~~
+
+This applies to ECO 2. ``CAP_STATUS`` holds one sticky flag per channel. Flag
+``n`` is set when channel ``n`` records a value whose prefix is 2,048, which is
+a value that shares 2,048 bytes or more with the value before it in the page.
+A value dropped at a limit does not set it, and a malformed page may or may
+not set it. The flag stays set until software clears it by writing 1 to its
+bit, or until a ``core_clk`` reset.
+
+.. list-table::
+   :header-rows: 1
+
+   * - bits
+     - field
+     - access
+     - reset
+     - cleared by
+     - contents
+   * - 0
+     - ``CAP0``
+     - RW1C
+     - 0
+     - core_rst_n, a write of 1
+     - channel 0 recorded a prefix of 2,048
+   * - 1
+     - ``CAP1``
+     - RW1C
+     - 0
+     - core_rst_n, a write of 1
+     - channel 1 recorded a prefix of 2,048
+   * - 31:2
+     -
+     - RO
+     - 0
+     -
+     - 0
+
+A write to ``CAP_STATUS`` clears the flags whose bits it writes as 1, and only
+when ``s_axil_wstrb[0]`` is 1. Bits written as 0 leave their flags as they are.
+Every write to ``CAP_STATUS`` gets OKAY. The flags live in the ``core_clk``
+domain beside the counters, and a read returns them as they stand after the
+``core_clk`` edge just before the ``cfg_clk`` edge that loads
+``s_axil_rdata``.
+
+The flag timing is counted in ``core_clk`` edges, and every ``cfg_clk`` edge
+falls on one of them.
+
+.. list-table::
+   :header-rows: 1
+
+   * - event
+     - timing
+   * - set
+     - the flag is 1 from the 11th edge after the edge that takes the value's
+       last beat at ``sn_axis``, and later by the cycles in which I0 holds
+       that beat or an earlier one (see Rate). It is set before the page's
+       descriptor is offered.
+   * - clear
+     - the flag is 0 from the first edge after the ``cfg_clk`` edge that raises
+       the write's ``s_axil_bvalid``
+
+Requests that meet on ``CAP_STATUS`` have these outcomes. Edge ``E`` is the
+``cfg_clk`` edge that raises the clearing write's ``s_axil_bvalid``, and the
+clear acts at edge ``E + 1``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - outcome
+   * - set at the edge at which the clear acts (``E + 1``)
+     - the set wins and the flag stays 1
+   * - set at edge ``E`` or earlier
+     - the clear wins. With no hold at I0, the flag of a value whose last
+       beat is taken at edge ``E - 11`` or earlier is cleared, and a value
+       taken at ``E - 10`` or later leaves the flag set.
+   * - read taken no later than the clear
+     - the read returns the flags from before the clear
+   * - read taken in the cycle after the clear's response
+     - the read returns the cleared flags, unless a set acted at ``E + 1`` or
+       later
+   * - two clears back to back, the second sent before the first's response
+     - both act, each on the bits that it writes as 1 and with its own
+       response, the second at least two ``cfg_clk`` cycles after the first. A
+       write of 1 and then of 2 clears both flags.
+   * - clear of a flag that is 0, or a write with ``s_axil_wstrb[0]`` at 0
+     - no change, OKAY
+   * - set or clear while ``core_rst_n`` holds the core logic in reset
+     - the reset wins, and the flags read 0 until a value taken after the
+       reset sets them
+   * - clear sent while ``cfg_rst_n`` holds the register file in reset
+     - not accepted, like every AXI4-Lite transfer during that reset
+
+A reset of each clock domain alone has these effects on the flags.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - ``core_rst_n`` alone
+     - ``cfg_rst_n`` alone
+   * - flags
+     - cleared, and a read during the reset returns 0
+     - unchanged, and still set by values recorded during the reset
+   * - values in flight when the reset starts
+     - lost, so they never set a flag
+     - set the flag as usual
+   * - clear in flight when the reset starts
+     - no visible effect, because the reset clears the flags as well
+     - takes effect if its ``s_axil_bvalid`` was raised before the reset,
+       even when the reset drops the response before ``s_axil_bready``, and
+       is dropped otherwise
+   * - read in the first cycle after the reset ends
+     - returns 0
+     - returns the flags as they were before the reset, plus any set during it
+   * - clear in the first cycle after the reset ends
+     - taken and answered OKAY, no change
+     - taken, and acts one ``core_clk`` edge after its response is raised
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -410,6 +410,9 @@
    * - counters
      - cleared, a read during the reset returns 0
      - running
+   * - prefix cap flags (ECO 2)
+     - cleared, a read during the reset returns 0
+     - running, and set by values recorded during the reset
    * - registers on ``cfg_clk``
      - unchanged
      - reset values
@@ -1093,10 +1096,11 @@
 Each ECO is kept as unified diffs against the base in ``eco/``, which make
 applies to a copy of the checkout. A revision's patches go on in the order
 ``rtl``, ``model``, ``doc``, ``tb``, then any others by name, and a later
-revision's patches go on top of the earlier ones. ``make eco1-tree`` writes
-the ECO 1 copy to ``build/eco1/src`` and stops at the first hunk that does not
-apply. The behaviour of each revision at the ports and registers is given in
-the Ritzville-PSE interface, section "Revisions".
+revision's patches go on top of the earlier ones. ``make eco1-tree`` and
+``make eco2-tree`` write the copies to ``build/eco1/src`` and
+``build/eco2/src`` and stop at the first hunk that does not apply. The
+behaviour of each revision at the ports and registers is given in the
+Ritzville-PSE interface, section "Revisions".
 
 .. list-table::
    :header-rows: 1
@@ -1113,6 +1117,10 @@
      - ``eco/eco1``
      - ``make eco1-tree``
      - ``signoff/pse_eco1.toml``
+   * - ECO 2
+     - ``eco/eco1``, then ``eco/eco2``
+     - ``make eco2-tree``
+     - ``signoff/pse_eco2.toml``
 
 ECO 1 logic
 ~~~~~~~~~~~
@@ -1141,6 +1149,70 @@
 both slots of short beats and at the first beat of long values, and a page
 whose coded suffix crosses the byte limit.
 
+ECO 2 logic
+~~~~~~~~~~~
+
+ECO 2 adds six flops and no clock, clock gate or synchronizer. The set comes
+from the value event that page control sends to the packers. A recorded
+prefix saturates at 2,048, so the top bit of ``value_prefix[0]`` with
+``value_valid[0]`` marks a capped value (slot 1 of a short beat carries at most
+16 bytes). The event reaches the flag 11 cycles after the value's last beat is
+taken at the pins when I0 holds no beat, and several tens of cycles
+before the page's descriptor, which waits for the packers.
+
+.. list-table::
+   :header-rows: 1
+
+   * - flop
+     - module
+     - clock and reset
+     - next value
+   * - ``cap_clear[n]``
+     - ``pse_csr``
+     - ``cfg_clk``, ``cfg_rst_n``
+     - bit ``n`` of the write data when a write to ``CAP_STATUS`` with
+       ``s_axil_wstrb[0]`` is taken, else 0
+   * - ``cap_clear_q`` (per channel)
+     - ``pse_counters``
+     - ``core_clk``, ``core_rst_n``
+     - ``cap_clear[n]``
+   * - ``cap_flag`` (per channel)
+     - ``pse_counters``
+     - ``core_clk``, ``core_rst_n``
+     - set, or the flag while no clear pulse
+
+``cap_clear[n]`` is high for exactly one ``cfg_clk`` cycle per write, which the
+``core_clk`` logic sees for two cycles, and the register file takes a write
+at most every two ``cfg_clk`` cycles, so the strobe is low for at least two
+``core_clk`` cycles between writes. The edge detector turns each strobe into a
+one-cycle pulse (``cap_clear`` and not ``cap_clear_q``), which acts at the
+first ``core_clk`` edge after the edge that raises the write's response. Only
+that one cycle clears, so a cap event in the second cycle of the strobe is
+kept, and a set in the pulse's cycle wins over it. Two clears sent back to
+back give two strobes and two pulses.
+
+Both crossings are ordinary timed paths of one ``core_clk`` period, like the
+limits and counters: ``cap_clear[n]`` into the edge detector, and the flags
+through the read data select into ``s_axil_rdata``. The flags follow
+``core_rst_n`` like the counters. A ``cfg_clk`` reset drops a clear only when
+it drops the write before the write's response is raised. The new flops join
+existing clock leaves and scan chains.
+
+In the ECO 2 copy the reference model keeps the flags in ``RegisterFile``.
+``RegisterFile.cap_event(n)`` sets flag ``n``, a write to ``CAP_STATUS``
+clears the flags written as 1, a core reset clears them and a ``cfg_clk``
+reset keeps them, and each page gives ``capped`` when a recorded prefix is
+2,048. The model is not cycle-accurate, so its flag state holds from the
+page's descriptor on.
+
+The ECO 2 testbench adds a capped value whose set falls at each edge from
+``E - 2`` to ``E + 2`` around a clear (``E`` as in the interface), once with
+the flag already set and once with it clear, two clears sent back to back without waiting for the first response while
+both flags are set, a capped value dropped at a limit, a write with
+``s_axil_wstrb[0]`` at 0, and a reset of each clock domain alone in
+mid-traffic with a flag set, followed by a read and a clear in the first
+cycle after the reset ends.
+
 Verification and sign-off
 -------------------------
 
