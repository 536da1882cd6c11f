=====================
Mandaue-GRW Interface
=====================

========
1  Ports
========

Mandaue-GRW (top module ``grw``) has an ingress and an egress AXI4-Stream port
of 512 bits with a 128-bit sideband, an APB slave for registers and table
access, a request and acknowledge pair to the chip's power controller, and
scan ports.

1.1  Port list
--------------

The ports are listed in the following table. Port delays, drivers and loads
are the specification's targets (Specification, section 1.2).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 30 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk``
     - in
     - 1
     - core clock
     - south
   * - ``rst_n``
     - in
     - 1
     - asserted asynchronously, released on ``clk``
     - south
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, asynchronous to ``clk``
     - south
   * - ``apb_presetn``
     - in
     - 1
     - asserted asynchronously, released on ``apb_pclk``
     - south
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - west
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - west
   * - ``s_axis_tuser``
     - in
     - 128
     - ``clk``
     - west
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 1 each
     - ``clk``
     - west
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
   * - ``m_axis_tdata``
     - out
     - 512
     - ``clk``
     - east
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``clk``
     - east
   * - ``m_axis_tuser``
     - out
     - 128
     - ``clk``
     - east
   * - ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 1 each
     - ``clk``
     - east
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - south
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - south
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - south
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - south
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - south
   * - ``pwr_req``
     - out
     - 1
     - asynchronous, from a ``clk`` flop ORed with ``scan_mode``
     - south
   * - ``pwr_ack``
     - in
     - 1
     - asynchronous, synchronized into ``clk``
     - south
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in ``func`` and ``bypass``
     - south
   * - ``scan_in``
     - in
     - 32
     - ``clk`` or ``apb_pclk``, by chain
     - south
   * - ``scan_out``
     - out
     - 32
     - ``clk`` or ``apb_pclk``, by chain
     - south

The parameter ``LANES`` sets the number of lookup lanes. It is legal from 6 to
8, and the block is built with 6, its default. The number of scan chains is
fixed at 32, and the ports do not change with it. The chains are stitched after
synthesis. ``scan_out`` of a PD_SW chain is 0 while ``scan_mode`` is 0, so that
no unknown state of the switched core reaches the port after power-up.

1.2  Clocks and resets at the ports
-----------------------------------

Each reset is asserted asynchronously and released through a synchronizer on
its own clock. Because the functional flops reset synchronously, each reset
must be held low for at least 4 cycles of its clock with the clock running.
Section 8 gives the effect of each reset.

==========
2  Streams
==========

2.1  Beats and frames
---------------------

Byte i of a beat is ``tdata[8i+7:8i]``, and byte 0 is the first on the wire. A
frame starts at byte 0 of a beat, and beat b of a frame holds its bytes 64b to
64b+63. A 16-bit or 32-bit field is big-endian in the frame, with the byte at
the lower offset most significant. The first beat after a reset, and every beat
that follows a beat with ``tlast`` set, starts a new frame.

Frames pass cut-through. The first beat of a frame can leave before its last
beat has arrived, and no frame length is limited by the beat buffer.

2.2  tkeep and zeroed bytes
---------------------------

The ingress register normalizes ``s_axis_tkeep`` for both the core and the
bypass path by these rules:

* A beat with ``tlast`` = 0 carries 64 bytes whatever its ``tkeep``, and it
  leaves with ``tkeep`` all ones.
* On the last beat, bit 0 of ``tkeep`` is taken as 1, and the beat carries n
  bytes, n being the number of consecutive ones from bit 0. Bytes at and above
  n are dropped.
* Output ``tkeep`` is contiguous from bit 0. Output bytes whose ``tkeep`` bit
  is 0 are driven to 0.
* While ``m_axis_tvalid`` is 0, ``m_axis_tdata``, ``m_axis_tkeep``,
  ``m_axis_tuser`` and ``m_axis_tlast`` are 0.

The following table gives examples for the last beat of a frame that leaves
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 15 40

   * - ``s_axis_tkeep``
     - Bytes
     - ``m_axis_tkeep``
   * - ``0x0000_0000_0000_00FF``
     - 8
     - ``0x0000_0000_0000_00FF``
   * - ``0x0000_0000_0000_0F0F``
     - 4
     - ``0x0000_0000_0000_000F``
   * - ``0x0000_0000_0000_0000``
     - 1
     - ``0x0000_0000_0000_0001``
   * - ``0xFFFF_FFFF_FFFF_FFFE``
     - 64
     - ``0xFFFF_FFFF_FFFF_FFFF``

2.3  Sideband
-------------

``s_axis_tuser`` is read on the first beat of a frame and ignored on the
others. ``m_axis_tuser`` carries all 128 bits of it on the first output beat
of the frame, on either path, and is 0 on every other beat. The fields are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Bits
     - Field
   * - [31:0]
     - metadata word M0
   * - [63:32]
     - metadata word M1
   * - [95:64]
     - metadata word M2
   * - [101:96]
     - template index, 0 to 63
   * - [102]
     - template append
   * - [127:103]
     - reserved, carried unchanged

