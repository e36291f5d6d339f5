.. ===========================================================================
.. 2026-12-25-tree-rework.rst : clock tree rework for skew at FF
.. ===========================================================================

Tree rework
===========

The rework below met the FF skew limit on the tree's estimate, and made the
routed tree worse at both corners (section 5), so it was withdrawn.

1 Cause
-------

The tree of the route with placement repair spread 46 ps at FF against the
plan's 40 ps (plan section 5.1), with 49 ps at SS. Two groups of leaves made
the late end:

- ``clkbuf_4_12_0_core_clk_regs``, the last H-tree buffer over the west
  edge of the ungated registers, fed four leaf buffers 73 to 112 um away.
  The tree builder stops the H-tree once a region holds 15 clusters or
  fewer, wherever the clusters lie.
- The leaf rule of ``flow/cts_finish.tcl`` halved wide leaf nets of small
  branches by count. On the ingress tail branch that put five BUFx24 copies
  on 13 flops within 7 x 4 um, each about 70 um from its upper buffer, whose
  net then carried 14 fF of buffer pins.

The rule also looked for the clock ports' nets by the port's signal type,
which the database gives as SIGNAL, so the ungated register tree was never
among its branches. The leaf rework itself did not change (82 nets) once
the nets were found by their own type.

2 Fix
-----

The rework made ``flow/cts_finish.tcl`` cut a wide leaf at the widest gap
between its flops, move a last-level buffer of a large branch whose loads reach more
than 40 um to the centre of its loads, legalize the reworked buffers, and
remove the dummy loads (``clkload``) on the clock paths of flops within
5 ps of the latest arrival at SS, unless a flop under the same net lies in
the earlier half of the spread. It added no clock buffer. Two other moves
were tried on the tree alone and dropped: smaller buffers on the earliest
leaves made them earlier (-5.2 ps with BUFx12f at FF), and moving every
last-level buffer took SS skew to 45 to 52 ps. Legalizing only after repair,
as in a first version, moved cells up to 11.3 um and left 13 scan-shift
hold endpoints at FF below zero (-6.12 ps) after the stage.

3 Run
-----

The tree and global route were run on the placed database of the release
run (the same as that of the route with placement repair, byte for byte)
with the committed files and the pinned thread counts (``make grt`` in a
folder holding that run's stages up to placement repair; only the tree's
inputs had changed). The clock tree and leaf checks read::

    PASS core_clk insertion SS: 430 ps at most (mean 406) over 10256 flops, limit 450, 10 SRAMs 372 to 407 ps
    PASS core_clk skew SS: 41 ps (389 to 430, 98% of flops within 392 to 426), limit 60
    PASS core_clk insertion FF: 282 ps at most (mean 261) over 10256 flops, limit 300, 10 SRAMs 239 to 272 ps
    PASS core_clk skew FF: 35 ps (247 to 282, 98% of flops within 251 to 279), limit 40
    PASS clock leaves TT: 0 of 749 leaf nets over 50 ps, worst 30.0 ps, 10339 flops, global route parasitics

The tree stage's log::

    tpe clock tree: 6 dummy loads removed
    [INFO RSZ-0032] Inserted 3386 hold buffers.
    worst slack max 0.03
    worst slack min 9.01

.. table:: Tree and global route, same placement, SS setup and FF hold

   ===================================  ======================  ===============
   Figure                               Release 1.0 tree        Tree rework
   ===================================  ======================  ===============
   tree stage wall time (8 threads)     27:03                   16:02
   setup WNS after the tree (ps)        -4.9                    +0.03
   hold WNS after the tree (ps)         +8.0                    +9.0
   hold buffers, last pass message      3,271                   3,386
   skew SS / FF (ps)                    49 / 46                 41 / 35
   insertion SS / FF (ps)               438 / 293               430 / 282
   worst leaf slew at GRT, TT (ps)      29.5                    30.0
   setup WNS / TNS at GRT (ps / ns)     -60.3 / -7.45           -68.2 / -5.25
   GRT hold buffers                     609                     692
   GRT overflow                         0                       0
   ===================================  ======================  ===============

