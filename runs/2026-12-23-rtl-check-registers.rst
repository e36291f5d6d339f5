.. ===========================================================================
.. 2026-12-23-rtl-check-registers.rst : RTL comparison and dropped registers
.. ===========================================================================

RTL comparison and dropped registers
====================================

Run
---

The sign-off rtl check on the route of the frozen RTL failed. The next states
of 8,080 of its 10,221 registers and 348 of its 878 macro inputs read as
different, 2,416 RTL registers had no partner in the final netlist and 184
netlist registers had none in the RTL. The check's list of unproved points
was compared with the RTL as the check reads it (Yosys JSON of the flattened
RTL after ``memory_map``), with the synthesized netlist of that run, and with
Yosys runs that fold and merge the RTL (``scripts/register_classes.py``).
Synthesis of the same RTL was then repeated in separate work folders, and the
rtl check was run once on the trial's synthesized netlist::

    make synth WORK_HOME=build/syn-flops NUM_CORES=3
    signoff run build/so-rtl.toml --only rtl --out build/so-rtl -j 3

``build/so-rtl.toml`` is a copy of the sign-off configuration whose synthesis
and layout files are ``1_2_yosys.v`` and ``1_synth.odb`` of that folder. The
repeated synthesis of the unchanged flow gave a netlist byte for byte equal to
the frozen route's ``1_2_yosys.v``.

Cause
-----

Generic synthesis removes registers that the RTL keeps. The comparison starts
both designs from any pair of matching states, so an RTL register without a
netlist flop takes any value, and every register whose next state reads it
differs. The unpaired RTL registers of the report fall into the classes
below.

.. table:: Unpaired RTL registers of the frozen route

   =====================  =========  =============================================
   Class                  Registers  Largest groups
   =====================  =========  =============================================
   constant next state    1,879      ``u_parser.s2_mb_tail`` 477,
                                     ``u_parser.s2_dn_tail`` 158,
                                     ``u_parser.s1_hu_next`` 144
   equal to another       448        ``u_parser.s2_dn_tail`` 161,
                                     ``u_parser.s2_mb_tail`` 125,
                                     ``u_parser.s1_prefix`` 25
   constant once merged   44         ``u_parser.s2_chain_hu`` 22
   still a flop           45         state machines and their neighbours
   =====================  =========  =============================================

Most constant registers are lane fields that no byte position can set, for
example ``s2_hu_start[15]``, which copies ``s1_hu_start[15]``, whose next
state folds to zero. The ``opt_dff`` pass ties such a register off because
its start value is undefined, and ``opt_merge`` keeps one of two registers
with the same input and clock. Among the registers that are still flops are
three state machines, which the state machine pass recodes to one-hot. A Yosys
run of the flow's coarse passes on the canonicalized RTL printed::

    Recoding FSM `$fsm$\relocate_last$424569' from module `\cuckoo_table$tpe.u_cuckoo_table' using `auto' encoding:
    Recoding FSM `$fsm$\u_aging_scan.clear_state$424578' from module `\tpe' using `auto' encoding:
    Recoding FSM `$fsm$\u_ctx_mem.clear_state$424584' from module `\tpe' using `auto' encoding:

The other registers of that class (``clear_word``, ``victim_pointer``,
``entry_valid``, ``cur_defer``) appear under the same names in both of the
report's lists, so the check did not pair them by name. They were not traced
further. The 136 unnamed netlist flops (``_81459_`` and on) remain in the
trial without the state machine pass below, so that pass is not their only
source. They were not traced either, and the trial leaves none.

Every one of the 4,552 registers whose next state reads an unpaired RTL
register directly is in the report's list of differing registers. Of the
3,583 others in that list, all but 145 are reached from the unpaired
registers through further registers.

Trial fix
---------

A trial version of ``flow/synth_canonicalize.tcl`` mapped every register to
a library flop after the array mapping and before any generic pass. The
lines added to it were::

    simplemap t:\$dff
    select -assert-none t:\$*dff* t:\$*dlatch* t:\$*sr
    yosys rename -wire t:\$_DFF_*
    dfflibmap {*}$::lib_args {*}$::lib_dont_use_args t:\$_DFF_*
    select -assert-none t:\$_DFF_*

Each flop is named after
its RTL bit (``rename -wire``) and mapped by ``dfflibmap`` with the flow's
Liberty files and exclusions. Folding, merging and state machine recoding
then have no register cells left to change. A second trial kept the
registers with a ``keep`` attribute and left out the state machine pass
(``-nofsm``). This stopped merging and recoding, but ``opt_dff`` ties off
constant registers with a ``keep`` attribute as well.

