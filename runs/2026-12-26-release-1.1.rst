.. ===========================================================================
.. 2026-12-26-release-1.1.rst : three RTL defects mended, new layout
.. ===========================================================================

Release 1.1: table slots, age sweep beside a clear, ev_tvalid in reset
======================================================================

1 Defects
---------

Release 1.0 had three RTL defects. Each was mended where it arose, and a
step of the bench that fails on the release 1.0 RTL was added for each
(commit a966e0d).

.. table:: Defects and their mends

   ==================================  ==============================================  ================================================
   Defect                              Cause                                           Mend
   ==================================  ==============================================  ================================================
   a record alone took 10 or 11        armed and pressure relocations, and a due       a ready message takes every slot but the one
   cycles while four or more stash     sweep, went ahead of every message in the       after another message's; a sweep is due after
   entries were held                   slot arbitration, so the record lost a slot     14 slots (6 during a clear) instead of 15 (7)
   flow clears back to back under      every sweep grant went to the clear while it    clear and age operations take the sweep slots
   full load starved the age sweep     ran, and the age word moved only outside        in turn; a clear takes the turn of an age
                                       a clear                                         operation still waiting for its result
   ``ev_tvalid`` high after the first  ``ev_tvalid`` was cleared by the registered     ``ev_tvalid`` is also cleared from the port's
   core reset edge, so a second        copy of ``core_rst_n`` only                     ``core_rst_n``
   event transferred
   ==================================  ==============================================  ================================================

A sweep operation can now yield one slot to a message, so its threshold
is one slot lower and the age sweep still gets a slot in 16 under full
load (8,192 cycles a sweep, plan section 2.7). ``in_tready`` and
``apb_pready`` were already gated by their raw reset ports, so no other
output needed the third mend.

2 Bench
-------

The new steps sit in existing runs, since the bench may have twelve runs at
most. Their lines on the release 1.0 RTL (extracted from commit f7beffc)
and on commit a966e0d, with seed 1::

    latency, 16 lone responses beside four stash entries
      f7beffc  BENCH ERROR: event presented 11 cycles after its header, above 9: UNMATCHED ... flow=20 ...
               latency: 16 lone responses beside four stash entries, worst 11 cycles   (8 of 16 above 9)
      a966e0d  latency: 16 lone responses beside four stash entries, worst 9 cycles
    hazards, 16 expired keys during a flow clear under full load
      f7beffc  BENCH ERROR: no TIMEOUT within 896 cycles of expiry while a flow clear sweeps under full load
               (clear 4,104 cycles, keys timed out 4,046 to 4,748 cycles after expiry)
      a966e0d  16 of 16 keys timed out beside a flow clear under load, 452 to 7101 cycles after expiry, first within 896
    reset_core, eight events waiting, sink ready from the first reset edge
      f7beffc  ev_tvalid high at core reset edge 2; event transferred at core reset edge 2
               2 events transferred ..., ev_tvalid low from reset edge 3
      a966e0d  1 events transferred at the edges of a core reset, ev_tvalid low from reset edge 2

The ``hazards`` step uses one clear and a jump of the time base, not
clears written back to back, to stay short. Its bound on the first
TIMEOUT is what catches the defect; its bound on the last (8,224 cycles)
passes on the release 1.0 RTL as well. The ``fill`` step with ten keys of
one bucket pair relied on the age sweep stopping during a clear: its keys
expired during the clear and were retired before the step took its
baseline. Their timeout is now 12,000 units, longer than a clear, and a
jump of the time base expires them after it.

The sign-off function checks ran on commit a966e0d (``--only
lock,design,bench,coverage,mutants``, 6 jobs)::

    PASS  bench        16 of 16 items passed, 3166 s
    PASS  coverage     3 of 3 items passed, 3323 s
    PASS  mutants      2 of 2 items passed, 5952 s
    figures: bench_beats_per_kcycle=997 bench_table_ops_per_kcycle=466 bench_latency_cycles=9

