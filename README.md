# tpe: Modbus/TCP and DNP3 transaction pairing engine

`tpe` pairs Modbus/TCP and DNP3 requests with their responses for one 100GbE
port of an industrial intrusion detection processor. It takes reassembled TCP
payload as a 128-bit AXI4-Stream at one beat per cycle, parses MBAP and DNP3
headers (with the DNP3 CRC) across segment boundaries, keeps outstanding
requests in a cuckoo table of eight SRAMs and sends one 128-bit event per
pairing, exception, mismatch, duplicate, forbidden function, timeout or
protocol error. It is one flat hardened block on ASAP7 with a seven-metal
stack (M1 to M7), at 900 MHz, with ten SRAM macros and an APB control port.

![Final layout of the route with full repair after the tree: parser orange, context memory magenta, table blue, matcher and events green, APB purple, macros dark](runs/img/2026-12-25-full-repair-final.png)

The sign-off command passes (SIGNOFF PASS), but the design is **not yet
signed off**, because two of the project's own clock tree checks miss by a
small margin (see open items). The RTL was frozen (run record "RTL
freeze") and revised once after the freeze, because the sign-off rtl check
could not pair the registers that synthesis removes (run record "RTL without
constant registers"). The parse loop of the parser was then given fewer
logic levels (run record "Parse loop trial"). The latest route keeps that
netlist and changes three flow settings: the placer weights the loop's nets
more, setup repair after the clock tree runs in full, and the routed ECO
takes three paths an endpoint (run record "Route with full repair after the
tree"). It closes setup at SS after the ECO with +1.1 ps. What remains
open is listed in `signoff/pending` and below.

## Targets and results

The table gives each target of the specification against the latest
measured figure. "Full-repair route" is the route with full repair after the
tree, from the weighted placement of the same netlist; its sign-off run made
the figures marked sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.111 ns | WNS +1.1 ps (sign-off, every mode and corner); -67.3 ps routed before the ECO | sign-off, full-repair route |
| Placed slack goal | WNS no worse than -55 ps | -142.8 ps at placement, before any setup repair: **missed** (parse loop); -11.8 ps on the placed and clocked database after the tree's setup repair, placement parasitics | full-repair route |
| Hold at every corner | >= 0 | +3.0 ps at FF, both modes | sign-off, full-repair route |
| Clock pin slew | <= 60 ps | passes (clocks, 16 of 16 items); one leaf 53.9 ps at TT with global-route parasitics, over the own check's 50 ps | sign-off, full-repair route |
| Ingress throughput | >= 950 beats per 1,000 cycles | 997 | bench `workload` |
| Table throughput | >= 450 operations per 1,000 cycles | 467 | bench `workload` |
| Header to event latency | <= 9 cycles | 9 | bench `latency` |
| Bench | all runs pass, 12 runs under 40 s | 16 of 16 items pass; 35.7 s at -O0 for the 12 runs, median of five (plan section 7.1.1) | sign-off, full-repair route; plan section 7.1.1 |
| Coverage | 90% lines and branches | passes (3 of 3 items); 99.92% of lines, 99.23% of branches with the RTL before the loop change | sign-off, full-repair route; plan section 7.1.2 |
| Mutants | 85% of 30, 70% of 20 in control | passes; survivor 14 as before (plan section 7.1) | sign-off, full-repair route |
| Size | about 49,000 instances | 60,303 synthesized (sign-off count): **over** | sign-off, full-repair route |
| Start utilization | 53% | 52.9% (placed 54%, 57% routed) | full-repair route |
| Outline | 1.6:1, long edge south | core 229.18 x 143.37 um, die 233.50 x 147.69 um | full-repair route |
| SLVT share | <= 28% of instances | 14.8% (own check) | full-repair route |
| Static IR drop | <= 3% per rail, bump map, 3 mW per SRAM | passes | sign-off, full-repair route |
| Metal | M1 to M7, no V7, M8, V8 or M9 | routed on M2 to M7, GDS layer check passes | full-repair route |
| Router DRC | 0 | 0 after nine passes | full-repair route |
| Clock skew (plan section 5.1) | 60 ps at SS, 40 ps at FF | 61 ps at SS: **missed** by 1 ps; 37 ps at FF (own check) | full-repair route |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass; the own skew and leaf checks miss (rows in `signoff/pending`) | full-repair route |

## Use

The test command, run by CI, is

    make ci

It runs `signoff run signoff/tpe.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement and its setup repair (`make place_repair`), each own check on
its bad case, the equivalence proof of sign-off mutant 11, `signoff run
--early` on the placed database, the floorplan and scan check, the supply
check and a comparison of the committed bump map with one made from the
floorplan, and ends with `ci: N passed, N failed`. The
function checks take one to two hours, most of it in Verilator builds, well
over the 20 minutes aimed at.

Stage targets: `make platform synth floorplan place cts grt route eco final
handoff`. Each stage saves its database under `build/tpe/results/asap7/tpe/base/`
and is redone only when the content of its inputs changes. `build/` may be a
link to a cache folder. `make signoff` rebuilds everything, writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and runs the
sign-off command and the own checks (scan shift, four-state reset, clock
tree, clock leaf slew at global route, floorplan on the final database, SLVT
share, GDS layers). Setup is
repaired in full after the tree, which takes about an hour on this design;
`SETUP_REPAIR_ITERATIONS=20` bounds it for a quick trial, as every route
before "Route with full repair after the tree" did. Global route repairs
slew and hold only. The `eco` stage times the routed
database with its own extraction and swaps cells between the RVT, LVT and
SLVT flavours, which share one layout, for setup, hold and slew (plan
section 5.2). It adds no cell and leaves every wire in place.

## Tools

The project needs the tools of the `chip` machine, used where they lie:

- `signoff` (the sign-off command, 1.6 or later); only SIGNOFF PASS signs off.
- OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, with the ASAP7
  platform. The seven-metal platform is derived from it at build time.
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13.
- Python 3 and the KLayout Python module (`$PYTHON_EXE`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM, clock-gate and synchronizer wrappers |
| `model/`, `tb/` | reference model, self-checking testbench, SRAM simulation models, four-state reset bench |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review |
| `flow/` | platform derivation, SDC by mode, ORFS configuration and hooks |
| `integration/` | the flow engine's port list, from which the south pin order is derived |
| `signoff/` | sign-off configuration, locked limits, bump feed points, open items |
| `scripts/` | own checks and the CI script |
| `runs/` | run table and run records |
| `tests/cases/` | bad cases of the own checks |

## Open items

- Two own clock tree checks miss. Skew at SS is 61 ps against the plan's
  60 ps (at FF 37 ps against 40 ps); the spread lies between gated
  branches, and moving the late allow and timeout gates one tree level up
  is not in the flow (plan section 5.1). One leaf net of the parser's stage 2
  branch reads 53.9 ps of clock pin slew at TT with global-route parasitics,
  over the own check's 50 ps, which keeps 10 ps for the routed wires; the
  sign-off clocks check passes it after routing. The leaf rule moves buffers
  only on branches of 200 flops or fewer.
- Placement alone misses the placed slack goal (-142.8 ps against -55 ps)
  because the flow repairs setup after the tree, not at placement. The parse
  loop needs the full repair after the tree (about an hour) and the routed
  ECO to close; it ends with +1.1 ps, so any change in the parser's stage 3
  must be routed and signed off again.
- The placer scales its net weights from a worst slack of -4 ns that no
  timing report of the placed design shows; its source was not found, and
  the weight maximum of 20 works round it (plan section 5.2).
- The bench is within its budget of 40 s by about 11% only (35.7 s at -O0),
  while one run of the same build varies by up to a third with the load of
  the machine.
- Cell count is 23% over the planned 49,000 (60,303 synthesized with LANES at
  its minimum of 1), mostly in the parser. The
  locked limits give a planned size of 98,000 cells, twice the
  specification's 49,000 (listed in `signoff/pending`).
- The derived platform keeps V9 and Pad above M7; the router needs a
  declared default via on V9 (flow/route_prepare.tcl), which is never placed.
