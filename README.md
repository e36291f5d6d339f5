# tpe: Modbus/TCP and DNP3 transaction pairing engine

`tpe` pairs Modbus/TCP and DNP3 requests with their responses for one 100GbE
port of an industrial intrusion detection processor. It takes reassembled TCP
payload as a 128-bit AXI4-Stream at one beat per cycle, parses MBAP and DNP3
headers (with the DNP3 CRC) across segment boundaries, keeps outstanding
requests in a cuckoo table of eight SRAMs and sends one 128-bit event per
pairing, exception, mismatch, duplicate, forbidden function, timeout or
protocol error. It is one flat hardened block on ASAP7 with a seven-metal
stack (M1 to M7), at 900 MHz, with ten SRAM macros and an APB control port.

![Trial placement: parser orange, context memory magenta, table blue, matcher and events green, APB purple, macros dark, pins red](runs/img/2026-12-22-trial-place.png)

The design is **not signed off**. It has been taken through global and
detailed placement. Clock tree, routing, GDS and the full sign-off run have
not been run yet.

## Targets and results

The table gives each target of the specification against the latest measured
figure. The bench figures and the trial placement come from commit `d549ebb`
(RTL with `LANES = 1` and the restructured parser).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | placed WNS -404 ps, TNS -75.4 ns (660 MHz) | runs/2026-12-22-trial-place.rst |
| Placed slack goal of the trial netlist | WNS no worse than -55 ps | -404 ps: **missed** (parse loop) | same |
| Ingress throughput | >= 950 beats per 1,000 cycles | 997 | bench `workload` |
| Table throughput | >= 450 operations per 1,000 cycles | 468 | bench `workload` |
| Header to event latency | <= 9 cycles | 9 | bench `latency` |
| Size | about 49,000 instances | 65,319 synthesized, 75,109 placed | runs/2026-12-22-first-synthesis.rst |
| SLVT share | <= 28% of instances | 10.6% placed | trial-place |
| Start utilization | 53% | 53.0% (placed 55.0%) | trial-place |
| Outline | 1.6:1, long edge south | core 231.3 x 144.7 um (1.599:1) | trial-place |
| Static IR drop | <= 3% per rail | not run | -- |
| Metal | M1 to M7, no V7, M8, V8 or M9 | platform derived without them; no GDS yet | -- |
| Sign-off | SIGNOFF PASS | lock, design, early (sdc, constrained, exceptions, taps) pass; bench open (R20) | -- |

## Use

The test command, run by CI, is

    make ci

It runs `signoff run signoff/tpe.toml --only lock,design,bench`, each own
check on its bad case, the flow through detailed placement (`make place`),
`signoff run --early` on the placed database, the floorplan and scan check
and the supply check, and ends with `ci: N passed, N failed`.

Stage targets: `make platform synth floorplan place cts grt route final`.
Each stage saves its database under `build/tpe/results/asap7/tpe/base/` and is
redone only when the content of its inputs changes. `build/` may be a link
to a cache folder.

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

- The parse loop (stage E3 of the parser) misses the clock by about 400 ps
  at placement; the table's compare path by about 260 ps.
- Mixed 1- and 2-beat segments on one context macro stall ingress to about
  750 beats per 1,000 cycles (design review R20); the `hazards` run fails on
  it and is listed in `signoff/pending`.
- Cell count is 33% over the planned 49,000, mostly in the parser.
- Clock tree, routing, GDS, IR drop, DRC, LVS, coverage, mutants, gate-level
  simulation, scan shift simulation and the full sign-off are not run yet.
- The locked limits give a planned size of 98,000 cells, twice the
  specification's 49,000 (listed in `signoff/pending`).
