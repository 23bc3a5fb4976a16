Honfleur-CTE interface
======================

Honfleur-CTE takes the four lanes of a D-PHY receiver, rebuilds the CSI-2 packets, checks them, runs a trigger
sequencer on the stream and stores selected packets in a ring that the host drains over AXI4-Stream. This document
gives everything that can be seen at the ports and registers. The plan (Honfleur-CTE plan) gives the implementation.

Ports
-----

All ports are single-bit or packed vectors. Clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``fclk``
     - in
     - 1
     -
     - Forwarded lane clock, up to 93.75 MHz (750 Mbps per lane), both edges carry data
   * - ``fclk_rst_n``
     - in
     - 1
     - async
     - Lane domain reset, active low
   * - ``lane_data``
     - in
     - 16
     - fclk, both edges
     - Lane n is bits 4n+3 to 4n, one nibble per fclk edge
   * - ``lane_hs_active``
     - in
     - 4
     - fclk, rising
     - Lane n is in a high-speed burst
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - Register bus clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - Register bus reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - Byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - Transfer end and error
   * - ``axis_tdata``
     - out
     - 32
     - core_clk
     - Readout data
   * - ``axis_tkeep``
     - out
     - 4
     - core_clk
     - Byte enables, bit n for ``axis_tdata[8n+7:8n]``
   * - ``axis_tlast``, ``axis_tvalid``
     - out
     - 1
     - core_clk
     - Frame end and beat valid
   * - ``axis_tready``
     - in
     - 1
     - core_clk
     - Host accepts the beat
   * - ``trig_out``
     - out
     - 1
     - core_clk
     - One-cycle pulse for each trigger event
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in normal operation; 1 selects ``core_clk`` for every flop and bypasses the reset synchronizers and the
       core domain's local reset stages; changes only while every reset is asserted
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - 0 in normal operation; 1 shifts the scan chains and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - core_clk
     - Scan chain ends; ``scan_out`` is 0 until the chains are stitched in layout

Lane input
----------

Each lane is a serial bit stream delivered four bits at a time. On every fclk edge, rising and falling, lane n
presents one nibble on ``lane_data[4n+3:4n]``. Bit ``4n`` is the earliest bit of the nibble and bit ``4n+3`` the
latest, and the nibble sampled on a rising edge comes before the one sampled on the following falling edge. Bytes
are sent least significant bit first, so the byte 0xB8 appears on the line as 0, 0, 0, 1, 1, 1, 0, 1.

``lane_hs_active[n]`` changes only on rising edges of fclk. The value sampled on a rising edge covers the nibble of
that edge and the nibble of the following falling edge. A lane burst is a run of rising edges with the flag high.
Within its burst a lane carries 0 to 16 zero bits (the HS-zero leader), then the sync byte 0xB8 at any bit offset,
then its bytes of the packet. A sync byte counts only if every bit of the burst before it is 0, so a damaged sync
byte is never found later in the packet's own bytes. The burst ends after the lane's last byte; bits after the last
whole byte and before the flag falls are ignored.

The packet bytes are distributed over the lanes in turn, byte k on lane k mod 4. One burst carries one packet. The
lane bursts of one packet overlap in time; a group burst is the time from the first lane's flag rising until all four
flags are low again. The fclk edges that sample the last bits of the lanes' sync bytes of one packet lie within eight
edges of each other, and within 70 ns less half an fclk cycle (lane skew), whatever their flags and leaders. At least
two fclk cycles with all four flags low separate two group bursts.

``fclk`` may stop between group bursts, as a non-continuous D-PHY clock does. It must first run for four cycles with
all four flags low after the group burst, or the last bytes and the end of that packet wait until fclk runs again.
After those four cycles it needs no further cycles before the next group burst.

A lane that has not found the sync byte by the end of its burst contributes no bytes, and the packet gets
``lane_error``. A lane whose flag does not rise during a group burst is silent for that packet. A lane whose flag
falls and rises again within one group burst contributes only the bytes of its first burst.

Packet format
-------------

The packet format is CSI-2's. The first four bytes are the packet header. ``DI`` is the data identifier (virtual
channel in bits 7 and 6, data type in bits 5 to 0). ``WC`` is the 16-bit word count, least significant byte
first. ``ECC`` is the header's error correcting code (bits 5 to 0; bits 7 and 6 are sent as 0).

