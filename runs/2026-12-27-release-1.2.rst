.. ===========================================================================
.. 2026-12-27-release-1.2.rst : clock tree with an SRAM trunk, new route
.. ===========================================================================

Release 1.2: clock tree with an SRAM trunk
==========================================

Release 1.2 keeps the RTL, netlist and placement of release 1.1 and builds
a new clock tree on it, then routes, repairs and signs off again. The
tree stage's two scripts and the ECO script changed.

1 Cause
-------

On the release 1.1 placement the tree of the release 1.0 flow spread 76 ps
at SS and 60 ps at FF (placement parasitics; limits 60 and 40 ps), against
49 and 46 ps on the release 1.0 placement. Its ends were the ungated leaves
along the west edge under ``clkbuf_4_0_0_core_clk_regs`` (late) and the
parser's gated s1 leaves (early) (record "Release 1.1: table slots, age
sweep beside a clear, ev_tvalid in reset", section 5).

The cluster tree of record "Clock tree clusters" (clusters of 20 flops
within 30 um, merged leaf groups, far leaves on a copy of their tree
buffer) took the west edge off the late end on this placement, but left
56 to 57 ps at SS and 48 ps at FF. Its latest flops then sat under
``clkbuf_4_14_0_core_clk_regs`` and ``clkbuf_4_15_0_core_clk_regs``, about
20 ps after the rest of the tree (mean by upper driver at FF, tree alone)::

    294.0  291.4 to 296.6   99 flops  clkbuf_4_14_0_core_clk_regs
    293.2  289.5 to 295.6  106 flops  clkbuf_4_15_0_core_clk_regs
    285.4  283.7 to 287.4   25 flops  clkbuf_far_3
    283.3  279.6 to 286.1   49 flops  clkbuf_0_u_parser.r3_clk
    ...
    250.4  248.2 to 253.4  116 flops  clkbuf_1_1__f_u_parser.r2_clk

Both hang on ``clknet_2_3_0_core_clk_regs``, which also fed the buffers of
the eight table SRAMs: 13 loads over 180 um (half perimeter), the most
loaded net of the tree. The SRAM buffers are fed one level above the
register leaves (plan section 5), from the net that drives the nearest
leaf's upper buffer, so all eight landed on that one net.

2 Change
--------

- ``flow/cts_prepare.tcl``: the builder's leaf clusters of at most 20
  flops within 30 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), set
  in the tree stage's own script so that the placement stages keep their
  inputs.
- ``flow/cts_finish.tcl``: the two leaf rules of the cluster tree (split
  leaf groups under one upper net merged by location; far leaves of a tree
  buffer on a copy of it), and a new rule: where two or more SRAM buffers
  share a feed net, they move to a trunk buffer of their own, a copy of the
  feed net's driver fed from that driver's input net and placed at their
  centre. The SRAMs keep their number of stages, and the feed net keeps
  only its tree buffers. Two trunks: the eight table SRAMs and the two
  context SRAMs.

3 Trials
--------

Each trial built the tree alone on the placed database of release 1.1
(``scripts/tree_trial.sh``: the builder, detailed placement and
``flow/cts_finish.tcl`` up to its repair) and read it with
``scripts/check_clock_tree.tcl``, placement parasitics. Without changes it
gives the release 1.1 tree's skew (76 and 60 ps).

.. table:: Tree trials on the release 1.1 placement, placement parasitics

   ==============================================  =========  =========  ==============  ================
   Trial                                           Skew SS    Skew FF    Insertion SS    SRAM clocks SS
   ==============================================  =========  =========  ==============  ================
   release 1.1 tree (flow of release 1.0)          76         60         444             394 to 438
   cluster tree (record "Clock tree clusters")     57         48         445             396 to 480
   cluster tree with dummy loads                   57         48         445             396 to 480
   cluster tree with SRAM trunks                   56         38         444             391 to 410
   ==============================================  =========  =========  ==============  ================

