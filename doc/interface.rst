=======================
Dolina-RFL interface
=======================

Dolina-RFL has three interfaces in use. The column fetch engine sends row groups on the input stream
from the west and receives window credits back. The host DMA takes row records on the output stream to
the east. The host reads and writes the registers over the chip's register ring from the north. This
document gives what is seen at each of them, fully enough to verify the block from its ports.

Every stream transfer happens at a rising ``core_clk`` edge at which valid and ready are both high.
Multi-byte values are little-endian throughout, and bit and byte 0 are the least significant.

Ports
=====

Budgets are the external delays of the Dolina-RFL requirements, Targets, applied as input delay to
inputs and output delay to outputs.

.. list-table:: Input stream and credits
   :header-rows: 1
   :widths: 30 10 8 12 14 8

   * - Name
     - Direction
     - Width
     - Clock
     - Budget
     - Edge
   * - ``s_axis_tdata``
     - in
     - 256
     - ``core_clk``
     - 450 ps
     - west
   * - ``s_axis_tuser``
     - in
     - 4
     - ``core_clk``
     - 450 ps
     - west
   * - ``s_axis_tdest``
     - in
     - 2
     - ``core_clk``
     - 450 ps
     - west
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - 450 ps
     - west
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - 450 ps
     - west
   * - ``s_axis_credit_valid``
     - out
     - 1
     - ``core_clk``
     - 450 ps
     - west
   * - ``s_axis_credit_lane``
     - out
     - 2
     - ``core_clk``
     - 450 ps
     - west
   * - ``s_axis_credit_window``
     - out
     - 3
     - ``core_clk``
     - 450 ps
     - west

.. list-table:: Output stream
   :header-rows: 1
   :widths: 30 10 8 12 14 8

   * - Name
     - Direction
     - Width
     - Clock
     - Budget
     - Edge
   * - ``m_axis_tdata``
     - out
     - 256
     - ``core_clk``
     - 560 ps
     - east
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``core_clk``
     - 560 ps
     - east
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - 560 ps
     - east
   * - ``m_axis_tuser``
     - out
     - 32
     - ``core_clk``
     - 560 ps
     - east
   * - ``m_axis_tid``
     - out
     - 2
     - ``core_clk``
     - 560 ps
     - east
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - 560 ps
     - east
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - 560 ps
     - east

.. list-table:: Register ring, clocks, resets and test
   :header-rows: 1
   :widths: 30 10 8 12 14 8

   * - Name
     - Direction
     - Width
     - Clock
     - Budget
     - Edge
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - 3.6 ns
     - north
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 3.6 ns
     - north
   * - ``ring_in_start``
     - in
     - 1
     - ``ring_clk``
     - 3.6 ns
     - north
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - 3.6 ns
     - north
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 3.6 ns
     - north
   * - ``ring_out_start``
     - out
     - 1
     - ``ring_clk``
     - 3.6 ns
     - north
   * - ``ring_clk``, ``ref_clk``
     - in
     - 1 each
     - clock
     -
     - north
   * - ``ring_rst_n``, ``ref_rst_n``
     - in
     - 1 each
     - asynchronous
     -
     - north
   * - ``core_clk``
     - in
     - 1
     - clock
     -
     - south
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - south
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     -
     - south
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - 100 MHz shift
     - south
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - 100 MHz shift
     - south

That makes 270 pins on the west edge, 325 on the east, 40 on the north and 20 on the south, whatever
the lane count. The input stream has no ``TKEEP`` or ``TLAST``. Every beat is a full 256-bit unit of
its window (a header, one validity block, eight offsets or four leaf words), and the header carries
the group's extent, so neither signal would carry information. The Dolina-RFL architecture plan
counted 303 pins for this interface with them.

