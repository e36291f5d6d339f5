.. ===========================================================================
.. plan.rst : specification of the tpe pairing engine
.. ===========================================================================

================================================
TPE transaction pairing engine: specification
================================================

1. Design
=========

``tpe`` pairs Modbus/TCP and DNP3 requests with their responses for one
100GbE port of an industrial intrusion detection processor. The flow engine
feeds it reassembled TCP payload, one 16-byte beat per cycle, and it sends an
event for every response, exception, mismatch, duplicate, forbidden function,
timeout and protocol error. It is one flat hardened block on ASAP7 with a
seven-metal stack (M1 to M7), clocked at 900 MHz, with ten SRAM macros. Ports,
registers and event records are specified in the interface document.

Data moves from ingress through the parser and the extraction lanes to the
message queue, the cuckoo table and the matcher, and leaves as events. The
units are listed below.

.. table:: Units

   ================  =========================================================  ==================================
   Unit              Function                                                   State and memories
   ================  =========================================================  ==================================
   ingress           port registers, skid buffer, stall control                 2 beat registers
   ctx_mem           context port, write-back cache, same-flow bypass, walk     2 x fakeram_256x128
   parser            MBAP and DNP3 link, transport and application walk, CRC    context of the segment in flops
   extract_lane      one message header per beat into a message record          none
   msg_queue         message records to table operations                        4 records
   cuckoo_table      two hashes, 8-slot read and compare, stash, relocation     8 x fakeram_256x64, 8-entry stash
   matcher           pairing, function-code and exception check, allow lists    none
   aging_scan        timeout sweep over the table words and the stash           sweep pointer
   event_out         event FIFO and egress                                      8 x 128-bit FIFO
   apb_regs          APB slave, handshake to the core, registers, counters      configuration in the core domain
   ================  =========================================================  ==================================

1.1 Size
--------

The planned size is that of the synthesized netlist of release 1.1 (run
2026-12-26 release 1.1), with ``LANES`` at its minimum of 1: 60,811
standard cells, of which 10,341 are flops. The ten SRAM macros are not
counted. This replaces the estimate of about 49,000 cells that was made
before the first synthesis. The table below gives the cells of each unit.
The time base register (``time_window``) and the top level are listed
apart.

.. table:: Cells by unit, synthesized netlist

   ================  ========  ========  =======
   Unit                 Cells     Flops    Share
   ================  ========  ========  =======
   ingress                950       331     1.6%
   ctx_mem              3,058       717     5.0%
   parser              36,642     5,931    60.3%
   extract_lane           721         0     1.2%
   msg_queue            1,105       200     1.8%
   cuckoo_table         9,157       889    15.1%
   matcher              1,205       123     2.0%
   aging_scan             528        71     0.9%
   event_out            2,425       998     4.0%
   apb_regs             4,729     1,029     7.8%
   time_window            290        52     0.5%
   top level                1         0     0.0%
   **total**           60,811    10,341   100.0%
   ================  ========  ========  =======

``cuckoo_table``, ``matcher`` and ``event_out`` are synthesized as modules of
their own, so their counts are exact. The rest of the design is flattened,
and only its flops, clock gates and some nets keep the unit in their names.
Every other cell is counted with the unit of the named net that it drives,
or else with the unit of most of its loads. Logic that drives another unit
over unnamed nets is therefore counted with the unit that reads it, and logic
that reaches only ports or the three modules above is counted with the unit
of its drivers. The table is written by ``scripts/unit_cells.py`` from the
netlist.

2. Function
===========

2.1 Byte streams
----------------

Each flow index stands for one TCP connection. Its two directions are
separate byte streams, each parsed on its own with its own half of the flow's
context. A direction's parse continues across segment boundaries at any byte,
so that a header may be split over any number of segments. Both directions
share the flow's protocol, which is unknown after the reset walk and after a
flow clear.

2.2 Protocol detection
----------------------

While a flow's protocol is unknown, the first beat of each of its segments, in
either direction, is tested for a header at byte 0:

* DNP3, when bytes 0 and 1 are 0x05 0x64, the length byte is at least 5 and
  the link-header CRC over bytes 0 to 7 matches bytes 8 and 9. The beat must
  carry at least 10 bytes.
* Modbus/TCP, when bytes 2 and 3 (protocol identifier) are 0 and bytes 4 and 5
  (length) hold 2 to 254. The beat must carry at least 8 bytes.

DNP3 is tested first. On a match the protocol is set for both directions, and
the segment is parsed from byte 0 in its direction. The other direction
starts at its next byte as if at a message boundary. A segment that matches
neither is skipped whole and counted in ``UNKNOWN_SEGMENTS``. Once set, the
protocol changes only as section 2.5 states.

2.3 Modbus/TCP
--------------

A Modbus/TCP message is the 7-byte MBAP header (transaction identifier,
protocol identifier, length, all big-endian, and the unit identifier), the
function code and ``length - 2`` further bytes. The header is checked when its
length field is complete:

* protocol identifier not 0 gives PARSE_ERROR reason 1,
* length outside 2 to 254, or a response with bit 7 of the function code set
  and a length below 3, gives PARSE_ERROR reason 2.

Messages client to server (``in_tuser`` = 0) are requests and are inserted.
Messages server to client are responses and are looked up. The header's last
byte is the function code, or the exception code that follows it when bit 7
of a response's function code is set. The key identifier is the transaction
identifier.

2.4 DNP3
--------

A DNP3 frame is a 10-byte link header (0x05, 0x64, length, control,
destination and source addresses, little-endian, and a 2-byte CRC) followed by
``length - 5`` bytes of user data, sent in blocks of 16 bytes (the last
shorter), each followed by a 2-byte CRC. The CRC is the DNP3 CRC-16
(polynomial 0x3D65, bit-reversed, initial value 0, final complement, low byte
sent first); its check value over the ASCII string ``123456789`` is 0xEA82.

* Bytes other than 0x05 0x64 at a frame start give PARSE_ERROR reason 3, and
  a length below 5 gives PARSE_ERROR reason 4.
* A link-header CRC that fails gives CRC_ERROR place 1. Both enter the hunt
  (section 2.5).
* A data block CRC that fails gives CRC_ERROR place 2. The frame's framing is
  kept, since its length was checked, and parsing goes on at the next frame.

The first data block holds the transport header (FIN, FIR, sequence), the
application control byte (FIR, FIN, CON, UNS, sequence) and the function code,
and for function codes 0x81 to 0x83 the internal indications IIN1 and IIN2.
A frame is classified from the link control's DIR bit (1 = from master), the
transport FIR bit, the application FIR bit and the function code, never from
the TCP direction. The classes are given below in order of precedence.

.. table:: DNP3 classification

   =================================================================  ================  ======================
   Frame                                                              Operation         Counter
   =================================================================  ================  ======================
   no user data (length 5)                                            none              DNP3_OTHER
   transport FIR = 0                                                  none              DNP3_OTHER
   first block too short for its fields (3 bytes, 5 with IIN)         none              DNP3_OTHER
   DIR = 1, function 0x00 (CONFIRM)                                   none              DNP3_OTHER
   DIR = 1, application FIR = 0                                       none              DNP3_OTHER
   DIR = 1, function 0x06, 0x08, 0x0A or 0x0C (no acknowledge)        check only        DNP3_NO_RESPONSE
   DIR = 1, destination 0xFFFD to 0xFFFF (broadcast)                  check only        DNP3_NO_RESPONSE
   DIR = 1, any other function                                        insert            DNP3_REQUESTS
   DIR = 0, function 0x81 with application FIR = 1                    lookup            DNP3_RESPONSES
   DIR = 0, any other (later fragments, 0x82 unsolicited, others)     none              DNP3_OTHER
   =================================================================  ================  ======================

The key identifier is ``{outstation address, application sequence}`` with all
16 address bits: the destination for DIR = 1 and the source for DIR = 0. The
header is released to the table only after the CRC of its first data block
passes, so its last byte is that block's second CRC byte. A frame whose first
block fails its CRC makes no operation.

2.5 Hunt after errors
---------------------

After a PARSE_ERROR or a link-header CRC_ERROR the direction enters a silent
hunt. The protocol is kept, and no further error event is sent until a header
has been found again.

* A Modbus hunt tests the first beat of each later segment of the direction
  as in section 2.2. A valid MBAP header ends the hunt there. A DNP3 header
  with a passing link CRC changes the flow's protocol to DNP3, ends the hunt,
  and puts the other direction into the DNP3 hunt. A Modbus flow that lost
  sync after a reset can thus never hide a DNP3 flow.
* A DNP3 hunt tests every byte of the stream, across beats and segments, for
  0x05 0x64. The first candidate is checked by its link-header CRC. A pass
  ends the hunt at that frame, and a failure resumes the hunt after the
  candidate's tenth byte.

2.6 Message operations
----------------------

A released header becomes a message record with its operation (insert,
lookup or check), protocol, direction, flow, key identifier, function code and
detail (Modbus exception code or DNP3 IIN2). Records enter the message queue
in stream order, up to ``LANES`` per beat. Requests are checked against the
allow list of their protocol. A request that expects no response (check only)
passes through the queue and the table pipeline without touching the table,
so that a forbidden control command always gives an event.

2.7 Table
---------

The table holds outstanding requests in 2,048 slots: two sub-tables of four
``fakeram_256x64`` macros. A bucket is one word of four macros. Hash 0 of a
key addresses macros 0 to 3 and hash 1 addresses macros 4 to 7, so every
operation reads eight slots. The entry layout is given below.

.. table:: Table entry

   =======  ==========  ======================================
   Bits     Field       Contents
   =======  ==========  ======================================
   63:61    spare       0
   60       valid       entry in use
   59       timed_out   marked by the aging scan
   58       dir         direction of the request
   57       proto       0 Modbus/TCP, 1 DNP3
   56:48    flow        flow index
   47:28    id          key identifier
   27:20    fc          function code of the request
   19:0     issue_time  now of the insert
   =======  ==========  ======================================

