Ritzville-PSE integration notes
===============================

Ritzville-PSE is a hardened, flat block with two Parquet DELTA_BYTE_ARRAY
encoder channels. It abuts the column shredder on its west edge and the page
assembler on its east edge, and takes its register accesses from an
AXI4-Lite manager on ``cfg_clk``. Its ports and registers are specified in
the Ritzville-PSE interface, and its design in the Ritzville-PSE
specification. These notes give what the chip must provide around the block
and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - shift mode
   * - ``core_clk``
     - 1.0667 GHz (0.9375 ns)
     - 10 ns from the tester
   * - ``cfg_clk``
     - 533 MHz (1.875 ns), divided from the root of ``core_clk``
     - 10 ns from the tester

The two clocks are synchronous, and the block crosses between them on timed
paths without synchronizers. This holds only under two conditions at the
block's pins:

* each rising edge of ``cfg_clk`` falls on a rising edge of ``core_clk``
  (on every other one), and
* the two pins differ by at most 20 ps at each such edge, in either
  direction.

The 20 ps are a chip requirement, and the block's SDC adds them to the setup
and hold uncertainty of paths between the two clocks. Which of the two
``core_clk`` phases ``cfg_clk`` takes does not matter, as long as it does not
change while the block runs. The SDC takes both clocks with a 50% duty cycle.

The AXI4-Lite port is on ``cfg_clk``, so the manager that drives it must be
clocked by the same ``cfg_clk`` or by a clock of the same phase at the
block's boundary, and its budget below counts from that clock.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to
``core_clk`` and ``cfg_clk``. The block has no reset synchronizer, so each
reset must be asserted and released synchronously to its clock, and is
timed like a data input of that clock. Each pin is captured by a register, so
the logic enters reset one cycle after the first rising edge that samples the
pin low and leaves it one cycle after the first edge that samples it high. A
reset must be held low for at least one edge with its clock running.
The two may be asserted together or alone. What a reset of one domain alone
does is described in the Ritzville-PSE specification, section "Clocks and
resets", and which reset clears each register in the Ritzville-PSE
interface, section "Registers".

Scan
----

The block has 16 scan chains from ``scan_in`` to ``scan_out``, one of which
holds the ``cfg_clk`` registers. In the functional mode ``scan_en`` must be
held at 0. In the shift mode it is 1 and both clocks come from the tester.

Port timing
-----------

The budgets are the time that the chip uses outside the block, counted from
the mean clock arrival at the block's port registers, which is what the
Liberty views carry. The clock reaches each of those registers within 5% of
the period of that mean. Each port is
driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in the block's
analysis.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, outside the block
     - output, outside the block
   * - ``s0_axis``, ``s1_axis``, ``m0_axis``, ``m1_axis``, ``m0_desc``,
       ``m1_desc``
     - ``core_clk``
     - 0 to 420 ps
     - 0 to 470 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 0 to 420 ps
     -
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 0 to 420 ps
     -
   * - ``s_axil``
     - ``cfg_clk``
     - 0 to 1,030 ps
     - 0 to 1,030 ps
   * - ``scan_en``, ``scan_in``, ``scan_out`` (shift mode)
     - either clock
     - 0 to 2.5 ns
     - 0 to 2.5 ns

The ready inputs of the output interfaces (``mn_axis_tready``,
``mn_desc_ready``, ``s_axil_bready``, ``s_axil_rready``) act on the block's
output registers in the cycle in which they are sampled, as AXI requires.
They have the same input budget as the other inputs.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - interfaces
   * - west
     - M4, M6
     - ``s0_axis`` in the north half, ``s1_axis`` in the south half
   * - east
     - M4, M6
     - ``m0_axis`` with ``m0_desc`` beside it in the north half, then
       ``m1_axis`` with ``m1_desc`` in the south half
   * - north
     - M5
     - ``s_axil``, ``core_clk``, ``cfg_clk``, resets and scan, west of about
       x = 70 um

Channel 0 is north of channel 1 on both edges, and channel 1's pins mirror
channel 0's about the horizontal centre line. Inputs are captured and
outputs driven by registers next to their pins. The exact pin positions
are in the LEF view, and the pin order in the pin table (``pse_pins.csv``).

Chip routing over the block
---------------------------

