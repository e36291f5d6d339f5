.. ===========================================================================
.. 2026-12-23-rtl-check-names.rst : RTL comparison and register array names
.. ===========================================================================

RTL comparison and register array names
=======================================

Run
---

The sign-off rtl check on the routed run of commit 0cc751f failed with
registers and macro inputs that differ from the RTL, 3,877 RTL registers
without a partner and 3,824 final-netlist registers without one. Its list of
unproved points was read, the RTL was read by Yosys as the check reads it, and
the flop names of the synthesized and final netlists were compared with the
RTL's by ``scripts/flop_names.py``. Synthesis was then repeated with the fix
below in a separate work folder. The full sign-off was not rerun.

Cause
-----

Unpacked arrays of registers (``logic [7:0] s1_fr_data_left [16]`` and 48 more
in the parser, the stash arrays of the cuckoo table, the message queue entries)
are read by read_slang as memories. Every element is written each cycle at a
constant address, so ``memory -nomap`` in the flow's coarse synthesis merges
the write ports into wide words, and ``memory_map`` names the flops by wide
word. The RTL comparison maps the same memories one element per word. Element
8, bit 2 of ``s1_fr_data_left`` is therefore ``s1_fr_data_left[1][2]`` in the
netlist and ``s1_fr_data_left[8][2]`` in the RTL.

.. code-block:: text

   1_2_yosys.v   u_parser.s1_fr_data_left[1][2]$_DFF_P_  D(u_parser.scan_fr_data_left[58])
   6_final.v     u_parser.s1_fr_data_left[1][2]$_DFF_P_  D(u_parser.scan_fr_data_left[58])
   RTL           s1_fr_data_left[i] <= scan_fr_data_left[i]   (bit 58 is element 8, bit 2)

Names that exist on both sides but hold different elements are paired by the
check. Those pairs fail, the elements without a same-named partner are left
unpaired, and every register whose next state reads them fails as well. Of the
final netlist's flops only 101 array flops are absent from the list of unproved
points, and these appear to have been paired by function. The scan replacement keeps every flop name, so the final
netlist has the synthesized names with ``/`` at the kept module boundaries.
No functional difference between the RTL and the netlist was found, but none
can be excluded until the check passes with the corrected names.

Fix
---

``flow/synth_canonicalize.tcl`` runs ``memory_collect`` and ``memory_map`` on
the elaborated RTL, before synthesis can widen the memories. It is named by
``SYNTH_CANONICALIZE_TCL`` in the flow settings and hashed with the synthesis
inputs. The table compares the flop names of each netlist with the RTL
registers as the check reads them (12,701 flops before constant and unused
ones are removed).

.. table:: Flops paired with the RTL by name

   ==============================  ============  ========  ============  ========
   Netlist                         Flops         Paired    Netlist only  Cells
   ==============================  ============  ========  ============  ========
   routed run, 6_final.v           10,292        6,367     3,925         --
   routed run, 1_2_yosys.v         10,296        6,367     3,929         61,711
   fix, 1_2_yosys.v                10,300        10,152    148           61,130
   ==============================  ============  ========  ============  ========

The paired count of the routed run includes the same-named pairs of different
elements. After the fix ``s1_fr_data_left[8][2]`` is driven by bit 58 and
``s1_fr_data_left[1][2]`` by bit 114, as in the RTL.

Open points
-----------

- 136 flops of the synthesized netlist have no name (``_83200_`` and on, all
  on core_clk), because their outputs drove only internal wires when the flow
  named the flops. They were not traced to RTL registers.
- ``u_apb_regs.apb_reset_n`` and ``u_apb_regs.core_reset_n`` are listed as
  differing although their inputs are the reset ports in both designs. This was
  not explained and must be looked at if it remains after the fix.
- The five local reset registers of the flattened units are merged into one
  flop, and 12 named flops (``relocate_last``, ``result_entry``,
  ``clear_state``) exist only in the netlist. These rest on the check's handling
  of merged and renamed registers.
- The fixed netlist was not compared with the old one by the equiv check, and
  floorplan, placement and routing were not rerun. The rtl check must be rerun
  on a layout built from it.