Figures in ps. The dummy loads of the third attempt on release 1.0 change
neither end here. The trunks take the flops under ``clknet_2_3_0`` back to
the rest of the tree and the SRAM clocks into a 19 ps window. A timing
probe on the trial trees before repair (SS, placement parasitics, the same
script on both) put the parse loop's worst endpoints about 3 ps better on
the trunk tree than on the release 1.1 tree, and the tree stage's setup
repair started from -102.1 ps on 476 endpoints against -118.0 ps on 509.

4 Layout
--------

The tree stage and every later stage ran at the pinned thread counts on
the RTL and flow files of commit acd2f26, in a build folder that held the
release 1.1 stages through placement repair (synthesis, floorplan,
placement and its repair have the same inputs, so their databases are
those of release 1.1). The first ECO run used the single round of
release 1.1's ``flow/eco.tcl`` and left -1.0 ps (section 5); the ECO and
final stages were then run again with the rounds of commit acd2f26.

.. table:: Stages

   ================  =======  ==========  ==============================================
   Stage             Threads  Wall time   Result (release 1.1 in parentheses)
   ================  =======  ==========  ==============================================
   tree              8        35:48       setup -0.34 ps, hold -1.61 ps (-0.34, -18.57)
   global route      12       15:44       -49.38 ps, TNS -6.03 ns, no overflow (-48.98 ps,
                                          -6.47 ns)
   detailed route    12       1:11:43     0 violations, 27.1 GB (52:16)
   ECO               8        about 13    +0.3 ps setup, +5.1 ps hold at FF (+2.1, +5.2)
   final             12       8:47        GDS, layer check passes
   ================  =======  ==========  ==============================================

The tree stage's setup repair started from -102.1 ps on 476 endpoints
(release 1.1: -118.0 ps on 509) and ended at +0.01 ps; its hold repair
ended at -1.6 ps without the ``RSZ-0064`` warning of release 1.1. Global
route repaired hold on 646 endpoints with 638 buffers. Its worst path was
``scan_en`` into the test enable of ``u_parser.u_s1_gate`` (-49.4 ps), the
parse loop's ends next; the ECO closed the first, and the routed database
went through 19 setup and 3 hold passes in two rounds.

.. image:: img/2026-12-27-release-1.2-final.png

5 ECO rounds
------------

The first ECO run on this route ended with one setup endpoint::

    tpe eco before: slow setup -52.5 hold -2.2, ... 378 setup and 1 hold endpoints
    tpe eco after setup: slow setup -5.6 hold -2.2, ... 6 setup and 7 hold endpoints
    tpe eco after hold: slow setup -1.0 hold 9.9, ... fast setup 71.9 hold 5.1, 1 setup and 0 hold endpoints
    u_parser.resume_crc[9]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL) 1415.50 1416.53   -1.03 (VIOLATED)

The setup passes had stopped with no cell left to swap on the three worst
paths of each endpoint, and the hold passes then moved the worst setup
endpoint: its path from ``u_parser.src_state[5]`` still held two RVT cells
(``_44166_``, AND5x1, and ``_44167_``, AO21x1) that no setup pass had
met. ``flow/eco.tcl`` now runs setup and hold passes again, up to three
rounds, while setup endpoints remain and a round made a swap. The second
run::

    tpe eco after hold: slow setup -1.0 hold 9.9, ... 1 setup and 0 hold endpoints
    tpe eco: round 1 done
    tpe eco after setup: slow setup -5.6 hold 4.2, ... 6 setup and 0 hold endpoints
    tpe eco after hold: slow setup 0.3 hold 9.9, typical setup 53.2 hold 8.7, fast setup 71.9 hold 5.1, 0 setup and 0 hold endpoints, 0 slew pins, SLVT 11.2%
    tpe eco: round 2 done
    tpe eco: 1581 setup, 69 hold and 0 slew swaps, 0 slew load swaps

