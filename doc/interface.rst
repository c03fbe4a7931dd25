Ritzville-PSE interface
=======================

Ritzville-PSE encodes pages of byte-array values as Parquet DELTA_BYTE_ARRAY
(Apache Parquet format specification, Encodings, "Delta Strings"). It has two
identical channels. Each channel takes values on a 256-bit AXI4-Stream and
returns each encoded page on a 256-bit AXI4-Stream with a 64-bit size
descriptor. One AXI4-Lite port holds the registers of both channels.

Everything at the ports is given here: pin lists, transfer encodings, the
encoded byte stream, registers, resets and the outcome wherever two requests
meet on one resource. ``n`` stands for the channel number, 0 or 1.

Ports
-----

All stream and descriptor ports are on ``core_clk``. The AXI4-Lite port is on
``cfg_clk``. Every input is captured and every output is driven by a register
next to its pin. The ready inputs of the output interfaces are the exception:
each drives the load enable of its output register in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - stream clock, 1.0667 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 533 MHz, rising edge on every other ``core_clk`` rising
       edge and within 20 ps of it at the pins
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the channels and counters, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - synchronous reset of the register file, active low
   * - ``sn_axis_tvalid``
     - in
     - 1
     - core_clk
     - ingress beat valid
   * - ``sn_axis_tready``
     - out
     - 1
     - core_clk
     - ingress ready, from a register
   * - ``sn_axis_tdata``
     - in
     - 256
     - core_clk
     - value bytes, byte ``j`` on bits ``8j+7:8j``
   * - ``sn_axis_tuser``
     - in
     - 20
     - core_clk
     - beat kind and lengths (see Ingress beats)
   * - ``sn_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of a page
   * - ``mn_axis_tvalid``
     - out
     - 1
     - core_clk
     - encoded page beat valid
   * - ``mn_axis_tready``
     - in
     - 1
     - core_clk
     - encoded page ready
   * - ``mn_axis_tdata``
     - out
     - 256
     - core_clk
     - encoded bytes, byte ``j`` on bits ``8j+7:8j``
   * - ``mn_axis_tkeep``
     - out
     - 32
     - core_clk
     - valid bytes, contiguous from byte 0
   * - ``mn_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of an encoded page
   * - ``mn_desc_valid``
     - out
     - 1
     - core_clk
     - size descriptor valid
   * - ``mn_desc_ready``
     - in
     - 1
     - core_clk
     - size descriptor ready
   * - ``mn_desc_data``
     - out
     - 64
     - core_clk
     - size descriptor (see Size descriptor)
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 8
     - cfg_clk
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 8
     - cfg_clk
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - read data
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - scan chain outputs

Ingress beats
-------------

A beat is taken at the rising edge of ``core_clk`` at which
``sn_axis_tvalid`` and ``sn_axis_tready`` are both high. Each beat is either a
short beat, which carries one or two values of 0 to 16 bytes, or a long beat,
which carries up to 32 bytes of one value. A value of more than 16 bytes is
sent as long beats. ``tuser`` has these fields.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - beat kind
     - meaning
   * - 0
     - ``long``
     - both
     - 0 for a short beat, 1 for a long beat
   * - 5:1
     - ``slot0_length``
     - short
     - length of the value in bytes 0 to 15 of ``tdata``, 0 to 16
   * - 10:6
     - ``slot1_length``
     - short
     - length of the value in bytes 16 to 31 of ``tdata``, 0 to 16
   * - 11
     - ``slot1_valid``
     - short
     - slot 1 holds a value
   * - 12
     - ``first``
     - long
     - first beat of the value
   * - 13
     - ``last``
     - long
     - last beat of the value
   * - 19:14
     - ``byte_count``
     - long
     - valid bytes in the beat, 1 to 32, from byte 0

