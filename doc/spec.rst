Ritzville-PSE specification
===========================

Ritzville-PSE encodes pages of byte-array values into the Parquet
DELTA_BYTE_ARRAY encoding (Apache Parquet format specification, Encodings,
section "Delta Strings"). For each value it finds the prefix that the value
shares with the value before it, keeps the remaining suffix bytes in a heap,
and delta-packs the prefix lengths and the suffix lengths. The block is one of
eight in a data-analytics accelerator. The column shredder abuts it on the
west and the page assembler on the east. It runs on the accelerator's memory
fabric clock, ``core_clk``, at 1.0667 GHz, which is one eighth of the
DDR5-8533 transfer rate.

The block has two identical, independent channels. Each channel takes values
on a 256-bit AXI4-Stream at one beat a cycle, either 32 bytes of a long value
or two short values, and returns each encoded page on a 256-bit AXI4-Stream
together with a 64-bit size descriptor. One AXI4-Lite port on
``cfg_clk`` holds the limits, enables and counters of both channels. The
ports, the ingress beat format, the encoded byte stream, the descriptor, the
register map and the outcome of requests that meet are specified in the
Ritzville-PSE interface.

Both length sections are DELTA_BINARY_PACKED (Encodings, section "Delta
Encoding") with blocks of 128 values in four miniblocks of 32. A block holds
its minimum delta as a zigzag ULEB128 number, one width byte per miniblock and
the miniblocks bit-packed at those widths. Prefixes restart at each page, so
the first value of a page has a prefix of 0, and they saturate at 2,048.

The block is hardened as one flat level (level ``pse``, top module ``pse``).
The RTL keeps the hierarchy ``pse``, ``pse_csr`` and two instances of
``pse_channel``, and synthesis may flatten it. Both channels share one clock
tree, one power grid and one sign-off run, and each ECO touches one database.

Block diagram
-------------

The figure shows channel 0. Channel 1 is the same, and the register file on
``cfg_clk`` serves both.

::

   s0_axis
      |
   I0      ingress
      |
   C0, C1  prefix compare <----- window W0, W1 and head register
      |
   C2      prefix loop
      |
   M0      suffix mask ---------------+
      |                               | value lengths
   X0, X1  crossbar                   v
      |                         P     packers (2) <----> block buffers
   H0      heap writer                |
      |                               v
   heap, banks A, B             length page, banks A, B
      |                               |
      +-----------> R  readout <------+
                         |
                         +----> m0_axis, m0_desc

   s_axil --> register file (cfg_clk) --> limits and enable to both channels
                                      <-- counters of both channels

Channel pipeline
----------------

The pipeline after I0 does not stall. A beat that leaves I0 reaches the heap
writer and the packers with bubbles at most, and ingress back-pressure is
applied only at I0.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - I0
     - ingress
     - port register, two-entry skid buffer, beat decode, window read address
       for the next beat of a long value
   * - C0, C1
     - prefix compare
     - byte equality of slot 1 with slot 0, of slot 0 or a long value's first
       beat with the head register, and of a later long beat with the window
       word of the same index, with leading-equal counts
   * - C2
     - prefix loop
     - running match and prefix count of a long value, final prefix of the
       short slots, 0 for the first value of a page
   * - M0
     - suffix mask
     - mask of suffix bytes from the prefix and the lengths, prefix sums that
       give each byte's rank and the beat's byte count
   * - X0, X1
     - crossbar
     - 32-by-32 byte compaction by rank, which moves the suffix bytes of a
       beat to lanes 0 and up
   * - H0
     - heap writer
     - offset loop, rotation by the registered offset, merge into the staging
       word, write of whole 256-bit words into the page's heap bank
   * - P
     - packers
     - one for prefix lengths and one for suffix lengths, pass one into the
       block buffer and pass two into the length page
   * - R
     - readout
     - descriptor, section headers, length sections and heap, joined into
       32-byte beats by a rotate-and-merge aligner in front of the output
       register

Page control sits beside the pipeline. It decides which values are recorded,
owns the bank state, and sends each recorded value's prefix and suffix length
to the packers at the value's last beat, followed by the page close. The I0
port register captures the limits with every beat, and page control keeps
the copy of a page's first beat for the whole page. The ``enable`` bit acts
only on the registered ``sn_axis_tready`` in I0.

Two loops must finish in one cycle because they carry state from one beat to
the next at full rate, so added stages cannot split them. Both hold only what
one cycle requires, and stages may be added anywhere else to meet timing.

* The long-value loop in C2 adds the beat's leading-equal count to the prefix
  while the value still matches, saturating at 2,048, and clears the match
  flag at the first beat that is not equal throughout. The equality flags and
  leading-equal counts come from C1 registers.
* The heap offset loop in H0 holds the 5-bit add of the beat's byte count to
  the write offset, the wrap at 32, the word-complete flag and the merge
  select. Ranks, count and compaction are computed in earlier stages, and the
  rotator reads the registered offset, so the offset decode that fans out
  across the crossbar is outside the loop.

Each packer's pass one takes up to ``PACKER_WIDTH`` values a cycle. It forms
16-bit deltas from a page's second value onward, because the first value goes
into the section header, and writes them four to a block buffer word. Delta
``d`` goes to word ``(d / 4) mod 128``, lane ``d mod 4``, so no word
straddles a miniblock. Pass one also keeps, for each block, the minimum delta,
each miniblock's maximum, the delta count, the bank and a last-block flag.
Pass two takes the oldest complete block, which is a full block or a page's
last, reads one word a cycle, subtracts the minimum, and bit-packs the deltas
at their miniblock's width after the block's minimum and width bytes. At four
deltas a cycle it runs at least twice the pass-one rate. The two packers share
one length page per bank through a holding register each.

Memories
--------

Each channel has ten macros, twenty in all. Each is behind a wrapper in the
RTL (``pse_ram_64x256``, ``pse_ram_256x128``, ``pse_regfile_128x64``) with a
separate behavioural model, because the kit's models are missing or have
other ports. Each read data bus is registered next to its macro, behind at
most the bank-select mux. Writes store whole words, since the macros have no
write mask.

.. list-table::
   :header-rows: 1

   * - role, per channel
     - macro
     - count
     - use
   * - previous-value window
     - fakeram7_64x256
     - 2
     - ping-pong, one written and one read during a long value
   * - heap pages
     - fakeram_256x128
     - 4
     - banks A and B, two macros side by side per bank (bytes 0 to 15 and
       16 to 31 of a word)
   * - length pages
     - fakeram_256x128
     - 2
     - banks A and B, prefix section in words 0 to 127 and suffix section in
       words 128 to 255
   * - block buffers
     - fakeregfile_128x64
     - 2
     - one per packer, 1R1W, ring of four blocks

The window holds the first 64 words (2,048 bytes) of the previous long value,
which matches the prefix cap, so a beat past word 63 needs no comparison. The
current long value is written into one macro while the previous one is read
from the other, and the two swap at the end of each long value. The read for
beat ``k + 1`` is issued while beat ``k`` is in I0. The head register holds
the first 32 bytes of the previous value and its length. Each comparison is
clipped to the shorter of the two values, so a window word left from an older
value cannot match.

A heap bank holds 256 words of 32 bytes, which is 8,192 bytes and sets the
largest byte limit. A length region holds 128 words of 16 bytes, 2,048 bytes.
The prefix section is largest when all miniblocks need 13 bits, the width of
a prefix delta range of -2,048 to 2,048. That gives eight blocks of 214 bytes
(two for the minimum, four width bytes and 208 of miniblocks) and a 6-byte
header, 1,718 bytes for 1,024 values. The suffix section cannot reach that,
because a wide miniblock needs long values and a page holds at most 8,192
suffix bytes. Both fit their regions, and 1,024 sets the largest value limit.

The block buffer holds four blocks of 128 deltas at 16 bits, which is the
whole 128 by 64 macro. With four blocks in the ring, pass one does not wait
for pass two at any block phase of a page end. The packers hold ingress at I0
while either ring has fewer than 64 free delta slots, which covers all values
that the front stages can still deliver.

Pages and rate
--------------

A page's heap, length page and packer blocks stay in one bank, A or B, until
the page's readout ends. A bank becomes busy when a page takes it and free
when its readout ends. Pages take the banks in turn from core reset, and a
page takes a bank only when one is free. I0 therefore issues into one bank
while the other is flushed and read out, and waits only when both banks hold
closed pages that are not yet read out.

The heap write-data bus of a macro slice is common to both banks. A page's
last, partly filled heap word is written in the cycle after ``tlast``. A beat
of fewer than 32 suffix bytes cannot complete a heap word of the new page in
its first cycle, so it issues with the flush. I0 cannot yet know the
closing page's offset, so it holds back the first beat of the next page for
one cycle whenever that beat holds 32 bytes (a long beat of 32 bytes, or two
values of 16 bytes). This costs at most one cycle per page, so a page of
``T`` beats runs at ``T / (T + 1)`` of the beat rate, and pages of 99 beats or
more keep 990 beats per 1,000 cycles.

A page's readout starts when the page is closed and both packers have packed
its last block. The writer and the reader therefore do not use one heap bank
in the same cycle. Three times decide whether ingress keeps its rate:

* ``T``, the page's ingress beats,
* ``F``, the flush, in cycles from ``tlast`` until pass two of the last block
  ends,
* ``R``, the readout, in cycles from its start until the last stream beat.

A bank is held for ``T + F + R`` cycles, and the two banks alternate, so
ingress runs at full rate when ``F + R <= T``. Otherwise a page takes about
``(T + F + R) / 2`` cycles and the rate falls to ``2T / (T + F + R)``.

Pass two of a full last block reads 32 words at one a cycle. With the stages
behind pass two, the packers finish a full last block 47 cycles after the
page closes at their input, and 56 to 57 cycles when the page ends one delta
past a full block (unit simulation of the packers). The front adds 9 cycles
from I0 to the page close, so ``F`` is at most about 66 cycles. The readout reads the heap at 32 bytes a cycle and the length page at
16, so ``R`` is about ``L / 16 + H / 32`` cycles, where ``L`` is the bytes of
both length sections, headers included, and ``H`` the heap bytes, plus a few
cycles for the descriptor and the section changes.

The sustained workload is sorted keys with common prefixes. The table works
two such pages with all outputs ready. The key lengths and common prefixes
are an example, and the section sizes come from the packing rules above.

.. list-table::
   :header-rows: 1

   * - quantity
     - short keys
     - long keys
   * - values in the page
     - 1,024 keys of 16 bytes
     - 240 keys of 96 bytes
   * - common prefix
     - 10 to 15 bytes, 12.5 on average
     - 56 to 72 bytes, 64 on average
   * - ``T``
     - 512 beats (two keys a beat)
     - 720 beats (three a key)
   * - heap bytes ``H``
     - about 3,600
     - about 7,740
   * - length bytes ``L``
     - about 1,130
     - about 400
   * - ``R``
     - about 113 + 71 + 4 = 188 cycles
     - about 242 + 26 + 4 = 272 cycles
   * - ``F``
     - 66 cycles or fewer
     - 66 cycles or fewer
   * - ``F + R`` against ``T``
     - 254 against 512
     - 338 against 720
   * - rate with the flush slot
     - 998 beats per 1,000 cycles, 1,996 values
     - 999 beats per 1,000 cycles

Incompressible data does not meet the rule and is limited by the readout. A
page of 512 short values with no common prefix fills the heap in 256 beats and
takes about 264 cycles to read out, so it runs at about ``512 / (256 + 66 +
264)``, or 87% of the beat rate.

Register file
-------------

The register file (``pse_csr``) is on ``cfg_clk`` and serves both channels.
Its AXI4-Lite ready outputs come from registers with a two-entry skid buffer
behind each. A read taken no later than a write is answered no later than the
write. Other responses are returned in the order that the read and write
channels complete, which the AXI4-Lite rules leave free.

The file performs at most one write every two ``cfg_clk`` cycles. A write's
strobe is high for one ``cfg_clk`` cycle, which the ``core_clk`` logic sees as
two cycles, and is then low for at least two ``core_clk`` cycles. Core logic
that counts writes therefore takes them through an edge detector and sees
each write as a separate strobe. Writes honour ``s_axil_wstrb`` byte by byte,
and each limit then saturates on the whole 32-bit value at the size of its
page memory, so no value written can make a page overrun its memory.

The limits and ``enable`` go to both channels as plain timed wires. A page
takes the limits present at the edge that takes its first beat, and keeps
them for the whole page, also while its first beats wait at I0 for a bank. A
page is open from the edge that takes its first beat to the edge that takes
its ``tlast``. An ``enable`` of 0 holds ``sn_axis_tready`` low from the page
boundary, which is the edge that takes ``tlast``. A read of a counter captures
all 32 bits on one ``cfg_clk`` edge through ordinary timed paths from the
``core_clk`` counters. A single-cycle ``core_clk`` event that software must
see is kept in the ``core_clk`` domain as a counter or a sticky bit, because
``cfg_clk`` samples only every other ``core_clk`` edge.

Special cases
-------------

Short slot left empty
~~~~~~~~~~~~~~~~~~~~~

A short beat with ``slot1_valid`` at 0 carries one value in slot 0. The empty
slot adds no length, no heap byte and no count, and slot 0 becomes the
previous value for the next beat's comparison. This is how an odd number of
short values is sent, before a long value or at ``tlast``. A value of 0 bytes
is a recorded empty string with prefix and suffix 0.

Limits and overflow
~~~~~~~~~~~~~~~~~~~

A page records values while it keeps within the value limit and the byte
limit that it takes with its first beat. The first value that would exceed
either limit is dropped whole, with all later values of the page, and the
page is marked as overflowed. The value-limit drop is known at the value's
first beat, and the byte-limit drop at its last beat, when the committed heap
bytes plus the suffix length exceed the limit. The page is still taken at
full rate up to its ``tlast``.

Dropped values produce no value event, so the packers, the header counts and
the descriptor cover only recorded values. The heap writer may already have
written bytes of the dropped value past the committed end. Those bytes are
not read, because the readout sends only as many heap bytes as the recorded
suffix lengths add up to, and the writer stops at word 255 rather than wrap. A
page can record no value at all (a first value of more than 8,192 bytes, or a
value limit of 0). Its stream then holds the two section headers with a count
of 0 and a first value of 0, and no heap byte.

Prefix cap
~~~~~~~~~~

A value that shares more than 2,048 bytes with the previous one gets a prefix
of 2,048, and its remaining bytes go into the suffix. The running prefix
saturates in the loop, and beats past word 63 of the window compare nothing.

Disabled channel
~~~~~~~~~~~~~~~~

A channel whose ``enable`` is 0 finishes its open page, then holds
``sn_axis_tready`` low from the page boundary. After ``enable`` goes to 0, the
rest of the open page is taken at most every other cycle. Because the ready
logic sees each beat one cycle after it is taken, it raises the registered
ready only after a cycle with the ready low. This keeps a beat past ``tlast``
from being taken. The readout goes on until the closed pages have been sent.

Malformed beats
~~~~~~~~~~~~~~~

A page whose beats break the rules of the ingress format is undefined, but
the channel closes it at its ``tlast`` and starts the next page from a clean
page state, with the prefix comparison restarted. A malformed page therefore
disturbs no later page.

Clocks and resets
-----------------

``core_clk`` runs at 1.0667 GHz (0.9375 ns). ``cfg_clk`` runs at 533 MHz
(1.875 ns) and is divided outside the block from the same root, with its
rising edge on every other ``core_clk`` rising edge. Each clock has a separate
pin. The two are synchronous, so paths between them are ordinary timed
paths and the design has no synchronizer. At the block's pins the two clocks
may differ by at most 20 ps. That is a requirement on chip integration, and
the 20 ps are added to the setup and hold uncertainty of all paths between
``core_clk`` and ``cfg_clk``.

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their
clocks. All resets in the design are synchronous, because the ASAP7 scan flops
have no asynchronous reset. Each reset pin is captured by one register at the top,
as every input is, and that register resets the domain. A reset therefore
acts one cycle after the first rising edge that samples the pin low, and the
logic leaves reset one cycle after the first edge that samples it high. The
captured reset has a whole cycle to reach the 10,000 registers of its domain,
where the raw pin would leave only what the 420 ps input budget allows. Which reset clears each register is given in the Ritzville-PSE
interface, section "Registers". A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - state
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
   * - channel pipelines, pages in flight, banks
     - cleared, pages in flight are lost
     - running
   * - packer rings, window select, descriptor sequence
     - cleared
     - running
   * - counters
     - cleared, a read during the reset returns 0
     - running
   * - registers on ``cfg_clk``
     - unchanged
     - reset values
   * - AXI4-Lite transactions in flight
     - completed
     - dropped
   * - ports held off during the reset
     - ingress ``tready``, stream ``tvalid``, descriptor ``valid``
     - the AXI4-Lite ready and valid outputs
   * - configuration seen by the channels
     - taken again by the first page after the reset
     - reset values, which the channels take as they take a write

Macro contents are not cleared. The state that says which words are valid is
cleared, so no macro word is read after a reset before it has been written.
The first cycle after a reset ends accepts a transfer.

Clock gating and scan
---------------------

The 256-bit pipeline registers, the heap staging register, the packers' wide
state and the register file are clocked through ``pse_clock_gate``, a wrapper
of ``ICGx1_ASAP7_75t_R``. There is one gate per group of registers that share
a load enable. Each gate's enable is the load enable or the domain's reset,
so that a synchronous reset reaches gated control registers while no load is
pending. A gated register takes its next value at every edge that its gate
passes, with no enable of its own, because ASAP7 has no enable flip-flop and
a repeated enable would cost a multiplexer for every bit. The function
therefore depends on the gates, and a gate-level simulation needs the ICG
cell's real model. Control flops whose enable no gate shares keep that enable
in their data logic. Control registers have a synchronous reset and wide data registers
have none.

Full scan uses 16 chains: 15 on ``core_clk`` and one for the ``cfg_clk``
registers. No chain crosses a clock domain, so no lockup latch is needed, and
no chain ends on a synchronizer because there is none. The chains are
stitched after global placement, each domain cut near the centre line so that
no chain runs from one channel to the other, and in 2.16 um bands inside each
part. Once the clock tree is built, they are stitched again along the tree,
depth first, so that consecutive flops share a clock leaf wherever they can
and a link between the gated and the ungated trees is rare. Each chain then
ends on the flop of its domain nearest its scan output buffer, because the cut
points of one walk can lie anywhere in the die while the scan ports sit
together, and the path from the last flop to ``scan_out`` is timed at the
functional period. The long hop that this leaves runs between two flops of the
chain, where the whole period is available. A link between
two leaves that share only the port-side buffers needs about two hold buffers
at the fast corner, one within a leaf none. With about 19,600 flops
(first synthesis), a ``core_clk`` chain holds about 1,300. Each clock gate's test
enable is ``scan_en``, so all gated clocks run during shift. In the ``shift``
mode both clocks run at 10 ns from the tester and ``scan_en`` is 1. In the
``func`` mode ``scan_en`` is held at 0.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The macro area follows from the LEF sizes of the kit's macros.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 4
     - 6,224.4
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 12
     - 16,853.8
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
     - 4
     - 1,123.6
   * - all macros
     -
     -
     - 20
     - 24,201.7

The outline is fixed at RTL freeze. Its core area is the scan-inserted
netlist's cell area plus the macro area, divided by 0.46, and its height is
1.3 times its width. The routed utilization is higher by the clock tree,
repair buffers and taps, and is reported beside it.

The plan's estimate took 8,000 um2 of standard cells, for a core of about
70,000 um2. The scan-inserted netlist of the frozen RTL has 88,804 cells and
13,368.6 um2 of cells, so the core is (13,368.6 + 24,201.7) / 0.46 =
81,675 um2. With a 1.08 um ring between die and core, the die is 252.56 um
wide and 328.32 um tall, and the core 250.40 um by 326.16 um (``make outline``
derives it from the floorplan database, ``2_1_floorplan.odb``).

.. list-table::
   :header-rows: 1

   * - outline figure
     - value
   * - scan-inserted netlist, cells and cell area
     - 88,804 cells, 13,368.6 um2
   * - macro area
     - 24,201.7 um2
   * - core area at 46%
     - 81,674.7 um2
   * - die
     - 252.56 um x 328.32 um (aspect 1.300)
   * - core
     - 250.40 um x 326.16 um, 1.08 um from the die edge

The outline was fixed at RTL freeze and is not changed by later runs.

Macro placement
~~~~~~~~~~~~~~~

Channel 0 takes the north half and channel 1 the south half, mirrored about
the horizontal centre line. Within a channel the data flows west to east:
ingress and prefix compare at the west edge, crossbar and heap writer in the
middle, packers and readout toward the east edge.

The macros form slices of two, with their pin edges facing each other across
a gap of about 20 um that holds the slice's write-data fan-out and read mux.
The slices are the window (W0, W1), heap low (A low, B low), heap high
(A high, B high) and length (A, B). A 256x128 slice is 53.4 um wide and 84 um
tall, and a window slice 86.5 um wide and 46.8 um tall.

* The heap and length slices stand in a row, 160.3 um long, along the
  channel's outer die edge (north for channel 0, south for channel 1) and
  against the east edge, under the crossbar and readout zones.
* The window slices of the two channels stand back to back on the centre line
  at the west, next to the prefix compare.
* The block buffers stand beside their packers.

Each half is about 151 um tall. Macros are flush with each other or at
least 14 um apart, because a shorter stretch of rows between them gets no
taps. Flush macros still stand one M4 pitch (48 nm) apart, corners included,
so that a pin-access via at the corner of one macro keeps the M4 spacing to
the obstruction of the next. Where the macro row and the window slice overlap in x, about 20 um of
rows remain between them. No macro's pin edge faces another macro's back or the
die edge. Macros are placed R0, MY, MX or R180, all of which keep the pins on
a vertical edge reached on M4, so channel 1 is a true mirror of channel 0.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - interfaces
     - pins
     - stretch and spacing
   * - west
     - M4, M6
     - ``s0_axis`` in the north half, ``s1_axis`` in the south half
     - 279 per channel
     - 104 um or more per channel (the half less a window slice), about
       0.37 um a pin
   * - east
     - M4, M6
     - ``m0_axis`` and ``m0_desc`` in the north half, ``m1_axis`` and
       ``m1_desc`` in the south half
     - 357 per channel
     - about 67 um per channel between the length slice and the centre line,
       about 0.19 um a pin
   * - north
     - M5
     - ``s_axil``, clocks, resets, scan
     - 135
     - x under about 70 um, about 0.52 um a pin

Each channel's pins stay within its half, in the same channel order on both
edges, with each descriptor's pins beside its channel's stream. The north
group is placed west of channel 0's macro row because that row covers the
middle of the north edge. The register file sits below those pins, over
channel 0's ingress zone. Inputs are captured and outputs driven by registers
next to their pins.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry power only. Every third M7
track of the die's track grid is kept free over the whole die for chip buses,
by routing obstructions that the flow adds. The M7 power wires take the other
two tracks of their group, so they decide which of the three phases of the
grid stays free, and the flow reports that phase. The reservation removes a
third of the M7 capacity and pushes long block nets down to M5 and M6.

Two reserved tracks are 192 nm apart. A wire wider than the 32 nm minimum
needs 72 nm to a bus wire on a reserved track, so only minimum-width wires fit
on the two free tracks between reserved ones. This applies to the power grid
too.

Power grid
~~~~~~~~~~

The grid has these layers:

* M1 and M2 follow-pins on the rows,
* M5 straps (0.12 um) and M6 straps (0.288 um) at 5.4 um over the core,
* M5 straps of a macro grid over each macro, whose supply pins run across it
  on M4, at least four pairs across the macro's width (2.09 um pitch over a
  block buffer, 2.7 um over the SRAMs),