2.4  Order and paths
--------------------

Frames leave in the order in which they arrive. Each frame passes whole through
the core or whole through the bypass path, the one selected when its first beat
leaves the ingress register (section 7.5), and no frame overtakes another
across a switch. A frame on the bypass path leaves unchanged apart from the
rules of section 2.2 and is counted in ``CNT_BYPASS``. A frame through the core
is classified (section 3) and, if it is a Geneve frame, edited (section 4).

=================
3  Classification
=================

3.1  Header fields
------------------

Offsets below are in bytes of the frame. With v VLAN tags (0, 1 or 2), the
layer-3 header starts at L2 = 14 + 4v. The UDP header starts at U = L2 + 20
for IPv4 and U = L2 + 40 for IPv6, the Geneve header at G = U + 8, and the
options at O = G + 8, which is 50 + 4v for IPv4 and 70 + 4v for IPv6. With the
6-bit option length ``optlen`` in bits [5:0] of byte G, the option area ends
at E = O + 4 ``optlen``.

A frame is a Geneve frame only if all checks in the following table hold.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Field
     - Bytes
     - Required value
   * - Ethernet type
     - 12 to 13, moved on 4 bytes by each tag
     - 0x8100 or 0x88A8 is a VLAN tag while fewer than two tags precede it.
       After the tags the type is 0x0800 (IPv4) or 0x86DD (IPv6). A third tag
       fails the check.
   * - IPv4 version and IHL
     - L2
     - 0x45
   * - IPv4 flags and fragment offset
     - L2+6 to L2+7
     - MF (bit 13) is 0 and the fragment offset (bits 12 to 0) is 0
   * - IPv4 protocol
     - L2+9
     - 17
   * - IPv6 version
     - high nibble of L2
     - 6
   * - IPv6 next header
     - L2+6
     - 17
   * - UDP destination port
     - U+2 to U+3
     - 6081
   * - Geneve version
     - bits [7:6] of G
     - 0

No other field is checked. In particular the IPv4 header checksum, the IP and
UDP lengths, the Geneve flags, protocol type and VNI, and the critical bit of
each option type are not checked for classification, and the IP and UDP length
fields are not compared with the frame length.

An option is a header word {class[15:0], type[7:0], r[2:0], len[4:0]} followed
by len data words, and it spans 1 + len words. Options follow each other from
O, and the walk ends when the next option would start at E.

3.2  Outcomes
-------------

The frame length is the byte count known at ``tlast``, the sum of the byte
counts of the frame's beats. Each frame that leaves the core has one of the
outcomes in the following table, decided in the order of its rows.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Outcome
     - Condition
     - Output
     - Counter
   * - NOT_GENEVE
     - A check of section 3.1 fails on a byte that is present, or the frame
       is shorter than U + 4 bytes.
     - unchanged
     - ``CNT_NOT_GENEVE``
   * - ERROR
     - The frame is shorter than E bytes (a frame whose last byte is E-1 is
       complete), or it has more than 32 options, or an option ends beyond E,
       or the new option length of section 4.2 exceeds 63 words.
     - unchanged
     - ``CNT_ERRORS``
   * - GENEVE
     - Otherwise.
     - edited
     - ``CNT_GENEVE``

A frame that passes the checks up to the UDP destination port and ends before
byte G is an ERROR frame, because its Geneve version is not present. A frame
with several ERROR conditions is counted once. Each frame that leaves the core
also adds one to ``CNT_PACKETS``.

A GENEVE frame in which no rule matches and nothing is appended keeps its
bytes and length, but its lengths and checksums are still computed by the
rules of section 4.

3.3  Frames forwarded unchanged
-------------------------------

The core forwards the frames of the following table unchanged and counts
them.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Frame
     - Outcome
   * - not IPv4 or IPv6 after at most two VLAN tags, including a frame with
       three tags
     - NOT_GENEVE
   * - IPv4 with header options (IHL other than 5)
     - NOT_GENEVE
   * - IPv4 fragment, with MF set or a nonzero fragment offset, so that the
       first, middle and last fragments of a datagram all pass unchanged and a
       later fragment is never taken for Geneve
     - NOT_GENEVE
   * - IPv4 not carrying UDP, or IPv6 whose next header is not UDP, including
       every IPv6 frame with extension headers
     - NOT_GENEVE
   * - UDP to a port other than 6081
     - NOT_GENEVE
   * - Geneve with a version other than 0
     - NOT_GENEVE
   * - shorter than U + 4 bytes
     - NOT_GENEVE
   * - cut inside the Geneve header or the option area
     - ERROR
   * - more than 32 options, or an option that overruns the option area
     - ERROR
   * - a result that would exceed 63 option words
     - ERROR

========
4  Edits
========

4.1  Rules and lookup
---------------------

