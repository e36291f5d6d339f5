.. ===========================================================================
.. 2026-12-24-loop-second.rst : parse loop, second step
.. ===========================================================================

Parse loop, second step
=======================

1 Paths as found
----------------

The RTL at commit ``04ccfbd`` holds the first loop change (the one-hot CRC
check position and the DNP3 decode selected by the check last). Its
placement at SS misses the clock by 152.7 ps with a TNS of -34.8 ns. The
endpoint groups were read from that placement with ``find_timing_paths``,
and each failing endpoint was counted by the register its worst path starts
from. Of 401 failing endpoints, 235 start at ``src_state`` and 154 at
``act_in``. The paths from ``s2_count`` reach -116.9 ps and are not the
worst.

The worst path starts at ``src_state[4]`` (``ST_LINK``). The cells were
matched to the RTL by the registers in their input cones. The first three
form ``res_header`` and its buffers, the next three the check position
``crc_hot`` and ``crc_ok``, and the four OR cells after 633 ps the test of
the first node ``has_node1``, which is buffered to 24 loads and selects the
next half::

    Startpoint: u_parser.src_state[4]$_DFF_P_
      125.5 ^ _43979_/Y (NAND3x1_ASAP7_75t_SL)
      417.3 ^ _44793_/Y (NAND3x1_ASAP7_75t_SL)
      801.6 ^ _45695_/Y (NOR3x1_ASAP7_75t_SL)
      911.2 ^ place8329/Y (BUFx3_ASAP7_75t_L)
     1200.2 ^ _54121_/Y (AND3x2_ASAP7_75t_SL)
    Endpoint: u_parser.src_rem[4]$_DFF_P_             -152.7   slack (VIOLATED)

The paths from ``s2_count`` take the compare ``i < s2_count`` behind
``present`` (360 ps up to ``rem_node``) and then the Modbus decode, or the
adders of the block ends in the DNP3 decode.

2 Changes
---------

Both steps are in ``rtl/parser.sv``. Neither is applied to the RTL. They
are kept together as ``runs/patches/2026-12-24-loop-second.patch`` against
commit ``04ccfbd``.

Step 1 takes the check out of the front of the loop:

- The check position is registered with the half as ``src_check``. It is
  decoded from ``next_act`` as ``9 - k`` for a link header and ``blk - 1``
  for a data block, so ``crc_ok`` is one AND-OR level over ``crc_equal``.
- ``g_crc_case`` also forms the node flags (``dr_case_any``,
  ``dr_case_third``) and the carried half after its end kind
  (``dr_case_carry_act``, ``dr_case_carry_crc``) for each outcome of the
  check. ``has_node1``, ``step_cont`` and ``carry_act`` then take the
  check's select after their 16-bit ORs and end-kind decodes.

Step 2 prepares the byte count in stage 2:

- ``present`` is the register ``s2_present``, loaded with the thermometer of
  ``s1_count``. ``skip_beat`` reads its bit 0.
- The end of a header's first block (``11 - k + b1``) and the start of the
  block after a data block (``blk`` plus its length with CRC) are one-hot
  positions (``header_end``, ``second_start``), formed from ``link_k``,
  ``src_field`` and the decoded ``b1`` and ``dl``. The compares with
  ``s2_count``, the next node and the pick of ``check`` and ``start_crc``
  for ``pair_ok`` are AND-OR levels over them.
- The hunt end ``hunt_from >= s2_count`` is read from ``hunt_link`` and
  ``present``.

3 Results
---------

Each variant was synthesized, floorplanned and placed::

    make place NUM_CORES=4

Step 2 alone was placed at 2 threads. The figures of ``04ccfbd`` are those
of a placement of the same RTL with the same flow, which repeats the loop
trial's fix exactly. Slack is at SS with ideal clocks and placement
parasitics.

The table gives the placed figures of every variant.

.. table:: Placement of the steps

   ==============================  ===============  ===============  ===============  ===============
   Figure                          04ccfbd          Step 1           Step 2           Steps 1 and 2
   ==============================  ===============  ===============  ===============  ===============
   WNS (ps)                        -152.7           -219.7           -248.3           -174.7
   TNS (ns)                        -34.8            -61.8            -59.0            -32.6
   ``cur_act`` (ps)                -150.2           -206.7           -212.0           -163.6
   ``act_in`` (ps)                 -143.0           -215.0           -211.7           -174.7
   ``resume_crc`` (ps)             -143.6           -208.6           -248.3           -174.0
   ``link_k`` (ps)                 -130.4           -219.7           -235.4           -154.9
   ``src_rem`` (ps)                -152.7           -208.5           -201.2           -133.0
   ``s2_cont_fr`` (ps)             -79.1            -187.8           -163.5           -94.7
   ``r2_slot`` (ps)                -83.4            -169.3           -128.1           -78.2
   synthesized cells               60,313           60,802           59,786           60,762
   synthesized area (um2)          16,470.5         16,520.2         16,437.1         16,556.1
   placed design area (um2)        17,682           17,781           17,634           17,758
   core (um)                       229.18 x 143.37  229.50 x 143.64  228.96 x 143.10  229.77 x 143.64
   ==============================  ===============  ===============  ===============  ===============

No step is kept. Step 1 alone lost 67 ps, and every endpoint group lost
50 to 110 ps, including the paths from ``s2_count`` that the step did not
change. Its worst path starts at ``src_field`` in the Modbus decode, passes
the select of the next half at 1117 ps, and then takes four levels to
``link_k``, where ``04ccfbd`` took one. The decode of ``src_check`` loads
the same late bits of ``next_act``. Step 2 alone lost 96 ps on the path
through ``crc_equal`` and ``crc_ok`` that step 1 shortens. Both steps
together are 22 ps worse in WNS and 2.2 ns better in TNS, which is within
the spread of two placements of near-equal netlists (23 ps and 6.7 ns
between the loop trial and its fix).

Each step alone placed worse than the two together. That suggests
placement varies by more than 20 ps here, so one placement per variant
cannot rank them.

4 Checks
--------

The rtl check compared the RTL of both steps with its own synthesized
netlist, from an uncommitted copy of the sign-off configuration whose
netlist and layout are that run's ``1_2_yosys.v`` and ``1_synth.odb``
and whose GDS is the last route's::

    signoff run build/so-rtl.toml --only rtl --out build/so-rtl -j 2

The bench was started on the same RTL::

    signoff run signoff/tpe.toml --only lock,design,bench --out build/so-bench -j 2

The table lists the results.

.. table:: Checks

   ===================================  ==========  ===========================
   Check                                Result      Time and figures
   ===================================  ==========  ===========================
   rtl, steps 1 and 2                   PASS        792 s, 7 of 7 items
   bench, steps 1 and 2                 PASS        2,315 s, 16 of 16 runs,
                                                    latency 9 cycles
   ===================================  ==========  ===========================

The rtl check passed, with 460 of 32,436 compare points resting on the
random runs::

    PASS  rtl          7 of 7 items passed, 792 s

The bench passed, with 997 beats and 467 table operations per thousand
cycles and a latency of 9 cycles::

    PASS  bench        16 of 16 items passed, 2315 s

5 Open points
-------------

- Placed WNS stays at -152.7 ps against the goal of -55 ps.
- Step 1 with ``src_check`` decoded from ``next_field`` instead of
  ``next_act``, which would not load the late bits, was not placed.
- No variant was placed more than once, so placement noise was not
  measured for these netlists.
- The bench and the rtl check were not run on step 1 alone or step 2
  alone.
- Clock tree, route and sign-off were not run on any step.
