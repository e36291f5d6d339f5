.. ===========================================================================
.. 2026-12-27-scan-chains-by-leaf.rst : scan chains stitched by clock leaf
.. ===========================================================================

Scan chains by clock leaf
=========================

A trial of design review finding R22: the scan chains are stitched again
after the clock tree, leaf by leaf, so that hold repair in shift mode has
few links between clock leaves to mend. It was routed, repaired and
finished on the placement of release 1.2, but not signed off, and its
routed clock skew misses the plan's limits (section 5). The change is kept
as ``runs/patches/2026-12-27-scan-chains-by-leaf.patch`` and is not in the
flow.

1 Cause
-------

``flow/scan_stitch.tcl`` stitches the chains after global placement, by
location alone: 15 strips of core flops west to east, down the west half
of a strip and up the east half. The clock tree comes later and clusters
its leaves by its own rule, so most links join flops on different leaves.
On release 1.2 (``scripts/hold_buffers.tcl``, FF, final extraction) 6,489
of the 7,780 hold buffers sat on scan links: 5,347 on the 3,349 links
between flops behind different clock gates, 1,096 on the 2,809 links
between leaves behind one gate, 3 on the 4,167 links within a leaf (plan
section 5.2).

2 Change
--------

``flow/scan_restitch.tcl`` (new), sourced by ``flow/cts_finish.tcl`` once
the tree, its leaf rules and the SRAM clocks are complete and before the
parasitics are estimated for repair:

- The units of scan_stitch.tcl are kept: a synchronizer's first stage
  followed by its second stage, every other flop alone.
- The core leaves (flops on one leaf net) are sorted by their centre x and
  cut into 15 chains of about equal length at leaf boundaries.
- A chain starts at its scan input's pin and steps to the leaf whose
  nearest flop is closest, counting 60 um more for a leaf behind another
  clock gate than the last one. Within a leaf the flops follow by nearest
  neighbour.
- The last unit is the nearest one from the end that may end a chain (no
  synchronizer first stage, no flop sampling the other clock), as before.
- The APB chain is ordered the same way.
- Buffers that fed only old links (11, from placement's repair) are
  removed. Placement is not changed.

The stage hash of the tree stage takes the new file (``Makefile``).

3 Links
-------

Counted by the script on the tree database, before and after::

    before links same leaf 4167, other leaf behind the same gate 2809, other gate 3349, from port 16; flop to flop 23129 um
    chain lengths 682 680 698 668 691 693 676 675 684 700 683 679 679 683 687 83
    11 buffers without loads removed
    after links same leaf 9626, other leaf behind the same gate 582, other gate 117, from port 16; flop to flop 23769 um

The flop-to-flop wire estimate grows by 3%.

4 Layout
--------

The tree stage and the later stages ran in a build folder of their own,
with copies of the release 1.2 stages through placement repair (same
inputs), at the pinned thread counts, beside the second sign-off run of
release 1.2 (record "Release 1.2: second sign-off run, SIGNOFF PASS").

.. table:: Stages (release 1.2 in parentheses)

   ================  =======  ==========  ===============================================
   Stage             Threads  Wall time   Result
   ================  =======  ==========  ===============================================
   tree              8        27:24       setup -0.27 ps, hold -1.59 ps (-0.34, -1.61);
                                          1,960 hold buffers (7,154); 69,580 cells
                                          (74,788)
   global route      12       9:00        -55.58 ps, TNS -5.73 ns, no overflow (-49.38,
                                          -6.03); wire 692,259 um (694,997)
   detailed route    12       59:32       0 violations, 27.1 GB (1:11:43)
   ECO               8        5:35        one round: setup -55.2 to +0.5 ps at SS, hold
                                          -0.4 to +5.2 ps at FF; 1,290 setup and 5 hold
                                          swaps, SLVT 11.7%
   final             12       9:35        65,282 cells without macros (70,994),
                                          9,819 um2 of standard cells (10,233)
   ================  =======  ==========  ===============================================

The worst path at global route is the parse loop
(``u_parser.act_in[5]`` through four fanout buffers of 51 to 66 loads
into ``u_parser.cur_act[30]``), not ``scan_en`` into a clock gate as in
release 1.2. The ECO figures are the ECO script's own, timed on its
extraction; sign-off did not run on this database.

.. image:: img/2026-12-27-scan-chains-by-leaf-final.png

Hold buffers on the final database (``scripts/hold_buffers.tcl``, FF,
final extraction)::

    class              mode       tree      grt    total
    scan shift (SI)    shift       344       37      381
    SRAM outputs       func          0        0        0
    functional         func       1616       59     1675
    total                         1960       96     2056

    links by relation: same leaf 9626 (8 buffers), other leaf 582 (170),
    other branch 117 (150), from port 16 (53)

Against release 1.2 (6,489 scan, 1,291 functional, 7,780 in all), the
scan class falls by 6,108 and the functional class rises by 384; the rise
was not traced path by path.

5 Own checks
------------

``scripts/own_checks.sh`` on the trial's final and tree databases::

    floorplan          PASS  18 passed, 0 failed
    supply             PASS  supply: every supply pin on its net, VDD and VSS grids connected
    scan_shift         PASS  shift: 16 chains, 10341 flops, core chains 668 to 700, APB chain 83, 1600 cycles of random data matched
    xprop              PASS  xprop: no control output unknown after reset
    clock_tree_ss      PASS  core_clk skew SS: 56 ps ... limit 60, placement parasitics
    clock_tree_ff      PASS  core_clk skew FF: 38 ps ... limit 40, placement parasitics
    clock_routed_ss    FAIL  FAIL core_clk skew SS: 65 ps (348 to 413, 98% of flops within 355 to 404), limit 60, extraction 6_final.spef
    clock_routed_ff    FAIL  FAIL core_clk skew FF: 41 ps (230 to 271, 98% of flops within 234 to 266), limit 40, extraction 6_final.spef
    clock_leaves       PASS  clock leaves TT: 0 of 711 leaf nets over 50 ps, worst 31.2 ps, 10341 flops, global route parasitics
    vt_share           PASS  vt_share: SLVT 14.7% of instances (limit 28%)
    gds_layers         PASS  gds_layers: no shape on V7, M8, V8 or M9 in tpe

The tree is the one of release 1.2, cell for cell and place for place, and
reads the same on the estimate (56 and 38 ps). Routed, release 1.2 read 55
and 38 ps. The late end is unchanged (the parser's r3 leaves, 412.6 ps at
SS against 410.5). The early end moved: ungated leaves under
``clkbuf_4_12_0`` to ``clkbuf_4_15_0_core_clk_regs``, at x 130 to 155 um,
now arrive at 347.5 to 356 ps at SS, about 10 ps before the same leaves in
release 1.2, where the early end was the parser's r2 leaves at 355.4 ps
(``scripts/clock_leaf_arrivals.tcl`` and ``scripts/leaf_summary.py`` on
both final databases). So the router laid those clock nets differently
once the scan nets changed; the wires of the upper clock nets were not
compared net by net.

6 Result
--------

Stitching by leaf removes 94% of the scan hold buffers and 5,712 cells of
the block (8% of its cells, 4% of its standard-cell area), shortens the
tree and global-route stages, and still closes setup and hold after the
ECO on this route. It is not taken into the flow: the route misses the
plan's routed skew limits by 5 ps at SS and 1 ps at FF, so release 1.2's
tree margins, which hold on its own route, do not carry over to a route
with other scan nets. A release with this change needs the routed clock
nets held to the estimate (a routing rule or layer for the upper clock
nets, or a skew repair after routing), then a full sign-off.