* minimum-width M7 pairs on two neighbouring free tracks every 42 tracks
  (2.69 um), which carry the current from M6 to M8,
* M8 and M9 straps (1.6 um) at 10.8 um, which are the block's supply pins.

Between two M8 straps the current spreads over M5 and the thin M7 pairs only,
so the M8 pitch and the M7 density set most of the drop, and the narrow block
buffers, fed only where M5 crosses their M4 pins, set the rest. On run r06's
placement, with the flow's drop solver and estimated activity, the first grid
(M7 pairs every 84 tracks, M8 and M9 at 21.6 um, no macro straps) gave
25.1 mV on VDD at the slow corner's 0.63 V. The macro straps with M8 and M9 at
10.8 um gave 14.0 mV, the macro straps with M7 pairs every 42 tracks 16.5 mV,
and all three 9.1 mV.

Clock tree
----------

Both clocks enter at the north-west pin group. The clock wire is estimated on
M5 while the tree is built.

The SRAM clock pins are taken off the macro tree and hung on the register
tree, aiming 25 ps early of the register mean. The SRAM model asks 50 ps of
hold on each input at all corners, against a fast-corner clock-to-output of
about 40 ps for the launching flops, and the 8 ps hold uncertainty adds to
that, so an early clock saves hold buffers on the several thousand SRAM input
pins. The read paths pay nothing, because the macro launches earlier, and the
input paths lose the same time of setup, which they can spare.

