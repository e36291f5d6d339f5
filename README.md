# tpe: Modbus/TCP and DNP3 transaction pairing engine

`tpe` pairs Modbus/TCP and DNP3 requests with their responses for one 100GbE
port of an industrial intrusion detection processor. It takes reassembled TCP
payload as a 128-bit AXI4-Stream at one beat per cycle, parses MBAP and DNP3
headers (with the DNP3 CRC) across segment boundaries, keeps outstanding
requests in a cuckoo table of eight SRAMs and sends one 128-bit event per
pairing, exception, mismatch, duplicate, forbidden function, timeout or
protocol error. It is one flat hardened block on ASAP7 with a seven-metal
stack (M1 to M7), at 900 MHz, with ten SRAM macros and an APB control port.

![Final layout of the route with placement repair: parser orange, context memory magenta, table blue, matcher and events green, APB purple, macros dark](runs/img/2026-12-25-placement-repair-final.png)

The latest sign-off run ended SIGNOFF FAIL, so the design is **not signed
off**. 27 of its 28 checks passed, setup (+0.09 ps) and hold (+4.6 ps)
among them. The rtl check failed in the full run with the same signature as
in two earlier full runs and passed all 7 items when run alone on the same
inputs, so it stands on a 'tool:' row in `signoff/pending`. The project's
own FF clock skew check misses as well (see open items). The RTL was frozen (run record "RTL freeze") and revised once
after the freeze, because the sign-off rtl check could not pair the
registers that synthesis removes (run record "RTL without constant
registers"). The parse loop of the parser was then given fewer logic levels
(run record "Parse loop trial"). The latest route keeps that netlist and
adds a setup repair on the placed database ahead of the clock tree, which
takes placed timing at SS from -142.8 ps to -0.2 ps, and an ECO move for
nets that stay over their slew limit (run record "Route with placement
repair"). The clock tree check was found to read clock pin loads without
the clock wires and was corrected; with the wires the tree meets its skew
limit at SS and misses it at FF. What remains open is listed in
`signoff/pending` and below.

## Targets and results

The table gives each target of the specification against the latest
measured figure. "Placement-repair route" is the route with placement
repair; its sign-off run made the figures marked sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.111 ns | estimated WNS +0.09 ps (sign-off, every mode and corner); -58.7 ps routed before the ECO | sign-off, placement-repair route |
| Placed slack goal | WNS no worse than -55 ps | estimated -0.2 ps on the placed database after its setup repair (SS, placement parasitics, ideal clocks); -142.8 ps before that repair | placement-repair route |
| Hold at every corner | >= 0 | estimated +4.6 ps at FF, both modes | sign-off, placement-repair route |
| Clock pin slew | <= 60 ps | passes (clocks, 16 of 16 items); worst leaf 29.5 ps at TT with global-route parasitics (own check, 50 ps) | sign-off, placement-repair route |
| Ingress throughput | >= 950 beats per 1,000 cycles | 997 | bench `workload` |
| Table throughput | >= 450 operations per 1,000 cycles | 467 | bench `workload` |
| Header to event latency | <= 9 cycles | 9 | bench `latency` |
| Bench | all runs pass, 12 runs under 40 s | 16 of 16 items pass; 35.7 s at -O0 for the 12 runs, median of five (plan section 7.1.1) | sign-off, placement-repair route; plan section 7.1.1 |
| Coverage | 90% lines and branches | passes (3 of 3 items); 99.92% of lines, 99.25% of branches | sign-off, placement-repair route; plan section 7.1.2 |
| Mutants | 85% of 30, 70% of 20 in control | passes; 29 of 30 and 20 of 20 in control, survivor 14 as before (plan section 7.1) | sign-off, placement-repair route |
| Size | about 49,000 instances | 60,303 synthesized (sign-off count): **over** | sign-off, placement-repair route |
| Start utilization | 53% | 52.9% (placed 54%, 57% routed) | placement-repair route |
| Outline | 1.6:1, long edge south | core 229.18 x 143.37 um, die 233.50 x 147.69 um | placement-repair route |
| SLVT share | <= 28% of instances | 14.6% (own check) | placement-repair route |
| Static IR drop | <= 3% per rail, bump map, 3 mW per SRAM | passes; estimated 2.22% on VSS, 1.72% on VDD | sign-off, placement-repair route |
| Metal | M1 to M7, no V7, M8, V8 or M9 | routed on M2 to M7, GDS layer check passes | placement-repair route |
| Router DRC | 0 | 0 after eight passes | placement-repair route |
| Clock skew (plan section 5.1) | 60 ps at SS, 40 ps at FF | 49 ps at SS; 46 ps at FF: **missed** (own check, with clock wires) | placement-repair route |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 27 of 28 checks pass; rtl failed in the full run with the signature of two earlier full runs and passed all 7 items alone on the same inputs ('tool:' row in `signoff/pending`) | placement-repair route |

Slack and IR drop are estimates, because the SRAMs are timed with a
typical-only view at every corner and taken at an assumed 3 mW each.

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

Stage targets: `make platform synth floorplan place place_repair cts grt
route eco final handoff`. Each stage saves its database under `build/tpe/results/asap7/tpe/base/`
and is redone only when the content of its inputs changes. `build/` may be a
link to a cache folder. `make signoff` rebuilds everything, writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and runs the
sign-off command and the own checks (scan shift, four-state reset, clock
tree, clock leaf slew at global route, floorplan on the final database, SLVT
share, GDS layers). Setup is
repaired in full on the placed database (about 4 minutes), whose result is
the placed database that the tree and the integration checks read, and
again after the tree (23 minutes on the latest route); `SETUP_REPAIR_ITERATIONS=20`
bounds the second for a quick trial. Global route repairs slew and hold
only. The `eco` stage times the routed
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

- Clock skew at FF is 46 ps against the plan's 40 ps (own check; 49 ps at
  SS passes). The late end is four far leaves of ungated registers near the
  west edge and the split leaves of the ingress tail branch, the early end
  the first leaves of the parser stage 1 and matcher record branches (plan
  section 5.1). Until the latest route the own clock tree check read clock
  pin loads without the clock wires, so its earlier figures (61 ps at SS,
  37 ps at FF) were too low.
- The sign-off rtl check failed in the latest full run, as in two earlier
  full runs, with 7,145 registers and 348 macro inputs read as different,
  and passed all 7 items when run alone on the same inputs (`signoff run
  --only rtl`), as it did after both earlier failures. Its row in
  `signoff/pending` is marked 'tool:'; the run alone and the sign-off equiv
  check, which passes, stand in.
- The parse loop closes at SS with +0.09 ps after the routed ECO, so any
  change in the parser's stage 3 must be routed and signed off again.
- A scan enable net of 75 loads came out of routing 2% over its slew limit
  and was mended by the ECO, which put its loads in RVT. A fanout bound at
  global route, the direct fix, cost the parse loop 112 ps there and was not
  routed (plan section 5.2).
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
