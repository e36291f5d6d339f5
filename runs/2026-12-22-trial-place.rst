.. ===========================================================================
.. 2026-12-22-trial-place.rst : first placement of the full tpe netlist
.. ===========================================================================

Trial placement of the full netlist
===================================

Run
---

The full RTL with ``LANES = 1`` and the restructured parser (commit
``d549ebb``) was taken through
``make place``: synthesis at SS with LVT, RVT and SLVT, the floorplan sized
for 53% start utilization, macro and pin placement, the M1 to M7 grid, scan
replacement, global placement with scan stitching, repair and detailed
placement, with 8 threads. Timing is the flow's report at the slow corner
with placement parasitics, 5% derates, 35 ps setup uncertainty and ideal
clocks. The picture is ``runs/img/2026-12-22-trial-place.png``; cells whose
flat names lost their unit are grey.

Results
-------

The placed figures are given below, with the parser's own estimate before
its restructuring for comparison.

.. table:: Placed figures

   ===============================  ======================  ======================
   Figure                           Parser before (alone)   Full block, this run
   ===============================  ======================  ======================
   WNS at SS (ps)                   -2,784                  -404
   TNS at SS (ns)                   -1,046.8                -75.4
   core_clk minimum period (ps)     --                      1,515
   setup violations (DRV count)     --                      532
   hold violations (DRV count)      --                      136
   standard-cell instances          --                      75,109
   core (um)                        --                      231.3 x 144.7
   start / placed utilization       --                      53.0% / 55.0%
   SLVT share of instances          --                      10.6%
   ===============================  ======================  ======================

Violating endpoints by unit, with the worst slack of each, are listed below.

.. table:: Setup violations by unit

   ==============  =========  ==========
   Unit            Endpoints  Worst (ps)
   ==============  =========  ==========
   u_parser              373        -404
   u_cuckoo_table        110        -264
   u_ctx_mem              48         -42
   in_tready               1         -90
   ==============  =========  ==========

The report's worst path::

    Startpoint: u_parser.use_cur$_SDFF_PN0_
    Endpoint:   u_parser.cur_act[40]$_DFFE_PP_
    ... 31 logic levels and 16 buffers (OR4, OA211, AO221, OA33, AND3) ...
    slack (VIOLATED)  -403.89

Diagnosis
---------

The parse loop of stage E3 (live copy select, carried unit, chain lookup,
tail lookup into the live context) is the block's worst path, as the
parser's own runs predicted. Its buffers are a third of the delay, because
the loop's selects fan out to the 63-bit context halves. The table's compare
path to the write enables is 264 ps short, which the SRAM clock hung early
(finding R12) will partly recover after the clock tree. The floorplan check
passes all 13 items: outline, utilization, macro orientation and channels,
keep-outs, 319 south pins in the flow engine's order, 16 scan chains
(15 of 667 to 669 flops and the APB chain of 83) and the routing layers.
``signoff run --early`` on this database passes lock, placement (taps),
sdc, constrained and exceptions.

The first run of the placed database left 21,094 supply pins of placement
repair buffers unconnected, found by the supply check. A ``global_connect``
before detailed placement was added, and the rerun is connected.

Next
----

* Parser: hold the entry position in the context and precompute the carried
  unit per state in E2, and move record-field capture out of the loop into
  E4, as the parser's note proposes.
* Table: register the hit and free vectors per macro half, or duplicate the
  compare per macro pair in the channels.
* Not run: clock tree, routing, the full sign-off.
