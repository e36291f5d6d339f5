.. ===========================================================================
.. 2026-12-22-first-synthesis.rst : cell count by unit and LANES choice
.. ===========================================================================

First synthesis and the LANES choice
====================================

Run
---

The full RTL (commit "Add the front end ... wire all units in the top
level") was synthesized by the flow's Yosys step with ``SYNTH_HIERARCHICAL =
1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0`` at the SS corner, LVT first with RVT
and SLVT, ``-noabc`` and no adder map, once with ``LANES = 1`` and once with
``LANES = 2``. Counts are standard-cell instances before placement, buffering
and scan replacement.

Cells by unit
-------------

The table gives the instances of each unit. The parser row holds its
submodules (beat scan, CRC prefix and unshift, DNP3 classification).

.. table:: Cells by unit

   ========================  ========  ========  ========
   Unit                      LANES 1   LANES 2   Plan
   ========================  ========  ========  ========
   ingress                      1,835     1,835     1,500
   ctx_mem                      2,428     2,428     2,500
   parser                      35,930    36,178    14,000
   extract_lane (all)           1,111     2,202     9,000
   msg_queue                    1,272     1,628     1,500
   cuckoo_table                11,580    12,050     7,000
   matcher                      1,195     1,196     2,500
   aging_scan                     520       500     1,000
   event_out                    2,544     2,544     3,500
   time_window                    297       297        --
   apb_regs and crossings       5,498     5,769     6,500
   clock gates and top             36        36        --
   **total**                   64,246    66,663    49,000
   ========================  ========  ========  ========

Diagnosis
---------

Both settings lie above the planned 49,000 instances, by 31% and 36%. The
parser is 2.6 times its estimate: stage E1 precomputes header, frame and CRC
candidates at each of the 16 byte positions, and the extraction lanes became
small because the parser hands them resolved start positions. The table is
1.7 times its estimate, mostly stash compare, relocation and age logic in
flops. Neither holds logic that serves no function.

``LANES = 1`` comes nearest 49,000 and is 2,417 cells smaller. It stalls
ingress on a beat with two message starts, so both settings were run through
the workload: the figures are equal within noise (997 against 999 beats and
468 against 468 table operations per 1,000 cycles, latency 8 cycles in
both), and the other ten runs pass at both. ``LANES`` is set to 1.

.. table:: Workload figures by LANES (testbench built with Verilator)

   ======================  =======  =======  =====
   Figure                  LANES 1  LANES 2  Goal
   ======================  =======  =======  =====
   beats_per_kcycle            997      999  >= 950
   table_ops_per_kcycle        468      468  >= 450
   latency_cycles                8        8  <= 9
   ======================  =======  =======  =====

Open
----

* The parser's E2 loop misses 1.111 ns by about 2.8 ns (see the trial
  placement record), and its restructuring will change the parser count.
* The locked planned size is 98,000 cells, twice the specification's 49,000.
  The size check (1.5 times the planned size) passes at either figure.