A rule is 32 bits, laid out as in the following table. A 64-bit rule word holds
slot 0 in bits [31:0] and slot 1 in bits [63:32], and the 256 words are the
hash buckets.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [31:16]
     - class
     - option class to match
   * - [15:8]
     - type
     - option type to match
   * - [7]
     - valid
     - the rule takes part in lookups
   * - [6:5]
     - action
     - 0 keep, 1 delete, 2 overwrite, 3 keep
   * - [4:0]
     - argument
     - bits [1:0] select the first metadata word of an overwrite, bits [4:2]
       are ignored

Each option header is looked up in bucket h = class[15:8] ^ class[7:0] ^
type[7:0]. Slot 0 matches if it is valid and its class and type equal the
option's. Otherwise slot 1 matches under the same condition. Otherwise the
option has no match and is kept. The bits r and len of the option header are
not compared. Each lane holds a copy of the table, and each table write goes
to all copies.

4.2  Option edits
-----------------

The options of a GENEVE frame are edited in order, each by the action of its
matching rule as the following table gives it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Action
     - Edit
   * - keep
     - The option is unchanged.
   * - delete
     - All 1 + len words of the option are removed.
   * - overwrite
     - The header is kept. With a = argument[1:0], data word j of the option
       (0 <= j < len) is replaced by metadata word M[a+j] if a + j <= 2, so
       a = 3 overwrites nothing.

If the append bit of the sideband is set, the first ``tlen`` words of template
row ``tuser[101:96]`` are then inserted after the last kept option, at the end
of the option area. ``tlen`` is the template's length, 0 to 8. Metadata words
and template words enter the frame big-endian, bits [31:24] first. Template
word k is bits [32k+31:32k] of its row.

The new option length new_len is ``optlen`` less the deleted words, plus
``tlen`` if the append bit is set. If it exceeds 63 the frame is an ERROR frame
and leaves unchanged. Otherwise each byte after E moves by delta = new_len -
``optlen`` words, and the frame leaves 4 delta bytes longer. Bytes beyond the
UDP length, such as padding, move with the rest.

4.3  Lengths
------------