The table compares the netlists with the 12,785 RTL registers of the
check's reading. Cells and area are those of the synthesis statistics,
macros included.

.. table:: Flops paired with the RTL by name

   ===========================  ======  ======  ========  ============  ======  ========
   Netlist                      Flops   Paired  RTL only  Netlist only  Cells   Area um2
   ===========================  ======  ======  ========  ============  ======  ========
   frozen route, 1_2_yosys.v    10,399  10,250  2,535     149           60,352  16,486
   keep attribute and -nofsm    10,992  10,733  2,052     259           60,722  16,659
   trial, registers mapped      12,658  12,627  158       31            73,096  18,322
   ===========================  ======  ======  ========  ============  ======  ========

The 158 RTL registers left over become unused once the RTL is folded. The
check drops them as well, as its count of 12,627 registers is the 12,785 less
these. The 31 netlist flops left over are ``err_event`` bits 0
to 23 and 117 to 119 and ``result_entry`` bits 60 to 63, whose RTL bits have
no driver in the check's reading. Their outputs reach no port, register or
macro, and the floorplan's dead logic removal takes them out (88 instances).
The check reported neither group.

The rtl check on the trial's synthesized netlist passed in 336 s::

    PASS  rtl          7 of 7 items passed, 336 s
        note: not a full proof: 8 of 38923 compare points rest on 20000 random cycles (u_cuckoo_table.occupancy[10], ...)

.. table:: rtl check before and after

   ==========================  ===============  ===================
   Item                        Frozen route     Trial synthesis
   ==========================  ===============  ===================
   registers differing         8,080 of 10,221  0 of 12,627
   registers undecided         65               8
   macro inputs differing      348 of 878       0 of 878
   RTL registers unpaired      2,416            0
   netlist registers unpaired  184              0
   random runs                 --               0 differences in 64
   ==========================  ===============  ===================

The check proved the next states of 12,619 registers and all 878 macro
inputs. The eight undecided points are ``u_cuckoo_table.occupancy`` bits,
which were undecided on the frozen route too, and they rest on the random
runs.

Cost
----

The trial adds 2,259 flops and 12,744 cells, 11% of the area with macros and
22% of the standard cell area (8,230 to 10,067 um2). The added logic was not
broken down by register class. The largest increases are 3,362 OA22 cells
and 1,770 buffers. The tie-low net of the top module now drives
1,444 pins (197 before). A revision of the RTL that removes the constant and
duplicate registers is expected to give the same pairing without these
cells. The keep trial shows that merging and recoding cost only 370 cells,
so nearly all of the cost comes from the constant registers.

The trial netlist was also floorplanned and placed in the same folder
(``make place WORK_HOME=build/syn-flops NUM_CORES=3``). Synthesis ran again
there from the committed script and gave the same netlist. The outline grows
with the area, because the core is sized from it.

.. table:: Placement against the frozen route

   ======================  ==================  ==================
   Figure                  Frozen route        Trial
   ======================  ==================  ==================
   die                     233.66 x 147.69 um  246.46 x 155.79 um
   placed area             17,679 um2, 54%     19,806 um2, 54%
   placed WNS / TNS at SS  -138.5 ps / -25.3   -165.6 ps / -24.7
                           ns                  ns
   ======================  ==================  ==================

The worst path is the parse loop as before (``u_parser.src_field[2]`` to
``u_parser.s2_cont_fr[13]``). The placement ran at 3 threads and the frozen
route at 8, and the difference lies within the placement noise seen before
(about 50 ps).

Decision
--------

The trial is not taken into the flow. It moves the block 12,744 cells
further from the planned 49,000 and costs placed timing, to keep registers
whose value never changes. The constant and duplicate registers are to be
removed from the RTL instead, which reopens the frozen RTL, so the rtl check
stays open on the flow as it is.

Open points
-----------

- The rtl check ran on the synthesized netlist, not on a layout. The clock
  tree, routing and the equiv check were not run with the trial, so the final
  timing is not known.
- Scan replacement at the floorplan replaced all 12,627 flops left after the
  dead logic removal, and the 16 chains hold 836 to 838 flops each. The scan
  shift was not simulated.
- The bench and the gate-level simulation were not run on the new netlist.
- ``scripts/flop_names.py`` pairs by name only, so it counts the 31 netlist
  flops above as unpaired although the check does not.
- The trial with the ``keep`` attribute was not given to the rtl check.
- The tie-low net of 1,444 pins was not looked at after placement.
