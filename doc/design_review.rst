.. ===========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ===========================================================================

=============================================
TPE transaction pairing engine: design review
=============================================

1. Scope
========

The plan was reviewed before design work by working concrete cases through it.
The findings R1 to R13 came from the first review, and R14 to R18 from a
second reading of the plan against the requirements. R19 came from a table
model run while the RTL was written, and R20 and R21 from the testbench. Every
finding R1 to R21 held for the plan as it then stood. Its fix is part of the
specification, and the last column names the testbench run (``+test=NAME``)
or flow run that shows it handled. R22 and R23 are open: they have no fix in
the design or the testbench, and no run covers them.

2. Findings
===========

The findings are listed below with their failing case, severity and fix.

.. table:: Review findings

   ====  ===============================================  ========  ==================================================  ====================
   No.   Failing case                                     Severity  Fix                                                 Covered by
   ====  ===============================================  ========  ==================================================  ====================
   R1    Both directions of a flow shared one context.    high      A 64-bit half per direction in each context         hazards
         A client segment ending inside an MBAP header              word, decoded fields only. Every write-back
         was completed by the server's bytes, and both              merges the other half from its newest copy.
         streams lost sync.
   R2    Segment B of flow 7, two cycles after segment    high      The arriving flow is compared with every parser     hazards
         A, read the context from before A.                         stage and the write-back buffer, and takes the
                                                                    live copy.
   R3    Alternating 1- and 2-beat segments on one        medium    Unchanged contexts are not written back, and the    workload, hazards
         context macro needed 4 port cycles in 3.                   write-back buffer has two entries with bypass.
   R4    DNP3 classified by TCP direction: confirms,      high      Classification from link DIR, transport FIR,        dnp3
         later fragments, unsolicited responses and                 application bits and function code (plan,
         no-acknowledge requests gave false events.                 section 2.4). IIN2 gives the exception class.
   R5    Two-choice insert without displacement refused   medium    A relocation with both buckets full swaps the       fill
         inserts from about 1,440 entries.                          stash entry with a random resident.
   R6    After a reset or a bad CRC, garbage set the      high      The protocol is set only when unknown and only      dnp3, reset_core
         flow's protocol anew.                                      on a checked header. Errors enter a silent hunt.
   R7    A 32-cycle core reset was shorter than the       high      48-cycle minimum core reset and a four-phase        reset_handshake
         handshake round trip, so a write could be                  handshake that waits for the request to fall
         performed after its error.                                 after reset.
   R8    A beat transferred at the first reset edge and   high      ``in_tready`` and ``apb_pready`` gated by their     every run's
         was lost. ``apb_pready`` had the same fault.               raw reset ports. An assertion checks every run.     assertion
   R9    A 1.1 ms event stall stopped the sweep past a    medium    Age operations go on while the FIFO is full and     aging
         20-bit wrap, and a timeout was lost.                       mark entries, reported later as late.
   R10   One feed point per bump gave 4 to 8% static      high      Wide M6 and M7 straps, wide M5 over macros, each    sign-off ``ir``
         IR drop.                                                   16 um pad feeding every M7 strap under it.
   R11   Relocations on fixed slots cut table             medium    Relocation armed only by a freed or idle slot.      workload
         throughput below 450 at 70% occupancy.                     Figure defined at about 1,000 entries.
   R12   Hold at FF fell on the setup-critical SRAM       medium    SRAM clock pins hung one level above the register   clock tree stage,
         write enables.                                             leaves, no hold buffers on ``we_in``, ``ce_in``.    sign-off timing
   R13   The kit's SRAM model ORs writes, so a delete     medium    Own models of both macros, named in the sign-off    hazards
         could never clear a valid bit.                             configuration.
   R14   A DNP3 command that expects no response (0x06,   high      Every request is checked against its allow list.    dnp3
         or any broadcast) was never checked against                Requests without a response pass through the
         the allow list, so a forbidden operate gave no             table pipeline as check-only operations.
         event.
   R15   Bytes of a DNP3 segment cut by a reset looked    high      A Modbus hunt also tests each segment start for a   dnp3
         like an MBAP header. The flow became Modbus                DNP3 header with a passing link CRC and switches
         and later DNP3 frames were never seen.                     the flow to DNP3.
   R16   A reused flow index paired the new connection    high      A flow clear command with a busy status drains the  hazards
         with the old connection's requests.                        flow, resets its context and removes its entries.
   R17   A duplicate request made a second entry with     medium    An insert that hits its key overwrites the entry    hazards
         the same key, so delete and latency were                   in place and reports DUPLICATE.
         ambiguous.
   R18   The 12-bit DNP3 address paired outstations       medium    The identifier holds all 16 address bits and the    dnp3
         0x0001 and 0x1001 with each other.                         4-bit sequence, 20 bits in all.
   R19   A saturating fill with inserts in the first      medium    An insert takes the bucket with more free slots,    fill
         free slot of macros 0 to 7 piled entries into              and relocation takes every other slot while four
         hash 0 and refused inserts from 1,205 to 1,420             or more stash entries are held. A table model and
         entries, with no freed or idle slot to arm a               6 RTL seeds then first refused at 1,606 and 1,681.
         relocation.
   R20   The R3 fix skips only unchanged write-backs.     medium    The write-back buffer became a four-entry cache.    hazards
         1- and 2-beat segments alternating on flows of             Drained entries stay as clean copies, a read of a
         one macro, each ending inside a message, still             cached flow leaves the macro port to the drains,
         need a read and a write each: about 750 beats              and only clean entries are replaced. A rotation
         per 1,000 cycles.                                          over five or more flows of one macro still stalls.
   R21   A flow clear under about 1,000 outstanding       medium    Relocation goes on during the sweep and skips       workload
         entries paused relocation for all 256 sweep                stash entries of the cleared flow. A resident
         words, so the stash filled and 135 inserts                 of the flow swapped into the stash is deleted by
         were refused (``workload``, seed 1).                       the clear operation of its word. During the clear
                                                                    a sweep operation is due after 6 slots, and clear
                                                                    and age operations take the sweep slots in turn.
   R22   Hold repair puts 6,006 buffers on scan shift     medium    Open. Chains stitched again by clock leaf after     --
         paths (79% of the hold buffers of release                  the tree left 381 scan hold buffers in a routed
         1.0), because the chains are stitched by                   trial, whose routed skew missed the plan's limits
         location and most links cross clock branches               (plan, section 5.2); not in the flow.
         or leaves. Their short links add to the wiring
         on M2.
   R23   The flow clear check of ``workload`` counts      medium    Open. A check that counts only refusals below       --
         every refusal during the clear, whatever the               1,500 entries, and an assertion that looks for
         occupancy. No assertion covers the stash hold              entries of the cleared flow in the stash and in
         and the swap cases of R21 (plan, section                   swept words, would close it.
         2.13), which no run exercises.
   ====  ===============================================  ========  ==================================================  ====================