.. list-table::
   :header-rows: 1

   * - Byte
     - 0
     - 1
     - 2
     - 3
     - 4 to WC+3
     - WC+4, WC+5
   * - Long packet (data type 0x10 and above)
     - DI
     - WC[7:0]
     - WC[15:8]
     - ECC
     - payload
     - CRC, low byte first
   * - Short packet (data type 0x00 to 0x0F)
     - DI
     - data[7:0]
     - data[15:8]
     - ECC
     -
     -

The merged word of a packet takes four consecutive bytes, byte 4m+j of the packet in bits 8j+7 to 8j of word m. Word
0 is the header word, with DI in bits 7 to 0, WC in bits 23 to 8 and ECC in bits 31 to 24. Payload word p is merged
word p+1. The last merged word of a packet may hold one to three bytes.

Header ECC
~~~~~~~~~~

The six ECC bits are parities over the 24 header bits ``D[23:0] = {WC, DI}``. Each data bit enters the parities
marked in its row. A parity is the XOR of the data bits marked in its column.

.. list-table::
   :header-rows: 1

   * - Data bits
     - P0
     - P1
     - P2
     - P3
     - P4
     - P5
   * - D0
     - x
     - x
     - x
     -
     -
     -
   * - D1
     - x
     - x
     -
     - x
     -
     -
   * - D2
     - x
     -
     - x
     - x
     -
     -
   * - D3
     -
     - x
     - x
     - x
     -
     -
   * - D4
     - x
     - x
     -
     -
     - x
     -
   * - D5
     - x
     -
     - x
     -
     - x
     -
   * - D6
     -
     - x
     - x
     -
     - x
     -
   * - D7
     - x
     -
     -
     - x
     - x
     -
   * - D8
     -
     - x
     -
     - x
     - x
     -
   * - D9
     -
     -
     - x
     - x
     - x
     -
   * - D10
     - x
     - x
     -
     -
     -
     - x
   * - D11
     - x
     -
     - x
     -
     -
     - x
   * - D12
     -
     - x
     - x
     -
     -
     - x
   * - D13
     - x
     -
     -
     - x
     -
     - x
   * - D14
     -
     - x
     -
     - x
     -
     - x
   * - D15
     -
     -
     - x
     - x
     -
     - x
   * - D16
     - x
     -
     -
     -
     - x
     - x
   * - D17
     -
     - x
     -
     -
     - x
     - x
   * - D18
     -
     -
     - x
     -
     - x
     - x
   * - D19
     -
     -
     -
     - x
     - x
     - x
   * - D20
     - x
     - x
     - x
     - x
     - x
     -
   * - D21
     - x
     - x
     - x
     - x
     -
     - x
   * - D22
     - x
     - x
     - x
     -
     - x
     - x
   * - D23
     - x
     - x
     -
     - x
     - x
     - x

The syndrome is the received ECC[5:0] XOR the parities of the received data bits. A zero syndrome is a good header.
A syndrome equal to one data bit's row inverts that bit (corrected). A syndrome with a single bit set is an error in
the ECC byte itself; the data are good and the header counts as corrected. Any other syndrome is an uncorrectable
header. ECC bits 7 and 6 are not checked.

Payload CRC
~~~~~~~~~~~

The CRC is the 16-bit CRC with polynomial x^16+x^12+x^5+1, processed least significant bit first (0x8408 in
reflected form), starting from 0xFFFF, with no final inversion, over the WC payload bytes. The result is sent low
byte first after the payload. For example, the 24 payload bytes FF 00 00 02 B9 DC F3 72 BB D4 B8 5A C8 75 C2 7C 81
F8 05 DF FF 00 00 01 give the CRC 0x00F0.

Packet checks
-------------