Coverage is 99.92% of lines and 99.13% of branches, mutants 29 of 30 and
20 of 20, with survivor 14 as before. The twelve runs take 240,255 cycles
against 224,484, and 37.9 s against 36.2 s in the unoptimized build (plan
section 7.1.1), because a clear under full load takes about 7,200 cycles
(7,165 in ``workload``) instead of 4,104.

.. table:: Figures the defects must not worsen

   =================================================  ==========  ===========  ===========
   Figure                                             Limit       Release 1.0  Release 1.1
   =================================================  ==========  ===========  ===========
   table operations per 1,000 cycles (workload)       >= 450      467          466
   flow clear under full load (workload), cycles      <= 10,000   4,104        7,165
   first refusal with random keys, seeds 1 to 8       >= 1,500    1,709-1,818  1,602-1,797
   latency (latency run), cycles                      <= 9        9            9
   =================================================  ==========  ===========  ===========

The first-refusal figures come from the bench's capacity mode
(``+test=capacity``), run on both RTLs with the same bench. The mean fell
from 1,743 to 1,705 entries, because armed relocations no longer go ahead
of messages.

3 Layout
--------

The RTL change reruns every stage, so the layout is new; an ECO on the
release 1.0 database was not attempted for a change of the table's
arbitration and the aging unit. The flow files are those of release 1.0.
``make final`` ran into an empty build folder on the RTL and flow files of
commit a966e0d (started on the same contents before the commit), at the
pinned thread counts, while the sign-off function checks, two bench builds
and the bench timing ran beside it.

.. table:: Stages

   ================  =======  ==========  ==============================================
   Stage             Threads  Wall time   Result (release 1.0 in parentheses)
   ================  =======  ==========  ==============================================
   synthesis         8        5:25        60,821 cells (60,303), 53.2% start (52.9%)
   floorplan         8        3:03        core 229.176 x 143.370 um, as before
   placement         8        18:59       -190.77 ps, TNS -39.0 ns (-142.77 ps)
   placement repair  8        6:40        +0.19 ps after legalization (-0.17 ps)
   tree              8        46:18       setup -0.34 ps, hold -18.57 ps (-4.9, +8.0 ps)
   global route      12       10:16       -48.98 ps, TNS -6.47 ns, no overflow (-60.3 ps)
   detailed route    12       52:16       0 violations, 27.4 GB
   ECO               8        8:25        +2.1 ps setup, +5.2 ps hold at FF (+0.1 ps)
   final             12       8:01        GDS, layer check passes
   ================  =======  ==========  ==============================================

Placement started 48 ps further from closure than in release 1.0, all of
it in the parser (``u_parser.cur_act``, ``src_rem`` and ``act_in``), which
the change did not touch; the table and aging paths are not among the
worst. Placement repair closed it with 652 resizes, 63 buffers and 6
clones.

The tree's hold repair stopped short: ``[WARNING RSZ-0064] Unable to
repair all hold checks within margin``, at -18.39 ps on
``u_parser.s2_cont_fr[3]`` (SI), a scan link, with TNS -0.39 ns. Global
route repaired hold again from -16.47 ps on 624 endpoints with 678
buffers, and the ECO closed the last 36 endpoints with 32 swaps to slower
flavours. Global route stood 11 ps ahead of release 1.0, and the ECO took
the routed -49.3 ps to +2.1 ps with 1,432 swaps to SLVT (SLVT 11.2% of
instances after it).

.. image:: img/2026-12-26-release-1.1-final.png

4 Sign-off
----------

