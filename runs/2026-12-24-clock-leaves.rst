.. ===========================================================================
.. 2026-12-24-clock-leaves.rst : leaf slew and skew of the clock tree
.. ===========================================================================

Clock tree leaves
=================

1 Branches as found
-------------------

The sign-off of the route of the revised RTL failed clock pin slew at TT,
with 85.6 ps against the limit of 60 ps on 15 of 10,339 flop clock pins. The
pins belong to three gated branches: the parser's r3 gate
(``err_event``), the ingress head and tail gates (``beat_flow``,
``beat_first``, ``tail``) and entry 3 of the context memory (``word_q``).

The tree builder clusters sinks under leaf buffers only on clock nets of
more than 200 flops. Every gated branch but the parser's stage 1, stage 2
and r2 gates is smaller, so its H-tree stops at 15 sinks a leaf and bounds
neither the spread of the flops nor the distance to their buffer. The leaf
buffer sits on a branch point of the H-tree, often 25 to 35 um from its
flops, which in the context memory lie in the channels between the SRAMs.

``scripts/check_clock_leaves.tcl`` times every flop clock pin at TT and
lists the leaf nets by their worst slew. On the last route's databases it
failed at its limit of 50 ps, which keeps 10 ps for the routed parasitics,
on 7 leaf nets with placement parasitics (``4_cts.odb``) and on 9 with
global-route parasitics (``5_1_grt.odb``). The table gives the worst of
them.

.. table:: Widest leaf nets of the last route, TT

   ====================================  =====  ===========  =========  =========
   Leaf net                              Flops  Span (um)    CTS (ps)   GRT (ps)
   ====================================  =====  ===========  =========  =========
   ``clknet_2_2_0_u_parser.r3_clk``         14  69.6 x 51.3       87.6       87.4
   ``clknet_4_10_0_u_ingress.head_clk``     7   5.6 x 97.0        66.8       63.2
   ``clknet_4_7_0_u_ingress.tail_clk``       9  8.4 x 97.7        64.5       74.0
   ``clknet_4_15_0_u_ingress.head_clk``    10   13.5 x 55.1       60.2       72.1
   ``clknet_4_3_0_u_ingress.tail_clk``       7  10.9 x 61.0       55.2       51.0
   context entry 3, ``clknet_4_2_``         10  31.8 x 32.7       50.9       63.0
   context entry 3, ``clknet_4_0_``         11  31.8 x 15.4       41.8       58.3
   context entry 2, ``clknet_4_1_``         10  29.2 x 16.7       33.3       56.6
   parser hold gate, ``clknet_4_2_``        10  31.8 x 16.7       36.7       50.2
   ``clknet_leaf_137_core_clk_regs``         7  98.1 x 7.1        52.8       36.5
   ====================================  =====  ===========  =========  =========

The span includes the leaf buffer. Global routing adds up to 20 ps on the
context memory's leaves, whose wires detour around the SRAMs, so the limit
of the change is set on the span and not on the slew the tree step sees.

2 Change
--------

``flow/cts_finish.tcl`` reworks the wide leaf nets right after the tree,
ahead of the SRAM clocks and the repairs. In every branch of 200 flops or
fewer, a leaf net that spans more than 40 um is cut into groups of flops by
halving along the longer side until each group spans 40 um or less. The
leaf buffer moves to the centre of the first group, together with the
tree's dummy loads, and each other group gets a copy of the leaf buffer
(BUFx24) at its centre, fed from the same upper net. No flop moves down a
level. The detailed placement at the end of the step legalizes the moved
and new buffers.

The first trial applied the rule to every leaf net. It also split 7
clustered leaves of the stage 1, stage 2 and ungated branches, whose slew
was 21 to 38 ps. Their copies loaded the upper nets of the parse loop's
registers: before repair, the worst path (``src_field[5]`` to
``resume_crc[10]``) lost 10.9 ps, from -229.4 to -240.2 ps, because its
launch leaf sits under one of those nets. Restricted to the small branches,
the change leaves that path at -229.4 ps. It moves or splits 42 leaf nets
and adds 10 buffers.

The leaf check is added to ``scripts/own_checks.sh``, on the global-route
database with its own routing.

3 Results
---------

Both runs started from the placement of the last route and ran the tree
step and global routing with ``SETUP_REPAIR_ITERATIONS=20`` at 3 threads.
Slew is the worst flop clock pin at TT. Skew and insertion delay come from
``scripts/check_clock_tree.tcl`` on ``4_cts.odb``. The table compares the
last route, the trial on every leaf net and the change.

.. table:: Before and after

   ================================  ================  ================  ================
   Figure                            Last route        Trial, all nets   Change
   ================================  ================  ================  ================
   leaf nets reworked, buffers       --                49, 25            42, 10
   slew TT, CTS (ps)                 87.6              37.9              52.8
   slew TT, GRT (ps)                 87.4              42.6              43.5
   skew SS (ps)                      66 (271 to 336)   66 (271 to 336)   66 (271 to 336)
   insertion SS (ps)                 336               336               336
   skew FF (ps)                      40 (163 to 203)   40 (163 to 203)   40 (163 to 203)
   insertion FF (ps)                 203               203               203
   hold buffers, CTS                 8,398             8,811             8,441
   setup WNS / TNS, CTS              -131.0 / -16.4    -134.6 / -15.3    -131.0 / -16.4
   hold WNS, CTS (ps)                +9.3              +9.3              +9.3
   hold buffers, GRT                 704               645               608
   setup WNS / TNS, GRT              -142.8 / -31.2    -147.8 / -29.5    -145.3 / -30.9
   hold WNS, GRT (ps)                +9.8              +8.2              +9.8
   overflow, GRT                     0                 0                 0
   ================================  ================  ================  ================

