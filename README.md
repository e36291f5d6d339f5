# tpe: Modbus/TCP and DNP3 transaction pairing engine

`tpe` pairs Modbus/TCP and DNP3 requests with their responses for one 100GbE
port of an industrial intrusion detection processor. It takes reassembled TCP
payload as a 128-bit AXI4-Stream at one beat per cycle, parses MBAP and DNP3
headers (with the DNP3 CRC) across segment boundaries, keeps outstanding
requests in a cuckoo table of eight SRAMs and sends one 128-bit event per
pairing, exception, mismatch, duplicate, forbidden function, timeout or
protocol error. It is one flat hardened block on ASAP7 with a seven-metal
stack (M1 to M7), at 900 MHz, with ten SRAM macros and an APB control port.

![Final layout of the route with the threshold-voltage ECO: parser orange, context memory magenta, table blue, matcher and events green, APB purple, macros dark](runs/img/2026-12-23-vt-eco-final.png)

The design is **not signed off**. The RTL is frozen (run record "RTL
freeze"). It has been routed with no router violation, taken through a
threshold-voltage ECO to the GDS and the hand-off views, and signed off by
`make signoff` (run record "Route with the threshold-voltage ECO"). What
that run left open is listed in `signoff/pending` and below.

## Targets and results

The table gives each target of the specification against the latest
measured figure. "Route with the ECO" is the latest routed run; its
sign-off run made the figures marked sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.111 ns | WNS -32.3 ps, 41 endpoints, TNS -0.37 ns (sign-off, func SS), all in the parser; -111.8 ps before the ECO | route with the ECO |
| Placed slack goal | WNS no worse than -55 ps | -142.5 ps: **missed** (parser only) | route with the ECO |
| Hold at every corner | >= 0 | +2.2 ps at FF, +4.0 ps at SS, +5.9 ps at TT, both modes | sign-off, route with the ECO |
| Ingress throughput | >= 950 beats per 1,000 cycles | 997 | bench `workload` |
| Table throughput | >= 450 operations per 1,000 cycles | 468 | bench `workload` |
| Header to event latency | <= 9 cycles | 9 | bench `latency` |
| Bench | all runs pass, 12 runs under 40 s | 16 of 16 items pass; 49.8 s at -O0 for the 12 runs: **over 40 s** | sign-off, route with the ECO |
| Coverage | 90% lines and branches | passes (3 of 3 items) | sign-off, route with the ECO |
| Mutants | 85% of 30, 70% of 20 in control | passes (2 of 2 items); survivors 11 (proved equivalent) and 14 (needs 262,144 cycles), plan section 7.1 | sign-off, route with the ECO |
| Size | about 49,000 instances | 60,352 synthesized; 71,661 routed | route with the ECO |
| Start utilization | 53% | 52.9% (placed 54%, 57% routed) | RTL freeze, route with the ECO |
| Outline | 1.6:1, long edge south | core 229.23 x 143.37 um, die 233.66 x 147.69 um | RTL freeze |
| Static IR drop | <= 3% per rail, bump map, 3 mW per SRAM | worst rail 2.27%: passes | sign-off, route with the ECO |
| Metal | M1 to M7, no V7, M8, V8 or M9 | routed on M2 to M7, GDS layer check passes | route with the ECO |
| Router DRC | 0 | 0 after eight passes | route with the ECO |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack (setup) and rtl open | route with the ECO |

## Use

The test command, run by CI, is

    make ci

It runs `signoff run signoff/tpe.toml --only lock,design,bench,coverage,mutants`
beside the flow through detailed placement (`make place`), each own check on
its bad case, the equivalence proof of sign-off mutant 11, `signoff run
--early` on the placed database, the floorplan and scan check, the supply
check and a comparison of the committed bump map with one made from the
floorplan, and ends with `ci: N passed, N failed`. The
function checks take most of an hour, well over the 20 minutes aimed at.

Stage targets: `make platform synth floorplan place cts grt route eco final
handoff`. Each stage saves its database under `build/tpe/results/asap7/tpe/base/`
and is redone only when the content of its inputs changes. `build/` may be a
link to a cache folder. `make signoff` rebuilds everything, writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and runs the
sign-off command and the own checks (scan shift, four-state reset, clock
tree, floorplan on the final database, SLVT share, GDS layers). The routed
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

- The parser misses the clock by 32.3 ps after the ECO (41 endpoints), and
  by 142.5 ps at placement. The worst paths are the ingress beat to the
  stage 1 hunt registers and the parse loop into `resume_crc`, whose
  cells are all SLVT now. Every other unit meets timing.
- The rtl check reads 8,080 registers as different from the RTL, because
  synthesis ties off 1,879 RTL registers whose next state is constant and
  merges 448 equal ones, which leaves their RTL twins unpaired (run record
  "RTL comparison and dropped registers"). Keeping them in synthesis passes
  the check but adds 12,744 cells, so the RTL is to lose them instead.
- Clock skew between gated branches: 74 ps at SS and 45 ps at FF against
  the plan's 60 and 40 ps (own check on the frozen RTL's route; plan
  section 5.1).
- The bench takes 49.8 s at -O0 for its 12 runs, over the 40 s aimed at;
  no check was cut to reach it.
- Cell count is 23% over the planned 49,000, mostly in the parser. The
  locked limits give a planned size of 98,000 cells, twice the
  specification's 49,000 (listed in `signoff/pending`).
- The derived platform keeps V9 and Pad above M7; the router needs a
  declared default via on V9 (flow/route_prepare.tcl), which is never placed.