The parse loop's path reads 8 ps worse at global route, while the total
negative slack is 30% smaller. On the release route the ECO took -58.7 ps
after routing to +0.1 ps.

.. image:: img/2026-12-25-tree-rework-grt.png

4 Route
-------

Once the release sign-off run had reached its Verilator builds and left the
machine at a load of about 2, the tree was routed (``make final``, at the
lowest scheduling priority, 38:56 for detailed routing) and the own checks
were run on its final database. The ECO took the routed slack at SS from
-70.7 ps to +0.05 ps with 1,080 swaps, and no slew pin needed a load swap.

.. table:: Routed, release 1.0 tree against the tree rework

   ===================================  ======================  ===============
   Figure                               Release 1.0 tree        Tree rework
   ===================================  ======================  ===============
   router violations, first pass        36,476                  35,896
   router violations, last pass         0                       0
   setup WNS before the ECO (ps)        -58.7                   -70.7
   setup WNS after the ECO (ps)         +0.1                    +0.05
   hold after the ECO, FF (ps)          +5.1                    +4.3
   ECO swaps                            1,368                   1,080
   hold buffers in the final netlist    7,633                   7,489
   design area with macros (um2)        18,765                  18,747
   wire length (um)                     561,864                 562,323
   ===================================  ======================  ===============

All own checks pass on it::

    clock_tree_ss      PASS  core_clk insertion SS: 430 ps at most ...; core_clk skew SS: 41 ps (389 to 430, ...), limit 60
    clock_tree_ff      PASS  core_clk insertion FF: 282 ps at most ...; core_clk skew FF: 35 ps (247 to 282, ...), limit 40
    clock_leaves       PASS  clock leaves TT: 0 of 749 leaf nets over 50 ps, worst 30.0 ps, 10339 flops, global route parasitics
    scan_shift         PASS  shift: 16 chains, 10339 flops, core chains 683 to 686, APB chain 83, 1572 cycles of random data matched
    floorplan, supply, xprop, vt_share (SLVT 14.2%), gds_layers: PASS

The sign-off command's timing group (``signoff run --only timing``) passed
all 8 of its checks on this route: setup +0.047 ps at SS, hold +4.256 ps at
FF, clock pin slew 29.3 ps at TT. Its clock skew figure, however, read
63.7 ps against 48.6 ps on the release route, and its worst port skew of
``core_clk`` at SS 40.7 ps against 28.8 ps.

5 Routed skew
-------------

The clock tree check reads placement parasitics, as the plan's limits are
defined. Run once more with the final extraction in place of the estimate
(a copy of the check with ``read_spef``, not committed), it gives::

    release 1.0  FF: core_clk skew FF: 40 ps (229 to 269, 98% of flops within 234 to 266), limit 40
    release 1.0  SS: core_clk skew SS: 54 ps (352 to 406, 98% of flops within 357 to 398), limit 60
    tree rework  FF: FAIL core_clk skew FF: 51 ps (232 to 283, 98% of flops within 236 to 268), limit 40
    tree rework  SS: FAIL core_clk skew SS: 66 ps (355 to 421, 98% of flops within 361 to 404), limit 60

So the rework improved the estimate and made the routed tree worse, at
both corners, while the release tree meets both limits once routed. Each
moved buffer's input wire grew by about as much as its loads' wires shrank;
the routed clock wires are likely slower than the M5 estimate, so that the
longer upper wires cost more than the estimate shows. The routed paths were
not traced one by one. The rework was taken out of the flow again, and
``flow/cts_finish.tcl`` is that of release 1.0. It counts as the first of
the attempts on the FF skew; the next must be judged on the routed tree too.

6 Not run
---------

A first start of detailed routing, beside the release sign-off run while
that run still had all its checks going, was stopped after 16 minutes,
when the two together left 8 GB of the machine's memory free. The full
sign-off run was not made on this route.