In both rounds the setup passes leave -5.6 ps and the hold passes end
better than that: a hold swap is kept only if the block's worst setup
slack stays at or above the level that the setup passes left, and the
likely cause is that a slower flavour loads its driver's net less (the
paths were not traced). So the swaps to SLVT are not monotonic for setup;
a setup pass that undoes a swap that makes the worst slack worse was not
tried.

6 Own checks
------------

``scripts/own_checks.sh`` ran on the final and tree databases of the run
while the sign-off command ran, into a folder of its own (the sign-off
verdict is therefore not its first line here)::

    floorplan          PASS  18 passed, 0 failed
    supply             PASS  supply: every supply pin on its net, VDD and VSS grids connected
    scan_shift         PASS  shift: 16 chains, 10341 flops, core chains 683 to 686, APB chain 83, 1572 cycles of random data matched
    xprop              PASS  xprop: no control output unknown after reset
    clock_tree_ss      PASS  core_clk skew SS: 56 ps (388 to 444, 98% of flops within 391 to 428), limit 60, placement parasitics
    clock_tree_ff      PASS  core_clk skew FF: 38 ps (248 to 286, 98% of flops within 250 to 280), limit 40, placement parasitics
    clock_routed_ss    PASS  core_clk skew SS: 55 ps (355 to 411, 98% of flops within 360 to 403), limit 60, extraction 6_final.spef
    clock_routed_ff    PASS  core_clk skew FF: 38 ps (231 to 269, 98% of flops within 235 to 266), limit 40, extraction 6_final.spef
    clock_leaves       PASS  clock leaves TT: 0 of 711 leaf nets over 50 ps, worst 30.7 ps, 10341 flops, global route parasitics
    vt_share           PASS  vt_share: SLVT 13.8% of instances (limit 28%)
    gds_layers         PASS  gds_layers: no shape on V7, M8, V8 or M9 in tpe

(The clock lines are cut to the skew figure; insertion is 444 and 286 ps
at SS and FF on the estimate, 411 and 269 ps routed, limits 450 and 300.)
The four clock skew rows of ``signoff/pending`` are removed. The worst
FF figure, 38 ps, leaves 2 ps to the limit.

The mean ``core_clk`` arrival at the registers, to which the port budgets
are referred, is 352 ps at SS and 231 ps at FF with the final extraction
(release 1.1: 345 and 226 ps; ``mean_clock_arrival`` of the sign-off SDC
helpers, one corner loaded). ``core_rst_n`` to ``in_tready`` has 20.4 ps
of slack at SS (release 1.1: 21.3 ps).

7 Hold buffers
--------------

``scripts/hold_buffers.tcl`` on the final database, at FF with the final
extraction::

    class              mode       tree      grt    total
    scan shift (SI)    shift      5913      576     6489
    SRAM outputs       func          0        0        0
    functional         func       1241       50     1291
    total                         7154      626     7780

Release 1.1 had 8,624 (6,452 scan, 2,172 functional) on the same
placement. The functional class fell most, on the parser's flop-to-flop
paths (342 buffers against 1,005); the cause was not traced path by
path.

8 Sign-off
----------

