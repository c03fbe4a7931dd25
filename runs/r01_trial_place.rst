Run 1: trial placement of the first full RTL
============================================

The first complete RTL of both channels was synthesized and placed on the
designed floorplan at 0.9375 ns (``make place``, eight threads). It set the
outline, measured the cell count against the plan, and showed that the paths
which missed the placement gate all started at the reset and scan enable
pins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (``synth_stat.txt``)
     - 113,420, of which 19,541 flip-flops and 77 clock gates
   * - synthesized area, macros included
     - 38,074 um2
   * - cell area after scan replacement
     - 15,840 um2
   * - outline, from (15,840 + 24,202) / 0.46 at 1.3
     - 260.87 x 339.12 um
   * - placed cells (no fill, decap or tap)
     - 111,409
   * - utilization as placed
     - 46.25%
   * - Vt mix of the placed cells
     - LVT 24.31%, RVT 71.62%, SLVT 4.07%
   * - slow-corner setup, flow SDC
     - WNS -294.4 ps, TNS -2,516 ns
   * - fast-corner setup and hold
     - WNS -51.3 ps, hold WNS -11.2 ps

The flow's own report (``place_report.tcl``) reads the flow SDC, which
leaves ``scan_en`` free, so the worst path was the scan enable tree:

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_channel1.u_back.u_prefix_packer.section_data[121]$_SDFFCE_PN0P_
        420.0  420.0 v input external delay
       ...
       16  106.8  101.4  102.7  920.6 v scan_enable_buffer_1089/Y (BUFx12f_ASAP7_75t_L)
                             -294.4   slack (VIOLATED)

Diagnosis
---------

The placed database was timed again in OpenSTA with placement parasitics and
the same SDC, first with setup from ``scan_en`` taken out, then also from the
two reset pins.

.. list-table::
   :header-rows: 1

   * - paths counted
     - WNS
     - TNS
     - failing endpoints
   * - all
     - -294.4 ps
     - -2,516 ns
     - many thousand
   * - without ``scan_en``
     - -109.7 ps
     - -32.1 ns
     - 780
   * - without ``scan_en``, ``core_rst_n``, ``cfg_rst_n``
     - -29.2 ps
     - -0.09 ns
     - 7

Every remaining failure was the 32-bit value counter of a channel. The
functional logic therefore met the placement gate of -47 ps, and two causes
accounted for the rest.

* ``scan_en`` changes only in shift mode, at 10 ns. Timing its setup at the
  functional period made repair build a fast tree to 19,600 scan enable pins.
* Both reset pins fed every register's reset logic directly. The 420 ps input
  budget left about 480 ps for a tree to 10,000 registers.

Fixes that followed
-------------------

* Each reset pin is captured in one register at the top, which then resets
  its domain, so the tree gets a whole cycle. The logic enters and leaves reset
  one cycle after the pin, which the interface now states.
* The flow SDC drops the setup check from ``scan_en`` and keeps its hold check.
  Sign-off's shift mode times ``scan_en`` for setup and hold.
* The cell count was more than twice the plan's 43,000 to 45,000. Registers
  behind a clock gate repeated their load enable in a multiplexer per bit,
  because ASAP7 has no enable flip-flop. Those enables were removed (about
  12,700 cells in the two backs and 10,200 in the two fronts, by unit
  synthesis), and the next run measures the result.

Not checked in this run: hold after repair, the clock tree, routing, and the
placement picture, which is taken from the next run.
