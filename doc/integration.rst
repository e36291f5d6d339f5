.. ===========================================================================
.. integration.rst : integration notes of the tpe block
.. ===========================================================================

=============================================
TPE transaction pairing engine: integration
=============================================

1. Block
========

``tpe`` is one flat hard block on ASAP7 with seven metals (M1 to M7), ten
SRAM macros and about 61,000 cells. The chip places eight copies, one for
each 100GbE port, each fed by the flow engine of its port on the south edge
and programmed over APB on the west edge. Ports, registers and event records
are given in the interface document, and the design in the plan.

The figures below come from release 1.2 (run 2026-12-27 release 1.2),
which keeps the netlist and placement of release 1.1 and has a new clock
tree and route, and from its sign-off runs, unless another run is named.
The first sign-off run ended SIGNOFF OPEN with 27 checks passing and the
rtl check failing, as in every earlier full run; the second, on the same
databases, ended SIGNOFF PASS with 29 checks passing (run 2026-12-27
release 1.2, second sign-off run), and gave the same figures. The block is
signed off by that run. It misses one target of the statement of work,
the table capacity (interface section 5.3).

2. Outline and pins
===================

2.1 Outline
-----------

The outline is fixed in the flow settings (plan section 6.1). The core is
placed 2.16 um (eight rows) inside the die on each side. The figures are
given below.

.. table:: Outline

   ===============  ==============================================
   Figure           Value
   ===============  ==============================================
   die              233.496 x 147.690 um, 34,485 um2
   core             229.176 x 143.370 um, 4,244 sites by 531 rows
   core origin      (2.160, 2.160) um
   macros           2 x fakeram_256x128 north-west, 8 x
                    fakeram_256x64 north-east (plan section 6.2)
   ===============  ==============================================

2.2 Pin edges
-------------

Signal pins are placed on three edges, evenly on whole multiples of the
layer's track pitch, each 0.024 x 0.288 um and flush with the die edge. The
east edge has no pins. The edges are given below, with positions read from
the hand-off LEF.

.. table:: Pin edges

   ======  =====  =====  ==========  ===================  =========================================
   Edge    Pins   Layer  Pitch (um)  Span (um)            Ports, in order
   ======  =====  =====  ==========  ===================  =========================================
   south   319    M5     0.672       x 9.900 to 223.596   flow engine ports, west to east
                                                          (section 2.3)
   west    85     M4     0.624       y 4.092 to 56.508    core_rst_n, core_clk, apb_clk, apb_rst_n,
                                                          apb_psel, apb_penable, apb_pwrite,
                                                          apb_paddr, apb_pwdata, apb_prdata,
                                                          apb_pready, apb_pslverr, south to north
   north   33     M5     2.448       x 53.868 to 132.204  scan_en, then scan_in[k] and scan_out[k]
                                                          for k = 0 to 15, west to east
   ======  =====  =====  ==========  ===================  =========================================

Buses run from bit 0 at the west or south end. The west pins stop 4 um
below the context macros. The north pins sit in the widest gap between the
context and table macros.

2.3 South edge order
--------------------

The south order is not chosen in the flow. The floorplan reads it from the
flow engine's port list (``integration/flow_engine_ports.txt``), which gives
the engine's ports facing one ``tpe`` from west to east with the ``tpe``
port that each one drives or receives. ``flow/pins.tcl`` expands each bus
from bit 0, stops on an unreadable line or on a port that ``tpe`` lacks,
and spreads the 319 bits evenly over the M5 tracks from 1 um inside the
core's west edge to 1 um inside its east edge. The list is an input of the
floorplan stage, so a changed engine order moves the pins and reruns the
flow from the floorplan on. The resulting order is given below.

.. table:: South edge order

   ==========  ===========  =====  ==================
   Engine      tpe port     Width  x (um)
   ==========  ===========  =====  ==================
   seg_tvalid  in_tvalid    1      9.900
   seg_tready  in_tready    1      10.572
   seg_tlast   in_tlast     1      11.244
   seg_tuser   in_tuser     1      11.916
   seg_tid     in_tid       9      12.588 to 17.964
   seg_tkeep   in_tkeep     16     18.636 to 28.716
   seg_tdata   in_tdata     128    29.388 to 114.732
   time_base   time_base    32     115.404 to 136.236
   evt_tvalid  ev_tvalid    1      136.908
   evt_tready  ev_tready    1      137.580
   evt_tdata   ev_tdata     128    138.252 to 223.596
   ==========  ===========  =====  ==================

3. Metal use
============

3.1 Layers
----------