Every group burst in which the lanes take part (subsection Lane clear) gives exactly one packet record, including
bursts in which no lane found its sync byte. Its status byte is:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``ecc_corrected``
     - the header had a single-bit error, in the data or in the ECC byte, and was corrected
   * - 1
     - ``ecc_error``
     - the header was uncorrectable; no length, CRC or pattern check uses it
   * - 2
     - ``crc_error``
     - a long packet with a usable header and no ``lane_error`` arrived with exactly WC+6 bytes, and its CRC differs
   * - 3
     - ``length_error``
     - the packet had a usable header and the burst delivered more or fewer bytes than 4 (short packet) or WC+6 (long packet)
   * - 4
     - ``lane_error``
     - the lanes did not deliver one consistent packet: a lane was silent, found no sync byte, lost bytes to a full
       buffer, ended early or late against the other lanes, or its lane domain was reset during the packet, or the
       lanes delivered fewer than four bytes in all
   * - 5
     - ``truncated``
     - the packet had more bytes than the limit of the stored byte count (section Capture), even when overflow cut
       the record shorter first (set by capture)
   * - 6
     - ``overflow``
     - the record was cut short because the ring space was held by a record under readout (set by capture)
   * - 7
     -
     - 0

A packet with ``lane_error`` may hold fewer or no bytes; the bytes that it holds are those that the lanes delivered
together, in order, while the lanes agreed. ``crc_error`` and ``length_error`` are not set together with
``ecc_error``.

The header that pattern units, interval checkers and the index use is the corrected header: DI and WC after
correction in bits 23 to 0, and the received ECC byte in bits 31 to 24. An uncorrectable header is kept as received,
so its record carries the received header. A packet with no bytes has no usable header, and its record has the
header 0.

Timestamp
---------

The timestamp is a 48-bit count of core_clk cycles since the core domain reset ended. A packet's timestamp is the
count in the cycle in which its header word leaves the packet checker, the same cycle for every use (index,
interval checkers). It exceeds the count at the fclk edge that samples the last nibble of the header word at the lane
pins by 5 + floor(2.5 F) to 6 + ceil(3 F), where F is the fclk period in core cycles, which is 7 to 10 with fclk at
93.75 MHz.

Trigger sequencer
-----------------

The sequencer has ``LEVELS`` levels (11 in this build, ``ID[7:0]``), each with three pattern units. Unit ``u``
belongs to level ``u / 3``. Exactly one level is current. When ``CTRL.seq_enable`` is 0 the current level is 0, all
event counters are held at 0 and nothing fires.

A pattern unit sees every merged word of every packet with a usable header. It has an event on a word when it is
enabled (``CFG.enable``), the corrected header matches (``(header ^ HDR_VALUE) & HDR_MASK`` is 0), and either

- ``CFG.payload`` is 0 and the word is the header word, or
- ``CFG.payload`` is 1, the word is payload word ``CFG.offset`` (counting from 0), and ``(word ^ PAY_VALUE) &
  PAY_MASK`` is 0. The whole merged word is compared, whatever its byte count, so bytes beyond the payload carry
  CRC bytes or are 0.

A unit counts its events only while its level is current. The event that brings its count to ``COUNT.target`` (0
counts as 1) fires the unit, and its counter returns to 0. ``EVENTS`` reads the count, which saturates at 0xFFFF. A
target lowered below the present count is not reached until the counter is cleared. Payload words are numbered 0 to
16383; the few later words of a packet with WC above 65532 are not compared.

When units fire on a word, their actions apply together on one clock edge, so that the next word is already matched
against the new level:

- Level: among the firing units whose ``CFG.action`` is 1 (next level) or 2 (go to ``CFG.goto_level``), the lowest
  numbered one decides. Next level from the last level stays at the last level. A ``goto_level`` at or above
  ``LEVELS`` goes to level 0. Action 0 and 3 leave the level.
- Counters: every counter of the level that the level action selects is cleared on that edge, even if it is the
  current level.
- Trigger: if any firing unit has ``CFG.trigger`` set, one trigger event occurs: ``trig_out`` pulses high for one
  core cycle, ``STATUS.triggered`` is set, ``TRIG_COUNT`` counts it and capture sees it.

A sequence on two consecutive payload words is therefore caught: a unit of level 0 matching payload word k with
action 1 makes level 1 current for word k+1.

The trigger latency, from the fclk edge that samples the last nibble of the matching word at the lane pins to the
core_clk edge that raises ``trig_out``, is at most three fclk cycles plus ten core cycles. A last word of fewer than
four bytes also waits for the end of the lanes that carry none of its bytes, which can add up to the lane skew. With
fclk at 93.75 MHz the latency is therefore at most 18 core cycles. For a header unit the matching word is the header
word.

