.. ===========================================================================
.. 2026-12-25-full-repair-route.rst : route with full repair after the tree
.. ===========================================================================

Route with full repair after the tree
=====================================

1 Run
-----

Every earlier route bounded setup repair after the tree to 20 iterations
(``SETUP_REPAIR_ITERATIONS=20``) and left setup repair out at global route,
so the routed ECO had to take the parse loop from about -135 ps. This run
keeps the RTL and netlist of the leaf route (record "Route with the second
leaf rule") and changes two flow settings:

- the placer's maximum timing weight is 20 in place of 1.9 (section 2),
- setup repair after the tree runs in full, and global route repairs slew
  and hold only (section 3).

Synthesis and floorplan are unchanged and were reused. Placement ran at 4
threads in a scratch folder with the committed setting, the tree at 6
threads, global route at 8 and the detailed route, ECO and finishing steps
at 12::

    make cts NUM_CORES=6
    make grt NUM_CORES=8
    make route eco final NUM_CORES=12

2 Placement weights
-------------------

The placer reports a worst slack of -4 ns at both of its timing-driven
iterations, while a timing report of the placed result reads -152.7 ps. Its
debug output gives the weight of every net (``set_debug_level GPL timing
1``). The worst nets of the parse loop had -94 ps and a weight of 1.137, so
the loop was weighted as if it were 2% from the end of the ramp. Holding
``scan_en`` at 0 during global placement left the -4 ns in place, so the
ramp's anchor is not the scan enable tree, and its source was not found.
The maximum weight was raised instead. Each variant below was placed from
the same floorplan at 4 threads; the base result equals the earlier
placements to the hundredth of a picosecond.

.. table:: Placement variants

   ==============================================  ========  ========  =========
   Variant                                         WNS (ps)  TNS (ns)  Area (um2)
   ==============================================  ========  ========  =========
   flow as before                                  -152.66   -34.76    17,682
   ``-timing_driven_net_weight_max 20``            -142.77   -32.10    17,678
   ``scan_en`` held at 0 in global placement only  -1451.3   -3,980    --
   ==============================================  ========  ========  =========

With ``scan_en`` held, the placer built the scan enable tree as a chain of
sixteen BUFx16f, since no path through it was timed, and the loop itself
read -142.1 ps. The setting was dropped.

3 Repair after the tree
-----------------------

The three bounds of setup repair after the tree were run from the weighted
placement. The full repair took 55 minutes of the step's 65, and left 16
endpoints failing. TNS is summed over endpoints, as the repair's last
column before the count gives it.

.. table:: Setup repair after the tree, same placement

   ===============  ==========  ========  ========  =========  ============  ============
   Bound            Repair (s)  WNS (ps)  TNS (ns)  Failing    Hold buffers  WNS at GRT
                                                    endpoints                (ps)
   ===============  ==========  ========  ========  =========  ============  ============
   20 iterations    291         -85.3     -3.93     198        7,552         -114.0
   100 iterations   342         -70.3     -2.54     147        6,648         -95.6
   full             3,331       -11.8     -0.16     16         4,701         -56.6
   ===============  ==========  ========  ========  =========  ============  ============

The repair's last line for the full run::

    final |  9 |  714 |  54 |  4 |  79 | +0.1% | -11.763 | -71.9 | -163.7 | 16 | u_parser.src_rem\[10\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 714 instances: 245 up, 0 up match, 0 down, 469 VT