The key is ``k = {flow, id}``, 29 bits. Hash 0 folds it: bit ``i`` is the
parity of the key bits ``i, i+8, i+16, i+24``. Hash 1 bit ``i`` is the parity
of ``k & M[i]`` with the masks below, chosen so that the two hashes are
independent.

.. table:: Hash 1 masks

   ===  ==========  ===  ==========
   i    M[i]        i    M[i]
   ===  ==========  ===  ==========
   0    0x17705EC5  4    0x105CF5A0
   1    0x02937AD0  5    0x0F0F85E4
   2    0x11DC7141  6    0x0D9BFE82
   3    0x1F6C2407  7    0x1EC6A229
   ===  ==========  ===  ==========

A table operation starts at most every second cycle. The SRAMs capture its
read addresses at one edge. In the next cycle the read data, the 8-slot key
compare and the stash compare (made a cycle earlier) decide the write-back,
whose enables and data the macros capture at the following edge. The next
operation's read comes one edge later, so it sees the write without a bypass.
This path, from the SRAM outputs through the compare to the write enables of
all eight macros, is the block's designed critical path. Its compares are
trees, and the table, the matcher and the event FIFO are synthesized as
their own hierarchies, so that the mapper keeps them shallow even though it
sees the SRAM outputs at time zero. The operations are:

* **Insert** (request). A key that is already in a slot or in the stash is
  overwritten in place with the new function code, direction and issue time,
  its timed-out mark cleared, and gives DUPLICATE. Otherwise the entry goes
  to the bucket with more free slots (hash 0 on a tie), in its first free
  slot in macro order, else to a free stash entry. With both buckets and the
  stash full it is refused with TABLE_FULL. The choice uses only the valid
  bits, in parallel with the key compare, so it adds no depth to the
  critical path.
* **Lookup** (response). A hit in a slot or the stash is deleted and gives
  PAIRED, EXCEPTION or FC_MISMATCH (interface, section 5.3). A miss gives
  UNMATCHED.
* **Check** (request without response). No table access. It gives NOT_ALLOWED
  when its function code is outside the allow list.
* **Relocate** (stash to a bucket). Each stash entry keeps both its bucket
  indices. A stash entry is armed when a delete or an age retire frees a
  slot in one of its buckets. An armed entry is relocated ahead of idle
  work, in the slot after a message when messages are waiting. While four
  or more stash entries are held, a relocation takes every other slot in
  the same way. Other relocations share the slots that no message needs
  with the sweep (sections 2.9 and 2.10). A relocation reads both buckets
  and moves the stash entry into a free slot, or, with both full, swaps it
  with a resident picked by a 16-bit LFSR, which then takes its place in the
  stash with its own bucket indices.
* **Age** (one word of all eight macros, and one stash entry). An entry has
  timed out when ``(now - issue_time) mod 2^20`` exceeds its protocol's
  timeout. While the event FIFO has room, the first timed-out entry of the
  word (slots before the stash entry) is retired with TIMEOUT. While it has
  none, every timed-out entry of the word is marked ``timed_out`` instead,
  and a later sweep retires it with TIMEOUT, late = 1 and latency 0xFFFFF.
  The sweep stays on a word until no entry there has timed out.

Message operations take most slots. Under full message load a sweep operation
starts within 16 slots, and within 8 while a flow clear sweeps. Sweep
operations then alternate between clear and age (section 2.9), so the age
sweep gets at least one slot in 16 and takes at most 8,192 cycles for its 256
words whether or not a clear runs. A clear sweep gets at least one slot in 16
as well. Age operations go on while the event FIFO is full, so no entry can
pass a wrap of the 20-bit time unseen, since every timeout is below 2^19
units. Every table operation gives at most one event. No insert is refused up
to 1,500 outstanding entries with random keys, and the ``fill`` run of the
testbench holds the table there. The first refusal with random keys comes
later, at the figure given with TABLE_FULL in the interface document, section
5.3.

2.8 Flow clear
--------------

A flow clear (interface, section 6.3) holds new segments of the flow at
ingress, waits until no live copy of its context remains in the parser stages
or the write-back cache, writes its context word to the reset value, and
then sweeps all 256 table words and the stash, deleting the flow's entries
without events. The clear operations share the sweep slots with the age
sweep, in turn (section 2.9), and start only after every message record of
the flow taken before the context write has been performed. Relocation goes
on during the sweep (section 2.10).

2.9 Table slots
---------------

A slot is a cycle in which no table operation started in the cycle before.
A message record is ready when it is at the queue head and the event FIFO
has room. A sweep operation is due after 14 slots without one, or after 6
while a flow clear sweeps. Relocation is under pressure while the stash
holds four or more entries that may move (section 2.10) and the operation
granted last was not a relocation. Each slot goes to the first ready
request in the order given below for its case.

.. table:: Slot priority

   ==================================  =================================================================
   Case                                Order of requests
   ==================================  =================================================================
   message record ready, operation     message record
   granted last not a message
   message record ready, operation     due sweep operation, relocation of an armed stash entry or
   granted last a message              relocation under pressure, message record
   no message record ready             due sweep operation, relocation of an armed stash entry or
                                       relocation under pressure, then sweep operation and idle
                                       relocation, in turn when both are ready
   ==================================  =================================================================

A message record therefore loses a slot only when the operation granted last
was a message and a sweep operation or a relocation is due, so a record alone
in the block never waits for a whole slot (section 4). A check takes a slot
like an insert or a lookup but enables no macro. The *now* of an operation is
the time window sampled at the edge that captures its read address.

The sweep runs without pause. An age operation waits for its own result
before the next one starts. While a flow clear sweeps, sweep operations
alternate between clear and age, and a clear operation takes the turn of an
age operation that still waits for its result. A due sweep operation can
yield one slot to a message, which gives the bounds of section 2.7.
Relocation under pressure takes every other slot.

The message queue holds four records and takes every valid lane of a cycle
in which ``msg_ready`` is high. ``msg_ready`` is registered and is high while
the queue will hold at most ``4 - LANES`` records after the edge. An empty
queue passes the first arriving record straight to the slot arbitration.

2.10 Stash and relocation
-------------------------

The stash holds eight entries in flops. Each keeps its two bucket indices
and an armed bit. An insert that finds both buckets full takes the lowest
free stash entry. The key compare against the stash is made in the cycle
before the read, from the queue head, and is registered with the operation.
Every operation takes one stash entry: the hit of a message, the relocation
source or entry w[2:0] of an age operation. Its select is registered at
issue and the entry is read in the write-back cycle, because the stash
changes only at write-back.

A lookup, an age retire or a clear delete that frees a slot in sub-table k
arms the lowest valid, unarmed stash entry whose index k equals the freed
word. One entry is armed for each sub-table in which a slot was freed. Idle
relocations take the valid entries in turn. A relocation reads both buckets
of its entry and writes it into the first free slot in the order macro
0 to 7. With both buckets full it swaps the entry with the slot picked by bits 2:0
of a free-running 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1, reset value
0xACE1), and the resident takes the stash entry with its own two indices,
unarmed. While a flow clear sweeps, relocation skips the stash entries of
the cleared flow, so that none can move into a word that the sweep has
passed. The flow compare is registered, so an entry loaded at the previous
write-back is skipped for one slot as well.

2.11 Age operation
------------------

An age operation reads word w of all eight macros and stash entry w[2:0].
An entry has expired when it is valid and either marked ``timed_out`` or its
issue time lies in the circular range from now + 1 to now - timeout - 1,
which is the condition of section 2.7. The aging unit registers
now - timeout - 1 for each protocol with the same sample of now that the
operation takes. The issue time of each entry is compared with now and with
both limits, and the entry's protocol selects the result. The mode of the
operation is fixed when it starts.

.. table:: Age modes

   ======  ================  ====================================================
   Mode    Condition         Action
   ======  ================  ====================================================
   retire  FIFO has room     reserves one FIFO place, writes 0 to the first
                             expired slot in macro order, else removes the stash
                             entry if it expired, and stays on word w when two or
                             more of the nine entries had expired
   mark    FIFO has no room  sets ``timed_out`` in every expired slot and in the
                             stash entry, and moves to word w + 1
   ======  ================  ====================================================

A retired entry that was marked gives TIMEOUT with late = 1 and latency
0xFFFFF. A duplicate or a response that meets a marked entry is reported in
the same way.

2.12 Event FIFO
---------------

The event FIFO is the output register of ``ev_*`` and a ring of seven
records, eight records in all. A reservation count holds the records in the
FIFO and the table operations in flight that can give an event, which are
message operations and retire-mode age operations. Such an operation starts
only while the count is below eight. An operation that ends without an event
returns its place when the matcher registers its result (E6).

``err_ready`` is registered. It is high when the count after the edge is at
most six and no matcher record arrives in the next cycle. An error thus never
takes the place of the next table operation, the ring has a single write
port, and a matcher record that meets an error goes first. The FIFO writes
the time window into ``event_time`` of every error record as it is taken,
and clears its spare bits. ``ev_tvalid`` rises only after both reset walks
are done, and falls at the first edge of a core reset (section 5).

2.13 Flow clear sweep
---------------------

After ``ctx_clear_done`` the table waits until no record of the flow is in
the message queue or held on the lanes. Then 256 clear operations take the
sweep slots, one for each word in ascending order. Each deletes every slot of
the flow in its word and every stash entry of the flow, without events.
``clear_done`` is a one-cycle pulse in the cycle after the write-back of word
255, and a further clear starts only after ``clear_req`` has been low. Age
operations take every other sweep slot during the clear, at their own word,
so an entry of the flow that times out before its word is cleared is
retired with TIMEOUT.

Under full message load a clear operation comes in every 14th slot, since
the sweep is due after 6 slots and clear and age take turns, so the sweep
takes about 7,200 cycles (7,165 in the ``workload`` run, seed 1), within the
bound of the interface document, section 6.3.