Interval checkers
-----------------

Sixteen interval checkers measure frame and line timing. Each has a start and an end event, each a masked compare of
the corrected DI of a packet whose header word arrived with a usable header. When a packet
matches the end event and the checker holds a start time, the interval is the packet's timestamp less the start
time, kept in 32 bits (saturating at 0xFFFFFFFF). ``LAST`` reads it, and an interval below ``MIN`` or above ``MAX``
increments ``VIOLATIONS`` (saturating at 0xFFFF). A packet that matches the start event then sets the start time, so
one event used as both start and end measures the period. Clearing ``CTRL.enable`` forgets the start time.

For example, frame start (data type 0x00) as start and frame end (0x01) as end gives the frame length, and line
start (0x02) as both gives the line period.

Capture
-------

Capture stores selected packets as records in a 4,096-word ring, with an entry for each in a 256-entry index. The
first record after a core reset starts at ring address 0.

A packet is selected when ``(DI ^ CAP_FILTER.value) & CAP_FILTER.mask`` is 0 for its corrected DI and its header is
usable, or when its header is uncorrectable and ``CAP_FILTER.store_ecc_errors`` is 1, or when it has no bytes, and
so no usable header, and ``CAP_FILTER.store_lane_errors`` is 1.

Capture has four states, read in ``STATUS.capture_state``:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Stores packets
     - Leaves on
   * - Idle
     - 0
     - no
     - ``CTRL.capture_enable`` set: to Pre
   * - Pre
     - 1
     - yes
     - trigger event: to Post with ``CAP_POST`` packets to go, or to Done if ``CAP_POST`` is 0
   * - Post
     - 2
     - yes
     - the last of ``CAP_POST`` packets stored: to Done
   * - Done
     - 3
     - no
     - ``CTRL.capture_enable`` cleared: to Idle

Clearing ``CTRL.capture_enable`` in Pre or Post also returns capture to Idle. A selected packet is stored when capture
is in Pre or Post from its header word to its end, which reaches capture one core cycle to one fclk cycle plus two
core cycles after its last word. A packet in progress when capture leaves Pre or Post for Done or Idle is discarded,
and its ring words are free again; records retired to make room for it stay retired.

Capture sees a trigger event in the cycle in which ``trig_out`` rises, three core cycles after the matching word
reaches capture. A packet whose end reaches capture by that cycle counts as a pre-trigger packet. So a packet whose
last word reaches capture at least one fclk cycle plus two core cycles before that cycle is a pre-trigger packet,
one whose last word reaches capture in that cycle or later is not, and either can happen in between.

A record is one word of length and status, then the packet's bytes as received, from the header on, four to a word:

.. list-table::
   :header-rows: 1

   * - Ring word
     - Contents
   * - 0
     - bits 15 to 0 the stored byte count, bits 23 to 16 the status byte, bits 31 to 24 zero
   * - 1 to n
     - stored bytes, byte 4m+j of the packet in bits 8j+7 to 8j of word m+1; unused bytes of the last word are
       undefined

The stored byte count is the number of bytes that the lanes delivered, limited to ``CAP_TRUNC.limit`` when that is
not 0 (status bit ``truncated``) and to 16,380 bytes, so that a record never exceeds the ring (also ``truncated``).

The index entry of a record has three words:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - timestamp bits 31 to 0
   * - 1
     - bits 31 to 16 timestamp bits 47 to 32, bits 15 to 12 status bits ``{lane_error or length_error, crc_error,
       ecc_error, ecc_corrected}``, bits 11 to 0 the ring address of the record's word 0
   * - 2
     - corrected header

The ring and the index are circular. Records are live from the time that they are stored until readout is done
with them (section Readout) or capture retires them. Capture keeps the live records whole: before it writes a ring
word that belongs to the oldest live record, or a new entry when 256 are live, it retires the oldest record, which is
then never read out (``RETIRED_COUNT``). If the oldest record is being read out, capture does not retire it: a packet
being stored is cut where it would overwrite that record (status bit ``overflow``), and a packet that cannot get its
first two ring words or an index entry is dropped (``DROPPED_COUNT``). Records are therefore always read out with
their own data.