Fields that do not belong to the beat's kind are ignored. Slot 0 of a short
beat always holds a value, and slot 0 comes before slot 1 in the page. A
value that ends in slot 0 with ``slot1_valid`` at 0 is followed directly by
the next beat's first value. Every long beat but a value's last has a
``byte_count`` of 32. Bytes past a value's length are ignored. ``tlast`` marks
the last beat of a page and may be set only on a short beat or on a long beat
with ``last`` set. A value of 1 to 16 bytes sent as one long beat is encoded
correctly. Beats that break these rules give an undefined page, but never
stop the channel or disturb a later page.

Values and pages
----------------

Each value's prefix is the number of leading bytes that it shares with the
value before it in the same page, capped at 2,048. The first value of a page
has a prefix of 0. Its suffix is the rest of the value, and its suffix length
is its length minus its prefix.

A page is recorded while it keeps within two limits, which it takes from the
registers with its first beat (see Registers). The value limit is the
number of values a page may record, at most 1,024. The byte limit is the
number of suffix bytes a page may record, at most 8,192. The first value that
would exceed either limit is dropped whole, with all later values of the
page, and the page is marked as overflowed. The page is still taken at full
rate up to its ``tlast``. A dropped value adds no length, no heap byte and no
count, so the encoded page is the correct encoding of the values recorded.
A page can therefore record no value at all (a first value of more than 8,192
bytes, or a value limit of 0).

Encoded page
------------

Each page is sent as one byte stream, in this order:

1. the prefix lengths, as DELTA_BINARY_PACKED (Encodings, "Delta Encoding"),
2. the suffix lengths, in the same encoding,
3. the suffix bytes of every recorded value, in value order (the heap).

Both length sections use a block size of 128 values and four miniblocks of
32. A section's header is ``80 01`` (128), ``04``, the recorded value count as
ULEB128 and the first value as zigzag ULEB128. The prefix section's first
value is always 0. Each block of 128 deltas is its minimum delta as zigzag
ULEB128, four width bytes and the bit-packed miniblocks, each ``4 * width``
bytes long. A miniblock's width is the number of bits of its largest delta
less the block's minimum (0 when every delta of the miniblock equals the
block's minimum). In the last block, a partly filled miniblock is padded with
zero values, and a miniblock that holds no delta has a width byte of 0 and no
body. A page of one value, or of none, has no block, and a page of none has a
first value of 0 in both headers. Every delta fits 16 bits, so no width
exceeds 15.

The stream is packed into 32-byte beats. Every beat of a page has all 32
bytes valid but the last, whose ``tkeep`` is contiguous from byte 0 and which
has ``tlast`` set. Pages leave each channel in the order in which they
closed.

Size descriptor
---------------

Each page gives one descriptor. It is offered when the page's readout starts,
and its transfer is independent of the stream's. A page's descriptor is never
offered before the descriptor of the page before it has been taken, and the
stream of a page never starts before the page's descriptor has been offered.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10:0
     - ``values``
     - values recorded in the page, 0 to 1,024
   * - 11
     - ``overflow``
     - a value of the page was dropped at a limit
   * - 15:12
     -
     - 0
   * - 27:16
     - ``prefix_bytes``
     - bytes of the prefix-length section, header included
   * - 39:28
     - ``suffix_bytes``
     - bytes of the suffix-length section, header included
   * - 53:40
     - ``heap_bytes``
     - suffix bytes, the sum of the recorded suffix lengths
   * - 63:54
     - ``sequence``
     - page number in the channel, from 0 after a core reset, wrapping at 1,024

The stream of the page holds exactly ``prefix_bytes + suffix_bytes +
heap_bytes`` bytes.

Rate
----

With every output ready, a channel takes one beat a cycle: 32 bytes of a long
value, or a short beat of two values (``PACKER_WIDTH`` is 2). With a
``PACKER_WIDTH`` of 1, a short beat of two values takes two cycles. A beat
taken at the port passes through a port register and a two-entry skid buffer
to the ingress stage I0, which issues it into the pipeline. I0 issues no beat
in these cycles:

* while both page banks hold closed pages whose readout has not ended,
* in the cycle after ``tlast``, when the next beat holds 32 bytes (a long
  beat of 32 bytes, or two values of 16 bytes). The closing page's partly
  filled heap word is written in that cycle, and a smaller beat cannot
  complete a heap word of its own, so it issues with the flush,