The block uses M1 to M7 and nothing above. The stack has no layer above
M7, and the LEF abstract obstructs M1 to M7 over the block (below), so the
chip routes round each block. The use of each layer is given below, with the
routed wire length of the detailed router.

.. table:: Layer use

   =======  ===============================================  ============
   Layer    Use                                              Wire (um)
   =======  ===============================================  ============
   M1       standard cell rails                              0
   M2       standard cell rails, signal routing              114,990
   M3       signal routing                                   189,347
   M4       signal and clock routing, west pins, SRAM pins   148,653
   M5       signal and clock routing, grid straps, south     51,790
            and north pins
   M6       signal and clock routing, grid straps            61,939
   M7       signal and clock routing, grid straps, VDD and   2,964
            VSS pins
   =======  ===============================================  ============

The LEF abstract obstructs M1 to M7 from the west edge to the core's east
edge (x = 231.336 um) over the whole height. The 2.16 um strip along the
east edge holds no shape. The sign-off routing check's finding on nets
above M7 is a pass (6 of 6 items). A listing of the
hand-off GDS's layers, made for this note, holds no shape on a layer above
M7.

3.2 Layers kept above M7
------------------------

The seven-metal platform is derived from the kit at build time
(``flow/derive_platform.py``). It removes V7, M8, V8 and M9 from the
technology LEF, together with the vias and via rules that use one of them
(VIA78, VIA89, VIA9Pad, M8_M7, M9_M8, Pad_M9), and the same layers from the
RC, track and KLayout files. The kit's stack continues above M9 with the cut
layer V9 and the top layer Pad. Neither is in the derivation's list, so both
stay in the derived technology LEF, and the track file still makes Pad
tracks. V9 joins M9 to Pad, so it is one of M9's vias, and Pad is a metal
above M7 with nothing below it to connect to. The derived platform therefore
keeps two layers beyond what the requirement allows. No design reason for
keeping them was found.

The kept V9 is why the route stage declares a via. In the derived stack the
cut layer above M7 is V9, and it has no via left, because VIA9Pad used M9.
The detailed router looks up the default via of the cut layer above each
fixed M7 shape (the grid straps and supply pins) during track assignment,
and crashed on the missing one with signal 11 in
``FlexTAWorker::initFixedObjs`` (run 2026-12-23 trial route). Bounding the
routing layers to M2 to M7 did not avoid the lookup. The route stage
therefore adds a default via ``VIA7Pad`` from M7 through V9 to Pad to the
database's technology before detailed routing (``flow/route_prepare.tcl``).
Nothing is routed above M7, so the via is never placed. The route log
lists the via and finds no shape on V9 or Pad, no wire on Pad and no via up
from M7::

      Layer V9
        default via: VIA7Pad
    [INFO DRT-0033] V9 shape region query size = 0.
    [INFO DRT-0033] Pad shape region query size = 0.
    Total wire length on LAYER Pad = 0 um.
    Up-via summary (total 858833):
         M7         0

The platform was left so because it is an input of every stage. Dropping V9
and Pad reruns the flow from synthesis and moves every result, and whether
the router then runs without the declared via was not tried. Neither layer
reaches the hand-off views. The LEF names no layer above M7, and the GDS
holds no V9 shape (layer 95) and no Pad shape, which has no GDS layer in
the kit's layer map. Note that the project's layer checks look for V7, M8,
V8 and M9 only, so they would not flag a shape on V9 or Pad.

4. Supply
=========

4.1 Grid and pins
-----------------

The grid runs from the M1 and M2 rails to vertical straps on M7, which are
the block's supply pins (plan section 6.3). The pins are given below.

.. table:: Supply pins

   =====  =====  ======  ===========  ===========  ====================
   Pin    Layer  Straps  Width (um)   Pitch (um)   y (um)
   =====  =====  ======  ===========  ===========  ====================
   VDD    M7     42      0.544        5.376        2.151 to 145.539
   VSS    M7     43      0.544        5.376        2.151 to 145.539
   =====  =====  ======  ===========  ===========  ====================

Each VSS strap lies 2.688 um west of a VDD strap. The first VSS strap
starts at x = 3.264 um and the first VDD strap at x = 5.952 um.

4.2 Bumps and feed points
-------------------------

The block is fed from 6 x 4 bumps of 16 um on a 40 um checkerboard,
centred on the die. The bump centres are at x = 16.748 + 40i um
(i = 0 to 5) and y = 13.845 + 40j um (j = 0 to 3), VDD where i + j is
even and VSS where it is odd. Each bump feeds the three straps of its rail
under it at 17 points 1 um apart along its height, 612 points on each rail.
The points are generated from the floorplan database by ``make bumps`` and
listed in the sign-off bump file. The chip's bump map must put its VDD and
VSS bumps over the same straps, or the drop below does not hold.