Readout takes a record before its frame starts, and the record is being read out from then until it stops being
live (section Readout). While ``CTRL.readout_enable`` is 1, readout takes the oldest live record once the one
before it stops being live, even while that one's frame still waits at the port. Once ``CTRL.readout_enable`` is 0,
a record whose frame has not started stops being read out by the fifth core_clk edge after the register changes
(the third, if readout took it before the change). Its frame does not start until ``CTRL.readout_enable`` is 1
again, and until then capture retires it like any other oldest live record.

Readout
-------

When ``CTRL.readout_enable`` is 1, readout sends each live record, oldest first, as one AXI4-Stream frame. A frame
starts at the port only while ``CTRL.readout_enable`` is 1, and the records not yet sent stay live. The record stops
being live once readout has read its last ring word and the first beat of its frame has appeared at the port. A
frame is:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``axis_tdata``
     - ``axis_tkeep``
   * - 0
     - index word 0
     - 0xF
   * - 1
     - index word 1
     - 0xF
   * - 2
     - index word 2
     - 0xF
   * - 3
     - ring word 0 (byte count and status)
     - 0xF
   * - 4 to 3+ceil(count/4)
     - ring words 1 to ceil(count/4)
     - 0xF, except on the last beat: the low count mod 4 bytes when that is not 0

``axis_tlast`` is high on the last beat, which is beat 3 for a record with no bytes. Once ``axis_tvalid`` is high it
stays high, with the beat unchanged, until ``axis_tready`` is high. Clearing ``CTRL.readout_enable`` stops readout
after the frame in progress. ``axis_tvalid`` is low while the core domain is in reset.

Registers
---------

Registers are 32 bits wide on APB at word addresses. Reads of unused bits give 0. An access to an address that no
register uses completes with ``apb_pslverr`` and has no effect. RW fields reset to 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x435445, [7:0] ``LEVELS``
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``seq_enable``, [1] ``capture_enable``, [2] ``readout_enable``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - [4:0] current level, [8] ``triggered`` (write 1 to clear), [13:12] ``capture_state``, [16] lanes ready
   * - 0x00C
     - ``TRIG_COUNT``
     - RO, clear
     - [15:0] trigger events
   * - 0x010
     - ``CAP_FILTER``
     - RW
     - [7:0] ``value``, [15:8] ``mask``, [16] ``store_ecc_errors``, [17] ``store_lane_errors``
   * - 0x014
     - ``CAP_TRUNC``
     - RW
     - [13:0] ``limit`` in bytes, 0 for none
   * - 0x018
     - ``CAP_POST``
     - RW
     - [15:0] packets stored after the trigger
   * - 0x01C
     - ``CAP_LEVEL``
     - RO
     - [8:0] live records, [28:16] live ring words
   * - 0x020
     - ``PKT_COUNT``
     - RO, clear
     - packet records from the checker
   * - 0x024
     - ``STORED_COUNT``
     - RO, clear
     - records stored
   * - 0x028
     - ``DROPPED_COUNT``
     - RO, clear
     - selected packets that capture, in Pre or Post, could not store for lack of an index entry or ring room
   * - 0x02C
     - ``RETIRED_COUNT``
     - RO, clear
     - records retired before readout
   * - 0x030
     - ``CRC_ERR_COUNT``
     - RO, clear
     - packet records with ``crc_error``
   * - 0x034
     - ``ECC_ERR_COUNT``
     - RO, clear
     - packet records with ``ecc_error``
   * - 0x038
     - ``ECC_FIX_COUNT``
     - RO, clear
     - packet records with ``ecc_corrected``
   * - 0x03C
     - ``LANE_ERR_COUNT``
     - RO, clear
     - packet records with ``lane_error`` or ``length_error``
   * - 0x040
     - ``TS_LO``
     - RO
     - timestamp [31:0]; a read also copies bits 47 to 32 into ``TS_HI``
   * - 0x044
     - ``TS_HI``
     - RO
     - [15:0] timestamp [47:32] as copied by the last ``TS_LO`` read
   * - 0x200 + 0x20 i
     - ``IC_CTRL`` (checker i, 0 to 15)
     - RW
     - [0] ``enable``
   * - 0x204 + 0x20 i
     - ``IC_MATCH``
     - RW
     - [7:0] start value, [15:8] start mask, [23:16] end value, [31:24] end mask
   * - 0x208 + 0x20 i
     - ``IC_MIN``
     - RW
     - lower bound in core cycles
   * - 0x20C + 0x20 i
     - ``IC_MAX``
     - RW
     - upper bound in core cycles
   * - 0x210 + 0x20 i
     - ``IC_LAST``
     - RO
     - last interval
   * - 0x214 + 0x20 i
     - ``IC_VIOLATIONS``
     - RO, clear
     - [15:0] intervals out of bounds
   * - 0x400 + 0x20 u
     - ``PU_HDR_VALUE`` (unit u, 0 to 3 ``LEVELS`` - 1)
     - RW
     - header compare value
   * - 0x404 + 0x20 u
     - ``PU_HDR_MASK``
     - RW
     - header compare mask
   * - 0x408 + 0x20 u
     - ``PU_PAY_VALUE``
     - RW
     - payload compare value
   * - 0x40C + 0x20 u
     - ``PU_PAY_MASK``
     - RW
     - payload compare mask
   * - 0x410 + 0x20 u
     - ``PU_CFG``
     - RW
     - [13:0] ``offset``, [16] ``enable``, [17] ``payload``, [19:18] ``action``, [20] ``trigger``, [28:24] ``goto_level``
   * - 0x414 + 0x20 u
     - ``PU_COUNT``
     - RW
     - [15:0] ``target``
   * - 0x418 + 0x20 u
     - ``PU_EVENTS``
     - RO
     - [15:0] event counter

