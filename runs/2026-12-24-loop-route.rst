.. ===========================================================================
.. 2026-12-24-loop-route.rst : route and sign-off of the parse loop change
.. ===========================================================================

Route of the parse loop change
==============================

1 Run
-----

The parse loop change of the record "Parse loop trial" (one-hot CRC check
position, DNP3 decode selected by the check last) was applied to
``rtl/parser.sv`` and routed twice at 8 threads, with setup repair after the
tree bounded as before::

    make route NUM_CORES=8 SETUP_REPAIR_ITERATIONS=20

The first route (commit ``1dca1eb``) kept the clock tree of the previous
runs. The second (commit ``681ed35``) added the leaf rework of the record
"Clock tree leaves" in its first form, which moves and splits leaf nets of
small branches that span more than 40 um. It started from the first route's
placement, which the stage hashes let it reuse, since synthesis, floorplan
and placement inputs are the same. The bump feed points were generated from
this floorplan (``make bumps``). The second route went on through the ECO
and the finishing steps::

    make final NUM_CORES=8 SETUP_REPAIR_ITERATIONS=20

2 Stages
--------

Setup is at SS and hold at FF. The tree step's figures are those of its
repair, with placement parasitics. The table gives the second route, and
the first route where it differs.

.. table:: Stages

   ==========  ==========  ===========  ================  ================  ===============================
   Stage       Wall time   Peak memory  WNS (ps)          TNS (ns)          Other
   ==========  ==========  ===========  ================  ================  ===============================
   placement   10:57       1.8 GB       -152.7            -34.8             17,682 um2, 54%
   tree        16:22       2.1 GB       -107.3            -7.40             hold +3.2 ps, 7,818 buffers
   grt         17:25       3.3 GB       -130.8 (-129.0)   -24.0 (-25.0)     1,040 hold buffers (824),
                                                                            no overflow, 691,683 um
   route       1:09:02     26.4 GB      --                --                0 violations after 8 passes
   ECO         16:36       --           -80.6             --                1,510 cells swapped
   final       6:24        3.9 GB       -80.6             -3.18             18,845 um2 with macros, 57%
   ==========  ==========  ===========  ================  ================  ===============================

The detailed router's violations by pass were::

    36765  8878  8133  530  72  2  2  0

The ECO of the second route moved 1,469 cells to SLVT in eight setup passes,
64 cells one flavour slower for hold and one slew driver to SLVT::

    tpe eco before: slow setup -130.0 hold 13.9, typical setup 55.0 hold 7.7, fast setup 73.1 hold 2.0, 509 setup and 0 hold endpoints, 27 slew pins, SLVT 12.1%
    tpe eco after: slow setup -80.6 hold 18.3, typical setup 55.0 hold 8.8, fast setup 73.1 hold 3.7, 135 setup and 0 hold endpoints, 18 slew pins, SLVT 12.9%

The eighth setup pass still swapped 13 cells. The 18 slew pins are loads
of one net in the table, ``u_cuckoo_table/net8376``, which a BUFx10 that
placement inserted drives to 74 loads over 20.7 x 17.8 um. It reaches
331.3 ps at SS against the cells' 320 ps after routing, and the swap of the
driver to SLVT leaves it over. The route of the revised RTL had no slew
miss after its ECO.


3 Timing against the previous route
-----------------------------------

The change gained 58.6 ps of placed WNS and 23.7 ps after the tree, but the
gain shrinks through routing. The table compares the route of the revised
RTL (record "Route of the revised RTL") with the two routes of the change.

.. table:: Setup at SS through the flow (ps)

   ==================  ==============  ===========  ============
   Stage               Revised RTL     First route  Second route
   ==================  ==============  ===========  ============
   placement           -211.3          -152.7       -152.7
   tree                -131.0          -107.3       -107.3
   global route        -142.8          -129.0       -130.8
   detailed route      -134.6          -130.0       -130.0  
   after the ECO       -59.7           -79.2        -80.6   
   ==================  ==============  ===========  ============

