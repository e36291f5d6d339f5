.. ===========================================================================
.. 2026-12-25-loop-third.rst : parse loop, third step
.. ===========================================================================

Parse loop, third step
======================

1 Paths as found
----------------

The RTL at commit ``e742e25`` holds the first loop change, as in the
record "Parse loop, second step" (section 1). A placement of it with the
same flow gave that record's figures to the tenth of a picosecond: WNS
-152.7 ps and TNS -34.8 ns at SS, with 401 failing endpoints. Of these,
235 start at ``src_state`` and 154 at ``act_in``. The worst path is the one
that record gives. The first node test ``has_node1`` is formed by the NOR3
at 802 ps and reaches its 24 loads through two buffers::

    Startpoint: u_parser.src_state[4]$_DFF_P_
      125.5 ^ _43979_/Y (NAND3x1_ASAP7_75t_SL)
      248.8 ^ place12140/Y (BUFx3_ASAP7_75t_L)
      801.6 ^ _45695_/Y (NOR3x1_ASAP7_75t_SL)
      911.2 ^ place8329/Y (BUFx3_ASAP7_75t_L)
     1009.5 ^ _53951_/Y (OA222x2_ASAP7_75t_R)
     1200.2 ^ _54121_/Y (AND3x2_ASAP7_75t_SL)
    Endpoint: u_parser.src_rem[4]$_DFF_P_             -152.7   slack (VIOLATED)

The worst routed path of the last sign-off run (``src_state[4]`` to
``src_rem[15]``, -80.6 ps) has 222 ps in six buffers: ``rebuffer13240``
after ``res_header`` (34 ps), ``place9173`` and ``place9172`` after the OA21
that ends the check (70 ps), and ``place8359``, ``place8354`` and
``place8351`` after the first node test (117 ps).

The loop registers carry other names in the netlist. The table gives those
that the endpoint groups below use.

.. table:: Register names

   ==================  ==================
   RTL                 Netlist
   ==================  ==================
   ``src_act``         ``act_in``
   ``src_k``           ``link_k``
   ``src_crc``         ``resume_crc``
   ``src_split``       ``split_pair``
   ``src_check``       ``crc_hot``
   ``src_header``      ``res_header``
   ``src_shift``       ``shift_hot``
   ==================  ==================

2 Changes
---------

All steps are in ``rtl/parser.sv``, and step 4 adds a module. None is
applied to the RTL. Each is kept as a patch against commit ``e742e25``
under ``runs/patches/``, named in its paragraph.

Step 1 (``2026-12-25-loop-third-node-last.patch``) picks the next half with
the first node test last:

- ``step_act`` is formed twice, as ``step_node_act`` (the last unit's tail
  with the hunt and candidate flags) and ``step_carry_act`` (the skipped
  beat or the carried unit). Without a first node every tail pick and end
  flag is clear, and with one the beat is not skipped, so ``has_node1``
  selects between the two exactly. Two assertions state this.
- The decoded copies of the loop register (state, field, remaining count,
  split pair, bytes taken, entry CRC) are formed by one function
  ``view_of`` from both candidates, and ``has_node1`` picks the decoded
  values in an AND-OR level.
- The first placement took the step as written, which leaves synthesis
  free to move the pick. The second placement (step 1 kept) marks both
  candidate halves and both decoded views ``(* keep *)``, so that the pick
  stays the last level. The patch holds this form.

Step 2 (``2026-12-25-loop-third-check.patch``) registers the CRC check
position with the half. ``src_check`` is decoded at the loop's end from
``next_field`` and the bytes taken, and ``src_header`` from the next state
and split flag, so that ``crc_ok`` is one AND-OR level over ``crc_equal``
and ``res_header`` is a register. It is the register of step 1 in the
record "Parse loop, second step" (section 2), decoded from ``next_field``
as that record's open points suggest, and without the flags formed for
each outcome of the check. It was placed alone and together with step 1 kept
(``2026-12-25-loop-third-node-last-check.patch``).

Step 3 (``2026-12-25-loop-third-shift.patch``) adds to step 2 the shift of
the unit view as the register ``src_shift``, decoded by the function
``shift_of`` from the next state and field.

Step 4 (``2026-12-25-loop-third-node-copies.patch``) splits the loads of
the first node test. The test gates all 63 bits of the carried half. It is
formed eight times, once for each group of fields, in a module
``node_test`` of its own with its inputs rotated, because synthesis merges
equal logic within one module. The module is added to ``design.json``.

Step 5 (``2026-12-25-loop-third-header.patch``) registers only
``src_header``. The check position of a data block is then read from
``src_field`` instead of the half's own bits, so ``crc_hot`` is one AND-OR
level over registers. The record "Parse loop trial" (section 4) kept the
half's bits because of a comparison with an older netlist, and the check
of step 5 is made against its own netlist.

3 Results
---------

Each variant was synthesized, floorplanned and placed at 2 threads, two at
a time from two worktrees::

    make place NUM_CORES=2

Slack is at SS with ideal clocks and placement parasitics. The failing
endpoints and their groups were read with ``find_timing_paths`` on
``3_place.odb`` with the slow corner and placement parasitics loaded,
taking the worst path to each endpoint.

