.. ===========================================================================
.. interface.rst : ports, registers and events of the tpe block
.. ===========================================================================

=====================================
TPE transaction pairing engine: ports
=====================================

1. Overview
===========

The ``tpe`` block takes reassembled TCP payload of Modbus/TCP and DNP3
connections from the chip's flow engine, pairs each request with its response
and sends one 128-bit event record for every pairing, error or timeout that
the monitoring software must see. It is configured and read over APB. This
document states what is visible at the ports and registers, and is the
reference for the testbench and the reference model. The parsing and
classification rules that decide which events appear are in the plan,
section 2.

2. Ports
========

The block has the ports below. Every input is registered at the boundary and
every output comes from a register, except for the two reset gates of
section 7.

.. table:: Ports

   ================  =====  =====  ===========  ===========================================
   Port              Dir    Width  Clock        Function
   ================  =====  =====  ===========  ===========================================
   core_clk          in     1      --           core clock, 900 MHz
   core_rst_n        in     1      core_clk     core reset, active low, synchronous
   in_tvalid         in     1      core_clk     ingress beat valid
   in_tready         out    1      core_clk     ingress beat accepted
   in_tdata          in     128    core_clk     ingress payload, byte k in bits 8k+7:8k
   in_tkeep          in     16     core_clk     ingress byte enables
   in_tlast          in     1      core_clk     last beat of a segment
   in_tid            in     9      core_clk     flow index of the segment
   in_tuser          in     1      core_clk     direction, 1 = server to client
   time_base         in     32     core_clk     free-running time count
   ev_tvalid         out    1      core_clk     event valid
   ev_tready         in     1      core_clk     event accepted by the sink
   ev_tdata          out    128    core_clk     event record (section 5)
   apb_clk           in     1      --           APB clock, 100 MHz, asynchronous
   apb_rst_n         in     1      apb_clk      APB reset, active low, synchronous
   apb_psel          in     1      apb_clk      APB select
   apb_penable       in     1      apb_clk      APB enable
   apb_pwrite        in     1      apb_clk      APB write
   apb_paddr         in     12     apb_clk      APB byte address
   apb_pwdata        in     32     apb_clk      APB write data
   apb_prdata        out    32     apb_clk      APB read data
   apb_pready        out    1      apb_clk      APB ready
   apb_pslverr       out    1      apb_clk      APB error, valid with apb_pready
   scan_en           in     1      --           scan shift enable, 0 in functional mode
   scan_in           in     16     --           scan chain inputs, chain 15 is the APB chain
   scan_out          out    16     --           scan chain outputs
   ================  =====  =====  ===========  ===========================================

3. Segment ingress
==================

Ingress is an AXI4-Stream. A beat transfers at a rising edge of ``core_clk``
where ``in_tvalid`` and ``in_tready`` are both high. A segment is a run of
beats ending with ``in_tlast``. It carries payload of one direction of one
flow, in stream order.

3.1 Beat contents
-----------------

* Byte ``k`` of a beat is ``in_tdata[8k+7:8k]``, and byte 0 comes first in the
  stream.
* A beat carries its bytes 0 to n-1, where n is the number of consecutive set
  bits of ``in_tkeep`` counted from bit 0. Bytes above them are ignored,
  whatever their keep bits. Every beat but the last of a segment must carry
  16 bytes. A last beat may carry 0 to 16 bytes.
* ``in_tid`` and ``in_tuser`` are taken from the first beat of a segment and
  ignored on later beats.
* The direction is client to server (requests of Modbus) when ``in_tuser``
  is 0, and server to client when it is 1.

3.2 Throughput and stalls
-------------------------

The block accepts one beat per cycle for segments of two beats or more on any
mix of flows. It may deassert ``in_tready`` only in the cases below.

* During core reset and during the reset walk of 256 cycles after it.
* When single-beat segments follow each other without a gap, for at most
  one cycle per segment.
* In the one-cycle cases of the plan, section 3.5, which arise from DNP3
  blocks split by short beats, from third units in a beat after errors and
  hunts, and from a full context write-back cache.