Every input except ``m_axis_tready`` goes into a register first, and every output comes from a
register. ``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` pass an AND gate with their
domain's reset after the register.

Input stream
============

Beats
-----

``s_axis_tdest`` selects the lane, and ``s_axis_tuser`` gives the beat's kind in bits 3:2 and its
level or field in bits 1:0. The default build has lanes 0 to 2, so the fetch engine does not use
``s_axis_tdest`` = 3 with it (see Protocol errors for what happens to such a beat). A four-lane build
uses all four values.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 56

   * - Kind
     - Beat
     - Bits 1:0
     - Data
   * - 0
     - Group header
     - ignored
     - See the header layout below
   * - 1
     - Validity
     - list level
     - Bit *i* is the validity of list 256 *n* + *i* of the level, for the aligned block *n* (1 is
       valid, 0 is null)
   * - 2
     - Offsets
     - list level
     - Bits 32 *k* + 31 to 32 *k* hold offset entry 8 *b* + *k* of the level, for the aligned beat *b*
   * - 3
     - Leaves
     - struct field
     - Bits 64 *k* + 63 to 64 *k* hold leaf element 4 *b* + *k* of the field. A leaf of *w* bytes sits
       in the low *w* bytes of its word, and the bytes above it are ignored.

List *i* of level *l* starts at offset entry *i* and ends before entry *i* + 1. The entries index the
lists of level *l* + 1, or the leaf elements at the schema's last level. Leaves are not nullable, and
a struct appears only at the leaf level, as one to four fields. Element *e* of every field belongs to
the same struct.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 12 72

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - R0
     - Index of the group's first row, which is also the first list of level 0
   * - 47:32
     - N
     - Row count. A group of 0 rows is legal and ends as soon as it starts.
   * - 51:48
     - Schema
     - Index of the SCHEMA entry that describes the column
   * - 95:64
     - S1
     - First list of level 1, which equals level-0 entry R0. Ignored for one level.
   * - 127:96
     - S2
     - First list of level 2. Ignored for fewer than three levels.
   * - 159:128
     - E0
     - First leaf element of the group
   * - 63:52, 255:160
     -
     - Ignored

Windows and credits
-------------------

Each lane has seven windows, each with its own credit count and its own code on
``s_axis_credit_window``. Offset and leaf beats use one credit of their window, and headers and
validity beats use none.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Code
     - Window
     - Credits after a credit reset
   * - 0, 1, 2
     - Offset window of level 0, 1, 2
     - 32 for each level that the schema has
   * - 3, 4, 5, 6
     - Leaf region of field 0, 1, 2, 3
     - 32 for one field, 16 each for two fields, 8 each for three or four fields
   * - 7
     - Credit reset of the lane
     - All windows of the lane take the counts above

Windows that the schema does not use get no credits. The block returns credits on
``s_axis_credit_valid``, ``s_axis_credit_lane`` and ``s_axis_credit_window``, at most one a cycle for
the whole block. A credit is returned once the walker has passed every entry of a beat. Beats still
in the windows when a group ends are credited as well, before the lane's next code 7, so every credit
of a group has come back by the time the code arrives. The fetch engine must never send an offset or
leaf beat without a credit of its window.

The order of credits across lanes is free. Within a lane, the codes with credits due are served in
turn, in the order 0 to 7, starting after the code of the lane's last credit. After a core reset the
turn starts at code 0. So while two windows of a lane both have credits due, their credits alternate
on the port, whatever other codes come in between (for example 3, 4, 0, 3, 4, 3 with windows 3 and 4
due and one credit of window 0).

Group sequence
--------------

A lane works one row group at a time, and the credit reset (code 7) separates its groups.

1. The fetch engine sends the group's header. It waits in the lane's one-deep header register.
2. The lane takes the header once it has finished its previous group and every beat of that group
   has been written into its windows in full, or at once after a core reset. It discards what is
   left in its windows, returns a credit for each beat of it, and then returns code 7 for the lane.
3. On code 7 the fetch engine drops every credit that it holds for the lane, loads the counts for the
   new group's schema and starts sending the group's data.
4. After the group's last data beat the fetch engine may send the lane's next header.

Every credit for a lane that arrives before its code 7 belongs to the previous group. Data beats for a
lane are never sent between its header and its code 7.

A lane that has finished its previous group, with its header register empty, takes a header at the
second ``core_clk`` edge after the edge at which the header transferred on the port. It reads its
SCHEMA entry at that edge (see Registers).

Within one window the beats are sent in index order. The fetch engine may interleave windows, levels
and lanes freely, so no beat ever waits for a later one.

Start positions
---------------

Each stream of a group starts at the aligned unit that holds its first element and ends at the unit
that holds its last. The walker discards the entries before the first element, and they count as
passed when their beat's credit is returned.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Stream
     - First element
     - Alignment of the first beat
   * - Level 0 offsets
     - Entry R0
     - The 8-entry beat that holds R0
   * - Level 1 offsets
     - Entry S1
     - The 8-entry beat that holds S1
   * - Level 2 offsets
     - Entry S2
     - The 8-entry beat that holds S2
   * - Validity of a level
     - The level's first entry
     - The 256-entry block that holds it
   * - Leaves of each field
     - Element E0
     - The 4-element beat that holds E0

A level's stream ends with the entry that closes its last list. For level 0 that is entry R0 + N, and
for a lower level it is the entry named by that closing entry of the level above. The leaf streams end
with the element before the closing entry of the last level. A level with no lists in the group, or a
field with no leaves, sends no beats.

Validity ordering
-----------------

Each lane holds one validity block per level. The validity beat of block *n* must be sent before any
offset beat of block *n* on that level, and the validity beat of block *n* + 1 only after every offset
beat of block *n*. A stream that crosses a block boundary therefore sends the next validity beat
between the two blocks' offsets, and the block that holds only the closing entry is sent too.

Ready
-----

``s_axis_tready`` is registered. It is low while the skid buffer cannot take another beat, while the
droop stall holds, and while the core is in reset. It rises no earlier than 16 core cycles after a
core reset ends, because the stall register starts stalled.

Example
-------

A column ``list<list<int16>>`` uses a SCHEMA entry of 0x12 (two levels, one field, 2-byte leaves).
Row 7 is ``[[1, 2, 3], null, []]``. Level 0 entries 7 and 8 hold 40 and 43. Level 1 entries 40 to 43
hold 100, 103, 103 and 103, and validity bit 41 of level 1 is 0. The leaves 1, 2 and 3 are elements
100 to 102.

A group of this one row sends a header with R0 = 7, N = 1, S1 = 40 and E0 = 100. After code 7 it sends
the level 0 validity block 0, level 0 offset beats 0 and 1 (entries 0 to 15), the level 1 validity
block 0, level 1 offset beat 5 (entries 40 to 47) and leaf beat 25 (elements 100 to 103), four data
beats and two validity beats in all. The walker discards level 0 entries 0 to 6 before it starts.

Output stream
=============

Framing
-------

Each row leaves as one record of B bytes on ceil(B/32) beats. A record starts on a beat boundary, and
``m_axis_tlast`` marks its last beat. ``m_axis_tkeep`` is all ones except on the last beat, where its
low B mod 32 bits are set (all 32 when B is a multiple of 32). Every beat of a record carries the row
index on ``m_axis_tuser`` and the lane on ``m_axis_tid``.

A lane's records leave in row order. Records of different lanes are never interleaved within a
record, and their order across lanes is free, since the arbiter serves lanes with a complete row in
round-robin order. Once ``m_axis_tvalid`` is high, the beat stays until it is taken, except when a
core reset cuts it.

Record format
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bytes
     - Content
   * - 0 to 3
     - Blob length B, including these 8 header bytes
   * - 4 to 7
     - Flags. Bit 0 null row, bit 1 oversize, bit 2 offset error. The other bits are 0.
   * - 8 onward
     - The row's top-level list, written depth first

A list is written as its 32-bit element count followed by its elements. A null list is written as
0xFFFFFFFF and nothing follows it, even when its offsets span entries of the level below. The elements
of the last list level are structs, written as their fields in field order, each at its natural width,
with no padding anywhere.

A row whose top-level list is null has the null flag set and B = 12. A row with B above 2,048 bytes
is consumed and sent as an 8-byte record with B = 8 and the oversize flag. An offset error gives an
8-byte record with the offset error flag, as described under Errors.

Examples
--------

The workload row has one list level of 16 leaves of 8 bytes (SCHEMA entry 0x31). It is 8 + 4 + 128 =
140 bytes, so it takes 5 beats.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bytes
     - Content
   * - 0 to 3
     - 8C 00 00 00 (B = 140)
   * - 4 to 7
     - 00 00 00 00
   * - 8 to 11
     - 10 00 00 00 (16 elements)
   * - 12 to 139
     - The 16 leaves, 8 bytes each

Beats 0 to 3 have ``m_axis_tkeep`` = 0xFFFFFFFF. Beat 4 holds bytes 128 to 139 with ``m_axis_tkeep`` =
0x00000FFF and ``m_axis_tlast`` high.

A null row of the same column is one beat of 12 bytes, ``0C 00 00 00 01 00 00 00 FF FF FF FF``, with
``m_axis_tkeep`` = 0x00000FFF.

The two-level row 7 of the input example is 30 bytes in one beat with ``m_axis_tkeep`` = 0x3FFFFFFF.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Bytes
     - Data
     - Meaning
   * - 0 to 7
     - 1E 00 00 00 00 00 00 00
     - B = 30, no flags
   * - 8 to 11
     - 03 00 00 00
     - Three lists at level 1
   * - 12 to 21
     - 03 00 00 00 01 00 02 00 03 00
     - ``[1, 2, 3]``
   * - 22 to 25
     - FF FF FF FF
     - ``null``
   * - 26 to 29
     - 00 00 00 00
     - ``[]``

Register ring
=============

Frames
------

The ring carries back-to-back frames of three 16-bit words on consecutive ``ring_clk`` cycles with
valid high. Start is high on word 0 and low on words 1 and 2. The ring master sends empty frames
whenever it has nothing else to send.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Word
     - Bits
     - Content
   * - 0
     - 15:14
     - Type. 0 empty, 1 request, 2 response, 3 error response.
   * - 0
     - 13:10
     - Hop count
   * - 0
     - 9
     - Write
   * - 0
     - 8:0
     - Word address
   * - 1
     - 15:0
     - Data bits 15:0
   * - 2
     - 15:0
     - Data bits 31:16

The node passes every word from ``ring_in_*`` to ``ring_out_*`` two ``ring_clk`` cycles later. It
follows the word position from ``ring_in_start``, and after a ring reset it ignores traffic until the
next start. A frame in which valid falls, or start recurs, before its third word is broken. The node
acts only on complete frames. A request in a broken frame is never served, a response placed in one
is sent again in a later empty frame, and the master must discard any broken frame that reaches it.
The words of a broken frame are still passed on. Word 0, and word 1 when the break comes after it,
carry the changes that the node makes to a complete frame (hop count, an answer in place or an
inserted response), because they leave before the break can be seen.

Hop counts
----------

A request is owned by the node that receives it with hop count 0. A node forwards a request with a
higher count after decrementing it, so a master that wants the fourth node after it sends hop count 3.
Responses and error responses that pass a node have their count incremented, saturating at 15, so a
response shows how many nodes it has passed since it was made. Every response made here leaves with
hop count 0.

Accesses
--------

An owned request is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Request
     - Outcome
   * - Address 0x100 to 0x1FF
     - Answered in place as a response. A read of 0x100 returns SENSOR, a read of any other address
       returns 0, and a write is ignored and its data is returned unchanged.
   * - Address below 0x100, core in reset
     - Answered in place as an error response with data 2 (core in reset)
   * - Address below 0x100, an access of this node outstanding
     - Answered in place as an error response with data 1 (busy)
   * - Address below 0x100, otherwise
     - The frame leaves as an empty frame of three words of 0 and the access goes to the register
       bank. The response goes
       into the first complete empty frame whose word 0 enters the node once the access has
       completed (see Access timing). If the core enters reset before the access completes, that frame
       carries an error response with data 2 instead.

The first row that applies gives the outcome, so a core-register request while the core is in reset
and an access is outstanding gets error 2.

An access is outstanding from the end of its frame until its response has left in an empty frame and
the bridge handshake has returned to idle. Only one is outstanding at a time. At the nominal clocks a
request in the frame right after the one that carries the response is served.

Every answer, in place or in an empty frame, has the following word 0 and data.

.. list-table:: Answer frame
   :header-rows: 1
   :widths: 14 16 70

   * - Word
     - Bits
     - Content
   * - 0
     - 15:14
     - 2 for a response, 3 for an error response
   * - 0
     - 13:10
     - 0
   * - 0
     - 9
     - The request's write bit
   * - 0
     - 8:0
     - The request's word address
   * - 1, 2
     - 15:0
     - Error code for an error response. Otherwise the read data of a read, and the request's data
       of a write (a write to 0x100 to 0x1FF included).

Access timing
-------------

A core-register access takes one ``core_clk`` edge in the register bank, and its timing can be
counted from the clock ports alone. Let edge *A* be the ``ring_clk`` edge at which word 2 of the
request enters the node (the edge that samples it on ``ring_in_data``).

1. The bridge raises its request at ring edge *A* + 1.
2. The register bank performs the access at the third ``core_clk`` edge after ring edge *A* + 1. A
   write takes effect at that edge, and a read returns the value held just before it.
3. The response is due from ring edge *A* + 4, so it goes into the first complete empty frame whose
   word 0 enters the node at edge *A* + 4 or later. With frames back to back, that is the second
   frame after the request if it is empty.

These counts hold at the nominal clock frequencies, where step 2 ends well within one ``ring_clk``
cycle, and when no synchroniser sample is metastable, as in simulation. In silicon a metastable
sample can add one cycle of the receiving clock to each crossing, so step 2 can take a fourth core
edge and step 3 can move to edge *A* + 5. The testbench places its register races by these counts.

Registers
=========

Map
---

Addresses are ring word addresses. Counters clear on any write, whatever the data.

.. list-table::
   :header-rows: 1
   :widths: 20 16 10 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 to 0x00F
     - SCHEMA *n*
     - RW
     - Schema entry *n* in bits 11:0. Bits 31:12 are stored and read back, and the lanes ignore them.
   * - 0x010
     - STATUS
     - RO
     - Lane and stall state
   * - 0x020 + 4 *l*
     - ROWS *l*
     - RW clear
     - Records sent by lane *l* (one per transfer with ``m_axis_tlast``), counted at the first
       ``core_clk`` edge after that transfer
   * - 0x021 + 4 *l*
     - GROUPS *l*
     - RW clear
     - Groups lane *l* has finished, abandoned ones and groups of 0 rows included. A group counts
       when its walk ends or it is abandoned, before the lane's next code 7 is on the port, and a
       group of 0 rows within two edges after its own code 7.
   * - 0x022 + 4 *l*
     - ERRORS *l*
     - RW clear
     - Bits 15:0 offset errors, bits 31:16 protocol errors of lane *l*
   * - 0x023 + 4 *l*
     - ABORT_ROW *l*
     - RO
     - R0 of the last group that lane *l* abandoned
   * - 0x100
     - SENSOR
     - RO
     - Sensor codes, answered by the ring node

Every other address reads 0 and ignores writes, and so do the lane registers of a lane that the
build does not have (lane 3 in the default build). Its STATUS bits read 0 too. All core registers
are 0 after a core reset, and SENSOR is 0 after a ring reset. Counters wrap.

.. list-table:: Schema entry
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Meaning
   * - 1:0
     - List levels D, 1 to 3. The value 0 is read as 1.
   * - 3:2
     - Fields F minus 1
   * - 5:4, 7:6, 9:8, 11:10
     - Width code of field 0, 1, 2, 3. 0 is 1 byte, 1 is 2 bytes, 2 is 4 bytes, 3 is 8 bytes.

A lane reads its schema entry when it takes a group's header and keeps it for the whole group. A
write of the entry at the same ``core_clk`` edge is not seen by that group, so the lane uses the value
from before the write, and a lane that takes its header one edge later uses the new value.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Meaning
   * - 4 *l*
     - Lane *l* has a group active. A group is active from the take of its header until its walk
       ends or it is abandoned, and it accepts data beats from its code 7 until then.
   * - 4 *l* + 1
     - Lane *l* has a header waiting in its header register
   * - 4 *l* + 2
     - The droop stall holds and lane *l* has a beat in its gearbox, which it cannot write
   * - 31
     - Droop stall holds

Bits that the table does not name read 0.

.. list-table:: SENSOR
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Meaning
   * - 9:0
     - Temperature code
   * - 23:16
     - Droop code
   * - 31
     - Codes have arrived since the ring reset

The codes are refreshed every fourth ``ref_clk`` cycle, and both halves of a read come from the same
value.

Errors
======

Offset error
------------

An offset entry whose parity bit does not match, or a list whose end entry is below its start entry,
stops the walk. The lane sends an 8-byte record with B = 8 and the offset error flag for the row being
walked, in place of that row's record, and sends no records for the group's later rows. Records of
earlier rows have already left. The group is abandoned, so the lane discards the rest of its windows
and every later data beat of the group, returning credits for all of them, until the next header.
ERRORS bits 15:0 of the lane increment, ABORT_ROW takes the group's R0, and GROUPS counts the group.

A list whose end lies past the data of its group is an offset error too. The group's data is complete
once the lane's next header has arrived and every beat sent before it has been written into the
windows, because the fetch engine sends that header only after the group's last data beat. If the walk
then needs an offset entry or a leaf that is not in the windows, it stops there, and the record goes
to the row being walked, which is the row whose list (or a list below it) reaches past the data. The
walk uses every element of a stream's last beat, including those after the stream's last element, so a
list that ends within that beat is walked with whatever the beat holds there. Take a group with R0 =
64, N = 2, E0 = 100 and level 0 entries 100, 200 and 150. Its leaf stream ends with element 149, in
leaf beat 37 (elements 148 to 151), so row 64 is walked up to element 151 and stops at element 152.
The lane sends the offset error record for row 64 and no record for row 65, whose end lies below its
start.

Until the next header arrives the walk waits, since the fetch engine may still be sending. If the walk
waits for data that never comes while an offset window of the lane is full, the fetch engine has no
credit for the rest of that level's stream, so the next header never comes and the lane waits until a
core reset. This happens only when a list reaches past its group's data while one of the group's
offset streams still has more entries to send than its window (256 entries) can take ahead of the
walk.

Protocol errors
---------------

The following beats are dropped, and each increments ERRORS bits 31:16 of its lane at the second
``core_clk`` edge after its transfer on the port. No credit is returned for them. Each beat is judged
by what the fetch engine had seen at its transfer, however long it then waits in the block. The fetch
engine sees a credit or a code 7 at the first edge at which it is on the credit port, so a beat that
transfers at that edge or earlier was sent without it.

* A data beat for a lane with no active group, which includes a beat sent before the lane's code 7
  and one sent after the group's walk has ended or the group was abandoned (see STATUS for when a
  group is active). The beats of an abandoned group are the exception below.
* An offset or leaf beat without a credit of its window
* A validity or offset beat for a level at or above D, or a leaf beat for a field at or above F
* A header while the lane's header register is full

While a lane discards an abandoned group, its beats are dropped and credited without counting. In a
three-lane build a beat with ``s_axis_tdest`` = 3 is taken from the port and dropped, with no count
and no credit.

Oversize
--------

A row above 2,048 bytes is walked to its end, its window data is credited as usual, and an 8-byte
record with the oversize flag is sent in its place. The group goes on with the next row. An offset
error in such a row gives the offset error record alone.

Shared resources
================

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Resource
     - Requests in the same cycle
     - Outcome
   * - Offset window
     - Ingest write and walker read
     - The walker reads. The write waits in the lane's gearbox and goes in a later cycle.
   * - Leaf window
     - Ingest write and walker read
     - Both proceed on their own ports. The walker reads only words already written.
   * - Staging buffer
     - Packer write and arbiter read
     - The arbiter reads. The word waits in the packer's write buffer.
   * - Ring node
     - Core-register access while the core is in reset
     - Error response with data 2 in place. An access taken from the ring before the reset and not
       yet completed is answered with the same error in the first empty frame.
   * - Ring node
     - Second core-register request while one is outstanding
     - Error response with data 1 (busy)
   * - SCHEMA entry
     - Ring write and a lane reading the entry at the same edge
     - The lane gets the old value.
   * - Counter
     - Clearing write and an increment at the same edge
     - The counter holds 1 afterwards. In ERRORS the half that incremented holds 1 and the other
       half 0.
   * - ERRORS
     - Offset error and protocol error
     - Both halves increment.
   * - Credit port
     - Credits due on several windows or lanes
     - One credit a cycle. The order across lanes is free, and the windows of a lane take turns (see
       Windows and credits).
   * - Output port
     - Complete rows in several lanes
     - One record at a time. The order across lanes is free.

Resets at the ports
===================

The minimum length of each reset is given in the specification, Resets.

**Core reset.** A transfer can still complete on the first four ``core_clk`` edges after
``core_rst_n`` falls, on the fourth only if the first edge missed the fall. From the fifth edge
``s_axis_tready`` and ``m_axis_tvalid`` are low and no transfer completes. Transfers on earlier edges
complete normally and are then lost with the rest of the core state. The credit port is registered
behind the reset, so a credit can still appear at the fifth edge but none from the sixth. A record
cut by the reset never gets ``m_axis_tlast``, and the DMA must discard it. The fetch engine must void
every credit and restart, from its header, every row group whose records have not all reached the
DMA. Each header is again followed by code 7. A restarted group sends all its rows, so rows that left
before the reset arrive again. The schema table is cleared, so the host must write it again before
the fetch engine restarts.

Core-register accesses get the reset error until the release has crossed into the ring domain, up to
three ``ring_clk`` cycles after the core synchroniser releases. The first access after that is served
normally. ``s_axis_tready`` rises as described under Ready.

**Ring reset.** Counted in ``ring_clk`` edges after ``ring_rst_n`` falls, words can still leave the
node on the first four edges, on the fourth only if the first edge missed the fall. From the fifth
edge ``ring_out_valid`` is low, and words that reach the node are lost. An access outstanding at the
node gets no response. After the release the node waits for the next frame start, and the first
access after it is served normally.

**Reference reset.** No port changes. SENSOR keeps its last value until new codes arrive after the
release. A ref reset can copy the codes captured before it into SENSOR once more, which is seen only
when a ring reset has cleared SENSOR and no codes have arrived since: bit 31 is then set with those
earlier codes. Whether the first ref reset after power-up makes this copy depends on the power-up state
of the capture logic, which no reset sets, so the host must not rely on either outcome.
