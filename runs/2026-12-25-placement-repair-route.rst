.. ===========================================================================
.. 2026-12-25-placement-repair-route.rst : route with setup repair at placement
.. ===========================================================================

Route with placement repair
===========================

1 Run
-----

The placement of the route with full repair (record "Route with full repair
after the tree") read -142.8 ps at SS, against the placed slack goal of
-55 ps, because placement repairs only slew, capacitance and fanout and so
keeps the gate sizes of synthesis. This run keeps that netlist, floorplan
and placement and adds one stage, ``place_repair`` (``flow/place_repair.tcl``),
which repairs setup in full on the placed database with ideal clocks and
placement parasitics, as the tree's repair does later with the built tree,
and legalizes the moved cells. Its result replaces ``3_place.odb``, which
the tree and the integration checks read. Every later stage ran again with
the committed settings. The clock tree check was corrected before the run
(section 5).

Synthesis, floorplan and placement were taken from the earlier run's
folder, since none of their inputs changed. The stages ran as::

    make place_repair NUM_CORES=8
    make cts NUM_CORES=8
    make grt NUM_CORES=12
    make final NUM_CORES=12

2 Placement repair
------------------

The repair found 394 failing endpoints. It resized 371 cells (153 up and
218 to a faster flavour), added 22 buffers, cloned 4 cells, swapped pins on
35 and removed 2 buffers, in 129 s. The whole step took about 4 minutes.

.. table:: Placed database, SS, placement parasitics, ideal clocks

   ==============================  ========  ========  ==========  ===========
   Database                        WNS (ps)  TNS (ns)  Area (um2)  Utilization
   ==============================  ========  ========  ==========  ===========
   placement (``3_5_place_dp``)    -142.77   -32.10    17,678      54%
   placement repair (``3_place``)  -0.17     -0.0002   17,686      54%
   ==============================  ========  ========  ==========  ===========

The repaired database meets the placed slack goal of -55 ps. On it the
early sign-off run, the floorplan check and the supply check passed::

    signoff run signoff/tpe.toml --early build/tpe/results/asap7/tpe/base/3_place.odb --out build/early_pr
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 9 s
    PASS  constrained  19 of 19 items passed, 76 s
    PASS  exceptions   3 of 3 items passed, 76 s
    PASS  sdc          21 of 21 items passed, 77 s
    SIGNOFF PARTIAL tpe (not signed off): 5 passed; not run: ...

    python3 scripts/check_floorplan.py ...   14 passed, 0 failed
    check_supply.tcl                         PASS supply: every supply pin on its net, VDD and VSS grids connected

3 Tree
------

The tree step took 33:07 at 8 threads, of which the setup repair took
1,363 s against 3,331 s in the earlier run, and ended at -4.9 ps with 12
endpoints failing, against -11.8 ps and 16. Hold repair reported 3,271
buffers against 4,701, but that message counts only its last pass (see the
correction below). The leaf rule reworked 82 leaf nets with 17 buffers::

    final |  7 |  314 |  44 |  1 |  61 | +0.0% | -4.944 | -48.6 | -21.3 | 12 | u_parser.src_rem\[10\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 3271 hold buffers.
    worst slack max -4.92
    worst slack min 7.99

The clock tree, measured by the corrected check (section 5), reads::

    PASS core_clk insertion SS: 438 ps at most (mean 405) over 10256 flops, limit 450, 10 SRAMs 371 to 407 ps
    PASS core_clk skew SS: 49 ps (388 to 438, 98% of flops within 391 to 431), limit 60
    PASS core_clk insertion FF: 293 ps at most (mean 261) over 10256 flops, limit 300, 10 SRAMs 238 to 272 ps
    FAIL core_clk skew FF: 46 ps (247 to 293, 98% of flops within 251 to 282), limit 40

4 Stages
--------

Setup is at SS and hold at FF. The tree step's figures are those of its
repair, with placement parasitics. The table gives the stages of this run.

.. table:: Stages

   ================  ==========  ===========  ==========  ==========  ===============================
   Stage             Wall time   Peak memory  WNS (ps)    TNS (ns)    Other
   ================  ==========  ===========  ==========  ==========  ===============================
   placement         13:22       1.8 GB       -142.8      -32.1       earlier run, reused
   placement repair  about 4:00  --           -0.2        0.000       17,686 um2, 54%
   tree              33:07       2.1 GB       -4.9        -0.021      hold +8.0 ps, 7,024 buffers
   grt               11:07       3.3 GB       -60.3       -7.45       609 hold buffers, 13 slew
                                                                      buffers on 9 nets, no
                                                                      overflow, 689,242 um
   route             53:50       27.5 GB      -58.7       --          0 violations after 8 passes
   ECO               about 8:00  --           +0.1        0           1,368 cells swapped
   final             about 7:00  3.9 GB       +0.1        0           18,765 um2 with macros, 57%
   ================  ==========  ===========  ==========  ==========  ===============================

The detailed router's violations by pass were::

    36476  8452  7339  545  45  6  6  0

The ECO took the loop from -58.7 ps to +0.1 ps with 1,278 cells to SLVT in
13 passes, slowed 23 cells for hold and swapped one slew driver to SLVT. Its
first run left one scan enable net of 75 loads (driver ``place13091``,
BUFx10 in SLVT) with 10 pins at up to 327.5 ps against the 320 ps limit.
A trial on the final database put the 75 loads in RVT and cleared every
slew miss with the setup and hold slack unchanged, so the ECO got that
move (plan section 5.2) and was run again with the finishing steps::

    tpe eco before: slow setup -58.7 hold -1.0, typical setup 54.6 hold -0.2, fast setup 72.9 hold -2.1, 320 setup and 1 hold endpoints, 16 slew pins, SLVT 11.5%
    tpe eco after setup: slow setup 0.1 hold 4.5, typical setup 54.6 hold 1.1, fast setup 72.9 hold -2.3, 0 setup and 2 hold endpoints, 16 slew pins, SLVT 12.2%
    tpe eco: 1278 setup, 23 hold and 1 slew swaps, 75 slew load swaps
    tpe eco after: slow setup 0.1 hold 13.2, typical setup 54.6 hold 9.1, fast setup 72.9 hold 5.1, 0 setup and 0 hold endpoints, 0 slew pins, SLVT 12.2%

A fanout bound of 64 at global route was tried first, in a scratch folder
from the same tree. Its repair split 34 nets with 164 buffers, but built
chains of buffers on high-fanout nets of the parse loop, and global route
read -172.6 ps (TNS -25.5 ns) against -60.3 ps, so it was not routed.

.. image:: img/2026-12-25-placement-repair-final.png
   :alt: Final layout of the route with placement repair, cells coloured by unit

5 Clock tree check
------------------

The check estimated the parasitics before it propagated the clocks, and
``estimate_parasitics`` gives the clock nets of an ideal clock no wire, so
it read clock pin loads alone. It now propagates the clocks first. On the
tree of the route with full repair the two orders read::

    before  SS 251 to 311 ps, skew 61 ps     FF 151 to 188 ps, skew 37 ps
    after   SS 370 to 439 ps, skew 69 ps     FF 236 to 294 ps, skew 58 ps

The delayed-root case still fails on insertion at SS (926 ps). The clock
leaf check sets the clocks propagated while it reads the SDC, so it had the
wires already. The earlier figures of plan section 5.1 and the trial that
fed the allow and timeout gates one tree level up were measured without
the wires; the plan now says so.

6 Sign-off
----------

The sign-off command ran on the final database with the hand-off views and
the own checks beside it::

    make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 11"

The run ended SIGNOFF FAIL with 27 checks passing, in 4,819 s. Setup is
+0.09 ps at SS and hold +4.6 ps at FF. Only the rtl check failed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    6 of 6 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 171 s
    PASS  electrical   13 of 13 items passed, 171 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  corners      11 of 11 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 2136 s
    PASS  bench        16 of 16 items passed, 2396 s
    PASS  macros       11 of 11 items passed, 4184 s
    PASS  coverage     3 of 3 items passed, 4472 s
    PASS  power        4 of 4 items passed, 4538 s
    PASS  exceptions   3 of 3 items passed, 4609 s
    PASS  constrained  19 of 19 items passed, 4610 s
    PASS  clocks       16 of 16 items passed, 4610 s
    PASS  sdc          21 of 21 items passed, 4610 s
    PASS  gatesim      24 of 24 items passed, 4660 s
    PASS  drc          3 of 3 items passed, 4686 s
    PASS  routing      6 of 6 items passed, 4747 s
    PASS  mutants      2 of 2 items passed, 4761 s
    PASS  ir           2 of 2 items passed, 4796 s
    FAIL  rtl          4 of 6 items passed, 4819 s
            fail registers: 7145 of 10626 registers' next states differ from the RTL: ...
            fail macros: 348 of 878 macro inputs differ from the RTL: ...
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=8.7e-05 hold_slack_ns=0.004581 ...
    SIGNOFF FAIL tpe (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage is 99.92% of lines and 99.25% of branches, the mutants check
caught 29 of 30 and 20 of 20 in control logic (survivor 14 as before), and
the static IR drop is 2.22% on VSS and 1.72% on VDD. The rtl failure has
the signature of the two earlier full runs that failed it (348 of 878 macro
inputs, 191 netlist flops unpaired). Run alone on the same inputs it passed
all 7 items in 630 s::

    signoff run signoff/tpe.toml --only rtl --out build/signoff_rtl -j 4
    PASS  rtl          7 of 7 items passed, 630 s
            note: not a full proof: 458 of 32319 compare points rest on 20000 random cycles ...

Its row in ``signoff/pending`` is marked 'tool:'. A second ``make
signoff`` started by a wait loop that matched its own command line ran for
about a minute beside this one; it wrote the hand-off views at the same
time and stopped on the sign-off command's folder lock, and was ended. The
hand-off views were written again afterwards (``make handoff``) and came
out byte for byte the same as those that the sign-off run had read.

7 Own checks
------------

The own checks ran after the sign-off command. All pass but the FF clock
skew, which stands on a row in ``signoff/pending``::

    floorplan          PASS  18 passed, 0 failed
    supply             PASS  supply: every supply pin on its net, VDD and VSS grids connected
    scan_shift         PASS  shift: 16 chains, 10339 flops, core chains 683 to 686, APB chain 83, 1572 cycles of random data matched
    xprop              PASS  xprop: no control output unknown after reset
    clock_tree_ss      PASS  ... core_clk skew SS: 49 ps (388 to 438, 98% of flops within 391 to 431), limit 60
    clock_tree_ff      FAIL  FAIL core_clk skew FF: 46 ps (247 to 293, 98% of flops within 251 to 282), limit 40
    clock_leaves       PASS  clock leaves TT: 0 of 759 leaf nets over 50 ps, worst 29.5 ps, 10339 flops, global route parasitics
    vt_share           PASS  vt_share: SLVT 14.6% of instances (limit 28%)
    gds_layers         PASS  gds_layers: no shape on V7, M8, V8 or M9 in tpe

Correction
~~~~~~~~~~

The hold buffer counts above were first taken from the repair's message
(``RSZ-0032 Inserted 3271 hold buffers``). Hold repair made several passes,
and the message counts only the last one. The databases hold 7,024 hold
buffers after the tree (``4_cts.odb``, none in the database before the
repair) and 7,633 in the final netlist, 609 of them from global route, as
``scripts/hold_buffers.tcl`` counts them. That is 10.8% of the 70,476 logic
cells, not 6%. The earlier route's 4,701 came from the same message; its
final netlist holds 8,316 hold buffers.

8 Not run
---------

- Synthesis, floorplan and placement were reused from the earlier run's
  folder with unchanged inputs; the later stages were run here with the
  committed files, but not from a clean checkout in one command.
- The hand-off views were not read back at a top.
- A second full sign-off run on the same database, started to try the rtl
  row again, was stopped unfinished after 73 minutes, before its equiv
  check had ended.
- The FF skew was not worked on in the flow: moving the far leaves or
  delaying the early branches by one buffer needs the tree again and a new
  route.