* When the context macro of a segment's flow is busy. The block caches the
  contexts of four flows, so 1- and 2-beat segments that rotate over at most
  four flows run at full rate. When they rotate over five or more flows of
  one macro (equal ``in_tid[0]``) and end inside messages, each segment needs
  a read and a write-back of the single-port macro, and ingress runs below
  one beat per cycle. This case is a known shortfall against the
  requirement, which allows stalls only for back-to-back single-beat
  segments.
* When a beat holds more message starts than the block has extraction lanes
  (``LANES``, 1 in this build). Two message starts can share a beat.
* When the message queue cannot take the records of the next beat, because
  the table is busy (one table operation every two cycles) or the event
  output is stalled.
* When the first beat of a segment belongs to a flow that is being cleared
  (section 6.3). The block accepts that beat and at most one beat after it,
  of any flow, holds both, and then keeps ``in_tready`` low until the clear
  is done.

4. Time base
============

``time_base`` is a free-running count from the chip, sampled every cycle.
The engine uses a 20-bit window of it, ``time_base[SHIFT+19:SHIFT]``, with
``SHIFT`` from the register ``TIME_SHIFT``. All times and latencies in events
are in units of this window, modulo 2^20.

A table operation samples the window once, in the cycle in which it reads the
table. This sample is the operation's *now*. It falls between the acceptance
of the beat that holds the header's last byte and the presentation of the
event.

5. Events
=========

5.1 Handshake
-------------

Events leave as single-beat AXI4-Stream transfers. ``ev_tvalid`` stays high
with ``ev_tdata`` stable until ``ev_tready`` is sampled high. The block holds
eight records in its event FIFO. While the FIFO cannot take the worst case of
the next table operation, no table operation starts, and ingress stalls once
the message queue fills. No event is ever dropped.

5.2 Record layout
-----------------

Every event is one 128-bit record with the fields below. Spare bits are 0.

.. table:: Event record

   ==========  ===========  ===================================================
   Bits        Field        Contents
   ==========  ===========  ===================================================
   127:124     kind         event kind, table 5.3
   123         proto        0 Modbus/TCP, 1 DNP3
   122         dir          ``in_tuser`` of the message that caused the event,
                            for DNP3 as well
   121         late         the request had been marked timed out
   120         not_allowed  the request's function code is outside its allow list
   119:117     spare        0
   116:108     flow         flow index
   107:88      id           key identifier (section 5.4)
   87:80       req_fc       function code of the request
   79:72       rsp_fc       function code of the response
   71:64       detail       exception code, IIN2, error reason or old function code
   63:44       latency      now minus issue time, modulo 2^20
   43:24       issue_time   issue time of the request
   23:4        event_time   now of the operation that made the event
   3:0         spare        0
   ==========  ===========  ===================================================

5.3 Event kinds
---------------

The kinds and the fields that each one fills are given below. A field not
listed for a kind is 0.

.. table:: Event kinds

   ====  ===========  ==================================================  ==================================================
   Code  Kind         Cause                                               Fields
   ====  ===========  ==================================================  ==================================================
   1     PAIRED       response matches a request                          dir, late, flow, id, req_fc, rsp_fc, latency,
                                                                          issue_time, event_time
   2     EXCEPTION    response matches, and reports an exception          as PAIRED, detail = exception code or IIN2
   3     FC_MISMATCH  Modbus response matches a key, function differs     as PAIRED
   4     UNMATCHED    response with no outstanding request                dir, flow, id, rsp_fc, detail, event_time
   5     DUPLICATE    request whose key is already outstanding            dir, late, not_allowed, flow, id, req_fc (new),
                                                                          detail (old req_fc), latency (age of the old
                                                                          request), issue_time (old), event_time
   6     NOT_ALLOWED  request outside its allow list, nothing else to     dir, not_allowed, flow, id, req_fc, detail,
                                                                          event_time
                      report
   7     TIMEOUT      request unanswered past its timeout                 dir, late, flow, id, req_fc, latency (age),
                                                                          issue_time, event_time
   8     TABLE_FULL   request refused, both buckets and stash full        dir, not_allowed, flow, id, req_fc, event_time
   9     PARSE_ERROR  header check failed, direction enters hunt          dir, flow, detail (reason), event_time
   10    CRC_ERROR    DNP3 CRC failed                                     dir, flow, detail (place), event_time
   ====  ===========  ==================================================  ==================================================

