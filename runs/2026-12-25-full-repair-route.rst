.. ===========================================================================
.. 2026-12-25-full-repair-route.rst : route with full repair after the tree
.. ===========================================================================

Route with full repair after the tree
=====================================

1 Run
-----

Every earlier route bounded setup repair after the tree to 20 iterations
(``SETUP_REPAIR_ITERATIONS=20``) and left setup repair out at global route,
so the routed ECO had to take the parse loop from about -135 ps. This run
keeps the RTL and netlist of the leaf route (record "Route with the second
leaf rule") and changes two flow settings:

- the placer's maximum timing weight is 20 in place of 1.9 (section 2),
- setup repair after the tree runs in full, and global route repairs slew
  and hold only (section 3).

Synthesis and floorplan are unchanged and were reused. Placement ran at 4
threads in a scratch folder with the committed setting, the tree at 6
threads, global route at 8 and the detailed route, ECO and finishing steps
at 12::

    make cts NUM_CORES=6
    make grt NUM_CORES=8
    make route eco final NUM_CORES=12
    make eco final NUM_CORES=12

The last line reran the ECO after its change of section 4.

2 Placement weights
-------------------

The placer reports a worst slack of -4 ns at both of its timing-driven
iterations, while a timing report of the placed result reads -152.7 ps. Its
debug output gives the weight of every net (``set_debug_level GPL timing
1``). The worst nets of the parse loop had -94 ps and a weight of 1.137, so
the loop was weighted as if it were 2% from the end of the ramp. Holding
``scan_en`` at 0 during global placement left the -4 ns in place, so the
ramp's anchor is not the scan enable tree, and its source was not found.
The maximum weight was raised instead. Each variant below was placed from
the same floorplan at 4 threads; the base result equals the earlier
placements to the hundredth of a picosecond.

.. table:: Placement variants

   ==============================================  ========  ========  =========
   Variant                                         WNS (ps)  TNS (ns)  Area (um2)
   ==============================================  ========  ========  =========
   flow as before                                  -152.66   -34.76    17,682
   ``-timing_driven_net_weight_max 20``            -142.77   -32.10    17,678
   ``scan_en`` held at 0 in global placement only  -1451.3   -3,980    --
   ==============================================  ========  ========  =========

With ``scan_en`` held, the placer built the scan enable tree as a chain of
sixteen BUFx16f, since no path through it was timed, and the loop itself
read -142.1 ps. The setting was dropped.

3 Repair after the tree
-----------------------

The three bounds of setup repair after the tree were run from the weighted
placement. The full repair took 55 minutes of the step's 65, and left 16
endpoints failing. TNS is summed over endpoints, as the repair's last
column before the count gives it.

.. table:: Setup repair after the tree, same placement

   ===============  ==========  ========  ========  =========  ============  ============
   Bound            Repair (s)  WNS (ps)  TNS (ns)  Failing    Hold buffers  WNS at GRT
                                                    endpoints                (ps)
   ===============  ==========  ========  ========  =========  ============  ============
   20 iterations    291         -85.3     -3.93     198        7,552         -114.0
   100 iterations   342         -70.3     -2.54     147        6,648         -95.6
   full             3,331       -11.8     -0.16     16         4,701         -56.6
   ===============  ==========  ========  ========  =========  ============  ============

The hold buffer counts in this record are those of the repair's message
(``RSZ-0032``), which counts only its last pass. The final netlist of the
full run holds 8,316 hold buffers (record "Route with placement repair",
correction).

The repair's last line for the full run::

    final |  9 |  714 |  54 |  4 |  79 | +0.1% | -11.763 | -71.9 | -163.7 | 16 | u_parser.src_rem\[10\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 714 instances: 245 up, 0 up match, 0 down, 469 VT

The repair ran in about 2,100 iterations. It reached -22.6 ps by iteration
541, stayed between -18 and -28 ps to about iteration 2,000 while TNS fell,
and ended on its best state.

4 Stages
--------

Setup is at SS and hold at FF. The tree step's figures are those of its
repair, with placement parasitics. The table gives the stages of this run.

.. table:: Stages

   ==========  ==========  ===========  ==========  ==========  ===============================
   Stage       Wall time   Peak memory  WNS (ps)    TNS (ns)    Other
   ==========  ==========  ===========  ==========  ==========  ===============================
   placement   13:22       1.8 GB       -142.8      -32.1       17,678 um2, 54%
   tree        1:05:10     2.0 GB       -11.8       -0.16       hold +10 ps, 4,701 buffers
   grt         12:00       3.3 GB       -56.6       -10.0       789 hold buffers, 21 slew
                                                                buffers on 13 nets, no
                                                                overflow, 694,812 um
   route       42:22       27.6 GB      -67.3       --          0 violations after 9 passes
   ECO         7:57        --           +1.1        0           1,472 cells swapped
   final       5:26        3.9 GB       +1.1        0           18,813 um2 with macros, 57%
   ==========  ==========  ===========  ==========  ==========  ===============================

The detailed router's violations by pass were::

    35850  8918  8163  626  49  9  7  7  0

The first ECO, with eight passes of one path an endpoint, took the loop from
-67.3 ps to -8.1 ps and left 7 endpoints, all ``u_parser.resume_crc``. Its
worst path still held five cells in LVT or RVT (a NAND2x1 in RVT of 50.9 ps
among them), which no earlier pass had met, because each pass took only
the worst path to an endpoint and the next path showed up once that was
swapped. With three paths an endpoint and up to 16 passes, the setup passes
ended at -0.9 ps with two endpoints, and the hold passes, which slowed 35
cells, left +1.1 ps::

    tpe eco before: slow setup -67.3 hold 0.9, typical setup 54.6 hold -0.2, fast setup 72.9 hold -1.4, 381 setup and 2 hold endpoints, 0 slew pins, SLVT 11.4%
    tpe eco after setup: slow setup -0.9 hold 0.9, typical setup 54.6 hold -0.2, fast setup 72.9 hold -3.8, 2 setup and 5 hold endpoints, 0 slew pins, SLVT 12.3%
    tpe eco after: slow setup 1.1 hold 11.7, typical setup 54.6 hold 9.5, fast setup 72.9 hold 3.0, 0 setup and 0 hold endpoints, 0 slew pins, SLVT 12.3%

.. image:: img/2026-12-25-full-repair-final.png
   :alt: Final layout of the route with full repair after the tree, cells coloured by unit

5 Against the leaf route
------------------------

The table compares the leaf route with this run. The netlist is the same.

.. table:: Leaf route and this run

   ====================================  ================  ================
   Figure                                Leaf route        This run
   ====================================  ================  ================
   setup WNS / TNS, placed               -152.7 / -34.8    -142.8 / -32.1
   setup WNS, after the tree's repair    -107.3            -11.8
   setup WNS / TNS, GRT                  -135.4 / -25.2    -56.6 / -10.0
   setup WNS, routed before the ECO      -136.5            -67.3
   setup WNS after the ECO               -86.4             +1.1
   hold buffers, CTS / GRT               7,858 / 937       4,701 / 789
   ECO swaps                             1,493             1,472
   router violations, first pass         36,239            35,850
   design area with macros (um2)         18,843            18,813
   ====================================  ================  ================

6 Sign-off
----------

The setup row and the rtl 'tool:' row were taken out of ``signoff/pending``
before the run, since the ECO read +1.1 ps and the rtl check was to be
tried again. The sign-off command ran on the final database with the
hand-off views and the own checks beside it::

    signoff run signoff/tpe.toml --out build/signoff --record -j 11

The run ended SIGNOFF PASS with 28 checks passing, in 4,688 s at 11
threads. Setup is +1.1 ps and hold +3.0 ps at FF. The rtl check passed all 7
items in the full run this time, with 460 of 32,319 compare points resting
on random cycles, as in the earlier passing runs. The figures went to
``runs/signoff.csv``. The checks as the run printed them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  crossings    6 of 6 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  corners      11 of 11 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 2028 s
    PASS  macros       11 of 11 items passed, 2091 s
    PASS  coverage     3 of 3 items passed, 3995 s
    PASS  bench        16 of 16 items passed, 4016 s
    PASS  power        4 of 4 items passed, 4126 s
    PASS  routing      6 of 6 items passed, 4217 s
    PASS  gatesim      24 of 24 items passed, 4219 s
    PASS  drc          3 of 3 items passed, 4260 s
    PASS  clocks       16 of 16 items passed, 4305 s
    PASS  exceptions   3 of 3 items passed, 4305 s
    PASS  constrained  19 of 19 items passed, 4305 s
    PASS  sdc          21 of 21 items passed, 4305 s
    PASS  mutants      2 of 2 items passed, 4327 s
    PASS  ir           2 of 2 items passed, 4348 s
    PASS  rtl          7 of 7 items passed, 4688 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.001139 hold_slack_ns=0.003002 ...
    SIGNOFF PASS tpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equiv check took 2,028 s, against 206 s on the leaf route, and the
macros check 2,091 s against 4,745 s. Neither was looked into.

7 Own checks
------------

The own checks ran on the final results::

    bash scripts/own_checks.sh build/tpe/results/asap7/tpe/base build/own_checks_r4u

All pass but the two clock tree checks, which stand on rows in
``signoff/pending``::

    clock_tree_ss      FAIL  FAIL core_clk skew SS: 61 ps (251 to 311, 98% of flops within 251 to 311), limit 60
    clock_tree_ff      PASS  core_clk insertion FF: 188 ps at most (mean 169) over 10256 flops, limit 300, 10 SRAMs 158 to 160 ps; core_clk skew FF: 37 ps (151 to 188, 98% of flops within 151 to 188), limit 40
    clock_leaves       FAIL  FAIL leaf 53.9 ps    7 flops   24.9 x   5.1 um  clknet_leaf_43_u_parser.s2_clk  by BUFx24_ASAP7_75t_L clkbuf_leaf_43_u_parser.s2_clk  worst u_parser.s2_chain_hu\[484\]$_DFF_P_
    vt_share           PASS  vt_share: SLVT 14.8% of instances (limit 28%)
    scan_shift         PASS  shift: 16 chains, 10339 flops, core chains 683 to 686, APB chain 83, 1572 cycles of random data matched

Floorplan, supply, four-state reset and GDS layers pass as well. The leaf
net belongs to a branch of over 200 flops, whose leaves the leaf rule leaves
as built; the sign-off clocks check passes it after routing. The hand-off
views were written (``make handoff``).

8 Not run
---------

- The placement, tree and global route of this record were made in folders
  of their own and their stage stamps brought up to date by hand, with the
  committed settings; ``make signoff`` from a clean checkout has not been run
  on them.
- The hand-off views were not read back at a top.
- The source of the placer's -4 ns was not found.
- Neither own clock tree miss was worked on: both need the tree step again,
  which now takes about an hour, and a new route.