"RO, clear" counters are 32 bits wide unless a width is given; any write sets them to 0. Counters saturate.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write clears a counter or W1C flag in the cycle in which the core counts or sets it
     - the core's event wins: a counter reads 1 afterwards, a flag stays set
   * - APB write to a pattern unit or interval checker register while packets flow
     - the whole register changes on one core edge and applies from the next word; other registers of the unit
       are unchanged, so a consistent change needs ``CTRL.seq_enable`` or ``IC_CTRL.enable`` cleared first
   * - Capture writes a ring bank that readout reads in the same cycle
     - never the same word: readout reads only live records, and capture never writes a word of a live record without
       retiring it first, nor one of the record under readout
   * - Capture retires the oldest record in the cycle in which readout would start on it
     - readout claims a record before it reads it, and a claimed record is not retired; the claim is decided in one
       place, so exactly one of the two happens
   * - Ring or index wraps
     - addresses wrap modulo 4,096 words and 256 entries; live records keep their data
   * - ``CAP_FILTER`` or ``CAP_TRUNC`` written while a packet is being stored
     - the values in force when the packet's header word reaches capture apply to the whole packet
   * - ``CAP_POST`` written in Post
     - the count of packets to go was taken at the trigger event, and the new value applies from the next one
   * - Trigger event while readout sends a frame
     - independent: the trigger changes only the capture state
   * - Two pattern units of the current level fire on one word
     - the lowest numbered unit with a level action decides the level; any trigger action takes effect
   * - ``TS_LO`` read while the timestamp carries into bit 32
     - ``TS_HI`` gives the high bits of the same count as the ``TS_LO`` read

Resets
------

Each domain has its own reset. A reset asserts asynchronously and is released through a synchronizer in its domain.
Every reset must be held low for at least 400 ns (20 apb_clk cycles) with all three clocks running, which covers
the synchronizers and the handshakes between domains. During a core reset fclk may be stopped, and the lane clear then
waits as the subsection Lane clear describes, but apb_clk must run, since an APB access that waits for the core when
apb_clk stops never completes. Shorter pulses are outside the specification. The lane clear needs no length of its
own, since it runs its handshake after the reset ends. While a domain is in reset, its ports accept no transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - Other domains
   * - ``fclk_rst_n`` alone
     - lane capture stops and forgets its state
     - the lane buffers are cleared on both sides; a packet in progress ends with ``lane_error``; after the reset the
       lanes take part again from the next group burst that starts with all four flags low; registers, ring, index
       and sequencer are unchanged
   * - ``core_rst_n`` alone
     - every register returns to its reset value; the ring and index are empty, the sequencer is at level 0 and the
       timestamp restarts; ``axis_tvalid`` is low
     - the lane buffers are cleared; an APB access that reaches the core during the reset completes with
       ``apb_pslverr`` and no effect
   * - ``apb_rst_n`` alone
     - the APB side forgets any access in progress and ``apb_pready`` stays low
     - an access that had reached the core is performed whole or not at all; core registers are otherwise unchanged