``make signoff SIGNOFF_ARGS=--record`` wrote and loaded the hand-off views
and ran the sign-off command at 8 jobs, which wrote ``runs/signoff.csv``.
It ended **SIGNOFF OPEN** after 11,368 s: 27 checks passed and rtl failed
on its 'tool:' row, so release 1.2 is **not signed off**. The own checks
ran beside it (section 6), and the gate-level bench builds took about an
hour each, two at a time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  crossings    6 of 6 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  electrical   13 of 13 items passed, 3560 s
    PASS  parasitics   3 of 3 items passed, 3560 s
    PASS  corners      11 of 11 items passed, 3564 s
    PASS  slack        36 of 36 items passed, 3564 s
    PASS  coverage     3 of 3 items passed, 7334 s
    PASS  macros       11 of 11 items passed, 10439 s
    PASS  bench        16 of 16 items passed, 10507 s
    PASS  power        4 of 4 items passed, 10789 s
    PASS  routing      6 of 6 items passed, 10815 s
    PASS  gatesim      24 of 24 items passed, 10964 s
    PASS  exceptions   3 of 3 items passed, 11017 s
    PASS  clocks       16 of 16 items passed, 11018 s
    PASS  constrained  19 of 19 items passed, 11018 s
    PASS  sdc          21 of 21 items passed, 11018 s
    PASS  ir           2 of 2 items passed, 11185 s
    PASS  drc          3 of 3 items passed, 11190 s
    PASS  mutants      2 of 2 items passed, 11279 s
    OPEN  rtl          4 of 6 items passed, 11368 s
            fail registers: 7395 of 10168 registers' next states differ from the RTL: u_parser.cur_defer, u_aging_scan.age_busy, u_aging_scan.age_turn, u_
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN tpe (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, release 1.2 against release 1.1

   ============================================  ================  ================
   Figure                                        Release 1.2       Release 1.1
   ============================================  ================  ================
   setup slack, SS, functional (estimate)        +0.304 ps         +2.073 ps
   hold slack, FF (estimate)                     +5.058 ps         +5.184 ps
   clock pin slew, TT                            25.6 ps           25.8 ps
   port skew, core_clk                           28.4 ps           31.8 ps
   static IR drop, VSS and VDD (estimate)        2.18%, 1.72%      2.26%, 1.72%
   power at TT, workload (estimate)              77.4 mW           78.1 mW
   synthesized standard cells                    60,811            60,811
   placed cells                                  70,994            72,191
   utilization, routed                           57.2%             57.5%
   wire length                                   567,962 um        569,686 um
   ============================================  ================  ================

The rtl check failed on 7,395 of 10,168 registers and 348 of 878 macro
inputs, ``u_parser.cur_defer`` first: the register count differs from
release 1.1's full run (7,154 of 10,636) and is close to release 1.0's
(7,386 of 10,159), with the same first register and macro count. It was
not run alone on release 1.2; alone on release 1.1 it passed all 7 items.

9 Hand-off views
----------------

``make handoff`` wrote the views and ``scripts/check_handoff.sh`` loaded
them back (PASS)::

    lef: macro tpe, CLASS BLOCK, 233.496 x 147.69 um, 439 pins (437 signal), layers LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
    liberty tpe_slow.lib: cell tpe, 439 pins, 437 match the LEF signal pins, 691 arc sets
    liberty tpe_fast.lib: cell tpe, 439 pins, 437 match the LEF signal pins, 691 arc sets
    spef SS: 290 of them are open outputs without a net (clkload*/Y)
    netlist SS: 71004 instances, 71745 nets, 2 clocks

The netlist timed with its SPEF and SDC in OpenSTA, one corner at a time,
reads +0.304 ps of setup at SS, +5.058 ps of hold at FF, +10.553 ps of hold
at SS and +71.910 ps of setup at FF (functional mode only; printed, not
judged).

10 Not done
-----------

- Release 1.2 was not built from an empty build folder: its stages before
  the tree are those of release 1.1, whose inputs are unchanged. The tree
  and later stages ran in a second working copy of commit acd2f26, and the
  sign-off command from the project's checkout on the same build folder. A
  first start of the sign-off command from the second working copy was
  stopped after a minute, because its lock check could not find the locked
  limits from there.
- The rtl check was not run alone on release 1.2.
- CI was not run on these commits before they landed. The outline step
  that failed the last submission was run alone on the release 1.1
  synthesis and passes; the other CI stages have the inputs of the last
  passing run.
- The ECO's setup passes were not made monotonic (section 5), and no
  ``scan_en`` branch of its own for the clock gates' test enables was tried,
  though that path was the worst at global route (-49.4 ps).
- The FF skew leaves 2 ps to its limit, and setup 0.3 ps.