Setup is in ps and TNS in ns, at SS. The worst leaf of the change at the
tree step is ``clknet_leaf_137_core_clk_regs`` of the ungated branch, which
the change leaves as built. Its seven flops (the request synchronizer of
the APB handshake among them) lie in a row of 98 um with the buffer near the
middle, and it read 36.5 ps with the last route's global-route parasitics.
The next leaf reads 37.9 ps. At global route every leaf passes the
check, the worst being the unsplit r3 leaf ``clknet_2_3_0`` (19 flops) at
43.5 ps.

The tree step of the change repaired to the same worst setup slack as the
last route, with 43 more hold buffers. At global route, setup is 2.5 ps
worse and TNS 0.3 ns better, with 96 fewer hold buffers and the same wire
length (689,207 against 689,758 um). The trial on every leaf net was 3.6 ps
worse at the tree step and 5.0 ps worse at global route, as section 2
explains.

4 Skew at SS
------------

The spread of 66 ps runs from the parser's stage 2 branch (271 ps) to the
function-code allow gates (336 ps). The tree builder balances the gated
branches with whole delay buffers of about 25 ps, and six of the eight allow
gates and both timeout gates came out one step late, 12 to 14 ps after the
latest ungated flop (322 ps). The other two allow gates hang one step
higher and arrive at 311 ps.

On the last route's tree, feeding those eight gates from the net one level
up (``delaynet_1_core_clk`` instead of ``clknet_leaf_3_core_clk`` and
``clknet_leaf_4_core_clk``) gave 51 ps at SS (271 to 322 ps) and 34 ps at
FF, with the insertion delay 14 ps shorter and the early parser branches
unchanged. Before repair, the worst setup path into the allow registers
went from +94.1 to +74.9 ps and the worst path out of them gained 23 ps. The
scan hold misses into the allow registers grew from -16 to -30 ps, which
hold repair covers. The skew limit can therefore be met without cost to the
parse loop.

The move is not in the flow. Written as a rule on the arrivals that the
tree step's session reports, it found no late gate: in that session the
flop clock pins read about 100 to 170 ps later than in a session of their
own with the same database and parasitics (ungated flops 492 against
322 ps), so the rule compared the wrong figures. It needs the clock arrival
alone before it can go in.

5 Not run
---------

Detailed routing, extraction and sign-off were not run, so the clock pin
slew with routed parasitics is open. The change was judged at the tree step
and at global route only. The gate move of section 4 was measured on the
last route's tree before repair and never ran through the flow. The run of
the change still held the gate section of section 4, which moved no gate.
It was then taken out of ``flow/cts_finish.tcl`` without a rerun, so the
committed script differs from the one run by that section and the title
line, and the next build reruns the tree step.

6 Buffers far from compact groups
---------------------------------

The change was then taken through the tree and global route of the parse
loop change (record "Route of the parse loop change"), on its own placement.
There the check failed at global route on three leaf nets of the context
memory, although none spanned more than 40 um. Their flops lay within
6 um of each other, and the leaf buffer 30 um away on the branch point::

    FAIL leaf 94.1 ps    8 flops   31.6 x   5.9 um  clknet_4_4__leaf_u_ctx_mem.g_entry\[1\].entry_clk  by BUFx24_ASAP7_75t_L ...
    FAIL leaf 79.4 ps    7 flops   28.7 x   7.3 um  clknet_4_0__leaf_u_ctx_mem.g_entry\[0\].entry_clk  by BUFx24_ASAP7_75t_L ...
    FAIL leaf 66.0 ps    9 flops   31.3 x   4.9 um  clknet_4_4__leaf_u_ctx_mem.g_entry\[3\].entry_clk  by BUFx24_ASAP7_75t_L ...
    FAIL clock leaves TT: 3 of 752 leaf nets over 50 ps, worst 94.1 ps, 10339 flops, global route parasitics

The same nets read 35 ps or less with placement parasitics. Every leaf net
of a small branch that spans more than 20 um with its buffer now has the
buffer moved to the centre of its flops, and only groups over 40 um are
still split. The tree and global route were run again from the same
placement at 4 threads::

    make grt NUM_CORES=4 SETUP_REPAIR_ITERATIONS=20

The table compares the run with the first rule (the route's own tree step)
and the run with the second.

.. table:: Second rule on the placement of the parse loop change

   ====================================  ================  ================
   Figure                                Span over 40 um   Span over 20 um
   ====================================  ================  ================
   leaf nets reworked, buffers added     36, 8             79, 8
   worst clock pin slew at TT, CTS (ps)  35.3              26.0
   worst clock pin slew at TT, GRT (ps)  94.1              32.4
   skew / insertion at SS (ps)           62 / 311          62 / 311
   setup WNS / TNS, CTS                  -107.3 / -7.40    -107.3 / -7.34
   hold WNS, CTS (ps)                    +3.2              +3.2
   setup WNS / TNS, GRT                  -130.8 / -24.0    -135.4 / -25.3
   hold buffers, CTS / GRT               7,818 / 1,040     7,858 / 936
   ====================================  ================  ================

The route of the parse loop change was made with the first rule, because
its detailed routing had started before the second was written. The second
rule has not been routed or signed off.