``proto`` is filled for every kind. For PARSE_ERROR it is the protocol that
the flow was set to, and for CRC_ERROR it is 1.

Further field rules:

* For EXCEPTION and UNMATCHED, ``detail`` is the IIN2 byte of a DNP3
  response. For a Modbus response it is the exception code byte when bit 7
  of the response's function code is set, else 0. PAIRED and FC_MISMATCH
  carry ``detail`` 0.
* A Modbus response is PAIRED when its function code equals the request's,
  EXCEPTION when it equals the request's with bit 7 set, and FC_MISMATCH
  otherwise. A DNP3 response (function code 0x81) is EXCEPTION when any of
  IIN2 bits 2:0 is set, and PAIRED otherwise.
* ``late`` is set on a response to a request that the aging scan had marked
  timed out while the event output was stalled. Its latency is then 0xFFFFF.
* For NOT_ALLOWED, ``detail`` is 0 for a request that was inserted and 1 for
  a request that expects no response (checked only).
* ``not_allowed`` is set on every event caused by a request outside its allow
  list. Such a request is inserted all the same, and NOT_ALLOWED is sent only
  when the insert gives no DUPLICATE or TABLE_FULL.
* Parse error reasons: 1 MBAP protocol identifier not 0, 2 MBAP length out of
  range, 3 DNP3 start bytes not 0x05 0x64, 4 DNP3 length below 5. CRC error
  places: 1 link header, 2 data block.

The table has 2,048 slots and an eight-entry stash, but an insert is refused
once both buckets of its key and the stash are full. With random keys no
insert is refused up to 1,500 outstanding requests (plan, section 2.7), and
the first TABLE_FULL comes at 1,600 to 1,800 outstanding requests, 78 to 88%
of the 2,048 that the table is sized for. A refused request is reported
once, with TABLE_FULL, and is then never paired or timed out, so its
response gives UNMATCHED.

5.4 Key identifier
------------------

The table key of a message is its flow index with a 20-bit identifier:

