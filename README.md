# tpe: Modbus/TCP and DNP3 transaction pairing engine

`tpe` pairs Modbus/TCP and DNP3 requests with their responses for one 100GbE
port of an industrial intrusion detection processor. It takes reassembled TCP
payload as a 128-bit AXI4-Stream at one beat per cycle, parses MBAP and DNP3
headers (with the DNP3 CRC) across segment boundaries, keeps outstanding
requests in a cuckoo table of eight SRAMs and sends one 128-bit event per
pairing, exception, mismatch, duplicate, forbidden function, timeout or
protocol error. It is one flat hardened block on ASAP7 with a seven-metal
stack (M1 to M7), at 900 MHz, with ten SRAM macros and an APB control port.
Chip integration places eight copies; the integration notes
(`doc/integration.rst`) give the outline, pins, supply, clocks, scan,
programming and hand-off views.

![Final layout of release 1.0 (the same database as the route with placement repair): parser orange, context memory magenta, table blue, matcher and events green, APB purple, macros dark](runs/img/2026-12-25-placement-repair-final.png)

Release 1.0, built by one `make signoff` from a clean checkout into an
empty build folder, ended **SIGNOFF OPEN**, so the design is **not signed
off**. 28 of its 29 checks passed, setup (+0.087 ps at SS), hold (+4.6 ps at
FF), DRC, LVS, IR drop and the goals among them. The rtl check failed in
the full run, and passed all 7 items whenever it ran alone or beside the
bench, power, equiv or the structural checks (run record "Release 1.0:
sign-off from a clean checkout"). A second clean run of the release on
another machine, with version 1.6d of the sign-off command, gave the same
databases and the same verdict; the check alone passed there too, and the
two runs differ only in how the check paired the registers (section 9 of
that record). The smallest failing set found is five checks: `--only
rtl,gatesim,mutants,coverage,bench` fails it, and the same set without
bench passes it, on the same checkout and databases (run record "RTL check
beside other checks"). It stands on a 'tool:' row in `signoff/pending`.
Of the project's own checks all pass but the clock skew at FF read with
the tree's placement parasitics, as the plan defines the limit (46 ps
against 40 ps). With the final extraction the same tree reads 40 ps at FF
and 54 ps at SS, within both limits (rows `clock_routed_ff` and
`clock_routed_ss`). Three attempts on the skew met the FF limit on the
estimate and were withdrawn: a tree rework made the routed tree worse (run
record "Tree rework"), and a cluster tree, with and without dummy loads on
its split buffers, met both limits once routed (37 ps at FF at best) but
left the parse loop 5.1 to 5.8 ps short of setup after the routed ECO (run
record "Clock tree clusters"). A fourth, the cluster tree on a placement
repaired to a 15 ps setup margin, lost that margin in the tree and was
stopped at global route, 33 ps behind the release (same record, section
9).

## Release 1.0

Release 1.0 is the route that `make signoff` built from a clean checkout of
commit 7b4cc90 into an empty build folder, with nothing set on the command
line (run record "Release 1.0: sign-off from a clean checkout"). Its
databases are byte for byte those of the route with placement repair.
Commits after 7b4cc90 add documents and checks and leave the flow files
that build the databases as they were; `make handoff` now also loads the
views back.

Closed in release 1.0:

- The outline is fixed figures (core 229.176 x 143.370 um, die
  233.496 x 147.690 um, 34,485 um2) and meets the locked die-area goal.
- Every stage's thread count is pinned, and one `make signoff` from a clean
  checkout gives the recorded route exactly (equal SHA-256 sums of every
  database from synthesis to the final one).
- 28 sign-off checks pass, timing at both corners and both modes among them.
- The release views load in the tools that consume them
  (`scripts/check_handoff.sh`, part of `make handoff` since the release).
- CI starts from an empty build folder and passes in 69 minutes.
- The planned size is given by unit (plan section 1.1), and hold buffers are
  counted by path class on the final database (plan section 5.2).

Open in release 1.0:

- The rtl check fails in the full sign-off run and passes alone ('tool:'
  row), with signoff 1.6 and 1.6d alike; the smallest failing set found is
  rtl with gatesim, mutants, coverage and bench.
- Clock skew at FF is 46 ps against the plan's 40 ps on the release route
  with placement parasitics (40 ps with the final extraction).
- Setup closes with +0.087 ps only, and only after the routed ECO.
- 7,633 hold buffers, 79% of them on scan links that cross clock leaves.

The hand-off views are written by `make handoff` to `build/tpe/handoff/`
and loaded back by `scripts/check_handoff.sh` (LEF against the seven-metal
technology, each Liberty in OpenSTA, the netlist with its SPEF and SDC timed
at SS and FF):

| View | File | Notes |
|---|---|---|
| Layout | `tpe.gds` | SRAMs are empty cells, placed by name |
| Abstract | `tpe.lef` | M1 to M7, supply pins on M7 |
| Timing, slow corner | `tpe_slow.lib` | written with SS loaded alone |
| Timing, fast corner | `tpe_fast.lib` | written with FF loaded alone |
| Netlist | `tpe.v` | final netlist with scan, tree and hold buffers |
| Parasitics | `tpe_slow.spef`, `tpe_fast.spef` | one extraction, the kit has one rule set |
| Constraints | `tpe.sdc` | functional mode |

## Targets and results

The table gives each target of the specification against the release 1.0
run (commit 7b4cc90), whose sign-off made the figures marked sign-off.
Slack, hold and IR drop are estimates, because the SRAMs are timed with a
typical-only view at every corner and taken at an assumed 3 mW each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.111 ns | WNS +0.087 ps (estimate; sign-off, every mode and corner); -58.7 ps routed before the ECO | sign-off, release 1.0 |
| Placed slack goal | WNS no worse than -55 ps | -0.2 ps (estimate) on the placed database after its setup repair (SS, placement parasitics, ideal clocks); -142.8 ps before that repair | release 1.0 |
| Hold at every corner | >= 0 | +4.6 ps at FF (estimate), both modes | sign-off, release 1.0 |
| Clock pin slew | <= 60 ps | 28.9 ps at TT (sign-off, 16 of 16 clock items); worst leaf 29.5 ps at TT with global-route parasitics (own check, 50 ps) | sign-off, release 1.0 |
| Ingress throughput | >= 950 beats per 1,000 cycles | 997 | sign-off bench `workload`, release 1.0 |
| Table throughput | >= 450 operations per 1,000 cycles | 467 | sign-off bench `workload`, release 1.0 |
| Header to event latency | <= 9 cycles | 9 | sign-off bench `latency`, release 1.0 |
| Bench | all runs pass, 12 runs under 40 s | 16 of 16 items pass; 35.7 s at -O0 for the 12 runs, median of five (plan section 7.1.1) | sign-off, release 1.0; plan section 7.1.1 |
| Coverage | 90% lines and branches | 99.92% of lines, 99.25% of branches | sign-off, release 1.0 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 in control, survivor 14 as before (plan section 7.1) | sign-off, release 1.0 |
| Size | about 49,000 instances (the specification's estimate) | 60,303 synthesized (sign-off count), 23% over the estimate; the plan now gives the size by unit (plan section 1.1), with the parser at 36,332 | sign-off, release 1.0 |
| Start utilization | 53% | 52.9% (placed 54%, 57.1% routed) | release 1.0 |
| Outline | 1.6:1, long edge south; die area goal 34,480 to 34,490 um2 | core 229.176 x 143.370 um, die 233.496 x 147.690 um, 34,485 um2 (goal passes) | sign-off, release 1.0 |
| SLVT share | <= 28% of instances | 14.6% (own check) | release 1.0 |
| Static IR drop | <= 3% per rail, bump map, 3 mW per SRAM | 2.22% on VSS, 1.72% on VDD (estimate) | sign-off, release 1.0 |
| Metal | M1 to M7, no V7, M8, V8 or M9 | routed on M2 to M7, GDS layer check passes; the derived stack keeps V9 and Pad (plan section 6.5) | release 1.0 |
| Router DRC | 0 | 0 after eight passes; sign-off drc passes | sign-off, release 1.0 |
| Clock skew (plan section 5.1) | 60 ps at SS, 40 ps at FF | 49 ps at SS; 46 ps at FF: **missed** (own check, placement parasitics); 54 and 40 ps with the final extraction (own checks, pass) | release 1.0 |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 28 of 29 checks pass; rtl open on a 'tool:' row | sign-off, release 1.0 |

## Use

The test command, run by CI, is

    make ci

It runs `signoff run signoff/tpe.toml --only lock,design,bench,coverage,mutants`
at 8 jobs beside the flow through placement and its setup repair (`make
place_repair`), each own check on its bad case, the equivalence proof of
sign-off mutant 11, `signoff run --early` on the placed database, the
floorplan and scan check, the outline guard, the supply check and a
comparison of the committed bump map with one made from the floorplan, and
ends with `ci: N passed, N failed`. CI starts from an empty build folder.
From empty it passed in 4,143 s (69 minutes) on commit 7b4cc90, and in
3,998 s (67 minutes, 34 steps, beside a detailed routing run) on commit
c500a41, against 20 minutes aimed at; the flow took 20 of them, and the rest is the sign-off
command's Verilator builds of the bench, coverage and mutants, which it
compiles at four jobs each.

Stage targets: `make platform synth floorplan place place_repair cts grt
route eco final handoff`. Each stage saves its database under
`build/tpe/results/asap7/tpe/base/` and is redone only when the content of
its inputs changes. Each stage's thread count is pinned in the Makefile
(8, and 12 for global route, detailed route and the final stage), because
placement, repair and routing give another result at another count; the
same count gives the same databases. `build/` may be a link to a cache
folder made by hand. `make signoff` rebuilds everything, writes and loads
the hand-off views, runs the sign-off command at 8 jobs and then the own
checks (scan shift, four-state reset, clock tree, clock leaf slew at global
route, clock tree on the routed database with the final extraction,
floorplan on the final database, SLVT share, GDS layers). From an
empty folder it took 3 hours 47 minutes on release 1.0 (1:52 to the
hand-off views, 1:51 for the sign-off command at 8 jobs). The outline is fixed (core
229.176 x 143.370 um), and the floorplan stops if a netlist leaves a start
utilization outside 50 to 56%. Setup is repaired in full on the placed
database and again after the tree; `SETUP_REPAIR_ITERATIONS=20` bounds the
second for a quick trial. Global route repairs slew and hold only. The `eco`
stage times the routed database with its own extraction and swaps cells
between the RVT, LVT and SLVT flavours, which share one layout, for setup,
hold and slew (plan section 5.2). It adds no cell and leaves every wire in
place.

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
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), design review |
| `flow/` | platform derivation, SDC by mode, ORFS configuration and hooks |
| `integration/` | the flow engine's port list, from which the south pin order is derived |
| `signoff/` | sign-off configuration, locked limits, bump feed points, open items |
| `scripts/` | own checks, hand-off check, hold buffer count, CI script |
| `runs/` | run table and run records |
| `tests/cases/` | bad cases of the own checks |

## Open items

- The sign-off rtl check fails in every full run of these databases and
  passes all 7 items when run alone (546 to 581 s at 4 jobs with signoff
  1.6d). With 1.6 the full runs gave 7,145 of 10,626 registers different,
  with 1.6d 7,386 of 10,159; in both, 348 of 878 macro inputs and
  `u_parser.cur_defer` first. The smallest failing set found is `--only
  rtl,gatesim,mutants,coverage,bench` (7 jobs, 4,205 s); without bench the
  same set passes (4,148 s), and so does every pair tried, the check beside
  a second run of gatesim, and the check beside gatesim with `patience =
  1`. The verdict thus follows which checks share the run while the check
  waits behind the Verilator checks, not the design, the load or the
  time-outs (run record "RTL check beside other checks"). Its row in
  `signoff/pending` is marked 'tool:'; the runs of the check on its own and
  the sign-off equiv check stand in.
- Clock skew at FF is 46 ps against the plan's 40 ps on the release route,
  read with placement parasitics, and 40 ps with the final extraction.
  Four attempts (plan section 5.1), all withdrawn: a tree rework (routed
  tree worse), a cluster tree (skew within both limits on the estimate and
  routed, but setup -5.1 ps after the routed ECO, because the far-leaf rule
  made near leaves of a split buffer switch earlier) and the cluster tree
  with dummy loads on those buffers (36 ps on the estimate and 37 ps routed
  at FF, but setup -5.8 ps on the parse loop and -22.3 ps from `scan_en`
  into a clock gate after the ECO). A fourth repaired the placement to a
  15 ps setup margin under the cluster tree; the tree used the margin up
  and global route stood at -93.2 ps against the release's -60.3 ps, so
  it was stopped before detailed routing. The loop's +0.1 ps leaves no
  room for a tree that moves its clock arrivals; the row stands in
  `signoff/pending` with its cause.
- The parse loop closes at SS with +0.087 ps after the routed ECO, so any
  change in the parser's stage 3 must be routed and signed off again.
- Hold repair adds 7,633 buffers (10.8% of the logic cells), 79% of them on
  scan links that cross clock leaves, because the chains are stitched by
  location. Stitching by branch and leaf first would remove most of them
  (plan section 5.2); the chain order is unchanged.
- The derived platform keeps V9 and Pad above M7, which the requirement
  does not allow; the router needs a declared via on V9
  (`flow/route_prepare.tcl`), which it never places (plan section 6.5).
  Removing both needs a new route.
- The placer scales its net weights from a worst slack of -4 ns that no
  timing report of the placed design shows; its source was not found, and
  the weight maximum of 20 works round it (plan section 5.2).
- The bench is within its budget of 40 s by about 11% only (35.7 s at -O0),
  while one run of the same build varies by up to a third with the load of
  the machine.
- CI takes 69 minutes against the 20 aimed at, nearly all of it in the
  sign-off command's Verilator builds.
