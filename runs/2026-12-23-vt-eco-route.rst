.. ===========================================================================
.. 2026-12-23-vt-eco-route.rst : route and sign-off with the threshold ECO
.. ===========================================================================

Route with the threshold-voltage ECO
====================================

Run
---

The frozen RTL was placed and routed again from its synthesized netlist, at
8 threads, with setup repair after the tree bounded as before::

    make route NUM_CORES=8 SETUP_REPAIR_ITERATIONS=20
    make signoff NUM_CORES=8 SETUP_REPAIR_ITERATIONS=20 SIGNOFF_ARGS="--record -j 12"

Against the run "Route of the frozen RTL", it brings the plain names of the
scan port and table SRAM clock buffers at their source, a slew margin of 10%
for repair_design, the threshold-voltage ECO (plan section 5.2) and the bump
map of the record "Static IR drop with the corrected bump map". The place,
tree and route stages ran from a working tree whose inputs to those stages
are those of commit ``00d1f9d``. The ECO, the finishing
steps and the sign-off ran from ``7ca0f76``.

Stages
------

Stage times and figures are given below. Setup is at SS and hold at FF.
The tree step's figures are those of its repair, with placement parasitics.

.. table:: Stages

   ==========  ===========  ===========  ========  =========  ==================================
   Stage       Wall time    Peak memory  WNS (ps)  TNS (ns)   Other
   ==========  ===========  ===========  ========  =========  ==================================
   placement   17:20        1.8 GB       -142.5    -25.8      --
   tree        16:37        2.1 GB       -48.0     -1.3       hold -10.8 ps left, 229 buffers
   grt         10:55        3.3 GB       -115.2    -17.6      hold +10.0 ps, 633 buffers,
                                                              no overflow, 690,441 um
   route       1:08:38      25.7 GB      --        --         0 violations after 8 passes
   ECO         about 17:00  3.9 GB       -32.3     --         1,618 cells swapped
   final       7:42         3.9 GB       -32.4     -0.37      71,661 cells, 10,282 um2
   ==========  ===========  ===========  ========  =========  ==================================

Placement ran beside ECO trials on the same machine, which explains most of
its longer wall time. The detailed router's violations by pass were::

    36198  8320  7318  458  38  3  3  0

ECO
---

The ECO timed the router's database with its own extraction at the three
corners and swapped cells between flavours. No cell was added or moved.

.. code-block:: text

   tpe eco before: slow setup -111.8 hold 2.0, typical setup 54.5 hold 3.5, fast setup 72.9 hold -2.3, 428 setup and 2 hold endpoints, 0 slew pins, SLVT 11.7%
   tpe eco after setup: slow setup -32.3 hold 2.1, typical setup 54.5 hold 0.4, fast setup 72.9 hold -3.2, 42 setup and 6 hold endpoints, 0 slew pins, SLVT 12.6%
   tpe eco after: slow setup -32.3 hold 7.0, typical setup 54.5 hold 6.1, fast setup 72.9 hold 2.2, 41 setup and 0 hold endpoints, 0 slew pins, SLVT 12.6%
   tpe eco: 1618 cells in 5_4_eco_swaps.txt

Seven setup passes moved 1,573 cells to SLVT, and the hold pass moved 47
cells one flavour slower. The slew margin left no slew miss, so no slew swap
was needed.

Two earlier versions of the stage ran on the same routed database and were
stopped. The first wrote its database after extraction, which drops the
router's patch shapes, and LVS found 13 M2 shapes of the database missing
from the GDS. The second took one path a group in its setup and hold
searches, so a hold swap could hide the setup loss through the cell, and
setup fell back from -32.3 to -63.2 ps. Both are fixed: the swaps are made
on a fresh copy of the router's database (``flow/eco_apply.tcl``) and every
search is sorted by slack.

Sign-off
--------

The sign-off run ended SIGNOFF OPEN: 26 checks pass, and only slack and
rtl fail, both on their pending rows. Hold is met in both modes at every
corner (+2.2 ps at FF, +4.0 ps at SS). Electrical, lvs, drc, routing, ir
(worst rail 2.27%) and power (80.0 mW) pass.

.. code-block:: text

   fail setup/func/SS: -0.032346 ns (at least 0), u_ingress.beat_data[18]$_DFF_P_/QN to u_parser.s1_hu_start[0][0]$_DFF_P_/D; 41 of 31858 endpoints miss, by 0.372 ns in all
   SIGNOFF OPEN tpe (not signed off): 26 passed; open: rtl, slack

The own checks passed but for the clock tree: skew 67 ps at SS (limit 60)
and 41 ps at FF (limit 40). SLVT share is 15.2%.

.. image:: img/2026-12-23-vt-eco-final.png
   :alt: Final layout with the ECO, cells coloured by unit

Open points
-----------

- Setup at SS misses by 32.3 ps on 41 parser endpoints. The cells of those
  paths are all SLVT, so the rest needs the RTL or the tree.
- The rtl check stays open (record "RTL comparison and dropped registers").
- Clock skew between gated branches is over the plan's limits.