The fields in the following table are rewritten in each GENEVE frame, with
delta_bytes = 4 delta. Lengths are computed modulo 2^16.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Field
     - Bytes
     - New value
   * - Geneve version and option length
     - G
     - {version, new_len[5:0]}
   * - IPv4 total length
     - L2+2 to L2+3
     - TL' = TL + delta_bytes
   * - IPv4 header checksum
     - L2+10 to L2+11
     - csum_update(HC, [~TL, TL'])
   * - IPv6 payload length
     - L2+4 to L2+5
     - PL + delta_bytes
   * - UDP length
     - U+4 to U+5
     - UL' = UL + delta_bytes
   * - UDP checksum
     - U+6 to U+7
     - section 4.5

4.4  One's-complement arithmetic
--------------------------------

Checksums use 16-bit one's-complement arithmetic, defined as follows.

::

    add16(a, b)          = s[15:0] + s[31:16], where s = a + b
    fold(S)              = repeat S = S[15:0] + (S >> 16) until S < 0x10000
    ~x                   = 0xFFFF ^ x
    csum_update(hc, T)   = ~fold(~hc + sum of the terms in T)

The folded sum is 0 only if every term is 0. Otherwise it equals
((sum - 1) mod 0xFFFF) + 1, and any adder tree followed by ``fold`` gives the
same result.

4.5  UDP checksum
-----------------

A UDP checksum UC of 0 is left unchanged. Otherwise UC' =
csum_update(UC, T), and a result of 0 is sent as 0xFFFF. The terms T are
listed in the following table. GW0 is the 16-bit field {byte G, byte G+1}
before the edit and GW0' the same field after it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Source
     - Terms
   * - each removed word, that is each word of a deleted option and the old
       value of each overwritten word
     - its two 16-bit halves, complemented
   * - each new word, that is each metadata word written and each template
       word appended
     - its two 16-bit halves
   * - Geneve version and option length
     - ~GW0 and GW0'
   * - UDP length, in the pseudo-header and in the UDP header
     - ~UL, UL', ~UL and UL'

Because the IPv4 header checksum is always recomputed, a header checksum of
0xFFFF, which no valid header carries, leaves as 0x0000 even when nothing else
in the frame changes.

=========================
5  Throughput and latency
=========================

5.1  Throughput
---------------

With the core selected, each side carries one beat per cycle. The core holds
the ingress only in the cases of the following table, and the ingress skid
buffer takes up to two more beats before a hold reaches ``s_axis_tready``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Cycles with ``s_axis_tready`` at 0
   * - a view beat (section 5.3) with n option headers, n > ``LANES``
     - at most ceil(n / ``LANES``) - 1 for the beat
   * - a rule table command (section 6.4)
     - 1 for each command
   * - the first beat of an appending frame while a template write is pending
     - until the write is done (section 9.1)
   * - the first beat of an appending frame while 11 template rows wait for
       their word read
     - until fewer than 11 wait (Specification, section 3.3)
   * - the first beat of a frame while six frames hold descriptor slots
     - until the oldest descriptor leaves its slot (Specification, section
       3.3)
   * - the beat buffer full, after back-pressure at ``m_axis`` or behind
       frames that leave with more beats than they entered
     - until an entry is free
   * - the first beat of an appending frame right behind the first beat of
       another, while a template row waits for its word read
     - 1 for the beat (Specification, section 3.3)
   * - BYPASS_DRAIN or DRAIN (section 7.2), or a reset (section 8.1)
     - from the second beat held in the ingress until the switch, or until the
       end of the reset

The throughput figure ``FIGURE throughput_pct`` is printed by the workload run.
It is 100 B / W, where B is the sum over the frames of the window of the larger
of each frame's beats in and beats out, and W is the number of cycles in the
window. The window runs from the edge at which the first beat of the second
frame is accepted at ``m_axis`` to the edge at which the last beat of the
second-to-last frame is accepted, both edges counted. The goal is at least 100.

5.2  Peak-load frame
--------------------

The workload run sends back-to-back copies of the peak-load frame with
``m_axis_tready`` held at 1 and no table command. Its layout is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Part
     - Bytes
     - Content
   * - Ethernet
     - 0 to 13
     - type 0x0800, no VLAN tag
   * - IPv4
     - 14 to 33
     - 0x45, no fragment, protocol 17
   * - UDP
     - 34 to 41
     - destination port 6081, checksum not 0
   * - Geneve
     - 42 to 49
     - version 0, option length 16
   * - Options
     - 50 to 113
     - eight options of a header and one data word, each matching a rule.
       One is deleted, one is overwritten with a metadata word, six are kept.
   * - Payload
     - 114 to 191
     - 78 bytes

The append bit is set, with a template of 2 words. The frame leaves with an
option length of 16 words and 192 bytes, and it enters and leaves as 3 beats.
View beat 0 holds 2 option headers and view beat 1 holds 6, and no beat takes
an extra cycle at any legal ``LANES``.

5.3  Latency
------------

The header path works on a view of the frame with two zero bytes in front, so
that view byte k is frame byte k-2 and each Geneve option starts on a 32-bit
word. View beat b holds frame bytes 64b-2 to 64b+61, and the option headers
counted per beat in section 5.1 are those of a view beat.

The last header beat of a GENEVE frame is the beat holding byte E-1, or byte
G+7 when ``optlen`` is 0. The frame's latency ``FIGURE header_latency_cycles``
is the number of ``clk`` cycles from the edge at which that beat is accepted at
``s_axis`` to the edge at which the frame's first beat is accepted at
``m_axis``. The specification's limit of 15 cycles applies with
``m_axis_tready`` at 1 and no view beat holding more than ``LANES`` option
headers. The latency run keeps both conditions and prints the worst value over
every frame that it sends: all header shapes (0 to 2 VLAN tags, IPv4 and IPv6,
option lengths 0 to 63 words), frames spaced apart and in back-to-back trains
of a deep frame followed by shallow ones, frames that lose option words,
appending trains, trains behind a frame that leaves with one beat more than it
entered, and trains of the deepest header with a rule read, a rule write, a
template read or a template write at each of 41 cycle offsets.

The limit is missed in the cases of the following table. The latency run
sends both, so its figure is 16.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Case
     - Latency
     - Cause
   * - a frame behind a frame that leaves with more beats than it entered
     - 16 cycles
     - it waits for the extra beat ahead
   * - a frame in the header path when a rule read or rule write takes its
       cycle of the lanes (section 9.1)
     - 16 cycles
     - the command holds the steer stage for that cycle

A spaced IPv4 frame that loses more than 15 of view words 13 to 31 leaves 11
cycles after its last header beat, because its first output beat takes a
second chunk (Specification, section 2.2). It leaves after 12 cycles when it
loses more than 31 of view words 13 to 47, and after 13 when it loses more
than 47 of view words 13 to 63. Such frames meet the limit behind the deepest
header.

5.4  Bypass
-----------

The bypass path carries one beat per cycle. A beat accepted at ``s_axis`` at
edge 0 passes the ingress register, two bypass stages and the egress register,
and is accepted at ``m_axis`` at edge 4 when ``m_axis_tready`` is 1 and no
beat waits ahead of it.

============
6  Registers
============

6.1  APB transfers
------------------

The registers are 32 bits wide at byte offsets of ``apb_paddr``, and
``apb_paddr[1:0]`` is ignored. Transfers follow APB with ``pready`` and
``pslverr``, and ``prdata`` is valid in the cycle in which a read completes.
The slave takes the address, the write data and the kind of access in the
first cycle in which it sees ``apb_psel`` with no answer pending, so a write
takes effect at the start of its transfer, and a transfer whose setup phase
fell while ``apb_presetn`` was low is answered as a new one once the reset has
ended. ``apb_pready`` is 1 for one cycle per transfer. The waits of each kind
of transfer are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Completion
   * - read of ID or TBL_RDATA, read or write of CTRL, TBL_ADDR and
       TBL_WDATA0 to 7
     - no wait state
   * - write to a read-only register, read of TBL_CMD
     - no wait state, no effect, reads return 0
   * - any offset not in the map
     - no wait state, ``pslverr`` = 1, ``prdata`` = 0, no effect
   * - read of STATUS or a counter
     - waits for a snapshot from the ``clk`` domain, within 8 ``apb_pclk``
       cycles of its setup phase, that is at most 6 wait states, while
       ``rst_n`` is high
   * - TBL_CMD write in a state that is not table-open (section 7.2)
     - ``pslverr`` = 1 within 8 ``apb_pclk`` cycles of its setup phase, that
       is at most 6 wait states, while ``rst_n`` is high, no effect
   * - TBL_CMD write in a table-open state
     - waits until the table access is done (section 6.4)

6.2  Register map
-----------------

The registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 18 38

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4752_5701
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0002
     - control bits
   * - 0x008
     - STATUS
     - RO
     -
     - sequencer and table status
   * - 0x010
     - TBL_ADDR
     - RW
     - 0
     - table address and template length
   * - 0x014
     - TBL_CMD
     - WO
     -
     - starts a table access
   * - 0x018
     - TBL_RDATA
     - RO
     - 0
     - word returned by the last completed read command
   * - 0x020 to 0x03C
     - TBL_WDATA0 to TBL_WDATA7
     - RW
     - 0
     - write data words
   * - 0x040
     - CNT_PACKETS
     - RO
     - 0
     - frames out of the core
   * - 0x044
     - CNT_GENEVE
     - RO
     - 0
     - GENEVE frames
   * - 0x048
     - CNT_NOT_GENEVE
     - RO
     - 0
     - NOT_GENEVE frames
   * - 0x04C
     - CNT_ERRORS
     - RO
     - 0
     - ERROR frames
   * - 0x050
     - CNT_BYPASS
     - RO
     - 0
     - frames through the bypass path

ID, CTRL, TBL_ADDR, TBL_CMD, TBL_RDATA and TBL_WDATA0 to 7 are reset by
``apb_presetn``. The counters are reset by ``rst_n`` only. Bits that no field
names read as 0 and ignore writes.

6.3  Register fields
--------------------

The fields of CTRL, STATUS, TBL_ADDR and TBL_CMD are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - [0]
     - ENABLE
     - 1 lets the sequencer select the core once the tables are valid
   * - CTRL
     - [1]
     - POWER
     - 1 keeps VDD_SW on or powers it up, 0 powers it down
   * - CTRL
     - [2]
     - TABLES_VALID
     - software has loaded the tables. Writing 1 takes effect only while
       CLEAR_DONE is 1. Writing 0 clears it.
   * - STATUS
     - [3:0]
     - STATE
     - sequencer state, coded as in section 7.2
   * - STATUS
     - [4]
     - CLEAR_DONE
     - the table clear after the last core reset has finished
   * - STATUS
     - [5]
     - PWR_ACK
     - ``pwr_ack`` as synchronized into ``clk``
   * - STATUS
     - [6]
     - CORE_SELECTED
     - the egress carries the core path
   * - TBL_ADDR
     - [7:0]
     - ROW
     - rule bucket, or template row in bits [5:0]
   * - TBL_ADDR
     - [10:8]
     - WORD
     - rule slot in bit 8, or template word 0 to 7
   * - TBL_ADDR
     - [16]
     - TABLE
     - 0 rule table, 1 template table
   * - TBL_ADDR
     - [27:24]
     - TLEN
     - template length for a template write, values above 8 taken as 8,
       read back as written
   * - TBL_CMD
     - [0]
     - OP
     - 1 write, 0 read

Each pass of the sequencer through WAKE clears ENABLE and TABLES_VALID, and the
sequencer leaves WAKE only once the APB domain has acknowledged the clear.
After that acknowledgment CLEAR_DONE reads 0 until the table clear of the
following ISOLATED_ON has finished, so TABLES_VALID can be set only for tables
cleared and loaded in the present power-up.

6.4  Table access
-----------------

A write to TBL_CMD starts a table access with the values of TBL_ADDR and
TBL_WDATA0 to 7, and the transfer stays in its access phase until the access
is done. The accesses are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Access
     - Effect
   * - rule write
     - bucket ROW of each lane's copy is written with TBL_WDATA0 in slot 0 and
       TBL_WDATA1 in slot 1
   * - rule read
     - TBL_RDATA = slot WORD[0] of bucket ROW
   * - template write
     - row ROW[5:0] is written with TBL_WDATA0 to 7, word k in bits
       [32k+31:32k], and its length is set to TLEN
   * - template read
     - TBL_RDATA = word WORD of row ROW[5:0]. The length cannot be read back.

A command in a state that is not table-open completes with ``pslverr`` = 1 and
has no effect, and TBL_RDATA keeps its value. The state that decides is the one
in the ``clk`` cycle in which the command reaches the ``clk`` domain, so the
answer comes from PD_AON without reaching the core. A command that arrives
during the table clear waits for the clear to finish and is then carried out.

6.5  Counters
-------------

The counters are 32 bits wide and wrap. A frame is counted when its last beat
is accepted at ``m_axis``, and ``CNT_PACKETS`` equals the sum of
``CNT_GENEVE``, ``CNT_NOT_GENEVE`` and ``CNT_ERRORS`` modulo 2^32. The counters
keep their values while VDD_SW is off. Each read takes a snapshot of its own,
and two counters read one after the other can differ by the frames that left
between the reads. A read includes every frame whose last beat was accepted at
least 4 ``clk`` cycles before the read's setup phase, and none accepted after
the read completed.

=================
7  Power sequence
=================

7.1  Power handshake
--------------------

``pwr_req`` = 1 asks the chip's power controller to keep VDD_SW on, and
``pwr_req`` = 0 allows it to switch VDD_SW off. The controller raises
``pwr_ack`` only while ``pwr_req`` is 1, once VDD_SW is on and stable, and
lowers it only while ``pwr_req`` is 0, once VDD_SW is off. It must not remove
VDD_SW while ``pwr_req`` is 1. The sequencer waits for ``pwr_ack`` in WAKE and
REQUEST, and its value has no effect in the other states, so any controller
delay is allowed. REQUEST looks at ``pwr_ack`` only after 16 cycles, so that
the value seen was sampled after ``pwr_req`` fell. ``pwr_req`` rises only in
WAKE, which is entered from OFF after ``pwr_ack`` was seen at 0 in REQUEST, and
a reset on ``rst_n`` returns the sequencer to REQUEST (section 8.2). A
``pwr_ack`` of 1 seen in WAKE is therefore a rise that follows the last fall of
``pwr_req``, and the handshake keeps its four phases across resets.

7.2  Sequencer states
---------------------

The sequencer runs on ``clk`` in PD_AON. Its states are given in the following
table, with the STATE code of STATUS and the ``pwr_req`` port for
``scan_mode`` = 0. ENABLE, POWER and TABLES_VALID are the CTRL bits as
synchronized into ``clk``, and CLEAR_DONE is the table controller's flag. A
command is outstanding from the moment it is taken in the ``clk`` domain until
it is done. Where two exits are listed, the first has priority.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 7 7 8 8 10 8 25

   * - State
     - Code
     - ``pwr_req``
     - Core clock
     - Core reset
     - Stream clamps
     - Table clamps
     - Ingress
     - Table
     - Next state
   * - OFF
     - 0
     - 0
     - off
     - on
     - on
     - on
     - bypass
     - error
     - WAKE when POWER is 1
   * - WAKE
     - 1
     - 1
     - off
     - on
     - on
     - on
     - bypass
     - error
     - after the clear of ENABLE and TABLES_VALID is acknowledged, REQUEST if
       POWER is 0, or RESET_UP once ``pwr_ack`` is 1
   * - RESET_UP
     - 2
     - 1
     - on
     - on
     - on
     - on
     - bypass
     - error
     - ISOLATED_ON after 16 cycles, starting the table clear
   * - ISOLATED_ON
     - 3
     - 1
     - on
     - off
     - on
     - off
     - bypass
     - open
     - ISOLATE if POWER is 0 and no command is outstanding, or BYPASS_DRAIN if
       ENABLE, TABLES_VALID and CLEAR_DONE are 1 and no command is outstanding
   * - BYPASS_DRAIN
     - 4
     - 1
     - on
     - off
     - on
     - off
     - stopped
     - open
     - ON once the ingress has stopped at a frame boundary, the bypass path is
       empty and the egress is at a frame boundary
   * - ON
     - 5
     - 1
     - on
     - off
     - off
     - off
     - core
     - open
     - DRAIN if ENABLE or POWER is 0
   * - DRAIN
     - 6
     - 1
     - on
     - off
     - off
     - off
     - stopped
     - open
     - once the ingress has stopped at a frame boundary, the core is empty, the
       egress is at a frame boundary and no command is outstanding, ISOLATED_ON
       if POWER is 1, or ISOLATE
   * - ISOLATE
     - 7
     - 1
     - on
     - off
     - on
     - on
     - bypass
     - error
     - RESET_DOWN after one cycle
   * - RESET_DOWN
     - 8
     - 1
     - on
     - on
     - on
     - on
     - bypass
     - error
     - CLOCK_OFF after 16 cycles
   * - CLOCK_OFF
     - 9
     - 1
     - off
     - on
     - on
     - on
     - bypass
     - error
     - REQUEST after one cycle
   * - REQUEST
     - 10
     - 0
     - off
     - on
     - on
     - on
     - bypass
     - error
     - OFF once ``pwr_ack`` is 0, after at least 16 cycles

The table-open states are ISOLATED_ON, BYPASS_DRAIN, ON and DRAIN. In the
others a table command is answered with an error (section 6.4). The egress
carries the core path in ON and DRAIN and the bypass path in the other states.
The bypass path is clocked in every state but ON. While clamped, each core
output is driven to 0.

7.3  Power-down
---------------

A power-down from ON runs through these steps:

#. Software writes CTRL.POWER = 0.
#. In DRAIN the ingress completes the frame that has begun to leave the ingress
   register and then holds ``s_axis_tready`` at 0 once its register and skid
   buffer hold two beats. The core empties, the egress completes the last core
   frame, and any outstanding table command finishes.
#. In ISOLATE the clamps close and both ends switch to the bypass path, which
   then carries the traffic.
#. RESET_DOWN resets the core for 16 cycles with its clock running, and
   CLOCK_OFF stops the clock.
#. In REQUEST ``pwr_req`` falls. The controller removes VDD_SW and then lowers
   ``pwr_ack``, and the sequencer enters OFF.

A power-down from ISOLATED_ON starts at step 3. A power-down that has passed
DRAIN runs to OFF before a new power-up can begin.

7.4  Power-up
-------------

A power-up from OFF runs through these steps:

#. Software writes CTRL.POWER = 1.
#. In WAKE ``pwr_req`` rises, and ENABLE and TABLES_VALID are cleared. A write
   of ENABLE or TABLES_VALID made while STATE reads WAKE can be undone by this
   clear.
#. Once ``pwr_ack`` is 1, RESET_UP runs the core clock with the core reset for
   16 cycles.
#. In ISOLATED_ON the core leaves reset and the table clamps open. The table
   clear writes 0 to each rule word and each template row, with template
   length 0, in 256 cycles, and then sets CLEAR_DONE.
#. Software loads the rules and templates through TBL_CMD and writes CTRL with
   ENABLE, POWER and TABLES_VALID set.
#. In BYPASS_DRAIN the ingress completes the frame that has begun to leave the
   ingress register and holds ``s_axis_tready`` at 0 once its register and skid
   buffer hold two beats, the bypass path empties, and the egress completes the
   last bypass frame, however long ``m_axis_tready`` stays 0.
#. In ON the stream clamps open, both ends switch to the core, and the bypass
   clock stops.

The same steps from step 5 return the core to ON after DRAIN has left it in
ISOLATED_ON with the tables kept, for example after ENABLE was cleared.

7.5  Switching between core and bypass
--------------------------------------

A frame takes the path selected when its first beat leaves the ingress
register. The selects change only while no frame has partly left the ingress
register and none is partly delivered at ``m_axis``, so the frames still in
the ingress register and skid buffer, one partly accepted at ``s_axis`` among
them, take the new path whole. In BYPASS_DRAIN and DRAIN the ingress stops at
the first frame boundary behind its register, and ``s_axis_tready`` falls once
the register and skid buffer hold two beats. No frame is dropped or reordered,
and the frames of one path all leave before the first frame of the other.

7.6  Scan
---------

With ``scan_mode`` = 1 the core clock is on, the core reset is off and all
clamps are open, whatever the sequencer's flops hold while they shift. The
``pwr_req`` port is the sequencer's flop ORed with ``scan_mode``, so it stays 1
through scan and VDD_SW stays on while the PD_SW chains shift. Shifting starts
once ``pwr_ack`` is 1.

=========
8  Resets
=========

8.1  Ports in reset
-------------------

No port completes a transfer while the logic behind it is in reset. Each
handshake output is ANDed with the output of its own reset synchronizer, which
falls as soon as its reset is asserted, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Output
     - Forced to 0 while
     - Note
   * - ``s_axis_tready``
     - ``rst_n`` is low
     - from the moment ``rst_n`` falls
   * - ``m_axis_tvalid``
     - ``rst_n`` is low
     - the other ``m_axis`` outputs are then 0 (section 2.2)
   * - ``apb_pready``
     - ``apb_presetn`` is low
     - for all registers
   * - ``apb_pready`` for STATUS, counters and TBL_CMD
     - ``rst_n`` is low
     - the transfer waits and completes after ``rst_n`` is released

8.2  Core reset alone
---------------------

A reset on ``rst_n`` alone has these effects:

* Frames inside the block are discarded. A frame partly delivered at
  ``m_axis`` is not completed, and a frame partly accepted at ``s_axis`` is
  dropped. The first beat accepted after the reset starts a frame.
* The sequencer enters REQUEST at the first ``clk`` edge after ``rst_n``
  falls, with the clamps closed, the core clock off, the core reset asserted
  and ``pwr_req`` = 0, so the controller may remove VDD_SW.
* After the reset the sequencer stays in REQUEST for at least 16 cycles and
  until ``pwr_ack`` is 0, and then enters OFF.
  If POWER is 1, the power-up of section 7.4 follows, in which WAKE clears
  ENABLE and TABLES_VALID and the table clear runs again. If POWER is 0, the
  sequencer stays in OFF, and the clear of ENABLE and TABLES_VALID waits for
  the next WAKE.
* The counters are reset to 0.
* POWER and the other APB registers keep their values.
* Traffic flows through the bypass path until software enables the core again.

8.3  APB reset alone
--------------------

A reset on ``apb_presetn`` alone has these effects:

* The registers of the APB domain take their reset values, so ENABLE = 0,
  POWER = 1 and TABLES_VALID = 0. A transfer in progress is not completed.
* With ENABLE at 0 the sequencer moves from ON through DRAIN to ISOLATED_ON at
  frame boundaries, and no frame is lost. The tables and CLEAR_DONE are kept,
  and software returns the core to ON from step 5 of section 7.4.
* With POWER at 1, a core that was off or powering down is powered up again
  once the power-down has reached OFF.
* The counters keep their values.
* While ``apb_presetn`` is low the WAKE clear is not acknowledged, so the
  sequencer does not leave WAKE.

8.4  First cycle after a reset
------------------------------

After ``rst_n`` rises, ``s_axis_tready`` rises within 4 ``clk`` cycles. A beat
offered in the first cycle after the reset waits until then and is accepted
normally, through the bypass path. After ``apb_presetn`` rises, an access whose
setup phase is in the first cycle completes by the fourth ``apb_pclk`` edge
after ``apb_presetn`` rises for a register without wait states and returns the
reset values.

=====================
9  Requests that meet
=====================

9.1  Tables and traffic
-----------------------

The outcome wherever a table command meets traffic or another request on the
same resource is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - rule write against lookups
     - The write takes one cycle in which no lane reads. Options are looked
       up in frame order, so those before the write see the old rule and those
       after it the new. A frame whose first beat is accepted at ``s_axis``
       after the transfer completes sees the new rule.
   * - rule read against lookups
     - The read takes one cycle in which no lane reads and changes no result.
   * - template write against appending frames
     - While the write is pending, the first beat of a new frame with the
       append bit set is held at the core input before its template sum is
       read. The write is carried out once every appending frame whose sum
       was read before has had its template words inserted or has left without
       them. Each frame uses one version of its template for its words, length
       and checksum. Frames accepted after the command completes use the new
       row, and frames that left before it began used the old one. The
       transfer stays in its access phase as long as back-pressure at
       ``m_axis`` keeps such a frame in the core.
   * - template read against traffic
     - The read uses a free cycle of the template macro and returns the row as
       last written. Frames are not affected.
   * - table command during the table clear
     - The command waits until the clear has finished and is then carried out.
   * - table command in a state that is not table-open
     - ``pslverr`` = 1, no effect, TBL_RDATA unchanged (section 6.4).
   * - table command outstanding when the sequencer would isolate
     - ISOLATED_ON and DRAIN stay until the command is done, and it completes
       normally. A command that reaches the ``clk`` domain after the state has
       left the table-open states is answered with an error.
   * - table command when ``rst_n`` is asserted
     - The transfer waits. After the reset the sequencer is in REQUEST, so
       the command is answered with an error. A command already taken may or may
       not have taken effect, and the tables are cleared again anyway.
   * - table command when ``apb_presetn`` is asserted
     - The transfer is not completed. A command whose request the reset lowers
       before its table access starts is abandoned, with no access and no
       reply. A command whose access has started finishes in the ``clk``
       domain, and its reply is dropped. Either way the command may or may not
       have taken effect, and if it does, it uses the TBL_ADDR and TBL_WDATA
       values that software wrote before the reset. STATUS and counter reads
       issued after the reset are answered while that command runs. A table
       command issued after the reset waits until it is done and is then
       carried out and answered on its own.

9.2  Registers and power states
-------------------------------

The outcome of register accesses that meet a reset, a power state or traffic is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - access while VDD_SW is off or the core is in reset (OFF, WAKE,
       RESET_UP, ISOLATE, RESET_DOWN, CLOCK_OFF, REQUEST)
     - All registers answer normally, because they are in PD_AON.
       TBL_CMD is answered with an error.
   * - access while ``rst_n`` is asserted
     - ID, CTRL, TBL_ADDR, TBL_WDATA0 to 7 and TBL_RDATA answer normally.
       STATUS and counter reads wait and return values after the reset.
   * - TABLES_VALID written 1 while CLEAR_DONE is 0
     - The write leaves TABLES_VALID at 0 without an error.
   * - ENABLE cleared in ON
     - DRAIN completes the frames in flight, and the sequencer stops in
       ISOLATED_ON with the tables kept.
   * - POWER cleared in ON
     - DRAIN, then the power-down of section 7.3.
   * - ENABLE or POWER cleared in BYPASS_DRAIN
     - The switch to ON completes, and the sequencer then leaves ON for DRAIN.
   * - TABLES_VALID cleared in ON or DRAIN
     - No change of state. TABLES_VALID is examined only in ISOLATED_ON.
   * - POWER set during a power-down after DRAIN
     - The power-down runs to OFF, and the power-up follows.
   * - POWER cleared in WAKE
     - WAKE leaves for REQUEST after the clear is acknowledged, and the
       sequencer returns to OFF.
   * - counter reads against counted frames
     - Section 6.5.
