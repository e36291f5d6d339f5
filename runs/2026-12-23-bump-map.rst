.. ===========================================================================
.. 2026-12-23-bump-map.rst : static IR drop with the corrected bump map
.. ===========================================================================

Static IR drop with the corrected bump map
==========================================

Run
---

The sign-off ir check was run alone on the database of the run "Route of the
frozen RTL", with the bump feed points of commit ``b6f1dd0``::

    signoff run signoff/tpe.toml --only ir --out build/so-ir -j 3

The database, netlist and workload are those of that run. Only the feed
points changed.

Cause
-----

The committed bump map had been generated for an older floorplan. Its bump
centres lay 0.7 um too high and a few um to the side of the present die's
40 um checkerboard, so the pads fed other straps than the ones under them.
Each pad also fed its straps at one point, at the pad's centre, so the
current of a pad entered three squares of 0.544 um on M7. The drop peaked at
25.1 mV on VSS, 3.59% of 0.7 V.

Fix
---

``flow/bumps.tcl`` now feeds every strap of a pad's rail along the 16 um
that the pad covers, at points 1 um apart (612 points a rail), and
``signoff/tpe.bumps.toml`` was generated again from the present floorplan.
CI generates the map from its own floorplan and fails if it differs from the
committed one. It is seen to fail on a copy with one point moved.

.. table:: Static drop, route of the frozen RTL

   ======  ==================  ==================  =====
   Rail    Before              After               Limit
   ======  ==================  ==================  =====
   VDD     2.76%, 19.3 mV      1.72%, 12.1 mV      3%
   VSS     3.59%, 25.1 mV      2.31%, 16.2 mV      3%
   ======  ==================  ==================  =====

The worst VSS point is still the clock buffer of table SRAM slot 2, in the
narrow channel of the north-east pair at the die's north edge, 3 um along
the cell rails from the nearest M5 strap.
