.. ===========================================================================
.. 2026-12-24-leaf-route.rst : route with the second leaf rule
.. ===========================================================================

Route with the second leaf rule
===============================

1 Run
-----

The route of the parse loop change (record "Route of the parse loop
change") left two sign-off misses that the flow, not the RTL, had caused.
The context entries' leaf nets gave 76.8 ps of clock pin slew at TT, and one
table net, driven by a BUFx10 from placement to 74 loads, reached 331.3 ps
at FF against 320 ps. This run takes the same RTL and placement through the
tree again with two changes:

- the second leaf rule of ``flow/cts_finish.tcl``, which moves the buffer of
  every leaf net of a small branch that spans more than 20 um to its flops
  (record "Clock tree leaves", section 6),
- ``SLEW_MARGIN`` of 20 in place of 10 in ``flow/backend.mk``, so that
  repair_design at global route aims 20% below the slew limit. The table
  net was 3.5% over after routing where repair had left it under the 10%
  target with global-route parasitics.

Synthesis, floorplan and placement were reused, since their stage inputs are
unchanged. The tree, global route, detailed route, ECO and finishing steps
ran at 8 threads::

    make grt NUM_CORES=8 SETUP_REPAIR_ITERATIONS=20
    make final NUM_CORES=8 SETUP_REPAIR_ITERATIONS=20

The run set the margin in ``flow/backend.mk``, which ``flow/config.mk``
includes, so every later placement would have used it too while the stage
hashes of placement do not follow that file. Only placement (which had run
with 10) and repair at global route read the margin, so it was moved to
``flow/grt_prepare.tcl`` after the run. The tree and global route were then
run again from the same placement with the committed files. The tree's
database came out with the same checksum, and global route with the same
figures (WNS -135.36 ps, TNS -25.24 ns, 17 slew buffers, 937 hold buffers,
690,573 um of wire), though its database checksum differs.

2 Stages
--------

Setup is at SS and hold at FF. The tree step's figures are those of its
repair, with placement parasitics. The table gives the stages of this run.

.. table:: Stages

   ==========  ==========  ===========  ==========  ==========  ===============================
   Stage       Wall time   Peak memory  WNS (ps)    TNS (ns)    Other
   ==========  ==========  ===========  ==========  ==========  ===============================
   placement   (reused)    --           -152.7      -34.8       17,682 um2, 54%
   tree        16:27       2.1 GB       -107.3      -7.34       hold +3.2 ps, 7,858 buffers
   grt         13:45       3.3 GB       -135.4      -25.2       937 hold buffers, 17 slew
                                                                buffers on 11 nets, no
                                                                overflow, 690,573 um
   route       1:13:01     25.9 GB      -136.5      --          0 violations after 8 passes
   ECO         20:18       --           -86.4       --          1,493 cells swapped
   final       6:09        3.9 GB       -86.4       -3.24       18,843 um2 with macros, 57%
   ==========  ==========  ===========  ==========  ==========  ===============================

The detailed router's violations by pass were::

    36239  8898  8023  459  60  4  4  0

The ECO moved 1,440 cells to SLVT in eight setup passes and 65 cells one
flavour slower for hold. No pin was over its slew limit before or after it,
where the previous route had 27 before and 18 after::

    tpe eco before: slow setup -136.5 hold 4.3, typical setup 54.8 hold 3.0, fast setup 73.0 hold 1.9, 512 setup and 0 hold endpoints, 0 slew pins, SLVT 12.1%
    tpe eco after: slow setup -86.4 hold 15.9, typical setup 54.8 hold 8.9, fast setup 73.0 hold 3.7, 136 setup and 0 hold endpoints, 0 slew pins, SLVT 12.9%

3 Against the previous route
----------------------------

The table compares the second route of the parse loop change with this
run. Both start from the same placement.

.. table:: Previous route and this run

   ====================================  ================  ================
   Figure                                Previous route    This run
   ====================================  ================  ================
   worst leaf slew at TT, GRT (ps)       94.1              32.4
   setup WNS / TNS, CTS                  -107.3 / -7.40    -107.3 / -7.34
   setup WNS / TNS, GRT                  -130.8 / -24.0    -135.4 / -25.2
   setup WNS, routed before the ECO      -130.0            -136.5
   setup WNS / TNS after the ECO         -80.6 / -3.18     -86.4 / -3.24
   slew pins before / after the ECO      27 / 18           0 / 0
   hold buffers, CTS / GRT               7,818 / 1,040     7,858 / 937
   ECO swaps                             1,510             1,493
   design area with macros (um2)         18,845            18,843
   ====================================  ================  ================

The leaf rule costs the parse loop about 5 ps at global route, as the tree
and global route of the same change had shown, and the ECO's result
follows. The slew margin added 17 buffers on 11 nets at global route and no
measurable area.

4 Sign-off
----------

The sign-off command was run on the final database with the own checks
beside it. The pending rows of the clock pin slew, the table net slew and
the clock leaf check were taken out before the run, since the ECO and the
leaf check read no miss, and the setup row was written from the ECO's
figures::

    signoff run signoff/tpe.toml --out build/signoff --record -j 11

The run ended SIGNOFF FAIL with 26 checks passing, in 5,412 s at 11
threads. Clocks (16 of 16) and electrical (13 of 13) now pass. Setup stays
open on its row at -86.4 ps, with 136 of 31,740 endpoints and the worst path
from ``u_parser.src_state[4]`` to ``u_parser.src_rem[10]``. Hold passes in
both modes at every corner (+3.7 ps at FF). The figures went to
``runs/signoff.csv``. The checks as the run printed them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  crossings    6 of 6 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  parasitics   3 of 3 items passed, 354 s
    PASS  electrical   13 of 13 items passed, 354 s
    OPEN  slack        35 of 36 items passed, 356 s
    PASS  corners      11 of 11 items passed, 356 s
    PASS  macros       11 of 11 items passed, 4745 s
    PASS  bench        16 of 16 items passed, 4979 s
    PASS  coverage     3 of 3 items passed, 5012 s
    PASS  power        4 of 4 items passed, 5021 s
    PASS  routing      6 of 6 items passed, 5060 s
    PASS  gatesim      24 of 24 items passed, 5204 s
    PASS  drc          3 of 3 items passed, 5251 s
    PASS  mutants      2 of 2 items passed, 5309 s
    PASS  ir           2 of 2 items passed, 5313 s
    PASS  constrained  19 of 19 items passed, 5347 s
    PASS  exceptions   3 of 3 items passed, 5347 s
    PASS  clocks       16 of 16 items passed, 5347 s
    PASS  sdc          21 of 21 items passed, 5347 s
    FAIL  rtl          4 of 6 items passed, 5412 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL tpe (not signed off): 26 passed; failed: rtl; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check failed with exactly the figures of the full run of the record
"Route of the revised RTL": 7,386 of 10,159 registers and 348 of 878 macro
inputs read as different, 660 RTL registers and 191 netlist flops unpaired.
Its points file lists 7,385 registers and all 348 macro inputs as unmatched,
and 53 registers (the table's occupancy count) as undecided, so the check
could not pair the two designs in this run rather than finding a different
next state. The synthesized netlist is that of the previous route, whose
full sign-off run passed the rtl check, and the equiv check of this run
passed. Run alone on the same RTL, netlist and layout, the check passed all 7
items::

    signoff run signoff/tpe.toml --only lock,rtl --out build/so-rtl -j 8
    PASS  rtl          7 of 7 items passed, 664 s

The rtl check therefore stands on a pending row whose reason starts with
"tool:", as it did after the route of the revised RTL. The next full run
tries it again.

.. image:: img/2026-12-24-leaf-final.png
   :alt: Final layout of the route with the second leaf rule, cells coloured by unit

5 Own checks
------------

The own checks ran beside the sign-off run::

    bash scripts/own_checks.sh build/tpe/results/asap7/tpe/base build/own_checks_r3

All pass but the skew at SS, which is 62 ps against the plan's 60 ps, as on
the previous route, since the tree is built the same way for the gated
branches::

    clock_tree_ss      FAIL  FAIL core_clk skew SS: 62 ps (249 to 311, 98% of flops within 249 to 311), limit 60
    clock_tree_ff      PASS  core_clk insertion FF: 188 ps at most (mean 170) over 10256 flops, limit 300, 10 SRAMs 158 to 162 ps; core_clk skew FF: 38 ps (150 to 188, 98% of flops within 150 to 188), limit 40
    clock_leaves       PASS  clock leaves TT: 0 of 752 leaf nets over 50 ps, worst 32.4 ps, 10339 flops, global route parasitics
    vt_share           PASS  vt_share: SLVT 15.5% of instances (limit 28%)
    scan_shift         PASS  shift: 16 chains, 10339 flops, core chains 683 to 686, APB chain 83, 1572 cycles of random data matched

Floorplan, supply, four-state reset and GDS layers pass as well.

6 Placement trials
------------------

Two settings of the timing-driven global placement were tried on the same
netlist, from the same floorplan, at 3 threads, to see whether placement
could shorten the loop's wires. On the previous route the worst path's 25
cells lie up to 112 um apart across the core (from x = 7 um to x = 119 um),
so its wires are a large part of its delay.

- ``-timing_driven_net_weight_max 5`` (1.9 by default) gave a placement
  with exactly the same WNS and TNS (-152.66 ps, -34.76 ns). The placer
  reports a worst slack of -4 ns at both of its timing-driven iterations,
  against -150 ps in a timing report of the placed result, so its net
  weights are scaled to a path that the loop does not share. The source of
  that -4 ns was not found.
- With the scan enable paths taken out of timing during global placement
  only, the placer still reported -4 ns, and the scan enable buffer tree
  that it builds came out as a chain, with -2,201 ps at placement. The
  setting was dropped.

Neither setting is in the flow.

7 Not run
---------

- The hand-off views were written (``make handoff``) but not read back at a top.
- The skew rule of section 4 of the record "Clock tree leaves" is still not
  in the flow, so the skew at SS stays at 62 ps.
- The RTL of the parse loop is unchanged, so setup at SS still misses.
