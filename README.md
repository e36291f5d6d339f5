# tpe: Modbus/TCP and DNP3 transaction pairing engine

`tpe` pairs Modbus/TCP and DNP3 requests with their responses for one 100GbE
port of an industrial intrusion detection processor. It takes reassembled TCP
payload as a 128-bit AXI4-Stream at one beat per cycle, parses MBAP and DNP3
headers (with the DNP3 CRC) across segment boundaries, keeps outstanding
requests in a cuckoo table of eight SRAMs and sends one 128-bit event per
pairing, exception, mismatch, duplicate, forbidden function, timeout or
protocol error. It is one flat hardened block on ASAP7 with a seven-metal
stack (M1 to M7), at 900 MHz, with ten SRAM macros and an APB control port.

![Final layout of the route with the second leaf rule: parser orange, context memory magenta, table blue, matcher and events green, APB purple, macros dark](runs/img/2026-12-24-leaf-final.png)

The design is **not signed off**. The RTL was frozen (run record "RTL
freeze") and revised once after the freeze, because the sign-off rtl check
could not pair the registers that synthesis removes (run record "RTL without
constant registers"). The parse loop of the parser was then given fewer
logic levels (run record "Parse loop trial"). That RTL has been routed with
no router violation, taken through the threshold-voltage ECO to the GDS, and
checked by one sign-off run (run record "Route of the parse loop
change"). The same placement was then routed again with a clock leaf rule
that moves every distant leaf buffer to its flops and with repair aiming 20%
below the slew limit (run record "Route with the second leaf rule"), which
cleared the clock pin slew and data slew misses. What its sign-off run left
open is listed in `signoff/pending` and below.

## Targets and results

The table gives each target of the specification against the latest
measured figure. "Leaf route" is the route with the second leaf rule, from
the placement of the parse loop change ("loop route"); its sign-off run made
the figures marked sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.111 ns | WNS -86.4 ps, 136 endpoints, TNS -3.24 ns (sign-off, func SS), all in the parse loop; -136.5 ps before the ECO: **missed** | leaf route |
| Placed slack goal | WNS no worse than -55 ps | -152.7 ps, TNS -34.8 ns: **missed** (parse loop) | loop route |
| Hold at every corner | >= 0 | +3.7 ps at FF, both modes | sign-off, leaf route |
| Clock pin slew | <= 60 ps | passes (clocks, 16 of 16 items); worst leaf 32.4 ps at TT with global-route parasitics (own check) | sign-off, leaf route |
| Ingress throughput | >= 950 beats per 1,000 cycles | 997 | bench `workload` |
| Table throughput | >= 450 operations per 1,000 cycles | 467 | bench `workload` |
| Header to event latency | <= 9 cycles | 9 | bench `latency` |
| Bench | all runs pass, 12 runs under 40 s | 16 of 16 items pass; 35.7 s at -O0 for the 12 runs, median of five (plan section 7.1.1) | sign-off, leaf route; plan section 7.1.1 |
| Coverage | 90% lines and branches | passes (3 of 3 items); 99.92% of lines, 99.23% of branches with the RTL before the loop change | sign-off, leaf route; plan section 7.1.2 |
| Mutants | 85% of 30, 70% of 20 in control | passes; survivor 14 as before (plan section 7.1) | sign-off, leaf route |
| Size | about 49,000 instances | 60,303 synthesized (sign-off count): **over** | sign-off, leaf route |
| Start utilization | 53% | 52.9% (placed 54%, 57% routed) | loop route |
| Outline | 1.6:1, long edge south | core 229.18 x 143.37 um, die 233.50 x 147.69 um | loop route |
| Static IR drop | <= 3% per rail, bump map, 3 mW per SRAM | passes | sign-off, leaf route |
| Metal | M1 to M7, no V7, M8, V8 or M9 | routed on M2 to M7, GDS layer check passes | leaf route |
| Router DRC | 0 | 0 after eight passes | leaf route |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; slack (setup) open on its row; rtl failed in the full run (7,386 registers unpaired), passed alone on the same design (7 of 7); tool row in `signoff/pending` | leaf route |

## Use

The test command, run by CI, is

    make ci

It runs `signoff run signoff/tpe.toml --only lock,design,bench,coverage,mutants`
beside the flow through detailed placement (`make place`), each own check on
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
share, GDS layers). The routed
runs used `SETUP_REPAIR_ITERATIONS=20`, which bounds setup repair after the
tree and leaves it out at global route. The `eco` stage times the routed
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

- The parser misses the clock by 86.4 ps (136 endpoints) after the ECO, and by
  152.7 ps at placement (run record "Route with the second leaf rule"). The
  worst paths close the parse loop through the CRC compare, the byte count,
  the state decode and the first node test, whose groups lie within about
  20 ps of each other. Useful skew cannot close a one-cycle loop. Five RTL
  steps of a third round placed no better (run record "Parse loop, third
  step"), and with the CRC check or the node test fed from a register the
  loop gained 21 ps and nothing, so no change to one select reaches the
  goal of -55 ps. The loop needs a shorter structure as a whole.
- The rtl check failed in the full sign-off run of the leaf route with
  7,386 registers unpaired, the signature it had shown once before, while
  it passed in the previous full run on the same synthesized netlist
  (run record "Route with the second leaf rule"). Run alone on the same
  design it passed all 7 items, so it stands on a 'tool:' row in
  `signoff/pending`, and the next full run tries it again.
- Clock skew between gated branches: 62 ps at SS against the plan's 60 ps
  (own check; plan section 5.1). At FF it is 38 ps against 40 ps. The move
  of the late allow and timeout gates one tree level up is not in the flow.
- The bench is within its budget of 40 s by about 11% only (35.7 s at -O0),
  while one run of the same build varies by up to a third with the load of
  the machine.
- Cell count is 23% over the planned 49,000 (60,313 synthesized with LANES at
  its minimum of 1), mostly in the parser. The
  locked limits give a planned size of 98,000 cells, twice the
  specification's 49,000 (listed in `signoff/pending`).
- The derived platform keeps V9 and Pad above M7; the router needs a
  declared default via on V9 (flow/route_prepare.tcl), which is never placed.