* while a packer's block ring lacks room for the values already in the
  pipeline.

The port register and the two-entry skid buffer in front of I0 can take up to
three beats more, so ``sn_axis_tready`` falls later than these cycles, and the
one-cycle hold after ``tlast`` shows at the port as one stall cycle later, or
none after a cycle without a beat. ``sn_axis_tready`` itself is low in these
cycles:

* while the channel is in reset,
* from the page boundary while the channel is disabled,
* in at least every other cycle from ``enable`` going to 0 until the page
  boundary. After ``enable`` goes to 0, the rest of the open page is taken at
  most every other cycle.

A page's readout starts once the page is closed and both packers have
finished its last block. A page of ``T`` ingress beats keeps the rate when
its flush time ``F`` (cycles from ``tlast`` to the end of the last block) and
its readout time ``R`` (cycles from the start of readout to the last stream
beat, with length words read at 16 bytes and heap words at 32 bytes a cycle)
satisfy ``F + R <= T``.

Registers
---------

The register file is on ``cfg_clk``. Addresses are byte addresses. An
address that is not in the table, or not a multiple of 4, gives SLVERR, a
read of it returns 0, and a write to it changes nothing. A write to a
read-only register is ignored and gives OKAY. Writes honour ``s_axil_wstrb``
byte by byte. A limit saturates on the whole 32-bit value after the strobes,
so a write that leaves 0x0001_0000 stores 1,024 (8,192 for ``BYTE_LIMIT``).
Apart from that, bits that the contents column does not name read as 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - cleared by
     - contents
   * - 0x00
     - ``INFO``
     - RO
     - 0x0000_0022
     -
     - bits 3:0 ``PACKER_WIDTH`` (2 as built), bits 7:4 channel count
   * - 0x04
     - ``CAP_STATUS``
     - RO
     - 0
     -
     - reserved, reads 0
   * - 0x40 + 0x40n
     - ``CTRL``
     - RW
     - 1
     - cfg_rst_n
     - bit 0 ``enable``
   * - 0x44 + 0x40n
     - ``VALUE_LIMIT``
     - RW
     - 1,024
     - cfg_rst_n
     - bits 10:0, a write above 1,024 stores 1,024
   * - 0x48 + 0x40n
     - ``BYTE_LIMIT``
     - RW
     - 8,192
     - cfg_rst_n
     - bits 13:0, a write above 8,192 stores 8,192
   * - 0x4C + 0x40n
     - ``VALUE_COUNT``
     - RO
     - 0
     - core_rst_n
     - values taken at ``sn_axis``, dropped ones included
   * - 0x50 + 0x40n
     - ``PAGE_COUNT``
     - RO
     - 0
     - core_rst_n
     - pages whose ``tlast`` is taken at ``sn_axis``
   * - 0x54 + 0x40n
     - ``IN_BEAT_COUNT``
     - RO
     - 0
     - core_rst_n
     - beats taken at ``sn_axis``
   * - 0x58 + 0x40n
     - ``OUT_BEAT_COUNT``
     - RO
     - 0
     - core_rst_n
     - beats taken at ``mn_axis``
   * - 0x5C + 0x40n
     - ``STALL_COUNT``
     - RO
     - 0
     - core_rst_n
     - cycles with ``tvalid`` high and ``tready`` low at ``sn_axis``
   * - 0x60 + 0x40n
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - core_rst_n
     - pages closed with a dropped value

A page takes the limits present at the edge that takes its first beat, and
keeps them for the whole page, also while its first beats wait at I0 for a
bank. A page is open from the edge that takes its first beat to the edge that
takes its ``tlast``. An ``enable`` of 0 holds ``sn_axis_tready`` low from the
page boundary, which is the edge that takes ``tlast``. ``CAP_STATUS`` is held
free for a later status flag.

