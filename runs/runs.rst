.. ===========================================================================
.. runs.rst : table of the deciding runs
.. ===========================================================================

Runs
====

Each run that decided something is listed below, newest last. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps of setup
uncertainty; hold at the fast corner. A dash means the stage was not reached.

.. table:: Run table

   ==========  ===============================  ===========  ========  =========  ======  ========  =====  ================
   Date        Run                              Stage        WNS (ps)  TNS (ns)   Hold    Overflow  DRC    Std-cell area
   ==========  ===============================  ===========  ========  =========  ======  ========  =====  ================
   2026-12-22  first synthesis, LANES 1 and 2   synthesis    --        --         --      --        --     64,246 and 66,663
                                                                                                           cells
   2026-12-22  trial placement, LANES 1         detailed     -404      -75.4      136     --        --     9,972 um2,
                                                placement                         viol.                    75,109 cells
   2026-12-23  trial route, setup repair        global       -555      -92.3      +10.0   0         --     11,255 um2,
               bounded (20 iterations)          route                             ps                       19,682 with
                                                                                                           macros
   2026-12-23  retimed placement (10e9791)      detailed     -234      -56.2      --      --        --     9,448 um2,
                                                placement                                                  68,306 cells
   2026-12-23  first route (10e9791), setup     clock tree   -102      -16.3      +9.1    --        --     --
               repair bounded (20 iterations)                                     ps
   2026-12-23  first route (10e9791)            global       -145      -31.9      +9.2    0         --     10,606 um2
                                                route                             ps
   2026-12-23  first route (10e9791)            final,       -149      -31.4      -46 ps  --        4      10,606 um2,
                                                sign-off                          (2                       78,984 cells
                                                                                  endp.)
   2026-12-23  RTL freeze (6f30b54)             detailed     -179      -45.3      --      --        --     8,982 um2 at
                                                placement                                                  start, 53.7%
                                                                                                           placed
   2026-12-23  route of the frozen RTL,         detailed     -138      -25.3      --      --        --     17,679 um2
               arrays mapped (972f465)          placement                                                  placed, 54%
   2026-12-23  route of the frozen RTL          clock tree   -45       -2.2       -31.9   --        --     --
                                                                                  ps
   2026-12-23  route of the frozen RTL          global       -96       -14.4      +10.0   0         --     18,833 um2,
                                                route                             ps                       57%
   2026-12-23  route of the frozen RTL          final,       -108      -8.0       -2.7    --        0      10,277 um2,
                                                sign-off                          ps                       71,697 cells
   2026-12-23  frozen RTL, registers mapped     detailed     -166      -24.7      --      --        --     19,806 um2
               first (trial), 3 threads         placement                                                  placed, 54%,
                                                                                                           73,096 cells
   2026-12-23  route with the threshold-        final,       -32       -0.37      +2.2    0         0      10,282 um2,
               voltage ECO (7ca0f76)            sign-off                          ps                       71,661 cells
   2026-12-24  route of the revised RTL         detailed     -211      -49.6      --      --        --     17,600 um2
               (2460dbb)                        placement                                                  placed, 54%
   2026-12-24  route of the revised RTL         clock tree   -131      -16.4      +9.3    --        --     --
                                                                                  ps
   2026-12-24  route of the revised RTL         global       -143      -31.2      +10.0   0         --     --
                                                route                             ps
   2026-12-24  route of the revised RTL         final,       -60       -3.11      +4.6    0         0      10,350 um2,
                                                sign-off                          ps                       71,162 cells
   2026-12-24  parse loop trial, fix, 2         detailed     -153      -34.8      --      --        --     17,682 um2
               threads                          placement                                                  placed, 54%
   2026-12-24  parse loop second step,          detailed     -175      -32.6      --      --        --     60,762 cells
               both steps, 4 threads            placement                                                  synthesized
   2026-12-24  first route of the loop          clock tree   -107      -7.40      +3.2    --        --     --
               change (1dca1eb)                                                   ps
   2026-12-24  first route of the loop change   global       -129      -25.0      --      0         --     --
                                                route
   2026-12-24  first route of the loop change   ECO          -79       --         -3.6    --        0      --
                                                                                  ps (3
                                                                                  endp.)
   2026-12-24  second route, leaf rework        clock tree   -107      -7.40      +3.2    --        --     --
               (681ed35)                                                          ps
   2026-12-24  second route of the loop change  global       -131      -24.0      --      0         --     --
                                                route
   2026-12-24  second route of the loop change  final,       -81       -3.18      +3.7    0         0      18,845 um2
                                                sign-off                          ps                       with macros,
                                                                                                           57%
   2026-12-24  ABC area script, copy of the     detailed     -295      -89.7      --      --        --     66,704 cells
               flow, 4 threads                  placement                                                  synthesized
   2026-12-24  route with the second leaf       global       -135      -25.2      --      0         --     --
               rule, slew margin 20%            route
   2026-12-24  route with the second leaf       final,       -86       -3.24      +3.7    0         0      18,843 um2
               rule                             sign-off                          ps                       with macros,
                                                                                                           57%
   2026-12-25  parse loop third step, best      detailed     -156      -35.4      --      --        --     60,375 cells
               of five (header flag), 2 thr.    placement                                                  synthesized
   2026-12-25  placement, timing weight         detailed     -143      -32.1      --      --        --     17,678 um2
               maximum 20 (992b264), 4 thr.     placement                                                  placed, 54%
   2026-12-25  tree, setup repair bounded to    clock tree   -85 and   -3.93 and  +10.0   --        --     --
               20 and 100 iterations                         -70       -2.54      ps
   2026-12-25  route with full repair after     clock tree   -12       -0.16      +10.0   --        --     --
               the tree (18f2501)                                                 ps
   2026-12-25  route with full repair after     global       -57       -10.0      --      0         --     --
               the tree                         route
   2026-12-25  route with full repair after     final,       +1        0          +3.0    0         0      18,813 um2
               the tree                         sign-off                          ps                       with macros,
                                                                                                           57%
   2026-12-25  route with placement repair      placement    -0.2      0.000      --      --        --     17,686 um2
               (5b5bd16), 8 thr.                repair                                                     placed, 54%
   2026-12-25  route with placement repair      clock tree   -5        -0.02      +8.0    --        --     --
                                                                                  ps
   2026-12-25  route with placement repair      global       -60       -7.45      --      0         --     --
                                                route
   2026-12-25  fanout bound 64 at global        global       -173      -25.5      --      0         --     --
               route, not routed                route
   2026-12-25  route with placement repair      final,       +0.1      0          +4.6    0         0      18,765 um2
               (41d3a36), rtl failed in the     sign-off                          ps                       with macros,
               full run, passed alone                                                                      57%
   2026-12-25  release 1.0 (7b4cc90), one       final,       +0.087    0          +4.6    0         0      18,765 um2
               make signoff from a clean        sign-off                          ps                       with macros,
               checkout, SIGNOFF OPEN (rtl)                                                                57%
   2026-12-25  tree rework, withdrawn           clock tree   +0.03     --         +9.0    --        --     --
                                                                                  ps
   2026-12-25  tree rework, withdrawn           global       -68       -5.25      --      0         --     --
                                                route
   2026-12-25  tree rework, withdrawn (routed   final,       +0.05     0          +4.3    0         0      18,747 um2
               skew 51 ps FF, 66 ps SS)         timing                            ps                       with macros
   2026-12-26  release 1.0 rerun, new machine,  final,       +0.087    0          +4.6    0         0      34,485 um2 die,
               signoff 1.6d (af9f69d)           sign-off                          ps                       rtl open
   2026-12-26  cluster tree (44decca),          global       -62.7     -5.93      +9.9    0         --     --
               withdrawn                        route                             ps
   2026-12-26  cluster tree (44decca),          final,       -5.1      -0.020     -1.6    0         0      routed skew
               withdrawn                        sign-off                          ps                       46 / 39 ps
   2026-12-26  release 1.1, mended RTL          placement    +0.19     0.000      --      --        --     17,755 um2
               (a966e0d), 8 thr.                repair                                                     placed, 54%
   2026-12-26  release 1.1                      clock tree   -0.34     --         -18.6   --        --     --
                                                                                  ps
   2026-12-26  release 1.1                      global       -49.0     -6.47      --      0         --     --
                                                route
   2026-12-26  release 1.1 (a966e0d), SIGNOFF   final,       +2.1      0          +5.2    0         0      18,908 um2
               OPEN (rtl), skew missed          sign-off                          ps                       with macros,
                                                                                                           57.5%
   2026-12-26  cluster tree with dummy loads,   global       -83.0     -7.00      +9.7    0         --     --
               withdrawn                        route                             ps
   2026-12-26  cluster tree with dummy loads,   final,       -22.3     --         +5.1    0         0      routed skew
               withdrawn                        ECO                               ps                       45 / 37 ps
   2026-12-26  cluster tree on a placement      placement    +11.3     0.000      --      --        --     17,689 um2
               repaired to a 15 ps margin       repair                                                     placed
   2026-12-26  placement margin, withdrawn      clock tree   +0.05     0.000      +7.2    --        --     skew 43 / 39
                                                                                  ps                       ps estimate
   2026-12-26  placement margin, stopped        global       -93.2     -7.57      --      0         --     --
               before detailed routing          route
   2026-12-27  release 1.2, SRAM trunk tree     clock tree   -0.34     --         -1.6    --        --     skew 56 / 38
               (acd2f26)                                                          ps                       ps estimate
   2026-12-27  release 1.2                      global       -49.4     -6.03      --      0         --     --
                                                route
   2026-12-27  release 1.2, ECO of one round    ECO          -1.0      --         +5.1    0         0      --
                                                                                  ps
   2026-12-27  release 1.2 (acd2f26), SIGNOFF   final,       +0.30     0          +5.1    0         0      18,660 um2
               OPEN (rtl), skew met             sign-off                          ps                       with macros,
                                                                                                           57.2%
   2026-12-27  release 1.2, second sign-off     sign-off     +0.30     0          +5.1    0         0      18,660 um2
               run (294022d), SIGNOFF PASS                                        ps                       with macros,
                                                                                                           57.2%
   2026-12-27  scan chains by clock leaf,       clock tree   -0.27     --         -1.6    --        --     1,960 hold
               trial (patch)                                                      ps                       buffers
   2026-12-27  scan chains by clock leaf        global       -55.6     -5.73      --      0         --     --
                                                route
   2026-12-27  scan chains by clock leaf, not   ECO, final   +0.5      --         +5.2    0         0      9,819 um2,
               signed off, routed skew 65/41                                      ps                       2,056 hold
               ps                                                                                          buffers
   ==========  ===============================  ===========  ========  =========  ======  ========  =====  ================

Records, oldest first: "First synthesis and the LANES choice", "Trial
placement of the full netlist", "Trial route of the full netlist",
"Placement after the first retiming", "First route of the retimed netlist",
"RTL freeze", "RTL comparison and register array names", "ECO trial on the
first route", "Route of the frozen RTL" and "RTL comparison and dropped
registers", "Static IR drop with the corrected bump map", "Route with
the threshold-voltage ECO", "RTL without constant registers", "Route of
the revised RTL", "Parse loop trial", "Clock tree leaves", "Parse loop,
second step", "Route of the parse loop change", "Route with the second leaf
rule", "Parse loop, third step", "Route with full repair after the
tree", "Route with placement repair", "Release 1.0: sign-off from a clean
checkout" (with its rerun on signoff 1.6d), "Tree rework", "Clock tree
clusters", "RTL check beside other checks" and "Release 1.1: table slots,
age sweep beside a clear, ev_tvalid in reset", "Release 1.2: clock tree
with an SRAM trunk", "Release 1.2: second sign-off run, SIGNOFF PASS",
"Scan chains by clock leaf" and "Table capacity against insert rate". The
figures of the first sign-off run of release 1.2, which the second run
matched, are in ``signoff.csv``, which ``signoff run --record`` writes.