No entry of the cleared flow survives the sweep, because no entry of the flow
is written into a slot while it runs. The flow's records were performed
before it started and its segments are held at ingress, so no insert of the
flow is issued, and relocation skips the flow's stash entries. A word that has
been swept therefore holds no entry of the flow. Relocation can still swap a
resident of the flow into the stash. That resident was read from a word not
yet swept, and the later clear operation of that word deletes every stash
entry of the flow. After word 255 neither the slots nor the stash hold the
flow. The evidence is the scoreboard check of the ``workload`` and
``hazards`` runs, in which responses to requests of the cleared flow sent
after the clear must give UNMATCHED. No assertion inspects the table
contents. An instrumented simulation of both runs with seeds 1 to 9 found no
entry of the cleared flow in the stash and no resident of it swapped during a
sweep, so the two cases above are argued but not exercised.

2.14 Table reset walk
---------------------

After core reset the table writes 0 to word n of all eight macros in the
n-th cycle of the walk, for 256 cycles, and then raises ``table_walk_done``.
The stash, the sweep state and the occupancy count are cleared by the reset
itself.

3. Front end and context memory
===============================

Context memory holds 128 bits for each of 512 flows. Flow ``f`` lives in
macro ``f[0]`` at word ``f[8:1]``. Each word holds a 63-bit half for each
direction and the shared protocol (2 bits: known, and which). The halves store
decoded fields (parse state, bytes left, DNP3 block position, CRC residue,
the pending DNP3 address, sequence and function code), not raw header bytes.
The macro has no write mask, so every write-back merges the other half from
its newest copy.

The context is read when the first beat of a segment is accepted and is
written back after its last beat, only when it changed, which a segment that
ends on a message boundary does not. A four-entry write-back cache frees the
port. An arriving segment whose flow is still in the parser stages or in the
cache takes that live copy, whatever its direction, and drops the SRAM data.

3.1 Pipeline
------------

The front end runs one beat per cycle through four registered stages. The
parse state of a direction is a loop of one cycle in stage E3, so that the
next beat of the same flow, one cycle later, continues from it. Everything
that depends on the beat alone is computed in stages E1 and E2, per byte
position, so that the loop only finds where the first unit in the beat
starts and selects among prepared candidates.

The stage contents are given below.

.. table:: Front-end stages

   =====  ==========================================================================
   Edge   Registered at the edge
   =====  ==========================================================================
   E0     beat in the two-entry ingress queue, zeroed above its kept bytes, with
          the keep mask as a thermometer code, its first-beat mark, the flow and
          direction of its segment, and the clear hold mark
   E1     beat zero-masked above its byte count, the normalized CRC prefix sums
          of its 16 bytes, one table entry per byte position for a Modbus
          message and a DNP3 frame starting there (event, next start, end state
          data), the helpers for headers resumed before their length byte, and
          the DNP3 hunt tables. The context SRAM read is issued at this edge
   E2     context word (SRAM word, cache entry or newer write-back of the same
          flow), registered. Per entry position and table, the start and end
          kind of the last unit of the chain, and whether the chain from a frame
          or hunt start holds a third unit. Per start position, the context
          half that the last unit leaves (Modbus, DNP3 link header or first
          block), the DNP3 halves with the CRC register at the end of the
          beat. Per block start, that CRC register
   E3     protocol detection on the source half, the unit carried into the beat,
          the entry position of the first unit, end state. Registers the live
          context and up to four event slots in stream order
   E4     extraction lanes, message records, error event and counter increments
   =====  ==========================================================================

A unit is a message, a frame or a hunt. The carried unit ends at a position
known from the context. From that entry position the chain over at most two
further units was walked in stage E2, and a third unit, which only error and
hunt chains reach, is parsed in a second pass over the same beat. Every
position select in the loop is a one-hot AND-OR, with frame and hunt starts
in separate vectors, and the next half is an OR of gated terms (skipped beat,
carried unit, Modbus tail, DNP3 tail, hunt state).

The live-copy match of the beat in stage E3 is registered one cycle ahead
from the next values of the live copy and of the stage E2 registers, so that
no flow compare sits in the loop. The beat's own half and the protocol
(from the live copy, the other half of the live copy, or the registered
word) are selected at the same edge into registers of their own, and only
the stepped half enters that select late. The selected half is registered
together with its parse state, its low count field (bytes taken, header
bytes or block length) and the low bits of its remaining count, each one-hot,
and with the entry CRC register and the mark of a hunt pair split over the
boundary, so that the loop starts from decoded bits. The chain tables of
stage E2 keep the start of the last unit only when the step takes its tail,
with separate flags for a hunt or candidate end, so that no end kind is
decoded after the position select. The other half feeds no loop path
and is selected in stage E3. The word is registered in stage E2 with the
beat's own half in the low bits.

3.2 DNP3 CRC
------------

The CRC is linear, so stage E1 forms for every byte position q the XOR of
``M^-(j+1) e(b_j)`` over bytes j up to q, where M is the register step over a
zero byte and ``e(b)`` the step from a zero register. A block that enters
the beat with register R passes at byte q when R equals the prefix at q
XOR a constant, and a block that starts at byte p passes when the prefix at
p-1 equals the same value. No check needs a CRC computation in the loop.

The register at the end of the beat is ``M^16(V XOR prefix[15])``, with V
the entry register or the start prefix of the last block. Stage E2 applies
the matrix to every start prefix (17 values, the value for no block start
included), so the loop only selects one of them. For an entry register R
the loop forms ``M^16 R`` and XORs the registered ``M^16 prefix[15]``, a
16-input XOR per bit in parallel with the control.

A short last beat leaves the register 16-n zero bytes ahead. The live copy
keeps that count and is stepped back during the next idle cycle and on
every write-back. A segment of the same flow that follows without a gap, in
either direction, waits that one cycle. Each bit of the step back is one
AND-XOR level over the register, with matrix entries that are functions of
the count alone.

3.3 Context word
----------------

Bits 127:126 hold the protocol (bit 127 known, bit 126 DNP3), bits 125:63 the
half of direction 1 and bits 62:0 the half of direction 0. The reset value
is 0, an unknown protocol with both halves at a message boundary. The
fields of a half depend on its state, as given below.

