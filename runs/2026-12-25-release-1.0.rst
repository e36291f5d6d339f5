.. ===========================================================================
.. 2026-12-25-release-1.0.rst : sign-off from a clean checkout, release 1.0
.. ===========================================================================

Release 1.0: sign-off from a clean checkout
===========================================

1 Run
-----

Commit 7b4cc90 was cloned into a new folder, its ``build/`` made a link to
an empty cache folder, and ``make signoff`` was run with nothing on the
command line. That commit fixes the outline (plan section 6.1), pins the
thread count of each stage in the Makefile, runs the sign-off command at
8 jobs with ``patience = 3``, and carries the lock's die-area goal. Its
flow files are those of the route with placement repair, with the outline
given as the figures that route had derived.

.. table:: Stages of the clean run

   ================  =======  ==========  ===========  ========================================
   Stage             Threads  Wall time   Peak memory  Result
   ================  =======  ==========  ===========  ========================================
   synthesis         8        3:01        0.9 GB       60,303 cells, as recorded
   floorplan         8        1:41        1.1 GB       core 229.176 x 143.370 um, 52.9%
   placement         8        11:38       1.8 GB       -142.77 ps
   placement repair  8        3:53        --           -0.17 ps
   tree              8        27:03       2.1 GB       -4.9 ps, hold +8.0 ps
   global route      12       8:24        3.3 GB       -60.3 ps, no overflow
   detailed route    12       41:48       27.9 GB      0 violations
   ECO               8        about 6     --           +0.1 ps, 1,368 swaps
   final             12       6:09        3.9 GB       GDS, layer check passes
   hand-off views    8        1:25        --           GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC
   sign-off          8 jobs   1:51:17     --           SIGNOFF OPEN, 28 of 29 pass, rtl open
   own checks        1        about 8     --           all pass but FF clock skew
   ================  =======  ==========  ===========  ========================================

The flow took 1 hour 52 minutes from the empty folder to the hand-off
views, while CI ran from an empty folder beside it for the first 69
minutes. Every database of the run is byte for byte the one of the route
with placement repair (record "Route with placement repair"), whose
placement came from an earlier folder and whose stages were started by hand
at the same thread counts: synthesis netlist, floorplan, placement,
placement repair, tree, global route, detailed route, ECO and final
database all have equal SHA-256 sums. The final SPEF and GDS differ only in
the date they carry. The route, its layout picture and its stage figures
are therefore those of that record, and detailed routing took 41:48 here
against 53:50 there.

2 Sign-off
----------