* Modbus/TCP: ``{4'h0, transaction identifier}``.
* DNP3: ``{outstation address[15:0], application sequence number[3:0]}``,
  where the outstation address is the link destination of a message from the
  master (DIR = 1) and the link source of a message from the outstation.

6. APB registers
================

6.1 Access
----------

The APB port follows AMBA APB with wait states and error response. Addresses
are byte addresses of 32-bit registers. ``ID`` and ``STATUS`` are held in the
APB domain and complete in the first access cycle. Every other register is
held in the core domain: the access is passed to the core by a four-phase
request and acknowledge handshake, and ``apb_pready`` stays low until the
acknowledge returns. Such an access takes 5 APB cycles, from its setup phase
to the cycle with ``apb_pready`` high, when at least one idle cycle precedes
the setup phase. It takes 6 when the setup phase directly follows the
completing cycle of another core register access. ``apb_prdata`` is 0
whenever ``apb_pready`` is low, except at an edge where ``apb_rst_n`` is
low: the reset gate acts on ``apb_pready`` alone, so that no further path
runs from an input to an output.

An access ends with ``apb_pslverr`` high, and has no effect, when:

* the address is not in table 6.2, or is not a multiple of 4,
* a read-only register is written,
* the core is in reset or in its reset walk when the access starts, or enters
  reset before the access is acknowledged,
* the setup phase is seen at an edge where ``apb_rst_n`` is low, unless the
  access reads ``ID`` or ``STATUS`` and that edge is the last one of the
  reset,
* ``FLOW_CLEAR`` is written while a clear is in progress.

``apb_prdata`` is 0 on writes and on errors.

6.2 Register map
----------------

The registers are listed below. Reset values apply after the reset of the
domain that holds the register.

.. table:: Register map

   ======  ==================  ======  ==========  ==============================================
   Offset  Name                Access  Reset       Contents
   ======  ==================  ======  ==========  ==============================================
   0x000   ID                  RO      0x54504531  block identifier
   0x004   STATUS              RO      --          bit 0 CORE_READY, bit 1 CLEAR_BUSY
   0x010   TIMEOUT_MODBUS      RW      0x0007A120  bits 18:0, Modbus timeout in time units
   0x014   TIMEOUT_DNP3        RW      0x0007A120  bits 18:0, DNP3 timeout in time units
   0x018   TIME_SHIFT          RW      0x0000000A  bits 3:0, SHIFT of the time window
   0x020   MODBUS_ALLOW0..3    RW      0xFFFFFFFF  allow bits of Modbus function codes 0 to 127
   0x030   DNP3_ALLOW0..3      RW      0xFFFFFFFF  allow bits of DNP3 function codes 0 to 127
   0x040   FLOW_CLEAR          RW      0x00000000  bits 8:0 flow to clear, bit 31 busy (read)
   0x100   counters            RO      0           table 6.4
   ======  ==================  ======  ==========  ==============================================

* ``STATUS.CORE_READY`` is 1 while the core is out of reset and its reset walk
  is done, as seen through a synchronizer. The synchronizers take no reset,
  so the bit is valid in the first access after ``apb_rst_n`` rises.
  ``STATUS.CLEAR_BUSY`` is 1 from the write of ``FLOW_CLEAR`` until the clear
  is done.
* ``TIMEOUT_*`` keep bits 18:0 of the written value, so that every timeout is
  below 2^19 units. Upper bits read as 0.
* ``TIME_SHIFT`` stores the written 32-bit value saturated at 12, so that a
  write of 0x10 reads back as 12. It must be changed only while
  ``OCCUPANCY`` is 0. Issue times already in the table belong to the old
  window and are compared with the new one, so those entries time out early
  or late, with latencies that mean nothing.
* Bit ``n`` of ``MODBUS_ALLOWk`` allows function code ``32k+n``. A request
  whose function code is 128 or above is never allowed. DNP3 works alike.

6.3 Flow clear
--------------

A write of ``FLOW_CLEAR`` starts the clear of one flow index, so that it can
be given to a new connection. The clear:

1. holds at ingress every later segment of that flow (section 3.2),
2. lets every segment of the flow already accepted finish its parse, its
   context write-back and its table operations,
3. writes the flow's context word to its reset value, so that its protocol is
   unknown again and both directions are idle,
4. removes every table and stash entry of the flow, without events,
5. then clears ``CLEAR_BUSY``.

The aging scan goes on during the clear, so an entry of the flow that times
out before the clear reaches its table word can still be retired with
TIMEOUT. A clear takes at most 10,000 core cycles under full load. Software
reads ``STATUS`` or ``FLOW_CLEAR`` until busy is 0 before it lets the flow
engine send the new connection's data. Segments held at ingress meanwhile
are parsed as the new connection's.

6.4 Counters
------------

The counters are 32-bit, wrap at 2^32, are cleared by core reset and are
read-only. They are listed below.

.. table:: Counters

   ======  ====================  =========================================================
   Offset  Name                  Counts
   ======  ====================  =========================================================
   0x100   BEATS                 beats accepted
   0x104   SEGMENTS              segments accepted (beats with in_tlast)
   0x108   MODBUS_REQUESTS       Modbus requests inserted or refused
   0x10C   MODBUS_RESPONSES      Modbus responses looked up
   0x110   DNP3_REQUESTS         DNP3 requests that expect a response
   0x114   DNP3_RESPONSES        DNP3 responses (0x81, application FIR = 1) looked up
   0x118   DNP3_NO_RESPONSE      DNP3 requests checked only (no-acknowledge codes, broadcasts)
   0x11C   DNP3_OTHER            DNP3 frames with no table operation
   0x120   PARSE_ERRORS          PARSE_ERROR events made
   0x124   CRC_ERRORS            CRC_ERROR events made
   0x128   UNKNOWN_SEGMENTS      segments skipped on flows of unknown protocol
   0x12C   EVENTS                events transferred on ev_*
   0x130   TIMEOUTS              TIMEOUT events made
   0x134   TABLE_FULL            TABLE_FULL events made
   0x138   DUPLICATES            DUPLICATE events made
   0x13C   UNMATCHED             UNMATCHED events made
   0x140   OCCUPANCY             entries now held in the table and stash (not a counter)
   ======  ====================  =========================================================

7. Resets
=========

Both resets are active low and synchronous to their own clock. Each domain's
reset state is passed to the other through a synchronizer.

.. table:: Resets

   ============  ==================  =============================================================
   Reset         Minimum length      Effect
   ============  ==================  =============================================================
   core_rst_n    48 core_clk cycles  clears all core state, then a 256-cycle walk clears the
                                     context memory and the table. Configuration registers and
                                     counters take their reset values. Events in the FIFO are
                                     lost. An APB access in progress ends with an error.
   apb_rst_n     4 apb_clk cycles    clears the APB slave and abandons a handshake in progress.
                                     A request that has reached the core may still be performed,
                                     and the master sees no completion. An access set up at an
                                     edge of the reset ends as section 6.1 states. Core registers
                                     keep their values.
   ============  ==================  =============================================================

* ``in_tready`` is 0 while ``core_rst_n`` is low, through a gate on the raw
  port, so that no beat transfers at an edge where the reset is low. It stays
  0 during the reset walk.
* ``ev_tvalid`` is 0 from the first edge at which ``core_rst_n`` is low until
  the reset walk is done. An event presented before that edge can still
  transfer at it, because the block samples the reset there, but no event
  transfers at a later edge of the reset.
* ``apb_pready`` is 0 while ``apb_rst_n`` is low, through a gate on the raw
  port.
* These two gates are the only paths from an input to an output.
* 48 core cycles (53 ns) cover the handshake's round trip of about 42 ns, so
  that an APB access that started before a core reset can never be performed
  after it. After a core reset the core takes a new request only once it has
  seen the request low.
* The first access in the first cycle after a reset ends is served normally:
  ingress once the walk is done (``in_tready`` high), APB in the first cycle
  after ``apb_rst_n`` rises.

8. Requests that meet on one resource
=====================================

The outcome of each meeting of two requests on one entry, address or resource
is given below.

.. table:: Outcomes of meeting requests

   ============================================  ===================================================================
   Meeting                                       Outcome
   ============================================  ===================================================================
   response and timeout of one entry             table operations are done one at a time. If the age operation
                                                 comes first the entry is retired with TIMEOUT and the response is
                                                 UNMATCHED. If the response comes first it is PAIRED and no
                                                 TIMEOUT follows. If the entry had been marked timed out while
                                                 events were stalled, the response is reported with late = 1 and
                                                 latency 0xFFFFF, and no TIMEOUT follows.
   two requests with one key                     the second overwrites the entry in place with its function code
                                                 and issue time, and gives DUPLICATE. A key has one entry at most.
   request and response of one key in one beat   they are performed in stream order.
   flow clear and a segment in flight            the segment is finished first (section 6.3), and its table
                                                 operations are performed before the entries are removed.
   flow clear and a later segment of the flow    the segment's first beat, and at most one beat after it, are
                                                 accepted and held at ingress until the clear is done
                                                 (section 3.2).
   flow clear and the connection of a segment    a segment whose first beat is accepted before the setup phase of
                                                 the ``FLOW_CLEAR`` write belongs to the old connection, and one
                                                 accepted after the write completes to the new one. A segment
                                                 accepted in between can belong to either.
   APB write and a function-code check           a check uses the register value of the cycle of its table
                                                 operation. The write's acknowledge returns after the register
                                                 changed, so every message whose header ends after the write
                                                 completes is checked with the new value. Earlier ones may see
                                                 either value.
   counter read and its increment                the counter is sampled at the core edge that performs the read.
                                                 Increments are counted one cycle after they are presented, and
                                                 one not yet counted at that edge is not in the value read. None
                                                 is lost.
   event sources into the FIFO                   the matcher (table and aging results) before parser errors in the
                                                 same cycle. Events of one source keep their order. Events of
                                                 different flows have no order guarantee beyond this.
   APB access and core reset                     section 6.1: the access ends with apb_pslverr.
   ============================================  ===================================================================