The core domain's release takes three core_clk cycles, and every core register leaves reset on the same edge. The
reset is released on the third rising core_clk edge after ``core_rst_n`` rises, or on the fourth when the rise falls
so close to an edge that the synchronizer's first stage resolves one cycle late; core registers first change state
on the edge after that. The timestamp is 0 until then and counts every core_clk edge from it: it reads 1 after the
fourth rising edge from the rise of ``core_rst_n`` (the fifth when the synchronizer resolves late). The clear is
asynchronous: it needs no clock edge, and passes the port's buffers, the synchronizer, a local reset stage and the
buffers that they drive, so it takes effect some ns after the fall of ``core_rst_n``, and a transfer on a core_clk edge that comes before
it may still complete. That delay is not timed or bounded. A ``core_rst_n`` pulse shorter than the minimum
but at least one core_clk period long still clears every core register and is followed by the whole release; the
minimum stands for the handshakes with the other domains.

An APB access in flight when ``core_rst_n`` asserts ends with ``apb_pslverr``, unless the core had already answered
it; either way, a write that it made is undone by the reset. The APB side sees the core domain in reset until its
release has crossed back, and an access that starts in that window also ends with ``apb_pslverr``. The core's reset
state changes on the fourth rising core_clk edge after ``core_rst_n`` rises (the fifth when its synchronizer resolves
late) and reaches the APB side on the second apb_clk edge after that (the third when the APB side's synchronizer
resolves late): between 50 and 110 ns after the rise. An access that starts within 50 ns of the rise always ends with
``apb_pslverr``.

The APB side leaves reset on the second rising apb_clk edge after ``apb_rst_n`` rises, or on the third when its
synchronizer resolves late, and serves an access from the edge after that.

``test_mode`` changes only while all three resets are asserted. Scan shift leaves arbitrary values in every flop,
the reset stages included, so normal operation after test mode starts with every reset asserted for the minimum
length above.

Lane clear
~~~~~~~~~~

A reset of either the lane domain or the core domain clears the lane buffers on both sides, through a handshake
between the two domains. ``STATUS.lanes_ready`` falls within 50 ns after the reset starts and stays 0 until the
handshake has completed. It rises only once the lane side has set the write pointer of every lane buffer to 0 in
answer to this clear, and the read side of every lane buffer has seen that pointer at 0. No byte written before the
reset, and no byte that the lanes never delivered, then reaches byte merge. The guarantee holds in these cases:

- A lane buffer holds data when the clear starts. Its write pointer returns to 0 in one step, which is not a Gray
  step, so its bits can cross in different core cycles. The read side uses no pointer sample taken before every bit
  has reached 0.
- The lane side starts without ``fclk_rst_n``, for example at power-up with only ``core_rst_n`` asserted. Whatever
  state the lane side starts in, ``STATUS.lanes_ready`` rises only after the lane side has answered the clear of the
  core reset.
- ``fclk`` stops. A clear that the lane side has not answered when fclk stops keeps ``STATUS.lanes_ready`` at 0
  until fclk runs again and the handshake completes. An acknowledge that the lane side sent before the clear started
  is never taken as its answer.

With all clocks running, ``STATUS.lanes_ready`` rises at most eight fclk cycles plus ten core cycles after the last
reset ends or after fclk starts again, which is 185 ns with fclk at 93.75 MHz. The lane side leaves the clear at most
four fclk cycles later, and each lane takes part from the next group burst that starts with all four flags low after
that.

APB timing
~~~~~~~~~~

An access to a core register takes a few wait states while the request crosses to core_clk and back (about eight
apb_clk cycles). An access while the core is in reset completes after one wait state with ``apb_pslverr``. The
bridge takes a new access only after the previous one has completed on both sides, so accesses never overlap.