The table gives the placed figures of every variant.

.. table:: Placement of the steps

   ======================  ========  ========  =========  ========  ==============  ======================  ===============
   Variant                 WNS (ps)  TNS (ns)  Failing    Cells     Synth. area     Placed design           Core (um)
                                               endpoints            (um2)           area (um2)
   ======================  ========  ========  =========  ========  ==============  ======================  ===============
   ``e742e25``             -152.7    -34.8     401        60,313    16,470.5        17,682                  229.18 x 143.37
   1                       -187.4    -46.9     409        61,042    16,538.8        17,722                  229.66 x 143.64
   1 kept                  -246.9    -71.8     418        60,596    16,484.5        17,658                  229.28 x 143.37
   2                       -164.8    -46.8     425        59,795    16,410.5        17,619                  228.80 x 143.10
   1 kept and 2            -163.4    -46.7     408        60,577    16,496.0        17,699                  229.34 x 143.37
   3                       -182.5    -48.2     426        59,982    16,452.5        17,672                  229.07 x 143.37
   4                       -247.4    -59.8     408        60,603    16,508.6        17,727                  229.45 x 143.64
   5                       -156.1    -35.4     405        60,375    16,506.8        17,697                  229.45 x 143.64
   ======================  ========  ========  =========  ========  ==============  ======================  ===============

The endpoint groups give the worst slack in picoseconds of the loop
registers for each variant.

.. table:: Endpoint groups (ps)

   ================  =========  ======  ======  ======  ======  ======  ======  ======
   Group             e742e25    1       1 kept  2       1k, 2   3       4       5
   ================  =========  ======  ======  ======  ======  ======  ======  ======
   ``act_in``        -143.0     -160.3  -246.9  -152.2  -155.1  -174.0  -231.2  -139.0
   ``cur_act``       -150.2     -167.1  -244.5  -154.0  -156.9  -164.8  -247.4  -156.1
   ``src_rem``       -152.7     -157.0  -234.3  -155.7  -158.7  -164.0  -219.1  -145.3
   ``src_state``     -107.1     -142.4  -201.4  -144.4  -124.1  -157.6  -179.3  -118.6
   ``src_field``     -130.3     -168.0  -238.4  -146.1  -153.3  -164.7  -234.5  -150.3
   ``link_k``        -130.4     -187.4  -230.7  -163.3  -162.0  -173.0  -234.2  -143.5
   ``resume_crc``    -143.6     -185.9  -222.9  -153.2  -149.6  -167.6  -173.7  -136.0
   ``crc_hot``       --         --      --      -164.8  -151.7  -182.5  --      --
   ``s2_cont_fr``    -79.1      -110.4  -147.1  -133.8  -103.6  -170.3  -131.8  -94.0
   ``r2_slot``       -83.4      -138.3  -109.3  -99.9   -50.8   -65.4   -110.8  -95.4
   ================  =========  ======  ======  ======  ======  ======  ======  ======

No step is kept. Step 5 is 3.4 ps worse in WNS and 0.6 ns worse in TNS
than the unchanged RTL, within the spread of about 20 ps between near-equal
netlists. Every other step lost 11 to 95 ps in WNS and 12 to 37 ns in TNS.

Step 1 as written moved the failing paths to the byte count: 252 of its
409 failing endpoints start at ``s2_count``, where the unchanged RTL had 2.
Its worst path runs from ``act_in[29]`` through the CRC compare to an
AND2x4 with 10 loads at 879 ps, and then takes seven cells and three
buffers to ``link_k``. In the RTL the tail pick of the node half
(``mb_pick``, ``dn_pick``) is formed from the first node ``sel1_*``, the
same signals as the test, so the node half is ready no sooner than the
test, and picking last can only shorten the carried half.

With the nets kept, step 1 lost 94 ps, and 403 of its 418 failing
endpoints start at ``s2_count``. The worst path reaches an AND2x4 at
868 ps, passes a buffer to 25 loads and a BUFx2 of 129 ps, and then takes
six cells and two buffers to ``act_in``::

    Startpoint: u_parser.s2_count[1]$_DFF_P_
      868.4 v _47277_/Y (AND2x4_ASAP7_75t_SL)
      906.5 v place8449/Y (BUFx5_ASAP7_75t_L)
     1035.6 v place8442/Y (BUFx2_ASAP7_75t_L)
     1294.0 ^ _63594_/Y (AO221x1_ASAP7_75t_SL)
    Endpoint: u_parser.act_in[16]$_DFF_P_              -246.9   slack (VIOLATED)

Step 2 takes ``src_state`` out of the starts of the failing paths, as
intended, but the decode of ``src_check`` at the loop's end became the
worst endpoint (``crc_hot``, -164.8 ps). Its path runs from
``act_in[29]`` through the CRC compare and three buffers that end at 974 ps
to a NAND3x2 with 9 loads at 1136 ps, and ends in an AND4 behind one more
buffer. The other loop groups lost 3 to 55 ps. Together with step 1 kept,
the figures are nearly those of step 2 alone, and the worst path starts at
the tail register ``s2_dn_tail``. Step 3 lost a further 18 ps in WNS, and
the continuation groups ``s2_cont_fr`` and ``s2_cont_hu`` lost 91 and
88 ps against the unchanged RTL.