The pins are not held to a fixed band. Each SRAM clock pin must arrive where
every input and read path of its macro meets setup and hold at SS, TT and FF
on the extracted layout, and ``scripts/sram_clocks.py`` reports each pin's
offset from its clock's register mean and the window that its own paths
allow, one corner a session, and fails where a path misses. The earlier band
of 20 to 30 ps early is dropped, because the tap buffer and the long wire to
each macro spread the pins over more than the band while every path keeps its
margin. On run r10's final database the pins lie from 72.9 ps early to
22.7 ps late at SS, 55.4 ps early to 0.5 ps late at TT and 47.0 to 10.6 ps
early at FF, with 6, 9 and 12 of the 24 pins inside the old band. Input hold
at FF is the tight side at +3.4 ps (channel 1's heap bank 1), and a common
offset anywhere from 113.3 ps early to 18.7 ps early would meet every path
to first order. On run r08b input setup kept at least 128.5 ps, read setup
at least 443.7 ps and read hold at least 98.3 ps. These figures rest on the typical-only SRAM
model and are estimates.

Each SRAM's clock pins get a buffer beside the macro, fed through a second
buffer that stands at the chosen tree net's driver. The long wire to the
macro then loads that tap buffer, not the tree net, so the registers below
the net keep their arrival.

The ``cfg_clk`` tree is balanced to the insertion delay of ``core_clk`` at the
register file, so that paths between the domains see no more skew than paths
within one. A chain of buffers behind the ``cfg_clk`` pin brings its register
mean to ``core_clk``'s. It is built last in the clock-tree stage and measured
after every link, because each earlier step moves the means, and it mixes
LVT, SLVT and RVT links, because the core tree's insertion grows less from the
fast to the slow corner than a chain of one flavour does.

Placement estimates misjudge the long ``core_clk`` tree against the short
chain. On run r06 they put ``cfg_clk``'s register mean 13.2 ps after
``core_clk``'s at the slow corner and 9.9 ps before it at the fast corner,
while the extracted layout had it 56.6 ps and 16.8 ps after. The chain
therefore aims 43 ps (slow) and 27 ps (fast) early on the estimates. Once
routed, the layout is extracted and both means are measured at both corners,
and the links change threshold flavour, one measured swap at a time, until the
two means lie within 10 ps of each other. The flavours share one layout, so
no wire changes.

Registers on port paths arrive within 5% of the period of their clock's mean
(47 ps on ``core_clk``), and the flow aims at 30 ps. After the tree, the clock
driver (gate clone or leaf buffer) of each port register that is more than
20 ps from the mean at either corner is swapped for the size or threshold
flavour that brings its registers closest, timed again after each trial.

Each clock gate is cloned before the tree is built, one gate for each group of
at most 20 nearby registers spanning at most 30 um (width plus height), placed
at the group's centre. The tree builder treats gate clock pins like macro pins
and would otherwise put all gates on one sparse branch with a full subtree
under each, so that each gate led its own registers by that subtree. With the
clones, a gate leads its registers by its own delay, and the gated registers
arrive with the ungated ones. The span limit keeps each clone's clock-pin slew
under the 60 ps that sign-off allows at the typical corner.

The gates are placed as ``ICGx4_ASAP7_75t_SL``, and the port-register trim
chooses only among LVT and SLVT gates. At the slow corner the enable of the
RVT gate needs 62 to 70 ps of setup and that of the SLVT gate 37 to 45 ps. A
gate takes its clock ahead of its registers, and several enables come from
ports or late logic, so the enable is the tight side of a gated register. With
RVT gates, the readout's output-gate enables from ``m0_axis_tready`` read
-9.3 ps after the clock tree, and +79.8 ps with SLVT gates (clock-tree stage
on run r07's placement, estimates).

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``core_clk`` period
     - 0.9375 ns
   * - ``cfg_clk`` period
     - 1.875 ns
   * - both clocks in the ``shift`` mode
     - 10 ns
   * - uncertainty on each clock, setup and hold
     - 28 ps, 8 ps
   * - skew between the ``core_clk`` and ``cfg_clk`` pins
     - at most 20 ps
   * - uncertainty between ``core_clk`` and ``cfg_clk``, setup and hold
     - 48 ps, 28 ps
   * - derate on cells and nets, early and late
     - 5%
   * - derate on the SRAM macros (typical view only)
     - 10%
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS, 0.63 V, 100 C and FF, 0.77 V, 0 C
   * - power and IR corner
     - TT, 0.7 V, 25 C
   * - stream and descriptor inputs, ``core_clk`` and ``cfg_clk`` resets
     - 420 ps outside the block, from the mean clock arrival at the registers
   * - stream and descriptor outputs
     - 470 ps outside the block, from the mean clock arrival
   * - AXI4-Lite inputs and outputs
     - 1,030 ps outside the block each way, on ``cfg_clk``
   * - ports in the ``shift`` mode
     - 2.5 ns each way
   * - port driver and load
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - SLVT cells
     - at most 32%
   * - worst setup slack after placement, slow corner
     - -47 ps or better
   * - setup slack from C2 to M0 in the base design
     - at least 50 ps

These leave the following inside the block at the slow corner, before
derates and the setup time of the capturing register.

* An input has 937.5 - 420 - 28 = 489.5 ps to its first register. This
  includes the fan-out of each output interface's ready input, which drives
  its output register's load enable in the same cycle and is buffered within
  that time.
* An output has 937.5 - 470 - 28 = 439.5 ps from its register's clock pin to
  the pin.
* An AXI4-Lite port has 1,875 - 1,030 - 28 = 817 ps each way.
* A path between the domains has one ``core_clk`` period less 48 ps, 889.5 ps.
  Each ``cfg_clk`` edge falls on a ``core_clk`` edge, so the tightest pairs
  are one ``core_clk`` period apart, and the hold check is against the same
  edge with 28 ps of uncertainty.

The 47 ps gate after placement is 5% of the period and is met with scan
flops, clock gates, derates and uncertainty in place before routing starts.
The 50 ps on the prefix-to-mask path is kept for ECO 1. Each timing exception
in the SDC has a written reason beside it.

Size
----

The sizing parameter is ``PACKER_WIDTH`` in ``pse_pkg``, the number of values
that each packer takes per cycle. It is planned at 2 and may be 1, and the
short-value rate equals it. Cells are counted as sign-off's ``placed_cells``
(tree, hold and repair buffers, but no fill, decap or tap). The first estimate
was about 50,000 cells as placed, and 43,000 to 45,000 at synthesis, since
hold buffers on the SRAM inputs and scan paths, the tree and repair add 10 to
20% after synthesis. No logic is added to reach a size, and none is removed.

The frozen RTL synthesizes to 88,522 standard cells and 20 macros (88,542
cells in the synthesis statistics), with 19,609 flops and 225 clock gates (run
r06). ``PACKER_WIDTH`` cannot bring this near the first estimate. With 1, the
flat synthesis gives 88,216 cells, 326 fewer (0.4%), because pass two and the
block rings work at four deltas a cycle at either width. The planned 2 is
kept, since it doubles the short-value rate for that 0.4%. The plan is
therefore corrected to the measured netlist.

.. list-table::
   :header-rows: 1

   * - count
     - first estimate
     - corrected plan
     - measured (run r06)
   * - cells at synthesis
     - 49,500
     - 88,500
     - 88,522
   * - cells as placed (``placed_cells``)
     - about 50,000
     - 97,000 to 106,000
     - 104,466 after routing

The corrected plan lies within the 100,000 cells that the sign-off limits
plan. Sign-off's size check holds the synthesized netlist to 1.5 times that
and found 81,795 cells, buffers and ties aside (run r06). The placed count is
still about twice the first estimate, and this miss is listed in
``signoff/pending``.

The flow synthesizes the block flat, and its logs give no count per module.
The unit counts below are taken from run r06's synthesized netlist. Flops,
clock gates and macros keep their hierarchical names there. Every other cell
is counted with the module whose flops, clock gates or macros it reaches first
through its fan-out, or through its fan-in where the fan-out reaches only
ports, and a cell that reaches several modules at the same depth is shared
equally among them. Counts are rounded, and 26 cells reach no named cell
either way. ``scripts/unit_sizes.py`` makes the count from a synthesized
netlist.

.. list-table::
   :header-rows: 1

   * - part
     - first estimate (cells)
     - channel 0 (cells)
     - channel 1 (cells)
     - flops per channel
   * - crossbar
     - 7,000
     - 4,077
     - 4,056
     - 523
   * - prefix compare
     - 3,500
     - 3,937
     - 3,935
     - 1,186
   * - packers
     - 4,000
     - 13,183 (prefix 6,165, suffix 7,018)
     - 13,124 (prefix 6,203, suffix 6,921)
     - 2,923
   * - heap writer
     - 3,000
     - 5,103
     - 5,097
     - 577
   * - readout
     - 3,000
     - 8,296
     - 8,298
     - 1,519
   * - ingress and skid buffer
     - 3,500 for these seven
     - 3,099
     - 3,101
     - 1,331
   * - page control
     -
     - 1,844
     - 1,752
     - 412
   * - prefix loop
     -
     - 820
     - 822
     - 324
   * - suffix mask
     -
     - 755
     - 750
     - 320
   * - heap
     -
     - 1,142
     - 1,142
     - 258
   * - length page
     -
     - 792
     - 792
     - 136
   * - counters
     -
     - 760
     - 764
     - 192
   * - channel
     - 24,000
     - 43,808
     - 43,634
     - 9,701

The register file takes 1,053 cells with 207 flops against 1,500 estimated.
The packers and the readout account for most of the growth. Each packer keeps
a 4-block table of minimum and maximum values, a two-stage bit packer and a
16-byte section register, and the readout has a 64-byte aligner with its skid
and output registers. The front holds ten 256-bit pipeline registers.

IR drop
-------

Static IR drop is at most 3% of the supply on each rail, 21 mV at the TT
corner's 0.7 V. The base design keeps to 2.7% (18.9 mV), so that the ECOs
leave the limit intact. The analysis uses the workload's activity for the standard
cells and fixed powers for the macros.

.. list-table::
   :header-rows: 1

   * - macro
     - power each
     - count
     - total
   * - fakeram7_64x256
     - 6 mW
     - 4
     - 24 mW
   * - fakeram_256x128
     - 5 mW
     - 12
     - 60 mW
   * - fakeregfile_128x64
     - 2 mW
     - 4
     - 8 mW
   * - all macros
     -
     - 20
     - 92 mW, 131 mA per rail at 0.7 V

The standard-cell power is to be measured by the workload run. The drop is
measured from the block's M8 and M9 supply pins. The block is one flat level
and takes the whole 3% as the specification's limit. The drop of the chip
grid above those pins adds to it, and chip integration shares out the chip's
budget between its grid and the blocks.

Timing closure
--------------

Repair works on estimates until the layout is routed. Hold is repaired to a
10 ps margin at both corners after the clock tree and after global routing,
and slews are kept 20% under the library limit, because run r07's routed
slew on one scan link was 10% over the limit that its estimate had met.

Once routed, the layout is extracted in a session of its own (the same one
that trims the ``cfg_clk`` chain), and what still misses is mended by
threshold swaps, which keep each cell's layout and wires. A cell on a path
that misses hold at the fast corner takes the next slower flavour, and one on
a path that misses setup at the slow corner the next faster one. The
capturing register may take either. An endpoint that misses hold may also
take its clock earlier through the buffer that drives its clock pin (the
leaf buffer of a register, the macro buffer and tap of an SRAM). Each swap is
tried alone and kept where the endpoint gains, no pin of the cells it moves
(every sink of a swapped clock buffer) falls below 3 ps of the other check or
of its own if it was above, and the endpoint stops at 3 ps of slack. Clock
gates and the chain links are left alone. On run r07's routed database this
extraction reads the same worst setup and hold as sign-off (+6.6 ps at SS,
-11.3 ps at FF).

The same session lists every net with a pin whose slew exceeds 288 ps, 10%
under the library's 320 ps, at either corner. On such a net the wire makes
most of the slew (run r10's 105-pin placement-buffer net met the limit on
estimates and read 0.342 ns at FF once extracted), so a faster flavour of the
driver would gain only about 6%. Each listed net is split instead. Its loads
are cut in two halves along the longer side of their box, and the half away
from the driver moves to a twin of the driver on the same inputs, so no stage
is added (behind a register or macro, a ``BUFx6f`` buffer takes it). The twin
alone is placed, with every other cell held, and only the nets whose pins
changed are routed again. A second extracted session then mends setup and
hold on the split layout as above and reports any net still over 288 ps.

A timing ECO that adds cells (``make timing-eco``) is kept for misses that
swaps cannot mend. Its detailed route sweeps the whole block: on run r07,
with 164 hold buffers added, its first pass took 38.7 minutes at 8 threads
and 38.7 GB and left 151 violations, and the second pass ran at the same pace,
so it costs about as much as the first route.

ECO provisions
--------------

Both ECOs follow netlist freeze, with the floorplan, pins, macros, grid and
clock tree frozen. Each is a script on the routed database with its RTL change
as a patch, is proved equivalent to its RTL, adds or moves at most 2% of the
instances, and is signed off again in the frozen outline. New flops join
existing clock leaves, which are built with fanout headroom, and existing
scan chains.

ECO 1 codes prefixes under 3 bytes as 0 and leaves their bytes in the suffix.
It changes the prefix between C2 and M0 in both channels. The 50 ps of setup
slack on that path and a placement density under 60% in the mask and crossbar
zone leave room for it.

The base is frozen as run r11 built it from commit 9628bf9 (``make
signoff-base``, SIGNOFF PASS). Its floorplan, pins, macros, power grid and
clock tree stay as they are in both ECOs, and each ECO starts from that run's
final database. ``make signoff`` from a clean checkout rebuilds that database
to the bit (runs r13 and r14), and then the two ECOs on it.

Run r11's final database was measured for both (``scripts/check_targets.py``
with sign-off's extracted parasitics). The C2 to M0 path group keeps 268.6 ps
of setup slack at SS in channel 0 and 252.8 ps in channel 1, against the
50 ps asked, and the target checks hold it to 50 ps on every stage
(``prefix_to_mask``). On run r06's layout the mask and crossbar zone was
46.5% logic in channel 0 and 40.5% in channel 1. Decap cells fill about half
of every row there and no run of fill cells is longer than three sites, so the
ECO cells are placed on sites freed by removing decap cells next to where
they go, with every other cell held in place. No spare cells are placed, since
none are needed and they would change the frozen base. The decap removed is
reported, because it moves the drop that sign-off measures.

A leaf's capacitance and slew leave room for hundreds more clock pins, so a
leaf's room is counted under the tree's cluster size of 20 registers. The
cluster size is the tree builder's aim, not a limit that it keeps: on run
r08's layout the nearest ungated leaves to channel 1's counters and to the
register file held 21 and 22 registers. The target check ``eco_room``
therefore takes, for each unit, the ungated register leaf with the fewest
registers among those whose buffer lies within 20 um of the centre of the
unit's registers. The table gives run r11's figures.

.. list-table::
   :header-rows: 1

   * - where
     - nearest leaf
     - leaf taken
     - distance
     - registers
     - room to 20
   * - channel 0 prefix compare
     - ``clkbuf_leaf_55_core_clk_regs`` (8.4 um, 11)
     - ``clkbuf_leaf_56_core_clk_regs``
     - 16.9 um
     - 5
     - 15
   * - channel 1 prefix compare
     - ``clkbuf_leaf_0_core_clk_regs`` (3.8 um, 12)
     - the same
     - 3.8 um
     - 12
     - 8
   * - channel 0 counters
     - ``clkbuf_leaf_66_core_clk_regs`` (4.3 um, 18)
     - ``clkbuf_leaf_78_core_clk_regs``
     - 12.5 um
     - 11
     - 9
   * - channel 1 counters
     - ``clkbuf_leaf_65_core_clk_regs`` (2.6 um, 21)
     - ``clkbuf_leaf_78_core_clk_regs``
     - 10.1 um
     - 11
     - 9
   * - register file, ``core_clk``
     - ``clkbuf_leaf_68_core_clk_regs`` (13.8 um, 22)
     - ``clkbuf_leaf_61_core_clk_regs``
     - 14.7 um
     - 17
     - 3
   * - register file, ``cfg_clk``
     - ``clkbuf_1_1__f_cfg_clk_regs`` (9.1 um, 12)
     - ``clkbuf_1_0__f_cfg_clk_regs``
     - 17.1 um
     - 8
     - 12

ECO 2, on top of ECO 1, adds a sticky flag per channel, set when a prefix
reaches 2,048 and cleared by writing 1. Bit ``n`` of ``CAP_STATUS``, whose
address the base map reserves and which reads 0 until then, shows channel
``n``'s flag. The flag lives in the ``core_clk`` domain and follows
``core_rst_n`` like the counters. It is cleared by a one-cycle pulse from an
edge detector on the write strobe, and a set in the same cycle wins over the
clear. Because the register file performs at most one write every two
``cfg_clk`` cycles, two consecutive clears give two pulses.

Verification and sign-off
-------------------------

A reference model, written from this specification before the RTL, gives each
page's encoded stream and descriptor and the counters from the values, limits
and enables sent. The self-checking top-level testbench is written from this
specification and the Ritzville-PSE interface by an engineer other than the
RTL's author.
It checks all stream bytes, descriptors and register reads against the model,
and asserts the AXI rules on all ports (valid held until ready, data
stable). Its runs are listed below.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - smoke
     - a few pages of short and long values with all outputs ready
   * - short
     - short values only, odd runs with ``slot1_valid`` at 0 before long
       values and at ``tlast``, empty strings, random back-pressure on the
       stream and the descriptor
   * - long_mix
     - short and long values mixed, window swaps, values compared against
       stale window words, prefixes at the cap, long values of 1 to 16
       bytes, random back-pressure on all outputs
   * - block_phase
     - pages whose delta counts are 127, 128, 129 and 41 modulo 128, at full
       rate
   * - spill
     - back-to-back pages whose last beat leaves a partial heap word, followed
       by a long value and by two incompressible short values
   * - limits
     - writes above the largest limits, pages one value and one byte over
       each limit, a drop inside a long value, a value limit of 0, a first
       value over 8,192 bytes, limits changed during a page, a malformed page
       followed by a correct one
   * - reset_core
     - ``core_rst_n`` alone in mid-traffic after registers and packer state
       were changed, then a transfer in the first cycle after the reset
   * - reset_cfg
     - ``cfg_rst_n`` alone in mid-traffic and during AXI4-Lite transactions,
       then an access in the first cycle after the reset
   * - registers
     - all registers, byte strobes, unmapped and unaligned addresses, a read
       and a write in one cycle, address before data and data before address,
       consecutive writes (``CAP_STATUS`` included), ``enable`` changes,
       random back-pressure on the write response and read data
   * - workload
     - sustained sorted keys with all outputs ready, prints the rate figures
       and gives the activity for power
   * - incompressible
     - pages with no common prefix, prints its rate for information

The workload run prints ``FIGURE long_beats_per_kcycle N`` (ingress beats per
1,000 cycles per channel while long values stream), ``FIGURE
short_values_per_kcycle N`` (values per 1,000 cycles per channel while short
values stream) and ``FIGURE packer_width N``. The limits ask for at least 990
long beats per 1,000 cycles and at least 990 short values per 1,000 cycles
for each unit of packer width.

Sign-off is the ``signoff`` command with one configuration per revision:
``signoff/pse.toml`` for the base, ``signoff/pse_eco1.toml`` for ECO 1 and
``signoff/pse_eco2.toml`` for ECO 1 plus 2, all including the locked
``signoff/pse.limits.toml``. The SDC has one file per mode, arranged by clock
and interface. The block is one flat level, so sign-off's timing of the flat
layout is already the flat timing of the whole hierarchy. Scripts of the
project cover the other targets.

.. list-table::
   :header-rows: 1

   * - target
     - checked by
   * - outline, utilization, keep-outs, pin sides, macro orientation, routing
       layers, M7 reservation, scan chains
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - each chain shifts
     - scan shift simulation through each chain
   * - no control output unknown after reset
     - four-state simulation in Icarus
   * - SLVT cells at most 32%
     - count on the final netlist
   * - zero global-route overflow
     - the flow's global-route report
   * - each ECO adds or moves at most 2% of instances
     - comparison of the ECO database with the frozen one
   * - sustained rate
     - bench figures against the limits' goals

CI runs the lock, design and bench checks, mutants from the first landing
whose testbench passes, coverage from RTL freeze, the flow through global
placement, the early sign-off run on the placed database, and the floorplan
check. The full rebuild to GDS, with both ECOs and the sign-off runs, is
``make signoff`` and runs outside CI.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands in ``rtl/`` since commit 59a28d9, with
``PACKER_WIDTH`` at 2. At freeze the bench passes all runs, line coverage is
99.93% and branch coverage 98.99% against 90% for each, and 29 of 30 mutants
(19 of 20 in control logic) are caught (``make function``). The frozen RTL
gives the outline above. From freeze on, an RTL change needs a reason from a
report, a review or a failing test, and that reason is written in its commit
message and in the run records (``runs/``). The ECOs leave the frozen RTL as
it is and apply their changes as patches to a copy.