4.3 Static drop and power
-------------------------

The static drop of the block alone, with ideal supplies at the feed points
and each SRAM taken at 3 mW, is given below. The limit is 3% of the 0.7 V
supply on each rail.

.. table:: Static drop and power, sign-off of run 2026-12-27 release 1.2

   ==========  ===========  =================================================
   Figure      Value        Worst place
   ==========  ===========  =================================================
   drop VSS    2.18%        15.3 mV, clock buffer of table macro 2
   drop VDD    1.72%        12.1 mV, table macro 1
   power       77.4 mW      TT, workload run, 55.7 mW of it in the macros
   ==========  ===========  =================================================

These figures are estimates (section 10). The chip's grid, bumps and package
add their drop on top of the block's, so the chip's budget for each rail
must allow for the block's drop as well.

5. Clocks and resets
====================

5.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. They are
given below, with the mean arrival of each clock at its registers, to which
the port budgets are referred (section 6). The arrivals are measured with
the final extraction.

.. table:: Clocks

   ========  ==========  ==========  =====================================  ======================
   Clock     func        shift       Drives                                 Mean arrival SS, FF
   ========  ==========  ==========  =====================================  ======================
   core_clk  1.111 ns    10 ns       everything but the APB slave, through  352 ps, 231 ps
                                     30 clock gates, and the ten SRAMs
   apb_clk   10 ns       10 ns       APB slave and the APB side of the      74 ps, 47 ps
                                     register handshake (83 flops)
   ========  ==========  ==========  =====================================  ======================

The two domains meet only in the register handshake and in the exchange of
reset state, both through two-stage synchronizers. The block's SDC bounds
every crossing to 1,111 ps with the clock latencies ignored and drops hold
between the clocks. The chip need not relate the clocks in phase or
frequency, but its timing must treat them as asynchronous at the block.

The skew of ``core_clk`` at the flops is 56 ps at SS and 38 ps at FF, read
with placement parasitics as the limits are defined, within the SS limit
of 60 ps and the FF limit of 40 ps (plan section 5.1). With the final
extraction it is 55 ps at SS and 38 ps at FF. The SRAM clocks are tapped
one tree level above the register leaves on purpose. With the final
extraction they arrive at 227 to 257 ps at FF, within the spread of the
flops (231 to 269 ps) but for the two context SRAMs, 4 ps before the
earliest flop.

5.2 Resets
----------

Both resets are active low and synchronous to their clock, and the
clock must run while the reset is asserted. Each unit registers its reset
once, so internal state clears at the second edge of the reset. The raw
ports gate ``in_tready`` and ``apb_pready``, so no transfer completes at an
edge where the reset is low. These two gates are the only paths from an
input to an output. The minimum lengths and the effect of each reset alone,
as the RTL implements them, are given below.

.. table:: Resets

   ==========  ===========  ========================================================================
   Reset       Minimum      Effect when asserted alone
   ==========  ===========  ========================================================================
   core_rst_n  48 core_clk  clears every core register, then a 256-cycle walk writes 0 to the
               cycles       context and table macros. ``ev_tvalid`` falls at the first reset edge,
                            so an event can transfer at that edge but at no later one, and
                            ``in_tready`` and ``ev_tvalid`` stay low until the walk is done. Events
                            in the FIFO and the table's entries are lost, and configuration and
                            counters return to their reset values. STATUS.CORE_READY falls about two
                            APB cycles later. A core register access in progress then ends with
                            ``apb_pslverr``, and so does every new one until CORE_READY is 1 again.
                            ID and STATUS stay readable. After the reset the core takes a request
                            only once it has seen the request low.
   apb_rst_n   4 apb_clk    clears the APB side of the handshake and drops its request, and
               cycles       ``apb_pready`` is held low. A request that the core has already taken is
                            still performed, and the master sees no completion. An access whose
                            setup phase is seen at an edge where ``apb_rst_n`` is low ends with
                            ``apb_pslverr`` and has no effect, unless it reads ID or STATUS at the
                            last such edge. An access set up in the first cycle after the reset is
                            served normally. The core side blocks new requests while it sees the APB
                            reset. Core registers, counters and traffic are not affected.
   ==========  ===========  ========================================================================