Counters are 32 bits wide and wrap. They count the events sampled from the
edge at which the logic leaves reset. The table gives the ``core_clk`` cycles
by which each counter trails its event at the ports, from the edge that
samples the event to the edge from which the counter includes it.
``OVERFLOW_COUNT`` counts a page only once its close is resolved.

.. list-table::
   :header-rows: 1

   * - counter
     - event at the ports
     - trails by (cycles)
   * - ``VALUE_COUNT``
     - the edge that takes the value's last beat at ``sn_axis``
     - 1
   * - ``PAGE_COUNT``
     - the edge that takes ``tlast`` at ``sn_axis``
     - 1
   * - ``IN_BEAT_COUNT``
     - the edge that takes the beat at ``sn_axis``
     - 1
   * - ``OUT_BEAT_COUNT``
     - the edge that takes the beat at ``mn_axis``
     - 1
   * - ``STALL_COUNT``
     - an edge that samples ``sn_axis_tvalid`` high and ``sn_axis_tready`` low
     - 1
   * - ``OVERFLOW_COUNT``
     - the edge that takes the page's ``tlast`` at ``sn_axis``
     - 11, and more by the cycles in which I0 holds that beat or an
       earlier one

A read returns the counters as they stand after the ``core_clk`` edge just
before the ``cfg_clk`` edge that loads ``s_axil_rdata``. A read whose data is
loaded at edge ``E`` therefore includes the events up to edge ``E - 2``, and
the overflowed pages whose ``tlast`` is taken up to edge ``E - 12`` when I0
holds no beat.

The register file performs at most one write every two ``cfg_clk`` cycles.
After a write is taken, ``s_axil_awready`` and ``s_axil_wready`` stay low for
at least one cycle, so every write is seen by the ``core_clk`` logic as a
separate strobe.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read taken no later than a write
     - returns the value from before the write, and its data is offered no
       later than the write's response
   * - read taken in the cycle after a write's response
     - the read returns the new value
   * - write address and data on different cycles
     - the write is taken when both have arrived, in either order
   * - read and write outstanding together
     - both complete, each response on its own channel. A read taken after the
       write may be answered before or after it.
   * - two writes back to back
     - both take effect, the second at least two ``cfg_clk`` cycles after the first
   * - counter event while the core logic is in reset
     - the reset wins, and the counter reads 0 after the reset
   * - counter read while it counts
     - the value of one ``cfg_clk`` edge, never a mix of two
   * - counter read while the core logic is in reset
     - 0
   * - limit or ``enable`` written
     - a page whose first beat is taken after the ``cfg_clk`` edge that raises
       the write's ``s_axil_bvalid`` takes the new limits, and one taken at
       that edge or earlier keeps the old ones. After ``enable`` is written 0,
       a first beat can still be taken at the next ``core_clk`` edge, and none
       from the edge after it.
   * - readout releases a bank while the other bank's page is closing
     - a new page may start in the released bank in the second cycle after
       the last beat of the released page's stream is taken
   * - descriptor and stream of one page
     - independent; either may be taken first
   * - first cycle after a reset ends
     - the logic leaves reset at the second rising edge that samples the
       reset pin high, and the port takes a transfer at the next edge

Resets
------

Both resets are synchronous and active low. Each reset pin is captured by a
register, like every other input, so the logic enters and leaves reset one
cycle after the pin: it is in reset from the second rising edge that samples
the pin low to the second rising edge that samples it high. A reset of ``core_clk`` alone
clears both channels, including pages in flight, and clears the counters.
``sn_axis_tready``, ``mn_axis_tvalid`` and ``mn_desc_valid`` are low while the
logic is in reset. The register file keeps its contents. A reset of ``cfg_clk``
alone returns every register to its reset value and drops the AXI4-Lite
transactions in flight. ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low while the
register file is in reset. Traffic and counters go on. The limits and
``enable`` take their reset values at the edge at which the register file
enters reset, and the channels take them as they take a write whose response
is raised at that edge (see Requests that meet).

Scan
----

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. In shift mode
both clocks run at 10 ns and the 16 chains shift from ``scan_in`` to
``scan_out``. The ``cfg_clk`` registers form their own chain.