The sign-off command ended SIGNOFF OPEN: 28 checks passed, and the one that
failed, rtl, stands on the 'tool:' row of ``signoff/pending``. So release 1.0
is **not signed off**. The verdict and the main lines::

    PASS  equiv        6 of 6 items passed, 143 s
    PASS  lvs          7 of 7 items passed, 183 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  electrical   13 of 13 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 2475 s
    PASS  gatesim      24 of 24 items passed, 6452 s
    PASS  drc          3 of 3 items passed, 6504 s
    PASS  ir           2 of 2 items passed, 6554 s
    PASS  mutants      2 of 2 items passed, 6565 s
    OPEN  rtl          4 of 6 items passed, 6676 s
            fail registers: 7145 of 10626 registers' next states differ from the RTL: u_parser.cur_defer, ...
            fail macros: 348 of 878 macro inputs differ from the RTL: u_cuckoo_table.g_slot[7].u_sram.u_macro/addr_in[0], ...
            note: 223 registers of the RTL have no partner: u_aging_scan.slots_waited[2], ...
            note: 191 registers of the final netlist have no partner: _81153_, _81154_, ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN tpe (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those recorded for the route with placement repair, so
``runs/signoff.csv`` was not rewritten and the record check compared them
(18 of 18 within 2%).

.. table:: Sign-off figures, release 1.0

   ============================================  ==========================================
   Figure                                        Value
   ============================================  ==========================================
   setup slack, SS, functional (estimate)        +0.087 ps, ``u_parser.s2_count[2]`` to ``u_parser.resume_crc[1]``
   hold slack, FF, functional (estimate)         +4.581 ps, ``scan_in[13]`` to a table result flop
   output setup, SS                              +22.5 ps, ``core_rst_n`` to ``in_tready``
   clock pin slew, TT                            28.9 ps against 60 ps
   port skew, core_clk, SS                       28.8 ps against 55.6 ps
   static IR drop (estimate)                     2.22% VSS, 1.72% VDD against 3%
   power at TT, workload (estimate)              78.6 mW, 55.7 mW of it in the SRAMs
   die area (goal 34,480 to 34,490 um2)          34,485 um2
   synthesized cells                             60,303
   utilization, routed                           57.1%
   wire length                                   561,864 um, 845,905 vias
   bench, coverage, mutants                      16 of 16; 99.92% lines, 99.25% branches; 29 of 30 and 20 of 20
   ============================================  ==========================================

The rtl check failed with exactly the signature of the previous full run on
the same databases (record "Route with placement repair"): 7,145 of 10,626
registers, 348 of 878 macro inputs, 223 and 191 registers unpaired, and
``u_parser.cur_defer`` first. That run used 11 jobs and no ``patience``;
this one 8 jobs and ``patience = 3``, and took 6,676 s for the check. The
check run alone on the same inputs passed all 7 items at 4 jobs (630 s) and
at 11 jobs (556 s, this session, on the folder of the route with placement
repair). Its points file lists one register as different and 7,385 as
unmatched in a failing run, and 458 undecided registers (resting on random
cycles) in a passing one. The result therefore follows the set of checks in
the run, not the machine's load, the job count or the time-outs. During the
full run the machine ran two Verilator builds for long stretches, at a load
of 2, while the rtl, drc and routing checks waited. Section 7 gives the runs
that narrow it down.

3 Own checks
------------

The own checks ran after the sign-off command, all on the final database or
the tree's. All pass but the FF clock skew. The sign-off line of the summary
read PASS for the OPEN verdict, which exits 0; ``scripts/own_checks.sh`` now
passes that line only on SIGNOFF PASS::

    floorplan          PASS  18 passed, 0 failed
    supply             PASS  supply: every supply pin on its net, VDD and VSS grids connected
    scan_shift         PASS  shift: 16 chains, 10339 flops, core chains 683 to 686, APB chain 83, 1572 cycles of random data matched
    xprop              PASS  xprop: no control output unknown after reset
    clock_tree_ss      PASS  core_clk insertion SS: 438 ps at most (mean 405) ...; core_clk skew SS: 49 ps (388 to 438, ...), limit 60
    clock_tree_ff      FAIL  FAIL core_clk skew FF: 46 ps (247 to 293, 98% of flops within 251 to 282), limit 40
    clock_leaves       PASS  clock leaves TT: 0 of 759 leaf nets over 50 ps, worst 29.5 ps, 10339 flops, global route parasitics
    vt_share           PASS  vt_share: SLVT 14.6% of instances (limit 28%)
    gds_layers         PASS  gds_layers: no shape on V7, M8, V8 or M9 in tpe

With the final extraction in place of the estimate, the same tree reads
40 ps at FF and 54 ps at SS (record "Tree rework", section 5). A tree
rework that met the FF limit on the estimate made the routed tree worse and
was withdrawn.

4 Hand-off views
----------------

``scripts/check_handoff.sh`` (part of ``make handoff`` from the next commit
on) was run on the run's views, which it loaded without a warning::

    [INFO ODB-0227] LEF file: .../asap7_tech_1x_201209.lef, created 26 layers, 6 vias
    [INFO ODB-0227] LEF file: .../tpe.lef, created 1 library cells
    lef: macro tpe, CLASS BLOCK, 233.496 x 147.69 um, 439 pins (437 signal), layers LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
    liberty tpe_slow.lib: cell tpe, 439 pins, 437 match the LEF signal pins, 691 arc sets
    liberty tpe_fast.lib: cell tpe, 439 pins, 437 match the LEF signal pins, 691 arc sets
    spef SS: 562 of them are open outputs without a net (clkload*/Y)
    netlist SS: 70784 instances, 71253 nets, 2 clocks
    handoff views: PASS

.. table:: Hand-off views

   =================  ===========  =============================================
   View               Bytes        Made by
   =================  ===========  =============================================
   ``tpe.gds``        111,003,724  final stage, KLayout merge of the cells
   ``tpe.lef``        70,568       abstract of the final database
   ``tpe_slow.lib``   343,083      abstract at SS, one corner loaded
   ``tpe_fast.lib``   342,161      abstract at FF, one corner loaded
   ``tpe.v``          9,783,483    final netlist
   ``tpe_slow.spef``  139,618,718  final extraction (one rule set)
   ``tpe_fast.spef``  139,618,718  the same file
   ``tpe.sdc``        193,845      final SDC, functional mode
   =================  ===========  =============================================

The netlist, timed with its SPEF and SDC in OpenSTA one corner at a time,
gives the worst slacks below beside sign-off's. They are printed, not
judged. The 0.5 ps of FF hold is not explained, and the hand-off SDC holds
the functional mode only.

.. table:: Hand-off timing against sign-off

   ======  =====  ==============  =============
   Corner  Check  Hand-off (ps)   Sign-off (ps)
   ======  =====  ==============  =============
   SS      setup  +0.087          +0.087
   FF      hold   +5.096          +4.581
   SS      hold   +14.963         --
   FF      setup  +72.917         --
   ======  =====  ==============  =============

5 Hold buffers
--------------

``scripts/hold_buffers.tcl`` counted the hold buffers of the final
database by path class, at FF with the final extraction (plan section 5.2)::

    class              mode       tree      grt    total
    scan shift (SI)    shift      5473      533     6006
    SRAM outputs       func          0        0        0
    functional         func       1551       76     1627
    total                         7024      609     7633

Scan shift takes 79%, because the chains are stitched by location and 57%
of their links change leaf. The 3,112 links between clock branches carry
4,862 buffers, the 2,761 between leaves of one branch 1,086, and the 4,450
inside one leaf 4. An order by branch and leaf ahead of location would
remove most of them; it was not tried. The repair's message in the tree
log (3,271) counts only its last pass.

6 CI from an empty folder
-------------------------

CI (``.ci/run``) now starts from an empty build folder. It was run from a
clean clone of the same commit with an empty ``HOME``, beside this run, and
passed in 4,143 s (69 minutes), with its function checks at 8 jobs::

    PASS  bench        16 of 16 items passed, 2014 s
    PASS  coverage     3 of 3 items passed, 2161 s
    PASS  mutants      2 of 2 items passed, 4141 s
    ci: 19 passed, 0 failed

The flow through placement repair took 20 minutes of it; the rest is the
function checks, whose Verilator build of the bench alone took 33 minutes
(``make -j 4`` inside the sign-off command, with ``--output-groups 4``).
The previous CI, with a warm build folder and its function checks at 4
jobs, took 6,486 s. The steps added after this commit (the outline guard,
the hand-off bad cases and the hold buffer bad case) ran alone in under two
minutes and were not part of this timing.

7 The rtl check
---------------

After the full run the rtl check was run with a few other checks beside it,
each with its own ``--out`` and at 8 jobs, on the same checkout and build
folder. The table gives the results.

.. table:: The rtl check beside other checks, release 1.0 databases

   ====================================  ============  ================================
   Checks in the run                     rtl           First proof file (``abc.aig``)
   ====================================  ============  ================================
   all (``make signoff``)                fail          11,204 bytes
   rtl alone, 11 jobs                    pass          197,176 bytes
   rtl, bench                            pass          not seen
   rtl, power                            pass          not seen
   rtl, equiv                            pass          not seen
   rtl, size, structure, crossings       pass          not seen
   rtl, gatesim                          not finished  11,204 bytes
   ====================================  ============  ================================

The RTL reading scripts, cell maps and netlist commands of the check are
the same files in the failing and the passing runs, so the check reads the
same design either way. With gatesim beside it, the check started its proof
from the same small first problem as the failing full run (11,204 bytes,
against 197,176 alone) and then waited behind gatesim's Verilator builds, as
in the full run; that run had not ended when this record was written, so
``--only rtl,gatesim`` looked like the smallest reproduction; run to the
end later with signoff 1.6d, it passed, and the smallest failing set found
is rtl with gatesim, mutants, coverage and bench (record "RTL check beside
other checks"). Why the
check takes another course in those runs was not found, and the check's
own code was not read. The row in ``signoff/pending`` stays 'tool:', with
the runs of the check on its own standing in.

8 Not run
---------

- The hand-off views were not read back at a chip top.
- The bad cases of the checks added after commit 7b4cc90 (outline guard,
  hand-off views, hold buffer count) ran alone, not in a CI run.

9 Rerun on another machine with signoff 1.6d
--------------------------------------------

The machine was replaced, and its sign-off command is now version 1.6d.
``make signoff`` was run again from a clean checkout of commit af9f69d,
whose flow files equal those of 7b4cc90, into an empty build folder
(23:27 to 03:20, 3 hours 53 minutes, beside other runs). The flow repeated
the release: the same stage figures (placement repair -0.17 ps, tree
-4.92 ps with 3,271 hold buffers, global route -60.25 ps with 609, the
ECO from -58.7 to +0.1 ps with 1,368 swaps) and views of the same sizes
(``tpe.gds`` 111,003,724 bytes, ``tpe.v`` 9,783,483, the SPEF two bytes
longer for its date). The databases' SHA-256 sums, for later runs to
compare with (first 16 digits)::

    34386f6dba1963eb 1_2_yosys.v
    7770c4246bc4db9d 2_floorplan.odb
    86530d0487c95642 3_place.odb
    4c0213c0090649de 4_cts.odb
    56f67099ba63afc0 5_1_grt.odb
    2d9f2e07bb446f79 5_route.odb
    caac768aac9b4318 6_final.odb
    4930ec50e37306f4 6_final.v

The sign-off verdict is the same, with the rtl check's figures changed by
the new version::

    OPEN  rtl          4 of 6 items passed, 6255 s
            fail registers: 7386 of 10159 registers' next states differ from the RTL: u_parser.cur_defer, u_aging_scan.age_busy, ...
            fail macros: 348 of 878 macro inputs differ from the RTL: u_cuckoo_table.g_slot[7].u_sram.u_macro/addr_in[0], ...
            note: 660 registers of the RTL have no partner: be_count_inc[29], ...
            note: 191 registers of the final netlist have no partner: _81153_, _81154_, ...
    SIGNOFF OPEN tpe (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the recorded figures (setup +0.087 ps at SS,
hold +4.581 ps at FF, power 78.6 mW, 34,485 um2). The check alone on the
same checkout and build folder (``signoff run signoff/tpe.toml --only rtl
-j 4``, own ``--out``) passed::

    PASS  rtl          7 of 7 items passed, 581 s
            note: not a full proof: 458 of 32319 compare points rest on 20000 random cycles (...)
            note: nothing fails under the pending row tpe:rtl:* in signoff 1.6d: remove the row if its fault is mended

The two runs' folders of the check hold the same RTL reading scripts, cell
maps and command lines (``read_slang-optimised/read.ys``, ``cells.v``,
``maps.v``, ``gates.lib``, ``read.log.cmd``: equal but for the folder
name), and the last proof problem of both is 205,303 bytes. Only the
pairing differs: the full run's ``points.txt`` lists 7,385 unmatched
registers, 348 unmatched macro inputs, 851 lines "only in" one design
(``u_parser.cur_defer[0]`` and its other bits "only in the final
netlist") and one register that differs, ``u_parser.cur_defer``; the run
alone lists 458 undecided registers and nothing else. So in the full run
the check paired ``u_parser.cur_defer`` of the RTL with nothing and failed
every register behind it. The row stays 'tool:'.

With the own checks of this commit the release route passes every row but
the FF skew on the estimate, the routed rows included::

    clock_tree_ff      FAIL  core_clk skew FF: 46 ps (247 to 293, ...), limit 40, placement parasitics
    clock_routed_ss    PASS  core_clk skew SS: 54 ps (352 to 406, ...), limit 60, extraction 6_final.spef
    clock_routed_ff    PASS  core_clk skew FF: 40 ps (229 to 269, ...), limit 40, extraction 6_final.spef