The 48 cycles cover the handshake's round trip of about 42 ns, so that an
APB access started before a core reset cannot be performed after it. The
RTL does not count either length. Each reset is timed as a port of its
domain (section 6), so it must be driven from a flop of its clock.

6. Port timing
==============

Every port is constrained against its clock in each mode. Input and output
delays are taken from the clock edge plus the mean arrival of the clock at
the block's registers (section 5.1), so they read as budgets outside the
block against a chip clock balanced to the block's registers. The budgets
are given below.

.. table:: Port budgets

   =====  ==================================================  ========  =========  =========  ==========
   Mode   Ports                                               Clock     Input max  Input min  Output max
   =====  ==================================================  ========  =========  =========  ==========
   func   in_t*, time_base, ev_t*, core_rst_n, scan_en,       core_clk  450 ps     0          500 ps
          scan_in[0..14], scan_out[0..14]
   func   apb_p*, apb_rst_n, scan_in[15], scan_out[15]        apb_clk   4,000 ps   0          4,000 ps
   shift  every port, against the clock of its domain         both      4,000 ps   0          4,000 ps
   =====  ==================================================  ========  =========  =========  ==========

The output minimum is 0 in both modes. The inputs are driven by a
``BUFx4_ASAP7_75t_L`` and the outputs load 10 fF. Both clocks have 35 ps
of setup and 10 ps of hold uncertainty, and cells and wires take a 5%
derate early and late, 10% on the SRAM arcs. In shift, ``scan_en`` is held
at 1. In func, ``scan_en`` also reaches the APB chain, and that crossing is
bounded to 1,561 ps, its input budget and one core period.

The reset gates put ``core_rst_n`` to ``in_tready`` into one core period
with both the input and the output budget. That path has
20.4 ps of slack at SS in OpenSTA with the final extraction of release 1.2,
the worst of the output paths, so
the chip must not spend more than its budgets there. ``apb_rst_n`` to
``apb_pready`` has the same form in the APB period.

7. Scan
=======

Every flop is a mux-D scan flop (SDFH), stitched into 16 chains after
placement. The chains are given below, as traced by the scan shift check.

.. table:: Scan chains

   ======  ========  ==========  ===================
   Chains  Clock     Flops each  Ports
   ======  ========  ==========  ===================
   0..14   core_clk  683 to 686  scan_in[k], scan_out[k]
   15      apb_clk   83          scan_in[15], scan_out[15]
   ======  ========  ==========  ===================

The 16 chains hold 10,341 flops. Shift runs at 100 MHz on both clocks with
``scan_en`` at 1 (section 6). ``scan_en`` also drives the test enable of
all 30 clock gates (``ICGx1_ASAP7_75t_L`` behind ``tpe_clock_gate``), so
every gate is open in shift. In functional mode ``scan_en`` must be 0. The
chains are stitched by location in strips from west to east, down one half
of a strip and up the other, so each starts and ends near its ports. A
first synchronizer stage is stitched straight into its second stage, and no
chain ends on a flop that samples the other clock. The scan flops have an
inverting output only (QN), and each flop takes the QN of the one before,
so data is inverted at every flop. The scan shift check shifted 1,572
cycles of random data through the chains of the final database in
simulation. No test patterns were generated.

8. APB programming
==================

Registers are reached over APB as described in the interface document,
section 6. ID and STATUS answer in the first access cycle. Every other
register lies in the core domain. An access to it takes 5 APB cycles from
the setup phase to the cycle with ``apb_pready`` high when at least one idle
cycle precedes the setup phase, and 6 when the setup phase directly follows
the completing cycle of another core register access. Software must wait for
STATUS.CORE_READY after a core reset before it programs the block. The
registers that the chip's software sets up are listed below.

.. table:: Programming

   ======================  =============================================================
   Registers               Use
   ======================  =============================================================
   TIMEOUT_MODBUS,         request timeout in units of the time window, bits 18:0, reset
   TIMEOUT_DNP3            500,000 units
   TIME_SHIFT              selects ``time_base[SHIFT+19:SHIFT]`` as the time window,
                           reset 10, saturated at 12. Change it only while OCCUPANCY
                           is 0 (interface document, section 6.2)
   MODBUS_ALLOW0..3,       one allow bit for each function code 0 to 127, reset all
   DNP3_ALLOW0..3          allowed. Codes of 128 and above are never allowed
   counters 0x100..0x13C   16 counters of 32 bits that wrap, cleared by core reset only
   OCCUPANCY 0x140         entries now held in the table and stash
   FLOW_CLEAR              clears one flow index for reuse (below)
   ======================  =============================================================