The ECO's swaps depend on how many cells of the failing paths are left
outside SLVT. On the first route, eight setup passes swapped 1,492 cells
(1,979 on the revised RTL's route) and ended at -79.2 ps. The worst paths
after the ECO end at ``u_parser.src_rem``, the remaining count of the loop
half, from the same loop as before.

The ECO of the first route also left three hold endpoints at FF, by up to
-3.6 ps in its own timing of all three corners together. Timed at FF alone,
with the same extraction, the worst is -2.1 ps on
``u_ctx_mem.g_entry[1].word_q[34]/SI``. Both worst paths start at a port
(``scan_in[5]``, ``ev_tready``) through hold buffers that are already RVT,
into flops whose clock arrives 50 ps after the mean arrival that the port
delays are set against, so no flavour swap can mend them.

4 Sign-off
----------

The sign-off command was run on the second route's final database, with the
hand-off views left out to save time, and the own checks beside it::

    signoff run signoff/tpe.toml --out build/signoff --record -j 14
    bash scripts/own_checks.sh build/tpe/results/asap7/tpe/base build/own_checks_r2

The run ended SIGNOFF FAIL with 25 checks passing, in 5,177 s at 14
threads. Electrical failed, and slack and clocks stayed open on their pending
rows. Hold passes at every corner in both modes (+3.7 ps at FF), and power
(78.7 mW), ir, mutants (survivor 14 as before) and rtl pass. The figures
went to ``runs/signoff.csv``. The checks as the run printed them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 116 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 170 s
    FAIL  electrical   11 of 14 items passed, 170 s
    OPEN  slack        35 of 36 items passed, 175 s
    PASS  corners      11 of 11 items passed, 177 s
    PASS  lvs          7 of 7 items passed, 232 s
    PASS  exceptions   3 of 3 items passed, 616 s
    PASS  constrained  19 of 19 items passed, 616 s
    OPEN  clocks       14 of 16 items passed, 616 s
    PASS  sdc          21 of 21 items passed, 617 s
    PASS  macros       11 of 11 items passed, 2405 s
    PASS  bench        16 of 16 items passed, 2914 s
    PASS  routing      6 of 6 items passed, 3200 s
    PASS  coverage     3 of 3 items passed, 3314 s
    PASS  gatesim      24 of 24 items passed, 3329 s
    PASS  drc          3 of 3 items passed, 3370 s
    PASS  rtl          7 of 7 items passed, 4019 s
    PASS  mutants      2 of 2 items passed, 4871 s
    PASS  power        4 of 4 items passed, 4970 s
    PASS  ir           2 of 2 items passed, 5177 s
    SIGNOFF FAIL tpe (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup misses on its pending row by 80.6 ps, as the ECO's own timing read
it. Hold passes in both modes at every corner. Clock pin slew at TT fails on
its row with 76.8 ps on 15 pins of the context entries' leaf nets, whose
groups of flops hang 30 um from their buffers (section 6 of the record
"Clock tree leaves"). The electrical check failed on the table net of
section 2 at FF, where its pending row, written from the ECO's report,
named SS::

    fail slew/func/FF: 18 pins over; worst u_cuckoo_table/_12779_/B 0.3313 ns (at most 0.32), u_cuckoo_table/_12771_/A2 0.3312 ns (at most 0.32)
    fail pending/slew/*/SS: nothing fails under the pending row tpe:electrical:slew/*/SS: remove the row

The row now names FF.

The rtl check, whose row in ``signoff/pending`` stood as a fault of the
command ('tool:') after the previous full run, was run again here, as
asked of every such row. It passed all 7 items in the full run, in 4,019 s
at 14 threads, and the command noted that nothing failed under the row::

    PASS  rtl          7 of 7 items passed, 4019 s
        note: not a full proof: 459 of 32319 compare points rest on 20000 random cycles (...)
        note: nothing fails under the pending row tpe:rtl:* in signoff 1.6d: remove the row if its fault is mended

The row was removed.

The own checks passed (floorplan, supply, scan shift through all 16 chains,
four-state reset, clock tree at FF with 38 ps of skew, SLVT share 15.5%,
GDS layers) but for two: the clock tree at SS with 62 ps of skew (249 to
311 ps) against the plan's 60 ps, and the new clock leaf check at global
route, which read the three context entry leaves at 94.1, 79.4 and 66.0 ps.

.. image:: img/2026-12-24-loop-final.png
   :alt: Final layout of the parse loop change, cells coloured by unit

5 Trial: ABC area script
------------------------

The sign-off help reports that ABC's area script, which maps with the
classic delay mapper and then buffers and sizes, gave shorter logic than
the speed script on one ASAP7 design. The same RTL was synthesized with
``export ABC_AREA = 1`` added to ``flow/config.mk`` in a copy of the
repository, which was not committed here, and placed at 4 threads::

    make place NUM_CORES=4

.. table:: ABC scripts at placement

   ==========================  ============  ===========
   Figure                      Speed script  Area script
   ==========================  ============  ===========
   synthesized cells           60,313        66,704
   synthesized area (um2)      16,470.5      16,652.1
   placed WNS (ps)             -152.7        -295.5
   placed TNS (ns)             -34.8         -89.7
   ==========================  ============  ===========

The area script loses 143 ps at placement, so the speed script stays.

6 Open points
-------------

- Setup at SS misses by 80.6 ps in the parse loop. The loop change gained
  58.6 ps at placement, 23.7 ps after the tree and 12 ps at global route,
  and lost 21 ps against the previous route after the ECO, whose gain
  depends on the cells it can still swap. Two further RTL steps placed
  worse (record "Parse loop, second step"), and the spread between
  placements of near-equal netlists is large enough that one placement
  a variant cannot rank them.
- Synthesis does run ABC: ``-noabc`` keeps it out of Yosys's ``synth`` only,
  and ORFS then maps with ABC's speed script at a 1,111 ps target. The
  record "Route of the revised RTL" said otherwise.
- The second leaf rule and the CI case of the clock leaf check were made
  after this route and are in the flow now; they were taken through the
  tree and global route only.
- One table net breaks the slew limit at FF after routing. Its split and
  reroute, or a tighter repair margin for nets of that fanout, were not
  tried.
- The hand-off views of this route were not written.
