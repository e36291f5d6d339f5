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
endpoints failing, against -11.8 ps and 16. Hold repair added 3,271 buffers
against 4,701. The leaf rule reworked 82 leaf nets with 17 buffers::

    final |  7 |  314 |  44 |  1 |  61 | +0.0% | -4.944 | -48.6 | -21.3 | 12 | u_parser.src_rem\[10\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 3271 hold buffers.
    worst slack max -4.92
    worst slack min 7.99