.. table:: Context half layouts

   ========  ====================  ==========  ========================  ===========================
   Bits      MB_HEADER             MB_BODY     LINK, CANDIDATE           FIRST, LATER, SKIP
   ========  ====================  ==========  ========================  ===========================
   3:0       state                 state       state                     state
   7:4       header bytes taken    0           link bytes taken          8:4 bytes left in block
   16:8      message bytes left    bytes left  frame bytes left          16:9 data bytes after block
   32:17     transaction id        0           CRC register              CRC register
   33        protocol id not 0     0           48:33 outstation address  34:33 class
   34        length high not 0     0                                     50:35 outstation address
   49                                          DIR                       54:51 application sequence
   54:50                                       first block length [#]_
   62:55     function code         0           data bytes after block 1  function code, or IIN2 of a
                                                                         lookup, or DIR, transport
                                                                         FIR and application FIR
   ========  ====================  ==========  ========================  ===========================

.. [#] 31 marks a hunt candidate whose length is below 5.

HUNT keeps only the flag "last byte was 0x05" in bit 4. MB_HUNT, HUNT and
IDLE hold every other bit at 0, which makes an unchanged half detectable.
The CRC register in the word is always the true register.

The state encoding is given below.

.. table:: Half states

   ====  ==========  ===========================================================
   Code  State       Meaning
   ====  ==========  ===========================================================
   0     IDLE        at a message or frame boundary
   1     MB_HEADER   inside an MBAP header or at its exception code
   2     MB_BODY     inside a Modbus message after its header
   3     MB_HUNT     Modbus hunt, waits for the next segment
   4     LINK        inside a DNP3 link header
   5     CANDIDATE   inside the link header of a hunt candidate
   6     HUNT        DNP3 byte hunt
   8-13  FIRST       first data block, next field offset 0 to 5
   14    LATER       later data block
   15    SKIP        rest of a frame after a data block CRC error
   ====  ==========  ===========================================================

3.4 Context memory
------------------

The live copy is the context register of stage E3, which keeps the last
segment's context, flow and direction. A first beat takes it when the flow
matches, swapping the halves when the direction differs. Otherwise it takes
the word registered in stage E2.

A segment's context is written back after its last beat unless it started
and ended in the same boundary or hunt state with nothing else changed. The
write-back goes into a cache of four entries in flops, which hold the fields
below.

.. table:: Write-back cache entry

   =======  ====  ===========================================================
   Field    Bits  Meaning
   =======  ====  ===========================================================
   valid    1     the entry holds the context of ``flow``
   dirty    1     the word is newer than the macro word
   flow     9     flow index
   word     128   context word
   =======  ====  ===========================================================

A push of a cached flow overwrites its entry. A push of another flow takes the
entry at the victim pointer when it is clean, otherwise the lowest-numbered
clean entry, and the pointer moves to the entry after the one taken. The
entry of the flow at the ingress head is never taken, because a read in this
cycle would take its word in the next. One dirty entry drains per cycle, in a
cycle when its macro is not read, and an entry of the macro that the ingress
head does not read goes first. A drained entry keeps its word as a clean
copy. Reads win the port, then the clear write, then the drain. A new
segment of another flow waits while the previous context cannot be pushed.

The first beat of a segment reads its flow when it enters stage E1. A cached
flow is served from its entry and leaves the macro idle. Otherwise the SRAM
read is issued, and its word is valid during the next cycle only. The source
of the word is chosen in the read cycle and registered, so no flow compare
lies between the macro output and the stage E2 register. A push of the read
flow in the read cycle is newer than the macro word and is taken instead.
The word is kept in a hold register while the beat waits in stage E1 and
registered when the beat moves to stage E2. A write-back of the same flow
accepted while the beat is in stage E1 is newer still, so it replaces the
word, because the live copy may have moved to another flow by the time the
beat reaches the loop.

Segments that rotate over at most four flows with changed contexts are
therefore served from the cache after their first round, and the port is
left to the drains. A strict rotation over five or more flows of one
macro misses on every read and needs a read and a drain per segment, as
without the cache.

The reset walk writes zero to both macros with the cache empty. The clear
write of a flow clear drops the flow's entry, dirty or not. No entry drains
while the clear write waits, so the zero word is the last write of the flow.

3.5 Stalls
----------

Besides the cases of the interface document, section 3.2, ingress stalls
when:

* a segment follows one of the same flow without a gap, and the earlier one
  ended with a short beat inside a DNP3 header or block (one cycle),
* a DNP3 beat holds a third unit after an error or a hunt (one cycle per
  extra pass),
* a beat whose chain from some position could reach a third unit is in stage
  E3, whether or not the second pass happens (one cycle). Stage E2 is refilled
  only behind a beat that cannot need a second pass, so that the loop stays
  out of the ready path,
* a beat holds more errors than one, or more records than ``LANES`` (one
  cycle per extra output cycle),
* a write-back finds no clean entry other than that of the flow at the
  ingress head. Drains then wait for cycles without a read of their macro,
  which needs changed contexts on single- and two-beat segments rotating
  over five or more flows of one macro.

3.6 Rules of the front end
--------------------------

* Records are released at the last header byte, so "message starts" per beat
  are counted as releases. With two lanes no beat can stall for records.
* A start-byte error starts the DNP3 hunt at the frame's second byte, a
  length error after the length byte, and a link CRC error after the tenth
  byte, as for a failed hunt candidate.
* A hunt candidate passes only with a matching link CRC and a length of at
  least 5. Otherwise it fails silently.
* After a data block CRC error the rest of the frame is skipped, so a frame
  gives at most one such error. A frame whose first block fails is not
  counted in DNP3_OTHER. A length-5 frame is counted when its link CRC
  passes.
* The detail of a DNP3 record is IIN2 for a lookup (function code 0x81) and
  0 otherwise. A request whose function code is 0x81 to 0x83 is classified
  like any other request.
* The Modbus exception length check is made at the function code, after the
  checks of the length field. A protocol identifier error has precedence.
* A segment of zero bytes on a flow of unknown protocol is counted in
  UNKNOWN_SEGMENTS.
* A segment whose first beat was accepted before ``clear_req`` rose belongs
  to the old connection, even when it still waits in ingress. The clear
  waits for it, for beats of the flow in stages E1 and E2, and for records
  of the flow still held in stage E4.
* Records of one cycle fill the lanes from lane 0. Counters count a record
  or error in the cycle it enters stage E4.

4. Pipeline and latency
=======================

Latency counts core edges from the edge that accepts the beat holding a
header's last byte to the edge that presents its event on ``ev_*``. The limit
is 9 cycles without contention, which holds when no beat of another segment
is accepted from five cycles before the acceptance of the segment's first
beat to the presentation of the event, ingress does not stall, no other record
or error is in the block, the event FIFO is empty with ``ev_tready`` high, and
no flow clear runs. Sweep and relocation operations are not contention.

The five cycles before the segment belong to the window because earlier
segments can still be in the front end when its first beat is accepted: a
segment of the same flow after a short beat waits one cycle while the CRC
register is stepped back (section 3.2), and it waits inside the two-entry
ingress queue, where ``in_tready`` does not show it. Single-beat segments
back to back stall ingress in the statement of work, so a segment that
follows another within five cycles is under contention and the limit does
not apply to it. The stages are listed below.

.. table:: Pipeline

   =====  ===========================================================
   Edge   Stage
   =====  ===========================================================
   E0     beat accepted into the ingress register
   E1     byte classification and hunt tables, context read issued
   E2     chain and end-state tables, context word registered
   E3     parse state update, CRC, field capture
   E4     lane extraction, message record registered
   E5     queue bypass, hash and arbitration, SRAM read address captured
   E6     compare, write-back captured by the SRAMs
   E7     matcher result and event record registered
   E8     event presented on ``ev_tdata`` and ``ev_tvalid``
   =====  ===========================================================

The context word is registered at E2 before it enters the parse loop, which
takes one of the two reserve stages. A record alone in the block takes the
first open slot (section 2.9), so it waits at most one cycle, for a sweep or
relocation operation started in the cycle before. The worst case without
contention is therefore 9 cycles, exactly the limit.

5. Clocks, resets and modes
===========================

``core_clk`` drives everything but the APB slave. ``apb_clk`` is asynchronous
to it. Configuration registers and counters live in the core domain and are
reached through a four-phase request and acknowledge handshake. Each domain
synchronizes the other's reset state through a two-stage synchronizer.

Both resets are synchronous and registered once at the port, so that the
reset net leaves a flop. ``in_tready`` and ``apb_pready`` are gated by their
raw reset ports, so no transfer completes at the first reset edge.
``ev_tvalid`` is cleared at the first edge with ``core_rst_n`` low, one edge
ahead of the registered reset. An event presented before that edge can still
transfer at it, but none transfers at a later edge of the reset. The
minimum lengths are 48 ``core_clk`` cycles for ``core_rst_n``, covering the
handshake's round trip of about 42 ns (two APB cycles of synchronizer, one
core cycle and margin), and 4 ``apb_clk`` cycles for ``apb_rst_n``.

The block has two modes. In ``func`` both clocks run at their rates. In
``shift`` both clocks run at 10 ns with ``scan_en`` at 1. Every flop is a
scan flop, in 15 chains clocked by ``core_clk`` and one by ``apb_clk``. Clock
gates are the kit's integrated clock gate behind a wrapper, with ``scan_en``
on the test enable.

The clock tree of ``core_clk`` is built with the SRAM clock pins taken off.
Afterwards each SRAM is clocked by a buffer of its own, fed from the net that
drives the tree buffer above its nearest register leaves, so that the SRAMs
switch one tree level ahead of the registers. A buffer per SRAM is needed
because an SRAM clock pin loads 25 fF, as much as fifty flops, and seven of
them on one tree net delayed every register below that net. Where two or
more SRAM buffers share a feed net, as the eight table SRAMs and the two
context SRAMs do, they hang on a trunk buffer of their own, a copy of that
net's driver fed one level higher, so that the feed net keeps only its
tree buffers and the SRAMs keep their number of stages. Before the trunks,
the table SRAMs' buffers made their feed net the most loaded of the tree,
and every register below it arrived about 20 ps after the rest. The early clock
gives the table's write and chip enables (``we_in``, ``ce_in``) their hold
margin, at the cost of setup margin. Hold repair leaves both nets alone, so
their hold must be met by the paths as built. Clock wires are estimated on M5 during repair and routed on
M4 to M7.

The SRAMs have a typical-only timing view, which the constraints use at
every corner with a derate of 10% on its arcs. The slack of every path into
or out of an SRAM is therefore an estimate at either corner, and so is every
setup or hold slack of the whole block given in this plan and in the run
records, since the worst path is taken over the SRAM paths as well.

5.1 Clock tree
--------------

The clock tree is held to the limits below at both corners. They apply to
the clock pins of the flops of each clock, with the late derate, placement
parasitics and one corner loaded at a time. Insertion delay is the latest
arrival after the clock port, and skew is the spread between the earliest
and the latest arrival.

.. table:: Clock tree limits

   ===============  =======  =======
   Figure           SS (ps)  FF (ps)
   ===============  =======  =======
   insertion delay      450      300
   skew                  60       40
   ===============  =======  =======

The 5% derates act on the parts of the launch and capture clock paths that
are not shared. A pair that splits near the root therefore loses up to 10%
of the insertion delay, which is 45 ps at 450 ps, or 4% of the core period.
Skew is lost directly from the setup margin of a pair. With 60 ps of skew
and the 35 ps setup uncertainty, both together stay under 10% of the
1,111 ps period. Clock buffer delays at FF are about 0.6 times those at SS
(BUFx12f), and the FF limits are that fraction of the SS limits, rounded up
for wire delay, which does not scale. The limits hold for ``apb_clk`` as
well. SRAM clock pins are hung early on purpose (finding R12), so their
arrivals are reported but not limited.

Clock pin slew at TT is held under 60 ps at every flop. The tree builder
clusters sinks under leaf buffers only on clock nets of more than 200 flops,
so the leaves of the smaller gated branches are bounded by count alone, and
their buffers sit on the branch points of the H-tree. After the tree, every
leaf net of a branch of 200 flops or fewer that spans more than 20 um, with
its buffer, has the buffer moved to the centre of its flops, and flops that
spread over more than 40 um are cut into groups of at most 40 um. Each
further group gets a copy of the leaf buffer fed from the same upper net, so
that every flop keeps its tree level. A compact group can hang far from its
buffer, and eight context entry flops within 6 um, 30 um from their buffer,
read 94 ps at global route before the buffer moved. The leaves of the large
branches are left as built, because copies there load the upper nets of the
parse loop's registers. The worst leaf then reads under 50 ps at TT with
global-route parasitics, which keeps 10 ps for the routed wires (32.4 ps,
run 2026-12-24 route with the second leaf rule).

Data slew gets the same kind of allowance. Repair after global route aims
20% below each pin's slew limit. With 10%, a table net of 74 loads that
repair had left inside that target reached 331.3 ps at FF after routing,
against 320 ps (run 2026-12-24 route of the parse loop change).

The tree builder balances each gated branch on its own, and the branches
against each other with whole delay buffers of 20 to 30 ps at SS. The tree
stage gives it leaf clusters of at most 20 flops within 30 um, where its
own choice (30 flops within 50 um) stopped the H-tree of the ungated
registers one level higher and left leaves over the west edge 70 to
110 um from their tree buffer. After the builder, besides the leaf rule
above, split leaf groups under one upper net whose flops together span
20 um or less are merged onto one buffer, and where a tree buffer's
leaf-buffer loads lie both within 40 um and beyond 60 um, the far ones get
a copy of the buffer placed beside it and fed from the same net. No flop
changes its tree level. Measured with the clock wires, the tree of release
1.2 (run 2026-12-27 release 1.2) spreads 56 ps at SS (388 to 444 ps) and
38 ps at FF (248 to 286 ps), within both limits. The FF limit assumed that
the spread scales with the buffer delays, but about half of it is wire
delay, which does not, so the FF figure has the smaller margin. The table
below gives the arrivals by branch at SS.

.. table:: Arrival by branch, release 1.2, SS

   ===========================================  =====  =============  =========
   Branch                                       Flops  Range (ps)     Mean (ps)
   ===========================================  =====  =============  =========
   parser stage 1 gate                          1,706  388.2 - 423.6  407.5
   parser stage 2 gate                          3,487  393.7 - 420.9  405.9
   parser record and hold gates (r2, r3, hold)    393  390.0 - 444.2  410.1
   matcher record gate                            121  402.9 - 420.3  414.4
   context entry gates                            548  407.9 - 425.2  419.2
   ingress head and tail gates                    314  392.1 - 412.6  404.9
   event ring gates                               968  399.5 - 429.6  408.5
   function-code allow gates                      256  405.0 - 408.2  406.5
   timeout register gates                          38  424.5 - 426.1  425.1
   ungated registers                            2,427  394.8 - 429.0  413.3
   ===========================================  =====  =============  =========

In release 1.2 the late end is the parser r3 gate (55 flops, 433.1 to
444.2 ps), 15 ps after the latest flop of any other branch, and the early
end is the first leaves of the parser stage 1 and r2 gates and of the
ingress gates (388 to 392 ps). In release 1.1, whose tree the flow of
release 1.0 built on the same placement, the spread was 76 ps at SS and
60 ps at FF: the early end was the parser stage 1 branch (368 ps, its mean
about 20 ps before that of the other large branches) and the late end
three leaves of ungated registers along the west edge (x 10 to 22 um)
under ``clkbuf_4_0_0_core_clk_regs`` (441 to 444 ps). The cluster tree
alone took that end away on this placement but left 48 ps at FF: the
latest flops then hung under the one tree net that also fed the buffers of
the eight table SRAMs, which the SRAM trunks of section 5 took off it. In
the release 1.0 tree (run 2026-12-25 route with placement repair) the early
end at both corners was the first leaves of the parser stage 1 and matcher
record branches. Its
late end was four leaves of ungated registers near the west edge (the core
side of the APB handshake and some parser stage 2 continuation registers),
which hung 73 to 112 um from the one tree buffer above them, and the leaves
of the ingress tail branch, which the leaf rule split by count into five
copies for 13 flops within 7 x 4 um, each about 70 um from its upper buffer.

The limits are read with placement parasitics, the tree's own estimate.
The same check with the final extraction in their place gives other
figures; the own checks read both since the run record "Clock tree
clusters" (rows ``clock_routed_ss`` and ``clock_routed_ff``). With the
final extraction the release 1.2 tree reads 55 ps at SS (355 to 411 ps) and
38 ps at FF (231 to 269 ps), within both limits, where the release 1.1 tree
read 66 and 55 ps. The figures are listed below for the release 1.0 tree,
for the first three attempts on the FF skew, all tried on the release 1.0
placement and routed (a fourth was stopped at global route), and for the
release 1.2 tree on the release 1.1 placement.

The first, a rework of the tree (record "Tree rework"), cut wide leaves at
the widest gap between flops, moved the last-level buffers of the large
branches whose loads reached more than 40 um to the centre of their loads,
and removed dummy loads on the latest flops. It met the FF limit on the
estimate and missed both limits once routed. Each moved buffer's input wire
grew by about as much as its loads' wires shrank, and the likely cause is
that the routed clock wire is slower than the M5 estimate, so that the
longer upper wires cost more than the estimate shows; the routed paths were
not traced one by one.

The second (record "Clock tree clusters") moved no buffer. It gave the
builder leaf clusters of at most 20 flops within 30 um, which put the west
edge's flops on leaves nearer their tree buffer; merged the groups that the
leaf rule splits off several leaf nets of one upper net when they lie
within 20 um of each other (five copies of the ingress tail's leaf buffer
had stood within 3 um, 70 um from their upper buffer); and fed the far
leaves of a last-level buffer (beyond 60 um, where others lie within
40 um) from a copy of it placed beside it. It met both limits on the
estimate and once routed, but its route missed setup by 5.1 ps on the
parse loop at SS, hold by 1.1 ps on a scan link at FF and the slew limit at
three pins after the routed ECO, which swaps flavours only. There the
far-leaf rule had made the near leaves of each split buffer switch
earlier, and a capture register of the loop hung on one of them. The
third (same record) gave each split buffer dummy loads until its near
flops were back at their earlier arrival. It met both limits with the best
figures of the three, but the smaller clusters had moved the loop's launch
registers to later leaves and the gated branches' clock gates to fewer
delay buffers, and setup missed by 5.8 ps on the loop and by 22.3 ps from
``scan_en`` into a clock gate's test enable after the ECO. The fourth
(same record, section 9) built the cluster tree on a placement whose setup
repair kept 15 ps of margin, to leave the loop room for the new tree's
arrivals. The tree used the margin up (setup +0.05 ps after its repair)
and global route stood at -93.2 ps against the release's -60.3 ps, with
the loop's endpoints 2 to 3 ps and ``scan_en`` into the clock gates 9 ps
worse than in the release, so it was stopped before detailed routing.
The fifth (record "Release 1.2: clock tree with an SRAM trunk") is the
second on the release 1.1 placement, with the SRAM trunks. Its tree
stage's setup repair started 16 ps nearer closure than release 1.1's,
global route stood within 0.4 ps of release 1.1's, and the routed ECO,
with its rounds (section 5.2), closed setup at +0.3 ps. It is the flow's
tree since release 1.2; the first four attempts are kept as patches in
runs/.

.. table:: Clock skew, release 1.0 tree, three attempts and the release 1.2 tree

   =========================  ============  ============  ============  ============  ============
   Figure (ps)                Release 1.0   Tree rework   Cluster tree  Dummy loads   Release 1.2
   =========================  ============  ============  ============  ============  ============
   skew SS, estimate          49            41            43            41            56
   skew FF, estimate          46            35            39            36            38
   skew SS, final extraction  54            66            46            45            55
   skew FF, final extraction  40            51            39            37            38
   insertion SS, estimate     438           430           428           428           444
   setup WNS after the ECO    +0.1          +0.05         -5.1          -22.3         +0.3
   hold WNS after the ECO     +5.1          +4.3          -1.1          +5.1          +5.1
   =========================  ============  ============  ============  ============  ============

The first four columns are on the release 1.0 placement, the last on the
release 1.1 placement.

A fix must hold on the routed tree as well as on the estimate, and must
leave the routed ECO able to close timing: the parse loop closes with
+0.1 ps only, so a tree change has to keep the loop's launch and capture
leaves at their arrivals; repairing with the new tree before routing (the
fourth attempt) did not carry to global route. A tree that meets the FF
limit also reaches the clock gates earlier, which the ``scan_en`` path into
their test enables pays for. Smaller buffers on the earliest
leaves made them earlier, not later, because a smaller buffer has less
intrinsic delay at a light load. In the release 1.0 tree the early end
could not be raised cheaply: 119 leaf nets (1,857 flops) lay within 8 ps
of the earliest flop at FF, against 9 leaf nets (53 flops) within 6 ps of
the latest.

Until that run, the clock tree check estimated the parasitics before it
propagated the clocks, and the estimate gives the clock nets of an ideal
clock no wire, so it read pin loads alone. On the tree of the run
"2026-12-25 route with full repair" it gave 61 ps at SS and 37 ps at FF,
where the same tree reads 69 ps and 58 ps with its wires. The branch means
of the earlier revisions of this section (254 to 336 ps on the first route)
and the trial that fed the allow and timeout gates one tree level up (66 to
51 ps) were measured that way. With the wires those gates are not at the
late end, so the move is not part of the flow. The same spread costs hold
buffers where a scan chain, which is stitched by location, passes from an
early branch to a late one.

5.2 Timing repair and routed ECO
--------------------------------

The slack figures of this section are estimates (section 5). Setup is
repaired in full twice: on the placed database with ideal clocks, and after
the tree with propagated clocks, both with placement parasitics.
Placement itself repairs only slew, capacitance and fanout, so the placed
netlist keeps the gate sizes of synthesis, and its worst slack of
-142.8 ps came from a few undersized gates on the parse loop. The repair on
the placed database took it to -0.2 ps in 129 s, with 371 cells resized,
22 buffers added and 8 um2 more cell area, and the repair after the tree
then needed 23 minutes instead of 55 (run 2026-12-25 route with placement
repair). The placement's own result stays in the results folder as
``3_5_place_dp.odb``, and the repaired one becomes ``3_place.odb``, which
the tree reads and the integration checks take as the placed database.
Global route repairs slew and hold only, because setup repair on
global-route parasitics passed 280 iterations at up to 17 s each without
ending. Before the placement repair, bounds of 20 and 100 iterations after
the tree reached -85.3 ps and -70.3 ps in about 5 minutes, against -11.8 ps
in full (run 2026-12-25 route with full repair). Global routing then adds
25 to 45 ps, which the routed ECO takes back.

The placer scales its timing weights from the worst slack that it finds,
which read -4 ns at both of its timing-driven iterations on this design,
while no path of the placed result is worse than about -150 ps. The parse
loop's nets then got a weight of 1.14 at most against the stock maximum of
1.9, so the maximum is set to 20, which gave the loop's nets about 4.

Hold is repaired after the tree and again at global route, and the buffers
it adds are counted on the final database by ``scripts/hold_buffers.tcl``.
The repair's own message counts only its last pass, so the databases are
read instead. The table gives the count by path class for the route of
release 1.2 (run 2026-12-27 release 1.2), at FF with the final extraction.

.. table:: Hold buffers by path class, release 1.2

   =============================  =======  ======  ====  =====
   Class                          Mode     Tree    GRT   Total
   =============================  =======  ======  ====  =====
   scan shift (into an SI pin)    shift    5,913   576   6,489
   SRAM outputs                   func     0       0     0
   functional                     func     1,241   50    1,291
   total                                   7,154   626   7,780
   =============================  =======  ======  ====  =====

Release 1.1 had 8,624 on the same placement with the tree of release 1.0
(6,452 scan, 2,172 functional). Scan shift takes 83% of the 7,780, because
the chains are stitched by location alone (``flow/scan_stitch.tcl``), so
60% of the links change leaf, and a link between two branches sees the 5%
derate on the unshared part of both clock paths as well as the skew. The
3,349 links between branches carry 5,347 buffers, the 2,809 between leaves
of one branch 1,096, the 4,167 within one leaf 3, and the 16 from the scan
inputs 43. A trial that stitches the chains again after the tree, whole
leaves to a chain and leaf after leaf, left 117 links between branches,
582 between leaves of one branch and 9,626 within a leaf, for 3% more
chain wire, and 381 scan hold buffers (2,056 in all) on the same
placement; its ECO closed setup and hold, but its route read 65 ps of
skew at SS and 41 ps at FF with the final extraction, so the chain order
of the flow is unchanged (run 2026-12-27 scan chains by clock leaf). The
functional class is mostly the ingress and
time-base inputs (721), whose minimum input delay of 0 ps lies at the mean
clock arrival, and the parser's flop-to-flop paths (342). Another 147 sit
on the paths from the context and ingress flops into the SRAM inputs. No
SRAM output path needs a buffer,
because the SRAM's clock-to-output of 218 ps exceeds the early tap.

Setup, hold and slew get one scripted ECO on the routed database before the
finishing steps. It changes only the threshold-voltage flavour of cells. The
RVT, LVT and SLVT layouts of a cell differ in their implant layers alone, so
a swap keeps every wire and needs no routing. The database is extracted once,
since ASAP7 has one rule set, and the result is read for each corner.

.. table:: ECO moves

   ==========================  =================================  ===========================
   Miss                        Move                               Bound
   ==========================  =================================  ===========================
   setup slack < 0 at SS       data-path cells to SLVT            16 passes, 3 paths an
                                                                  endpoint
   hold slack < 5 ps           path cells one flavour slower      5 ps setup slack kept,
                                                                  6 passes
   setup slack < 0 after hold  setup and hold passes again        3 rounds, while a round
                                                                  swaps a cell
   slew over the cell limit    net driver to SLVT                 one swap a driver
   slew still over             loads of the net to RVT            setup guard of 5 ps and
                                                                  the setup floor kept
   ==========================  =================================  ===========================

The scan enable pin of a scan flop loads 1.15 fF in RVT, 1.20 fF in LVT
and 1.24 fF in SLVT at FF, so a net of many such pins loses about 4% of its
pin load in RVT. In the route with placement repair one scan enable net of
75 loads kept 10 pins at up to 327.5 ps against 320 ps with its driver in
SLVT. Splitting every net of more than 64 loads at global route instead took
the global-route slack from -60.3 ps to -172.6 ps, because the repair built
chains of buffers on high-fanout nets of the parse loop, so that change was
not routed.

Each setup pass takes the three worst paths of every failing endpoint. With
one path a pass, each swap exposed the next path to the same endpoint, and
the eighth pass still moved 12 cells (run 2026-12-25 route with full
repair). Clock buffers and clock gates keep their flavour, because a swap
there would move a whole branch. The hold margin covers only the difference
between the ECO's extraction and sign-off's, which was 2 ps at most on the
first route. A hold swap is undone if it gains no hold, leaves the cell
with less setup slack than 5 ps and less than before, or takes the block's
worst setup slack below the level that the setup passes left. A hold swap
can still move the worst setup endpoint, probably because a slower flavour
loads its driver's net less (the paths were not traced), and a setup
endpoint can then run through cells that no setup pass met. The setup and hold passes therefore run again while setup
endpoints remain, up to three rounds: on the route of release 1.2 one round
left -1.0 ps at ``u_parser.resume_crc[9]`` through two RVT cells, and two
rounds ended at +0.3 ps with hold at +5.1 ps (run 2026-12-27 release 1.2).
The swaps to SLVT are not monotonic for setup either: in both rounds the
setup passes ended at -5.6 ps, and the hold passes at a better figure. A trial of the moves on
the database of the run "Route of the frozen RTL", timed with that run's
final extraction, took setup from -108.5 ps to -22.8 ps with about 1,400
cells to SLVT and mended both hold misses, but left 10 of the 12 slew
misses. Cells cannot be resized or added here. Inserting buffers needs an
incremental detailed route, and the router, started on a routed database in
a new session, routed every net again over the old wires (3.07 million
violations), so buffers are left to the flow ahead of routing.
Names with brackets or a slash are made plain before extraction, because the
SPEF reader could not match them and left their nets unannotated.

6. Floorplan and power
======================

6.1 Outline
-----------

The core was sized from the synthesized cell and macro area at a start
utilization of 53%, with flops counted at the area of the scan flops that
replace them after the floorplan. Its aspect ratio is 1.6 with the long edge
south, where the flow engine's bus enters. The die adds a margin of 2.16 um
(eight rows) on each side. The outline was derived once, for the RTL with the
parse loop change (run 2026-12-24 route of the parse loop change), and has
been fixed since then: the floorplan takes the core as 4,244 sites of
0.054 um by 531 rows of 0.270 um, and stops if the start utilization of a
later netlist leaves 50 to 56%. The die area of 34,485 um2 is a goal of the
locked limits. The table below gives the outline with the cell area and the
start utilization of release 1.1 (run 2026-12-26 release 1.1).

.. table:: Outline

   ==========================  ====================
   Figure                      Value
   ==========================  ====================
   core                        229.176 x 143.370 um
   die                         233.496 x 147.690 um
   standard cells at scan      9,041 um2
   macros                      8,427 um2
   start utilization           53.2%
   placement density           0.60
   ==========================  ====================

6.2 Macros and pins
-------------------

Every SRAM has its pins on its left edge (M4). The macros are placed in pairs
that face each other across a 14 um pin channel, the left one mirrored (MY),
and the channels keep their rows because the context and compare logic
belongs there. Rows stop 2 um short of every macro. The two table rows stand
0.96 um apart, because abutted rows left the lowest read-data pin of each
upper macro within M4 spacing of the macro below (run 2026-12-23 first
route).

.. table:: Macro placement

   ===============  ================  ===============  =====  ===================================
   Macros           Master            Size (um)        Count  Place
   ===============  ================  ===============  =====  ===================================
   context memory   fakeram_256x128   16.72 x 84.00    2      north-west corner, one pair
   table            fakeram_256x64    16.72 x 42.00    8      north-east corner, two pairs in
                                                              each row, hash 0 (macros 0 to 3)
                                                              above hash 1 (macros 4 to 7)
   ===============  ================  ===============  =====  ===================================

The ports are placed on three edges as follows.

.. table:: Pin edges

   ======  =====  =====  ===================================================
   Edge    Pins   Layer  Ports
   ======  =====  =====  ===================================================
   south   319    M5     segment ingress, time base and events, in the
                         flow engine's order
   west    85     M4     clocks, resets and APB
   north   33     M5     scan enable and the 16 scan chains
   ======  =====  =====  ===================================================

6.3 Power grid
--------------

The grid runs from the M1 and M2 rails to M7, where the block's supply pins
are. M5 straps are kept narrow so that the south bus keeps its M5 tracks, and
M6 and M7 carry the current from the bumps. The strap pitch of 5.376 um is
112 M5 tracks and 84 M6 and M7 tracks, the nearest pitch to 5.4 um that stays
on all three track grids. The SRAMs block M1 to M4 only, so wide M5 straps
over each macro take its M4 rails up to M6.

.. table:: Grid layers

   =========  ===========  ===========  ==================================
   Layer      Width (um)   Pitch (um)   Use
   =========  ===========  ===========  ==================================
   M1, M2     0.018        0.54         rails along the rows
   M5         0.120        5.376        core straps
   M5         0.504        5.376        straps over the SRAMs
   M6         0.544        5.376        core straps
   M7         0.544        5.376        core straps and block pins
   =========  ===========  ===========  ==================================

The vias between M6 and M7 are placed at a cut pitch of 0.34 by 0.08 um,
because the default arrays stand 34 nm apart where the deck asks for 45 nm.

6.4 Supply
----------

The block is fed from 6 x 4 bumps of 16 um on a 40 um checkerboard, VDD and
VSS alternating. Each bump feeds the three M7 straps of its rail under it
at points 1 um apart over its height, 612 points on each rail. The points
are generated from the floorplan database and listed in the sign-off bump
file. The static drop on each supply is at most 3% of the supply, with each
SRAM taken at 3 mW. The 3 mW is assumed, not taken from the macros, so
every static drop and power figure of the block is an estimate.

6.5 Metal stack
---------------

The seven-metal platform is derived from the kit's at build time. The
derivation removes V7, M8, V8 and M9 with every via and via rule that uses
one of them, from the technology LEF and from the RC, track and KLayout
files, and links every other kit file unchanged. The kit's stack continues
above M9 with the cut layer V9 and the top layer Pad, which the derivation
does not list, so both stay. V9 joins M9 to Pad and is one of M9's vias,
and Pad is left above M7 with nothing to connect to. The derived platform
thus keeps two layers beyond what the requirement of a seven-metal stack
allows. No design reason for keeping them was found.

The kept V9 makes the route stage declare a via. V9 is the cut layer above
M7 in the derived stack, and it has no via left, since its only via went
with M9. The detailed router looks up the default via of the cut layer above
each fixed M7 shape during track assignment, and crashed on the missing one
(run 2026-12-23 trial route), with or without routing layer bounds. The
route stage therefore adds a default via from M7 through V9 to Pad before
detailed routing. It is never placed. The route log of run 2026-12-26
release 1.1 shows no shape on V9 or Pad and no via up from M7, and
the hand-off GDS holds no shape above M7. Dropping V9 and Pad changes an
input of every stage and reruns the flow from synthesis, which moves every
result, so the platform was left as it is for two layers that carry
nothing. Whether the router then runs without the declared via has not been
tried.

7. Verification
===============

7.1 Testbench
-------------

The testbench ``tpe_tb`` drives the block through its ports only. Segments
are sent on ``in_*`` with random or set gaps, events are taken by a sink with
programmable backpressure, and registers are reached by an APB master. The
core clock period comes from ``+period_ns``, and the APB clock runs at 10 ns
with a random phase. The time base is a testbench input that can advance
faster than real time. The reference model ``tpe_model_pkg`` parses every
accepted beat and predicts records, parser events and counters. It accepts
TABLE_FULL from 1,500 outstanding entries on, and below that only in a test
that fills both buckets of a key and the stash, with the hashes of section
2.7. The scoreboard resolves the table operations of each flow in event order, and
checks every field of every event, the time fields against the true time,
and the counters at quiet points. Assertions cover transfers at reset edges,
the reset walk, the event handshake and the APB error and data rules. Each
run is selected by ``+test=NAME`` and ``+seed=N``, and ends with
``BENCH PASS`` or ``BENCH FAIL``.

The runs are listed below.

.. table:: Runs

   ===============  ===========================================================
   Run              Content
   ===============  ===========================================================
   workload         48-byte messages in 2- to 8-beat segments on random flows,
                    then short messages around 1,000 outstanding entries and
                    a flow clear under that load, which must end within
                    10,000 cycles and refuse no insert.
                    Prints beats_per_kcycle and table_ops_per_kcycle
   latency          Modbus, Modbus exception and DNP3 responses with the last
                    header byte at each byte 0 to 15, without contention,
                    then 16 lone Modbus responses 60 to 140 cycles apart
                    while four stash entries of one bucket pair keep
                    relocation under pressure. Every response must keep the
                    latency limit. Prints latency_cycles
   reset_core       core reset at 48 cycles in mid-traffic, three times, with
                    an APB access in the first cycle after it and a beat at
                    the end of the walk. Last, a core reset with the event
                    FIFO full behind a stalled sink that turns ready at the
                    first reset edge, where at most one event may transfer
   reset_apb        APB reset at 4 cycles during accesses, with an access in
                    the first cycle after it
   reset_both       both resets together in mid-traffic
   reset_handshake  core reset in each core cycle of a register write and of
                    a counter read, APB reset in each APB cycle of both from
                    the setup cycle on, and APB reset under an access phase
                    that the master holds
   stalls           long ev_tready stalls, random backpressure and gaps, and
                    single-beat segments
   fill             1,500 entries without TABLE_FULL, then to refusal, then
                    every request answered and some answered twice. Then 16
                    keys of one bucket pair fill both buckets and the stash,
                    a 17th is refused, and the 16 are duplicated, answered
                    and timed out, with the stash marked during a stall.
                    Then ten such keys, with a timeout longer than a clear,
                    are inserted during a flow clear and
                    two slots of one sub-table are freed, so that both stash
                    entries must move there ahead of a flood of lookups.
                    Their timeouts must then follow word and macro order.
                    Last, two keys 128 words apart time out beside two
                    stash entries at least 640 cycles apart
   aging            timeouts of both protocols, the 20-bit wrap, an event
                    stall past the wrap, responses racing the sweep, and
                    young entries kept over full sweeps on both sides of
                    the wrap and in a slot of every macro. Then keys of
                    both protocols in a slot of every macro kept at an age
                    of exactly their timeout and timed out one unit later
   dnp3             DNP3 classification, CRC errors, hunts, parse errors,
                    every header split, short frames and errors packed so
                    that several units share a beat, broadcast bounds and
                    header errors at each byte 0 to 15, and random DNP3
                    traffic
   hazards          every Modbus header split, one flow back to back, both
                    directions mid-header, mixed 1- and 2-beat segments on
                    one context macro, two headers in a beat, flow clear
                    (also with its records held behind an event stall on
                    the lanes or in the queue alone, with its segment held
                    in ingress, during a long segment, with a held segment
                    whose later beats carry another ``in_tid``, and beside a
                    message queue kept full, within 10,000 cycles, while 16
                    expired keys spread over the table must time out, the
                    first within 896 cycles),
                    duplicates, exceptions and random Modbus
                    traffic
   registers        register map, field widths, error responses, allow lists
                    (also on responses), Modbus parse errors at each byte 0
                    to 15 and hunts, unknown flows, TIME_SHIFT
   ===============  ===========================================================

The goals of the figures are at least 950 beats and 450 table operations
per 1,000 cycles, and a latency of at most 9 cycles.

All twelve runs pass with seed 1. The flow clear of ``workload`` counts
every refusal from the clear command until the traffic has drained, whatever
the occupancy. The bench load grows during the clear, so the check also
bounds the clear time. With seed 1 the clear takes 7,165 cycles and no
insert is refused, but the margin is not known (design review, R23).

Every core reset of every run checks that ``ev_tvalid`` is low after the
first reset edge. The ``+test=capacity`` mode, which is not one of the
sign-off runs, inserts random Modbus keys at the full rate until the first
TABLE_FULL and prints the occupancy there. With seeds 1 to 8 it gave 1,602
to 1,797 entries (mean 1,705) at commit a966e0d.

7.1.1 Run length
^^^^^^^^^^^^^^^^

The sign-off gate-level and mutant checks repeat every run many times, so
the runs are kept short. The time of a run follows its cycle count, although
a cycle under traffic costs up to twice an idle one. The bench sets no build
option. Run times are taken from the unoptimized build, which is the
Verilator command of the sign-off bench check compiled with
``OPT_FAST=-O0 OPT_GLOBAL=-O0``, with each run started alone as
``bench +test=NAME +seed=1 +period_ns=1.111``. The builds before and after a
change are run in turn, run by run, five times, because the load of the
shared machine changes within minutes. The table below gives each run at
commits f7beffc (before) and a966e0d, in cycles and as the median of the five
times of each build. Commit a966e0d changes the table's slot order and the
age sweep beside a flow clear and adds the steps that check them, so a clear
under full load takes about 7,200 cycles instead of 4,100. Both builds were
timed while a detailed route ran on 12 of the machine's 15 cores.

.. table:: Run length

   ===============  =============  =======  ========  ====
   Run              Cycles before  Cycles   s before  s
   ===============  =============  =======  ========  ====
   workload                22,453   25,990      4.52  5.04
   latency                  4,118    5,756      0.63  0.83
   reset_core               5,855    6,344      1.33  1.35
   reset_apb                5,243    5,243      1.24  1.22
   reset_both               6,125    6,125      1.40  1.39
   reset_handshake         68,915   68,915      9.16  8.96
   stalls                   9,600    9,600      1.58  1.58
   fill                    34,739   37,448      5.20  5.64
   aging                   23,965   23,965      3.39  3.32
   dnp3                    10,734   10,734      2.18  2.16
   hazards                 22,399   29,293      3.69  4.65
   registers               10,338   10,842      1.54  1.56
   all runs               224,484  240,255      36.2  37.9
   ===============  =============  =======  ========  ====

The row of all runs gives the median of the five totals, which ranged from
37.5 to 39.4 s at a966e0d. With seed 1 the figures are 997 beats and 466
table operations per 1,000 cycles and a latency of 9 cycles. The bench is
within the budget of 40 s by about 5% only, while one run of the same build
varies by up to a third with the load.

The waits and the traffic were cut as follows, and every check was kept.

* After an event stall the bench waits until no entry older than its
  timeout is left, at most as long as the fixed wait that it replaced
  (8,200 cycles in ``fill``, 9,000 in ``aging``).
* Where a full sweep of the idle table must pass with no timeout, the bench
  waits 900 cycles. An idle sweep takes 768 cycles, one word every three
  cycles, and the ``aging`` step that expects eight timeouts within 900
  cycles of their expiry bounds that rate.
* The stall past the wrap advances the time base by 512 units a cycle for
  2,050 cycles. An idle sweep then spans 393,216 units, three eighths of
  2^20, so the first sweep of the stall marks every entry.
* The stall of ``fill`` in which the sweep marks stash entries lasts 2,000
  cycles. Relocation slows that sweep to about 1,600 cycles.
* The two probe keys of ``fill`` age by a jump of the time base instead of
  3,000 cycles of real time. The ten keys of one bucket pair follow 2,900
  units later, and a second jump times them out once both probes have.
* A flow clear held behind an event stall in ``hazards`` must still be busy
  after 1,000 cycles. An idle clear ends within about 600 cycles of its
  write (414 and 522 cycles for the idle clears of ``hazards``).
* The lookup floods of ``fill`` and ``hazards`` are dropped from the
  bench's queue once the timeouts or the clear that they must outlast have
  been seen. The checks that they lasted long enough remain.
* ``workload`` measures ingress over 5,000 cycles after a warm-up of 1,000,
  and the table over 3,000 cycles, instead of 10,000, 2,000 and 8,000. With
  seed 1 the shorter windows leave the ingress figure as it was and lower
  the table figure by one operation.
* A checkpoint waits for 50 quiet cycles before it reads the counters, and
  a ``latency`` step for 20, where an event leaves within 9 cycles.
* Traffic that only repeats what came before is shorter. Each ``stalls``
  round stalls for 200 to 500 cycles before its 300-cycle tail, then has
  600 cycles of random backpressure and 200 ready. The reset runs wait 400
  to 800 cycles before each reset and 400 after the last. ``dnp3`` sends
  3,000 cycles of random traffic, and ``hazards`` 150 cycles between its
  empty segments.
* ``reset_handshake`` reads ID during the walk, which needs no core.
* The beats that a ``reset_handshake`` counter read must find in the counter
  are sent while the step before it makes its last two register accesses,
  instead of ahead of the read with an idle wait (23 cycles a step).

``reset_handshake`` is 31% of all cycles, and its steps are close to the
least that their checks allow. Each of its 104 core resets falls in one
cycle of a register write or counter read, and is followed by the walk and
four checked core register accesses. A core register access takes 45 core
cycles after an idle gap and 54 right after another, because the
handshake's acknowledge must fall before the next request. The parts of a
step were measured with cycle prints added to a scratch copy of the bench,
and are listed below.

.. table:: Parts of a reset_handshake step

   =================================================  ===========
   Part                                               Core cycles
   =================================================  ===========
   access start to the reset (the position swept)     0 to 55
   core reset                                         48
   reset release to CORE_READY seen (ID read inside)  295
   TIMEOUT_MODBUS read                                45
   COUNTERS read                                      54
   TIME_SHIFT write                                   54
   TIME_SHIFT read                                    54
   =================================================  ===========

The walk takes 256 of the 295 cycles, and the rest is the synchronizer of
CORE_READY and the STATUS reads that poll it. A core register cannot be read during the
walk, since such an access ends with ``apb_pslverr``. The read steps now
start at an APB edge, as the access measured at the start of the run does,
so that reads and writes alike end with ``apb_pslverr`` for a reset at 0 to
23 cycles and complete from 24 on. Of the 104 accesses 48 end with
``apb_pslverr`` and 56 complete, against 33 and 71 when a read started
after the idle wait, at whatever APB phase that wait left. The
25 checkpoints of all runs read 17 counters each, at 54 cycles a read, which
adds about 23,000 cycles.

7.1.2 Coverage and mutants
^^^^^^^^^^^^^^^^^^^^^^^^^^

Line and branch coverage and the mutant draw are judged by the sign-off
checks ``coverage`` and ``mutants``, which need every run to pass. On the
frozen RTL with the earlier tests (run 2026-12-23 route of the frozen RTL),
the sign-off mutants check caught 28 of 30 mutants and 19 of 20 in control
logic. The survivors were 11, 14 and 103. With the bench of this section the
sign-off bench, coverage and mutants checks passed (run 2026-12-23 bench
speed and survivors). Coverage reached 99.91% of lines and 99.36% of
branches. The mutants check caught 28 of 30 mutants and 20 of 20 in control
logic. Mutant 103 is now caught by ``aging``, and 11 and 14 survive. With
the shorter runs of section 7.1.1 (run 2026-12-24 bench length) the
mutants check again caught 28 of 30 mutants and 20 of 20 in control logic,
with 11 and 14 as the only survivors.
Coverage stayed at 99.91% of lines and 99.36% of branches.
With the bench of 766c9c6 and the RTL of e4157e0, the sign-off lock, design,
bench and coverage checks passed, with 99.92% of lines and 99.23% of
branches covered, and the twelve runs of the sign-off build took 4.4 s
together. The mutants check then caught 29 of 30 mutants and 20 of 20 in
control logic, with 14 as the only survivor, as before the change.

The survivors and the mutants caught by the later tests are treated as
follows. The mutated netlist of the sign-off check keeps the names of the
registers, which locate each survivor more closely than its listed text.
Each catch below was seen on a hand-mutated copy of the RTL with seed 1,
with all twelve runs passing on the RTL itself.

* The first-beat select of the ingress hold (110) is caught by the
  ``hazards`` step whose held segment carries another ``in_tid`` on its later
  beats. With the select stuck, the later beat in the skid register loses
  the hold mark and counts as a queued beat of the flow, so the clear never
  ends.
* The insert-or-check term of ``not_allowed`` in the matcher (11) changes no
  output. The term reaches the record only through the NOT_ALLOWED kind and
  through the ``not_allowed`` bit, which is masked to DUPLICATE, TABLE_FULL
  and NOT_ALLOWED, and lookups and age operations never give those kinds.
  ``tb/prove_not_allowed.sh`` proves this on the matcher alone. It copies
  the matcher into a scratch folder, sets the term to 1 in a second copy and
  runs the Yosys equivalence flow (``equiv_make``, ``equiv_simple -seq 4``
  and ``equiv_status -assert``) with the mutated wire left unmatched. All
  313 equivalence cells, every output and register among them, were proved.
  The same flow with the term at 0, which loses the NOT_ALLOWED events of
  forbidden requests, leaves 5 cells unproven, and the script fails unless
  it does. The sign-off check does not replace the mutant, so it stays a
  listed survivor.
* The clear mark of the message queue (16) loses its queue entries and
  keeps only the lane term. The earlier ``hazards`` step held five records,
  so that one always waited on the lane. The new step holds two, which both
  wait in the queue behind an event stall, and the clear must stay busy.
* The counter bit (14) is bit 17 of ``UNMATCHED``, whose increment Yosys
  reduces to one bit. No counter counts bytes, and the counters that can
  take several increments in one cycle count front-end records and errors,
  not this one. Every UNMATCHED event comes from one lookup, and a table
  operation starts at most every second cycle, so the bit first rises after
  131,072 lookups, at least 262,144 cycles. That is more than the twelve
  runs together (220,375 cycles), and about 34 s of the unoptimized build
  by itself at the rate of ``reset_handshake`` in section 7.1.1. The step
  would fit the time-outs of the sign-off check, but not the budget of 40 s
  for all runs of the unoptimized build, so it was not added. The mutant stays
  a survivor, which the mutant bars allow for long counters.
* The compare node (103) is not the root of a compare. It is the
  greater-than of bits 11:8 of the issue time over the DNP3 age limit (now
  minus the timeout minus 1) in macro 7. Inverted, it changes the result
  only while the issue time and the limit agree in bits 19:12, and no
  earlier step placed a DNP3 entry in macro 7 at such a time. The
  ``aging`` run now issues eight keys of one bucket pair,
  one in each macro, at a time that ends in 0x800, first as Modbus and then
  as DNP3 requests, the eighth key landing in macro 7. At an age of exactly
  the timeout the limit ends in 0x7FF, and no key may time out over an
  idle sweep. One unit later every key must time out with a latency of the
  timeout plus one. With the node inverted on a copy of the RTL, the DNP3
  key in macro 7 timed out at an age of 5,000 units, its timeout, and the
  run failed.
* The reset of the idle turn (106) holds the turn with the sweep, which
  then takes every idle slot in which it is ready while a stash entry is
  held. The ``fill`` run now times two keys 128 words apart in sub-table 0
  beside two stash entries. An age operation then takes three slots, so
  they must time out at least 640 cycles apart (768 expected, 512 with the
  turn held).

7.2 Findings and runs
---------------------

Each design review finding is covered by the runs below.

.. table:: Coverage of findings

   =======================================================  ========================
   Finding                                                  Run
   =======================================================  ========================
   R1 both directions of a flow mid-header                  hazards, dnp3
   R2 one flow back to back, gaps 0 to 3                    hazards
   R3, R20 mixed 1- and 2-beat segments on one macro        hazards
   R4 DNP3 classification                                   dnp3
   R5, R19 no refusal up to 1,500 entries                   fill
   R6 protocol set only on a checked header                 reset_core, dnp3
   R7 core reset during a register handshake                reset_handshake
   R8 no transfer at a reset edge                           every run (assertion)
   R9 aging under event backpressure past the wrap          aging
   R10 static IR drop                                       sign-off ``ir``
   R11 table throughput with 1,000 entries                  workload
   R12 hold at FF on SRAM write enables                     sign-off timing
   R13 delete then lookup                                   fill, hazards
   R14 forbidden no-acknowledge request and broadcast       dnp3
   R15 false Modbus start after a reset, found as DNP3      dnp3
   R16 flow index reused after a flow clear                 hazards
   R17 duplicate request, one entry and one timeout         hazards, aging
   R18 outstations 0x0001 and 0x1001 with one sequence      dnp3
   R21 no refusal during a flow clear under load            workload
   =======================================================  ========================

7.3 Own checks
--------------

The checks below stand beside the sign-off command. Each reads the results
of the flow, prints one PASS or FAIL line for every item and exits non-zero
on any failure or when it cannot run. ``make signoff`` runs them on the
final results after the sign-off command and writes both verdicts to one
summary.

.. table:: Own checks

   ====================  ==========================  ===============================================
   Check                 Reads                       Holds
   ====================  ==========================  ===============================================
   check_floorplan.py    2_floorplan.odb and         core 1.6:1 with the long edge south, start
                         3_place.odb or 6_final.odb  utilization 53% within 1 point, placed or final
                                                     utilization at most 70% without fill, macro
                                                     orientation and channels on both databases,
                                                     2 um keep-outs, pin sides, layers and order,
                                                     scan chains, supply pins, no layer above M7
   check_supply.tcl      3_place.odb or 6_final.odb  every supply pin on its net, each grid in one
                                                     piece
   scan_shift.py         3_place.odb or 6_final.odb  16 chains from scan_in to scan_out, every flop
                                                     on exactly one, 15 on ``core_clk`` and one on
                                                     ``apb_clk``, no chain ending on a flop that
                                                     samples the other domain, and random data
                                                     shifted out after the traced length (Icarus,
                                                     ``scan_en`` at 1, both clocks at 10 ns)
   xprop_sim.sh          a netlist                   no control output unknown after reset (Icarus,
                                                     four-state)
   check_clock_tree.tcl  4_cts.odb                   insertion delay and skew within the limits of
                                                     section 5.1, at SS and FF
   check_vt_share.py     a netlist                   SLVT at most 28% of the instances
   check_gds_layers.py   6_final.gds                 no shape on V7, M8, V8 or M9
   ====================  ==========================  ===============================================

Each check was seen to fail on a bad input. The bad inputs are kept in
``tests/cases`` or made there from the placed database, and the integration
script requires each check to fail on its own item rather than on any error.
The bad cases are listed below.

.. table:: Bad cases

   ====================  ===============================================  ===========================
   Check                 Bad input                                        Failing item
   ====================  ===============================================  ===========================
   check_floorplan.py    routing up to M9 in the flow settings            routing layers
   check_floorplan.py    engine ports with the time base moved            pin sides
   check_floorplan.py    final database with a table macro turned to R0   macro orientation (final)
   check_supply.tcl      one VDD pin cut                                  supply check
   scan_shift.py         first synchronizer stage moved to a chain's end  chain ends
   scan_shift.py         one scan flop with its SE tied low               shift
   xprop_sim.sh          ``in_tready`` from a flop without reset          unknown control output
   check_clock_tree.tcl  five delay cells ahead of the ``core_clk`` tree  insertion delay at SS
   check_vt_share.py     netlist with half its cells SLVT                 SLVT share
   check_gds_layers.py   GDS with a shape on M8                           layers above M7
   hold_buffers.tcl      placed database, before any hold repair          no hold buffer
   ====================  ===============================================  ===========================
