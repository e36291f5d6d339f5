.. ===========================================================================
.. 2026-12-26-clock-tree-clusters.rst : clock tree clusters and leaf rules
.. ===========================================================================

Clock tree clusters
===================

This record holds the second, third and fourth attempts on the clock skew at FF
(plan section 5.1), after the withdrawn tree rework (record "Tree
rework"). The second changes the tree builder's clustering and adds two
leaf rules to ``flow/cts_finish.tcl``; no buffer of the builder is moved.
The third adds dummy loads to the second (section 7); the fourth builds
the second on a placement repaired with a setup margin and was stopped at
global route (section 9). All were withdrawn.

1 Cause
-------

The release 1.0 tree spread 46 ps at FF with placement parasitics, against
the plan's 40 ps, and 40 ps with the final extraction. The per-flop
arrivals (``scripts/clock_leaf_arrivals.tcl``, summarized by
``scripts/leaf_summary.py``) give both ends of the estimate::

    10256 flops, 247.4 to 293.2 ps (spread 45.8), 98% within 250.7 to 283.2
    earliest: clknet_4_8__leaf_u_matcher/record_clk   247.4 ps, 4 flops
              clknet_leaf_69_u_parser.s1_clk          247.6 ps, 14 flops
    latest:   clknet_leaf_140_core_clk_regs           293.2 ps, 6 flops, 111 um from clkbuf_4_12_0
              clknet_leaf_141_core_clk_regs           291.7 ps, 16 flops, 78 um
              clknet_leaf_1_core_clk_regs             291.5 ps, 4 flops, 76 um
              clknet_split_11, _8, _6, _10, _7        288.0 to 289.2 ps, ingress tail

The early side is dense (119 leaf nets, 1,857 flops, below 255 ps), so
raising it would take a delay stage on a fifth of the tree. The late side
is two groups of leaves, 9 leaf nets and 53 flops above 287 ps:

- ``clkbuf_4_12_0_core_clk_regs`` at x = 86 um fed two leaf buffers within
  26 um, a dummy load of the builder, and four leaf buffers over the west
  edge, 72 to 111 um away. Its net carried 39 fF, and the stage into
  ``clkbuf_leaf_140`` took 54.6 ps at FF against about 20 ps for a near
  leaf. The builder had stopped the H-tree of the ungated registers at
  level 4 (clusters of 30 flops within 50 um, its own choice; 142 clusters,
  "Max number of sinks is 15").
- The leaf rule of ``flow/cts_finish.tcl`` splits wide leaf nets of the
  small branches. Five leaf nets of the ingress tail branch each had a few
  flops in one spot at (58, 100) um, so five copies of the leaf buffer stood
  within 3 um of each other there, each about 70 um from
  ``clkbuf_2_2_0_u_ingress.tail_clk``: five long wires and five buffer
  pins on that net where one would do.

2 Trials
--------

Each trial built the tree alone on the placed database of release 1.0
(``scripts/tree_trial.sh``: the builder, detailed placement, and
``flow/cts_finish.tcl`` up to its repair) and read it with
``scripts/check_clock_tree.tcl``, placement parasitics. Without changes it
gives the release tree's figures exactly, so the repair after the tree does
not move them.

.. table:: Tree trials on the release 1.0 placement, placement parasitics

   ===============================================  =========  =========  ==============
   Trial                                            Skew SS    Skew FF    Insertion SS
   ===============================================  =========  =========  ==============
   release 1.0 tree                                 49         46         438
   -balance_levels                                  49         46         438
   -clustering_exponent 2                           51         46         439
   -clustering_unbalance_ratio 0.5                  59         52         445
   -clustering_unbalance_ratio 0.8                  68         51         445
   clusters of 10 within 20 um                      89         63         445
   clusters of 10 within 30 um                      66         49         445
   clusters of 20 within 30 um                      46         42         434
   merged leaf groups                               49         46         438
   merged leaf groups, far leaves                   51         46         435
   clusters of 20 within 30 um, merged groups       45         41         433
   clusters of 20 within 30 um, merged groups,      43         39         428
   far leaves
   ===============================================  =========  =========  ==============

Figures in ps. The merged groups alone took the ingress tail from 289 to
280 ps and left the west leaves at 293 ps; the far-leaf rule alone took
those to 291 ps. Only with the smaller clusters, which put the west edge's
flops on other leaves, did the three together reach the limit.

3 Fix
-----

- ``flow/backend.mk``: ``CTS_CLUSTER_SIZE = 20`` and
  ``CTS_CLUSTER_DIAMETER = 30``.
- ``flow/cts_finish.tcl``: after the wide leaves are split, groups under
  one upper net whose flops together span 20 um or less are merged onto one
  buffer (a copy may join another leaf's first group or another copy; two
  first groups are never merged, so no leaf buffer is removed). 13 groups
  merged.
- ``flow/cts_finish.tcl``: where a tree buffer's leaf-buffer loads lie both
  within 40 um and beyond 60 um, the far ones get a copy of the buffer,
  placed beside it and fed from the same net. 8 buffers, the first for the
  four west leaves of ``clkbuf_4_12_0_core_clk_regs``.

Every flop keeps its tree level, and no buffer of the builder moves, so no
upper wire grows; the withdrawn rework had moved buffers and lengthened
their input wires.

4 Run
-----

The change was run from a clean checkout of commit 44decca into an empty
build folder with ``make signoff``, beside the rerun of release 1.0 (record
"Release 1.0: sign-off from a clean checkout", section 8). Synthesis and
placement are the release's. The tree stage's log::

    [INFO CTS-0204] A clustering solution was found from clustering size of 20 and clustering diameter of 30.
    tpe clock tree: 13 groups merged by location
    tpe clock tree: 4 far leaves of clkbuf_4_12_0_core_clk_regs on clkbuf_far_1
    tpe clock tree: 8 buffers for far leaves
    [INFO RSZ-0032] Inserted 3011 hold buffers.
    worst slack max 0.39
    worst slack min 7.22

.. table:: Release 1.0 tree against the cluster tree, same placement

   ===================================  ======================  ===============
   Figure                               Release 1.0 tree        Cluster tree
   ===================================  ======================  ===============
   setup WNS after the tree (ps)        -4.9                    +0.39
   hold WNS after the tree (ps)         +8.0                    +7.2
   hold buffers, tree (last pass)       3,271                   3,011
   skew SS / FF, estimate (ps)          49 / 46                 43 / 39
   insertion SS / FF, estimate (ps)     438 / 293               428 / 285
   setup WNS / TNS at GRT (ps / ns)     -60.3 / -7.45           -62.7 / -5.93
   GRT hold buffers                     609                     695
   router violations, first pass        36,476                  35,645
   router violations, last pass         0                       0
   detailed route wall time (12 thr.)   42:06                   45:54
   setup WNS before the ECO (ps)        -58.7                   -60.6
   hold before the ECO, FF (ps)         -2.1                    -7.8
   setup WNS after the ECO (ps)         +0.1                    **-5.1**
   hold after the ECO, FF (ps)          +5.1                    **-1.1**
   slew pins after the ECO              0                       **3**
   skew SS / FF, final extraction (ps)  54 / 40                 46 / 39
   insertion SS / FF, final extr. (ps)  406 / 269               399 / 268
   ===================================  ======================  ===============

The routed figures are ``scripts/check_clock_tree.tcl`` with
``TPE_SPEF`` set to the final extraction, now rows ``clock_routed_ss`` and
``clock_routed_ff`` of the own checks::

    release 1.0:  core_clk skew SS: 54 ps (352 to 406, 98% of flops within 357 to 398), limit 60, extraction 6_final.spef
    release 1.0:  core_clk skew FF: 40 ps (229 to 269, 98% of flops within 234 to 266), limit 40, extraction 6_final.spef
    cluster tree: core_clk skew SS: 46 ps (353 to 399, 98% of flops within 356 to 395), limit 60, extraction 6_final.spef
    cluster tree: core_clk skew FF: 39 ps (229 to 268, 98% of flops within 232 to 263), limit 40, extraction 6_final.spef

So the skew fix holds once routed, at both corners, unlike the withdrawn
rework. The routed ECO, however, did not close timing on it::

    tpe eco after: slow setup -5.1 hold 6.2, typical setup 54.6 hold 1.8, fast setup 72.9 hold -1.1, 7 setup and 1 hold endpoints, 3 slew pins, SLVT 12.0%
    u_parser.src_rem[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1398.24 1403.31   -5.08 (VIOLATED)
    u_parser.r2_other[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1371.33 1376.01   -4.67 (VIOLATED)
    u_parser.s2_chain_fr[0][19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  249.40  248.32   -1.09 (VIOLATED)
    _70419_/A2                            320.00  322.14   -2.14 (VIOLATED)

The hand-off check read the same: setup -5.076 ps at SS, hold -1.639 ps
at FF. The ECO's setup loop had stopped at its limit of 16 passes while it
still found cells to swap. A trial of the ECO's decision step alone on the
same routed database with 60 passes converged after 28 and left setup at
-2.1 ps, with every cell of the three worst paths already SLVT; the hold
endpoint, a scan link of the parser's stage 2 with 10 ps of hold
uncertainty, kept -1.4 ps, with no cell left to slow down. A swap of
flavour cannot close these; sizing or a hold buffer needs a new route of
the touched nets, which was not tried in the time left.

.. image:: img/2026-12-26-clock-tree-clusters-final.png

5 Decision
----------

The cluster tree meets the plan's skew limits on the estimate (43 and
39 ps) and with the final extraction (46 and 39 ps), but its route misses
setup by 5.1 ps, hold by 1.1 ps and the slew limit at three pins after the
ECO, where the release tree's route closes. It is therefore not in the
flow: ``flow/backend.mk`` and ``flow/cts_finish.tcl`` are those of release
1.0 again, and the change is kept as
``runs/patches/2026-12-26-clock-tree-clusters.patch``. It counts as the
second attempt on the FF skew, and the first whose skew holds once routed.
What is left is timing on its route. The worst path at SS on the final
database (OpenSTA, SS alone, final extraction) runs from
``u_parser.act_in[29]``, clocked at 376.7 ps through
``clkbuf_leaf_31_core_clk_regs``, to ``u_parser.src_rem[10]``, clocked
at 318.5 ps through ``clkbuf_leaf_2_core_clk_regs``, one of the near
leaves of ``clkbuf_4_12_0_core_clk_regs``. The far-leaf rule took the
four west leaves off that buffer's net, so its near leaves now switch
earlier, and this capture lost the time. A next attempt has to keep the
near leaves of a split buffer at their old arrival (a dummy load in place
of the far leaves' wire, say) or be timed with the loop's paths before it
is routed.

6 Sign-off
----------

The sign-off command (version 1.6d) judged the cluster tree's route as the
ECO had left it::

    FAIL  electrical   11 of 13 items passed, 2164 s
            fail slew/func/FF: 3 pins over; worst _70419_/A2 0.3221 ns (at most 0.32), _70421_/A2 0.3219 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 2165 s
            fail setup/func/SS: -0.005076 ns (at least 0), u_parser.act_in[29]$_DFF_P_/QN to u_parser.src_rem[10]$_DFF_P_/D; 7 of 31740 endpoints miss, by 0.01993 ns in all
            fail hold/func/FF: -0.001613 ns (at least 0), scan_in[2] to u_parser.s2_chain_fr[0][19]$_DFF_P_/SI; 1 of 31652 endpoints miss, by 0.001613 ns in all
            fail hold/shift/FF: -0.001613 ns (at least 0), scan_in[2] to u_parser.s2_chain_fr[0][19]$_DFF_P_/SI; 1 of 21366 endpoints miss, by 0.001613 ns in all

The run was stopped before its last checks (rtl, gatesim, drc, ir and
mutants among them) to free the machine for a CI run beside the attempt below, so it has
no verdict line; slack and electrical had failed.

7 Third attempt: dummy loads on split buffers
---------------------------------------------

The cause found in section 5 was answered in ``flow/cts_finish.tcl``: each
buffer whose far leaves move to a copy gets dummy loads, copies of the
buffer with their outputs open, until its near flops are back at their
earlier arrival with placement parasitics (two to probe, then as many as
the measured gain per dummy asks for, at most 16). The tree stage's log::

    tpe clock tree: near flops of clkbuf_4_12_0_core_clk_regs at 406.3 ps before, 393.6 ps without the far leaves, 406.3 ps with 10 dummy loads
    tpe clock tree: near flops of clkbuf_3_2_0_u_parser.s1_clk at 397.5 ps before, 391.7 ps without the far leaves, 396.9 ps with 4 dummy loads
    tpe clock tree: near flops of clkbuf_2_2_0_u_matcher/record_clk at 390.2 ps before, 386.3 ps without the far leaves, 390.4 ps with 3 dummy loads
    [INFO RSZ-0032] Inserted 3424 hold buffers.
    worst slack max -0.99
    worst slack min 7.20

(8 split buffers, 25 dummy loads; the arrivals are the slow corner's.) It
was built from the release 1.0 placement in a folder holding that run's
stages up to placement repair (``make final``, pinned thread counts), not
from an empty folder, and was not signed off.

.. table:: Third attempt against the release 1.0 tree

   ===================================  ======================  ===============
   Figure                               Release 1.0 tree        Dummy loads
   ===================================  ======================  ===============
   skew SS / FF, estimate (ps)          49 / 46                 41 / 36
   insertion SS / FF, estimate (ps)     438 / 293               428 / 285
   hold buffers at the tree             3,271                   3,424
   reg-to-reg setup WNS at GRT (ps)     -53.9                   -61.4
   GRT hold buffers                     609                     663
   router violations, first / last      36,476 / 0              35,980 / 0
   detailed route wall time (12 thr.)   42:06                   38:52
   setup WNS before the ECO (ps)        -58.7                   -82.3
   setup WNS after the ECO (ps)         +0.1                    **-22.3**
   hold after the ECO, FF (ps)          +5.1                    +5.1
   slew pins after the ECO              0                       0
   skew SS / FF, final extraction (ps)  54 / 40                 45 / 37
   insertion SS / FF, final extr. (ps)  406 / 269               401 / 268
   ===================================  ======================  ===============

The routed skew is the best of the three attempts at both corners, and hold
and slew close, but setup does not::

    tpe eco after: slow setup -22.3 hold 11.4, typical setup 54.6 hold 8.5, fast setup 72.9 hold 5.1, 3 setup and 0 hold endpoints, 0 slew pins, SLVT 12.0%
    u_matcher/u_record_gate.u_icg/SE (ICGx1_ASAP7_75t_L) 1208.85 1231.18  -22.33 (VIOLATED)
    u_parser.r2_other[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1374.46 1380.22   -5.76 (VIOLATED)
    u_parser.src_rem[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1406.12 1406.74   -0.62 (VIOLATED)

The first is ``scan_en`` into the test enable of the matcher record gate,
whose clock pin the builder now reaches with fewer delay buffers; the
second runs from ``u_parser.act_in[4]``, clocked at 389.2 ps through
``clkbuf_leaf_5_core_clk_regs``, to ``u_parser.r2_other[0]``, clocked at
313.1 ps through the parser's r2 gated branch (OpenSTA, SS alone, final
extraction). The smaller clusters changed which leaves the parse loop's
registers hang on and how the builder balances the gated branches against
the ungated tree, so the loop lost the skew it had been closed with. The
change is kept as ``runs/patches/2026-12-26-clock-tree-dummies.patch``
and is not in the flow.

.. image:: img/2026-12-26-clock-tree-dummies-final.png

8 Outcome of the three attempts
-------------------------------

All three attempts on the FF skew (the tree rework, the cluster tree and
the cluster tree with dummy loads) were built on the release placement and
routed. The last two met both skew limits on the estimate and with the
final extraction (best: 41 and 36 ps on the estimate, 45 and 37 ps routed),
and neither closed setup after the routed ECO, which only swaps flavours.
A tree that meets the limit and keeps the parse loop's closure needs the
loop's launch and capture leaves held at their release arrivals, or the
loop's timing repaired with the new tree before routing. A fourth attempt
tried the second way (section 9).

9 Fourth attempt: setup margin before the tree
----------------------------------------------

The cluster tree of section 4 was built again on a placement whose setup
repair kept a margin: ``flow/place_repair.tcl`` repaired to 15 ps instead
of 0 (``SETUP_SLACK_MARGIN``, ideal clocks, placement parasitics), so that
the paths that close last, the parse loop first, would have room for the
new tree's arrivals. Same checkout otherwise, placement redone from the
floorplan at the pinned thread counts (it gave the release's placed
database again: -142.77 ps before repair). The change is kept as
``runs/patches/2026-12-26-placement-margin.patch`` (cluster tree
included) and is not in the flow.

.. table:: Setup margin before the tree, against release 1.0

   ===================================  ======================  ===============
   Figure                               Release 1.0             Margin 15 ps
   ===================================  ======================  ===============
   placed WNS after repair (ps)         -0.17                   +11.27
   repair: resized / buffers            371 / 22                616 / 39
   design area after repair (um2)       17,686                  17,689
   skew SS / FF, estimate (ps)          49 / 46                 43 / 39
   setup WNS after the tree (ps)        -4.92                   +0.05
   hold WNS after the tree (ps)         +8.0                    +7.2
   hold buffers at the tree             3,271                   3,013
   setup WNS / TNS at GRT (ps / ns)     -60.3 / -7.45           **-93.2** / -7.57
   GRT hold buffers                     609                     694
   ===================================  ======================  ===============

The margin was used up by the tree: the repair after it ended at +0.05 ps,
not 15 ps, because the tree moves arrivals by more than the margin on the
paths that close last. At global route the attempt stood 33 ps worse than
the release. The same probe on both global-route databases (global route
run again, ``estimate_parasitics -global_routing``, all endpoints sorted
by slack; a probe outside the flow, so its figures differ from the stage
reports) gave::

    release 1.0:  u_matcher/u_record_gate.u_icg/SE   -82.24   (scan_en into the record gate)
                  u_parser.resume_crc[13]/D          -48.78
                  u_parser.act_in[31]/D              -47.03
    margin 15 ps: u_matcher/u_record_gate.u_icg/SE   -90.84
                  u_parser.resume_crc[14]/D          -50.55
                  u_parser.act_in[31]/D              -49.87
                  u_parser.u_s1_gate.u_icg/SE        -35.46

So the placement margin did not reach global route: the parse loop's
endpoints stood 2 to 3 ps worse, and ``scan_en`` into the clock gates'
test enables 9 ps worse, since the cluster tree reaches those gates
earlier. With the global-route figure 33 ps behind a release that the ECO
closes by 0.1 ps only, the attempt was stopped before detailed routing, as
the method requires of a run that is not near closure.

.. image:: img/2026-12-26-placement-margin-grt.png

The four attempts show the cause from two sides: the parse loop closes in
the routed ECO with no slack to spare whatever the tree, and a tree that
meets the FF limit reaches the clock gates earlier, which costs the
``scan_en`` path into their test enables. Neither is a matter of the tree
scripts alone.
