.. ===========================================================================
.. 2026-12-23-eco-trial.rst : ECO stage tried on the first routed database
.. ===========================================================================

ECO trial on the first route
============================

Run
---

The ECO stage (flow/eco.tcl, make target ``eco`` between ``route`` and
``final``) was run with OpenROAD at 4 threads on a copy of the first routed
database (run 2026-12-23 first route, older RTL, same flow). The copy has no
stage stamps, so the script was started through ORFS's ``run`` target
rather than through ``make eco``::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/tpe \
      NUM_CORES=4 TPE_ROUTE_MEMORY_GB=20 run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

The ECO reads the router's ``5_3_fillcell.odb``, renames the port and SRAM
clock buffers (see below), extracts with OpenRCX and the platform's rules,
reads the SPEF for SS, TT and FF, sources flow/tpe_func.sdc with the built
tree and lists hold endpoints under 3 ps at SS and FF and register clock
pins over 55 ps. It then inserts delay cells or leaf buffers, places only
the new cells, destroys their nets' wires, routes incrementally, places
fill and writes ``5_route.odb``, which ORFS's finishing steps load.

Cause of the hold misses
------------------------

Both hold misses end on the first flop of a scan chain, behind the port
buffer that scan stitching adds (``scan_in[14]_buffer``,
``scan_in[11]_buffer``). Their names hold brackets. The SPEF written by
extraction escapes them (``scan_in\[14\]_buffer``), and the reader then
matches no instance::

    [WARNING STA-1648] 6_final.spef line 2078402, instance scan_in\[9\]_buffer:Y not found.

The net from each port buffer to its flop therefore went unannotated and
was timed as an ideal wire. With placement parasitics after the tree, the
same net carried 52 ps (SS) and 49 ps (FF) of wire delay and hold on
``increment[37]/SI`` was +27.8 and +27.6 ps, so hold repair had no reason to
add more. The port input delays (``-min 0`` against the mean clock arrival,
the same in both mode files) and ``dont_touch`` (not set on those cells or
nets) play no part. The eight table SRAM clock buffers and nets
(``clkbuf_sram_u_cuckoo_table/...``) have the same fault from the slash in
their names. The ECO gives all 80 objects plain names before extraction.
The fault starts in the names that scan stitching and the SRAM clock step
give, so a later run can avoid it there.

Figures before the edits
------------------------

The table below gives hold, worst setup and clock-pin slew on the copy,
first with the router's names and the final report's SPEF (as sign-off saw
it), then with plain names and the ECO's own extraction.

.. table:: Timing of the routed copy before the ECO's edits

   ================================  ========  ========  ========  ==========
   Figure                            SS        TT        FF        Sign-off
   ================================  ========  ========  ========  ==========
   hold, router's names (ps)         -43.9     -38.4     -34.4     -46.0,
                                                                   -37.1,
                                                                   -33.7
   hold, plain names (ps)            +18.7     +13.3     +3.7      --
   ``increment[37]/SI`` hold (ps)    +23.5     --        --        --
   setup, func (ps)                  -148.8    --        --        -148.8
   ================================  ========  ========  ========  ==========

Hold is from flow/tpe_func.sdc only, which leaves ``scan_en`` free and so
times every scan-in path. With plain names no hold endpoint is under the
ECO's 3 ps margin, so the trial inserts no delay cell. The worst FF hold
(+3.7 ps) ends on ``u_cuckoo_table/op_pick[4]/SI``.

Clock-pin slew reaches 101.5 ps, and 33 register clock pins exceed 55 ps.
The worst are seven flops of ``u_ctx_mem.g_entry[2]`` on leaf net
``clknet_4_4__leaf_u_ctx_mem.g_entry[2].entry_clk``, about 30 um west and
40 um north of their BUFx24 driver (94.8 ps at TT, 100.1 at sign-off). The
ECO hangs the far sinks of each such leaf on a new BUFx24 placed at their
centroid.

Figures after the ECO
---------------------

The fourth trial, started at 12:29 UTC, found no hold endpoint under 3 ps
and added five BUFx24 leaf buffers (1, 7, 7, 9 and 9 sinks, on leaves of
``core_clk_regs`` and of context entries 1, 2 and 3). Detailed placement
moved only those five cells, and 10 nets lost their wires. It ended when its
session did, before any figure was written. A fifth trial with the same
script reached the same edits and started the detailed route, which then
worked over the whole die as a full route does: it reached 10% of its first
pass after 2:25 minutes with no violation, at 17 GB, and 26 GB a few minutes
later. It was stopped there, because the full route of the frozen RTL had
started beside it and both would not have fitted in memory. No after-ECO
figure is therefore known. The three runs before them stopped before any
edit was routed. They were on the crash of a report helper, on the names
that ``insert_buffer`` numbers, and on a 15 ps
hold margin. That margin listed 3,212 endpoints at 15 ps or less, because the
flow repairs hold to 10 ps, so it was cut to 3 ps.

Open
----

* After-ECO timing at SS, TT and FF, clock-pin slew, router violations and
  wall time of the trial are not known. The ECO's detailed route needs about
  as much memory as a full route (26 GB), so it cannot run beside one.
* A leaf buffer makes its flops later, which costs hold on the paths into
  them. The hold of those flops after the ECO is not yet checked.
* The ECO times only func. Shift was not timed in the ECO session.
* The clock-slew test uses the worst slew of all loaded corners against
  55 ps, not sign-off's TT slew against 60 ps.
* ``make eco`` itself was not run, because the copy has no stamps.
* The four M4 spacing violations at the table rows are not touched by the
  ECO. They remain on this copy.
* Sign-off's parasitics check named 64 nets (``_00558_`` and others) whose
  cause was not looked into. Whether they are the renamed nets is not known.