The block routes signals on M2 to M7. Every third track of its M7 track grid
(64 nm pitch) is left free over the whole block for chip buses, and the LEF
view shows those tracks clear of obstructions. The chip must place the block
so that the chip's M7 track grid coincides with the block's, and must route
only minimum-width (32 nm) wires on the reserved tracks, because the block's
wires on the neighbouring tracks keep only the minimum spacing. No chip
signal may cross the block on any other layer.

Power
-----

M8 and M9 carry power only. The block's ``VDD`` and ``VSS`` pins are its M8
and M9 straps, and the chip grid connects to them on M9.

The specification limits the static IR drop to 3% of the supply on each rail,
measured from these pins with the macros at 6, 5 and 2 mW each (92 mW for the
20 macros) and the standard cells at the workload's activity. The block takes
the whole 3% as the specification's limit. The drop of the chip grid down to
the block's pins adds to it, so chip integration must share the chip's total
budget between its grid and the blocks.

Hand-off views
--------------

``make views`` builds the hand-off views of one revision from its final
routed database into ``build/views/REVISION``. ``REVISION`` is ``base`` (the
default), ``eco1`` (ECO 1) or ``eco2`` (ECO 1 plus 2), and the database is
``6_final.odb`` of the flow variant of the same name (``VIEWS_DATABASE``
names another database). The targets stop when the database is missing
rather than start the flow, which takes hours and includes a detailed route.
Every revision gets the same files in the same outline and with the same
pins. Each view kind, corner and mode has its own target, and each that runs
the tool runs in a session of its own, because a session with several corners loaded gives the fast model the slow
clock-to-output, which would hide hold at the top.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``pse.gds``
     - the block's layout
     - ``views-gds``, a copy of the flow's ``6_final.gds``
   * - ``pse.lef``
     - abstract with pins, supply pins and obstructions over the whole die,
       with the 1,315 reserved M7 tracks left open
     - ``views-abstract``, ``write_abstract_lef`` with its M7 cover cut
       into strips between the reserved tracks
   * - ``pse.v``
     - the final gate-level Verilog, scan included, without fill, decap and
       tap cells
     - ``views-netlist``, ``write_verilog``
   * - ``pse_pins.csv``
     - every signal pin once, with its direction, edge, order along the edge
       from its west or south end, layer and centre (x and y in um)
     - ``views-pins``, ``flow/scripts/pin_order.py`` on the database, which
       fails on a pin that is not placed or not on exactly one die edge
   * - ``pse_slow.spef``, ``pse_typical.spef``, ``pse_fast.spef``
     - the extracted parasitics of the final layout
     - ``views-parasitics``, the flow's own extraction (``6_final.spef``)
       when it is newer than the database, otherwise ``extract_parasitics``
       with the platform's rules
   * - ``pse_slow.lib``, ``pse_typical.lib``, ``pse_fast.lib``
     - timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
       in the functional mode
     - ``views-slow``, ``views-typical``, ``views-fast``,
       ``write_timing_model`` on that corner's SPEF, with that corner's cell
       libraries alone and the macros' Liberty
   * - ``pse_func.sdc``, ``pse_shift.sdc``
     - the functional and shift constraints as signed off
     - ``views-sdc-func``, ``views-sdc-shift``, the mode's constraints read
       on the database with its parasitics at all three corners and written
       out by ``write_sdc``

The platform's extraction rules hold a single process corner, so the three
SPEF files are the same extraction, and the corners differ only in their cell
libraries. The SRAM macros have a typical Liberty view only, which every
corner uses.

Integration gets the constraints as the block was signed off with them,
including the ``BUFx2_ASAP7_75t_R`` driving cell on every input, so that an
analysis of ``pse.v`` with a SPEF and one of these files repeats the block's
own. A chip-level analysis that times the real drivers drops the driving
cells together with the port delays. The files are written flat: each port
delay names as its reference pin the register whose clock arrival is nearest
the mean at all three corners, and the clocks are propagated, so they need
neither the sign-off command's procedures nor any variable of the flow.

The timing models are written from a copy of the functional constraints
without the driving cells, because ``write_timing_model`` would add the
clock port's driver to every arc, while the top times its own drivers. That
copy is kept beside the session logs (``logs/timing_slow.sdc`` and so on)
and is not a view. The models carry the constraints' derates (5% on cells
and nets, 10% on the SRAMs), so the chip must not derate the block again.
Their supply pins appear as plain inputs, and their area is the cell area,
not the footprint. No shift-mode model is built, and the shift mode is timed
with ``pse_shift.sdc``.