A timeout in ``time_base`` counts is the register value times 2^SHIFT. The
chip sets the rate of ``time_base``, and with it the timeouts.

A flow index must be cleared before the flow engine gives it to a new
connection. Software writes the index to FLOW_CLEAR and reads STATUS bit 1
(CLEAR_BUSY) or FLOW_CLEAR bit 31 until it is 0, and only then lets the
engine send the new connection's data. The clear takes at most 10,000 core
cycles under full load. Segments of the flow that arrive meanwhile wait at
ingress and are parsed as the new connection's. A write of FLOW_CLEAR while
a clear is busy ends with ``apb_pslverr`` and has no effect (interface
document, section 6.3).

9. Hand-off views
=================

``make handoff`` writes the views below from the final database of run
2026-12-27 release 1.2, after the routed ECO.

.. table:: Hand-off views

   ===============  =========================================================  ============
   File             Made by                                                    Corner
   ===============  =========================================================  ============
   tpe.gds          KLayout merge of the final database with the standard      --
                    cell layouts, SRAMs left empty. Layer check passed
   tpe.lef          ``write_abstract_lef -bloat_occupied_layers``, pins on     --
                    M4, M5 and M7, obstruction on M1 to M7
   tpe_slow.lib     ``write_timing_model`` in a session with the slow corner   SS, 0.63 V,
                    alone                                                      100 C
   tpe_fast.lib     ``write_timing_model`` in a session with the fast corner   FF, 0.77 V,
                    alone                                                      0 C
   tpe.v            final netlist                                              --
   tpe_slow.spef,   one OpenRCX extraction of the final database, written      both
   tpe_fast.spef    under both names
   tpe.sdc          func mode SDC as written by the final stage                --
   ===============  =========================================================  ============

Each Liberty view is written in a separate session, because with both
corners loaded the fast view took the slow clock-to-output times. Both are
timed from a copy of the final SDC without ``set_driving_cell``, which the
timing model would otherwise count into every arc, and with the final
SPEF. The views were not read back at a chip top.

The views must not be read for more than they are:

* The Liberty is an abstract of the block timed with the block's SDC, in
  func mode only. Its arcs include the block's clock tree, uncertainty and
  derates, and are taken against the clock ports, so hold constraints
  of about 120 to 270 ps on the ``core_clk`` inputs at SS are expected.
  There is no shift mode view and no power.
* The GDS holds the ten SRAM macros as empty cells, because the kit has no
  layout for them. The macro layouts must be supplied at the chip.
* The arcs through an SRAM rest on the SRAMs' typical-only timing view,
  derated by 10% at both corners (section 10).
* ASAP7 has one extraction rule set, so the two SPEF files are the same
  file and carry no corner.
* ``tpe.sdc`` sets ``-reference_pin`` on internal register clock pins, so
  it applies to the block's netlist and not to its abstract, and it keeps
  the ``BUFx4_ASAP7_75t_L`` drivers and 10 fF loads. No shift mode SDC is
  handed off.
* Hold inside the block reads +5.2 ps at FF in the
  sign-off run. A flat analysis at the chip, with another extraction or
  another clock arrival at the block's port, may read a few ps different
  and can fail where the block passed.

10. Known limits
================

The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) have a typical-only
timing view, which the SDC uses at both corners with a 10% derate. The
static drop takes each SRAM at an assumed 3 mW, and the power figure rests
on the same assumption and on the typical views. Every figure that rests on
either is an estimate. These are listed below.

.. table:: Estimates, sign-off of run 2026-12-27 release 1.2

   ==============================  =================================  ==============================
   Figure                          Value                              Rests on
   ==============================  =================================  ==============================
   setup slack, SS                 +0.3 ps                            SRAM timing view, as the worst
                                                                      of all paths
   hold slack, FF                  +5.1 ps                            SRAM timing view, as the worst
                                                                      of all paths
   every path into or out of an    --                                 SRAM timing view, at SS and FF
   SRAM, at either corner
   SRAM arcs in the Liberty views  --                                 SRAM timing view
   static drop, VSS                2.18%                              3 mW per SRAM
   static drop, VDD                1.72%                              3 mW per SRAM
   power                           77.4 mW                            3 mW per SRAM, SRAM views
   ==============================  =================================  ==============================

Other limits known at this route:

* The table refuses its first insert below the 2,048 entries it is sized
  for (section 1).
* The derived platform keeps V9 and Pad (section 3.2).
* The SRAM macros are empty in the GDS (section 9).
* The hand-off views were not read back at a chip top, and no scan
  patterns were made.