``make signoff SIGNOFF_ARGS=--record`` wrote and loaded the hand-off views
and ran the sign-off command at 8 jobs with ``patience = 3``, which wrote
``runs/signoff.csv``. It ended **SIGNOFF OPEN** after 9,519 s: 27 checks
passed and rtl failed on its 'tool:' row, so release 1.1 is **not signed
off**. The gate-level bench builds took about 45 minutes each (two at a
time), which made the run 45 minutes longer than release 1.0's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  crossings    6 of 6 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 258 s
    PASS  parasitics   3 of 3 items passed, 318 s
    PASS  electrical   13 of 13 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  slack        36 of 36 items passed, 321 s
    PASS  corners      11 of 11 items passed, 321 s
    PASS  macros       11 of 11 items passed, 6025 s
    PASS  routing      6 of 6 items passed, 6100 s
    PASS  exceptions   3 of 3 items passed, 6143 s
    PASS  clocks       16 of 16 items passed, 6144 s
    PASS  constrained  19 of 19 items passed, 6144 s
    PASS  sdc          21 of 21 items passed, 6144 s
    PASS  bench        16 of 16 items passed, 8519 s
    PASS  power        4 of 4 items passed, 8625 s
    PASS  coverage     3 of 3 items passed, 9116 s
    PASS  gatesim      24 of 24 items passed, 9218 s
    PASS  ir           2 of 2 items passed, 9234 s
    PASS  drc          3 of 3 items passed, 9258 s
    PASS  mutants      2 of 2 items passed, 9333 s
    OPEN  rtl          4 of 6 items passed, 9519 s
            fail registers: 7154 of 10636 registers' next states differ from the RTL: u_parser.cur_defer, u_aging_scan.age_busy, ...
            fail macros: 348 of 878 macro inputs differ from the RTL: u_cuckoo_table.g_slot[7].u_sram.u_macro/addr_in[0], ...
            note: 215 registers of the RTL have no partner: u_aging_scan.slots_waited[2], ...
            note: 183 registers of the final netlist have no partner: _81948_, _81949_, ...
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN tpe (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, release 1.1 against release 1.0

   ============================================  ================  ================
   Figure                                        Release 1.1       Release 1.0
   ============================================  ================  ================
   setup slack, SS, functional (estimate)        +2.073 ps         +0.087 ps
   hold slack, FF (estimate)                     +5.184 ps         +4.581 ps
   clock pin slew, TT                            25.8 ps           28.9 ps
   port skew, core_clk                           31.8 ps           28.8 ps
   static IR drop, VSS and VDD (estimate)        2.26%, 1.72%      2.22%, 1.72%
   power at TT, workload (estimate)              78.1 mW           78.6 mW
   synthesized standard cells                    60,811            60,303
   utilization, routed                           57.5%             57.1%
   wire length                                   569,686 um        561,864 um
   ============================================  ================  ================

The rtl check failed with the signature of the full runs of release 1.0
(record "RTL check beside other checks"): 7,154 of 10,636 registers, 348
of 878 macro inputs and ``u_parser.cur_defer`` first. The check was not
run alone on release 1.1.

5 Own checks
------------

The own checks ran on the final and tree databases of the run
(``scripts/own_checks.sh``, before the sign-off command had finished, on
the same files)::

    floorplan          PASS  18 passed, 0 failed
    supply             PASS  supply: every supply pin on its net, VDD and VSS grids connected
    scan_shift         PASS  shift: 16 chains, 10341 flops, core chains 683 to 686, APB chain 83, 1572 cycles of random data matched
    xprop              PASS  xprop: no control output unknown after reset
    clock_tree_ss      FAIL  FAIL core_clk skew SS: 76 ps (368 to 444, 98% of flops within 371 to 428), limit 60, placement parasitics
    clock_tree_ff      FAIL  FAIL core_clk skew FF: 60 ps (235 to 295, 98% of flops within 238 to 277), limit 40, placement parasitics
    clock_routed_ss    FAIL  FAIL core_clk skew SS: 66 ps (339 to 405, 98% of flops within 344 to 400), limit 60, extraction 6_final.spef
    clock_routed_ff    FAIL  FAIL core_clk skew FF: 55 ps (217 to 272, 98% of flops within 223 to 263), limit 40, extraction 6_final.spef
    clock_leaves       PASS  clock leaves TT: 0 of 755 leaf nets over 50 ps, worst 28.7 ps, 10341 flops, global route parasitics
    vt_share           PASS  vt_share: SLVT 13.7% of instances (limit 28%)
    gds_layers         PASS  gds_layers: no shape on V7, M8, V8 or M9 in tpe

The tree flow is that of release 1.0, whose tree spread 49 ps at SS and
46 ps at FF (54 and 40 ps routed). On the new placement it spreads 76 and
60 ps, and now misses the SS limit too. ``scripts/clock_leaf_arrivals.tcl``
and ``scripts/leaf_summary.py`` on the tree database at SS give the two
ends::

    10258 flops, 368.1 to 443.8 ps (spread 75.7), 98% within 370.7 to 427.6
    earliest leaf nets
       368.1  369.2   13 clknet_leaf_78_u_parser.s1_clk  ... upper driver clkbuf_3_1_0_u_parser.s1_clk
       368.1  368.9   16 clknet_leaf_93_u_parser.s1_clk  ... clkbuf_3_1_0_u_parser.s1_clk
    latest leaf nets
       443.1  443.8   15 clknet_leaf_138_core_clk_regs   ... clkbuf_4_0_0_core_clk_regs, flops at x 10.7 um
       441.3  442.4   15 clknet_leaf_0_core_clk_regs     ... clkbuf_4_0_0_core_clk_regs, flops at x 15.7 um
       438.1  440.0   19 clknet_2_3_0_u_parser.r3_clk    ... clkbuf_0_u_parser.r3_clk

The late end is the ungated registers along the west edge under
``clkbuf_4_0_0_core_clk_regs``, then the parser's r3 branch; the early end
is the parser's gated s1 branch. Release 1.0 had the same ends (record
"Clock tree clusters", section 2). A tree for this placement needs a new
route and a new sign-off run, about four hours, and was not tried. The
four rows stand in ``signoff/pending``.