ECO 1 awaits approval on the customer's data, so both the base and the ECO
revisions are delivered. All revisions have the same ports. ECO 2 adds the
per-channel cap flags in ``CAP_STATUS``, which reads 0 in the other two.

Revisions
---------

Three revisions are delivered, each signed off (SIGNOFF PASS) in the same
outline with the same ports and pins. Their views were built by ``make
views`` from the final databases of run r22 (one ``make signoff`` from a
clean checkout of commit 336d11f, which passed as a whole), five to six
minutes each, and the three pin tables are identical. The timing models'
areas are 38,171.6, 38,177.2 and 38,185.5 um2. In ``pse_shift.sdc``
``scan_en`` is free and timed against ``core_clk`` with the shift mode's
0 to 2.5 ns, while ``pse_func.sdc`` holds it at 0.

.. list-table::
   :header-rows: 1

   * - revision
     - ``REVISION``
     - contents
     - cells changed from the base
   * - base
     - ``base``
     - the frozen RTL
     -
   * - ECO 1
     - ``eco1``
     - prefixes under 3 bytes coded as 0, their bytes left in the suffix
     - 0.14%
   * - ECO 1 plus 2
     - ``eco2``
     - ECO 1 and the per-channel prefix cap flag in ``CAP_STATUS``
     - 0.14% and 0.11% over ECO 1

The chip chooses between the base and ECO 1 by the customer's approval of
ECO 1. Both have the same pins and timing budgets and differ only in the
encoded stream of short prefixes, so the choice needs no change outside the
block. ECO 2 is built on ECO 1 and is delivered only with it.

Every revision's static drop is 1.41% on VDD and 1.16% on VSS in sign-off,
under half of the block's 3%. Setup at SS is +16.4 ps in all three, and
hold +1.4 to +1.6 ps at FF.

That hold margin at FF is small. It holds for the block timed alone with its
own constraints and extracted parasitics, one corner at a time. A chip-level
analysis that times the block flat, with the chip's own clock arrival at
``core_clk`` and ``cfg_clk`` and the chip's wires on the port nets, can read
hold inside the block a few picoseconds worse than that. No such flat
analysis has been run on this block. Integration should time the block flat
at FF once the chip's clock is built, and keep the skew between the block's
two clock pins within the 20 ps stated above.

Speed grade for DDR5-8800
-------------------------

A second speed grade, pse_8800, runs ``core_clk`` at 909.09 ps (1.1 GHz)
and ``cfg_clk`` at 1,818.18 ps, divided from the same root with the same
phase rule and pin-to-pin skew as above. Its function, registers, outline,
pins, pin order and macros are release 1.0's, and the chip keeps the
outside delays that these notes give (420, 470 and 1,030 ps), so the
neighbours' budgets do not change and the block's own share shrinks by
28.4 ps, or 56.8 ps on the AXI4-Lite port. Its static drop is figured with
the macro power scaled by the clock (6.2, 5.2 and 2.1 mW), 1.48% in its
first routed base and 1.46% on VDD in run r18, against the same 3%.

The grade's three revisions are signed off: the base and ECO 1 in run r19,
ECO 1 plus 2 in run r20 on run r19's ECO 1. The base meets setup at
+27.4 ps at SS and hold at +3.8 ps at FF (ECO 1 +3.3 ps, ECO 1 plus 2
+0.4 ps on a ``core_clk`` to ``cfg_clk`` register read path), with a clock
latency of 0.387 ns (ECO 1 plus 2 0.390 ns) and register skew of 0.080 ns at
SS and a static drop of 1.46% on VDD. Its
flow repairs hold at the SRAM inputs with 20 ps more than sign-off asks, by
its own constraints, which integration does not receive; the views carry
the functional and shift constraints only. The views of the three
revisions come from ``make views GRADE=8800 REVISION=base`` (or ``eco1``,
``eco2``) into ``build/views/pse_8800``, with the grade's functional
constraints, one session a corner. The hold margin at FF is as small as
release 1.0's (+1.4 ps), and smaller in ECO 1 plus 2 (+0.4 ps), so the same
advice on a flat analysis at the chip's clock holds, with that path first.

A figure in these notes is a limit unless a run
or database is named with it.