Step 4 made eight distinct copies of the test, as the netlist shows
(``node_test$tpe.u_parser.g_node_test[0].u_node_test`` to ``[7]``), but
lost 95 ps. Each copy loads all 16 bits of the first node, so every node
bit drives 8 loads more. The worst path starts at ``act_in[21]`` in the CRC
compare and passes a BUFx2 with 9 loads (81 ps), a NAND2 of 110 ps and an
OA21 of 83 ps on its way to ``cur_act``.

Step 5 changes the least. ``src_state`` starts no failing path, and the
worst path starts at ``act_in[29]`` in the CRC compare and ends at
``cur_act``. It is 3.4 ps worse in WNS and 0.6 ns worse in TNS than the
unchanged RTL, with 4 failing endpoints more. The groups ``act_in``,
``src_rem`` and ``resume_crc`` gained 4 to 8 ps, and the others lost 6 to
20 ps.

Of the failing endpoints in every placement, 136 are flops that synthesis
left with generated names (``_81176_`` and the like, scan flops whose
paths start at ``act_in``). They are counted above but form no group.

4 Checks
--------

The rtl check compared the RTL of step 2 and of step 5 each with its own
synthesized netlist, from an uncommitted copy of the sign-off configuration
whose netlist and layout are that run's ``1_2_yosys.v`` and
``1_synth.odb`` and whose GDS is the last route's (``so-rtl-E.toml`` and
``so-rtl-E`` for step 5)::

    signoff run build/so-rtl.toml --only rtl --out build/so-rtl -j 2

The bench was run on the same two versions::

    signoff run signoff/tpe.toml --only lock,design,bench --out build/so-bench -j 2

The table lists every check that was run. The RTL of the branch is that of
``e742e25``, whose checks were not repeated.

.. table:: Checks

   ===================================  ==========  ===========================
   Check                                Result      Time and figures
   ===================================  ==========  ===========================
   rtl, step 2                          PASS        685 s, 7 of 7 items
   bench, step 2                        PASS        2,268 s, 16 of 16 runs,
                                                    latency 9 cycles
   rtl, step 5                          PASS        666 s, 7 of 7 items
   bench, step 5                        PASS        2,313 s, 16 of 16 runs,
                                                    latency 9 cycles
   ===================================  ==========  ===========================

The rtl check of step 2 passed with 460 of 32,373 compare points resting
on the random runs, and that of step 5 with 458 of 32,322::

    PASS  rtl          7 of 7 items passed, 685 s
    PASS  rtl          7 of 7 items passed, 666 s

Both benches passed with 997 beats and 467 table operations per thousand
cycles::

    PASS  bench        16 of 16 items passed, 2268 s
    PASS  bench        16 of 16 items passed, 2313 s

5 Bounds from registered selects
--------------------------------

Two netlists bound what any restructuring of one select can give. Each
feeds one select of the loop from a register loaded with the same
expression, which is wrong in function but keeps the logic and takes that
select's depth out of the loop. Both were synthesized and placed at 4
threads from commit ``e742e25``::

    make place NUM_CORES=4

.. table:: Placement with one select registered

   ==============================  ==================  ==================  ==================
   Figure                          ``e742e25``         ``crc_ok``          ``has_node1``
   ==============================  ==================  ==================  ==================
   WNS (ps)                        -152.7              -131.8              -188.1
   TNS (ns)                        -34.8               -32.1               -50.6
   worst path                      ``src_state`` to    ``s2_count`` to     ``act_in`` to
                                   ``src_rem``         ``act_in``          ``link_k``
   ==============================  ==================  ==================  ==================

With the CRC check taken out, the worst path moves to the byte count and
the loop gains 21 ps. Taking the first node test out gains nothing, since
the paths through the CRC compare into ``link_k`` remain and this placement
came out worse. Speculating on one select therefore cannot reach the goal
of -55 ps. The loop holds several groups of paths within about 20 ps of
each other (CRC compare, byte count, state decode, node test), and a
change must shorten all of them together.

6 Open points
-------------

- Placed WNS stays at -152.7 ps against the goal of -55 ps. The failing
  paths of the steps start at ``src_state``, ``act_in`` (the CRC compare),
  ``s2_count`` or ``s2_dn_tail``, and a step that removed one start group
  while adding a decode at the loop's end did not gain.
- The tail pick of the node half depends on the first node, so picking the
  next half with the test last does not shorten it. A shorter loop needs
  the first node itself earlier, which no step here changed.
- Step 5 removes the ``src_state`` start group at no measurable cost, and
  can be combined with a step on the byte count.
- Steps 1, 3 and 4 and the combination of steps 1 and 2 were not run
  through the rtl check or the bench.
- No variant was placed twice, so placement noise was not measured for
  these netlists.
- Clock tree, route and sign-off were not run on any step.