6 Hold buffers
--------------

``scripts/hold_buffers.tcl`` on the final database, at FF with the final
extraction::

    class              mode       tree      grt    total
    scan shift (SI)    shift      5840      612     6452
    SRAM outputs       func          0        0        0
    functional         func       2108       64     2172
    total                         7948      676     8624

Release 1.0 had 7,633 (6,006 on scan links). The tree's hold repair ended
with ``[WARNING RSZ-0064]`` at -18.39 ps on scan links, so more of the
repair fell to global route (624 endpoints, 678 buffers) than in release
1.0 (609).

7 Hand-off views
----------------

``make handoff`` wrote the views and ``scripts/check_handoff.sh`` loaded
them back without a warning::

    lef: macro tpe, CLASS BLOCK, 233.496 x 147.69 um, 439 pins (437 signal), layers LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
    liberty tpe_slow.lib: cell tpe, 439 pins, 437 match the LEF signal pins, 691 arc sets
    liberty tpe_fast.lib: cell tpe, 439 pins, 437 match the LEF signal pins, 691 arc sets
    spef SS: 575 of them are open outputs without a net (clkload*/Y)
    netlist SS: 72201 instances, 72657 nets, 2 clocks
    handoff views: PASS

The netlist timed with its SPEF and SDC in OpenSTA, one corner at a time,
reads +2.073 ps of setup at SS, +5.184 ps of hold at FF, +7.168 ps of hold
at SS and +72.331 ps of setup at FF (functional mode only; printed, not
judged).

8 Not done
----------

- The rtl check was not run alone on release 1.1, and the run was not repeated from a clean checkout, so its databases are not
  shown to repeat; release 1.0's were.
- CI was not run on the release 1.1 commits before they landed. Its parts
  ran outside it on the same files: the function checks (section 2),
  ``make place_repair``, ``signoff run --early`` on the placed database
  (PASS, 5 checks), ``make check-floorplan`` (14 passed), the supply check
  and the bump map comparison (equal).
- No new tree was tried on the release 1.1 placement (section 5).
