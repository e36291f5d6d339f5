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

![Final layout of release 1.1: parser orange, context memory magenta, table blue, matcher and events green, APB purple, macros dark](runs/img/2026-12-26-release-1.1-final.png)

Release 1.1 is the current layout. It mends three RTL defects of release
1.0 (the table's slot order beside stash relocations, the age sweep during
flow clears, and `ev_tvalid` at the second edge of a core reset) and was
laid out anew with the flow files of release 1.0. Its sign-off run ended
**SIGNOFF OPEN**, so the design is **not signed off**: 27 checks passed,
setup (+2.1 ps at SS), hold (+5.2 ps at FF), DRC, LVS, IR drop, gatesim and
the goals among them, and the rtl check failed with the same signature as in
every full run of release 1.0 ('tool:' row in `signoff/pending`).
Of the project's own checks, the four clock skew checks fail: the new tree
spreads 76 ps at SS and 60 ps at FF with placement parasitics (limits 60
and 40 ps), and 66 and 55 ps with the final extraction, where release 1.0
had 49 and 46 ps (40 ps at FF routed). The table refuses its first insert
with random keys at 1,602 to 1,797 entries, not at the 2,048 it is sized
for. Each stands in `signoff/pending` with its cause.

## Release 1.1

Release 1.1 is the route that `make final` built into an empty build
folder from the RTL and flow files of commit a966e0d, with nothing set on
the command line, followed by `make signoff SIGNOFF_ARGS=--record` (run
record "Release 1.1: table slots, age sweep beside a clear, ev_tvalid in
reset"). The flow started on the same file contents just before they were
committed, and ran while other jobs shared the machine. Unlike release 1.0
it was not repeated from a clean checkout. Commits after a966e0d change
documents, records and `signoff/pending` only.

Closed in release 1.1:

- A record alone in the block keeps the 9-cycle latency while relocations
  run, a flow clear no longer stops the age sweep, and no event transfers
  after the first edge of a core reset (plan sections 2.9, 2.13 and 5).
  Each has a bench step that fails on release 1.0 (run record, section 2).
- Table throughput stays at 466 operations per 1,000 cycles, a flow clear
  under full load takes 7,165 cycles (limit 10,000), and no insert is
  refused below 1,500 entries.
- Setup closes at SS with +2.1 ps after the routed ECO, and hold at FF
  with +5.2 ps (sign-off slack check).

Open in release 1.1:

- Clock skew at SS and FF, placement parasitics and final extraction
  alike (above).
- Table capacity: first refusal at 1,602 to 1,797 entries with random keys
  against the 2,048 the statement of work sizes the table for (interface
  section 5.3).
- The rtl check fails in the full sign-off run ('tool:' row), as it did in
  every full run of release 1.0.
- 8,624 hold buffers, 75% of them on scan links that cross clock leaves
  (plan section 5.2).

The patches under `runs/patches/` are changes of withdrawn attempts, kept
outside the build and CI. The three clock tree patches
(`2026-12-26-clock-tree-clusters`, `-clock-tree-dummies` and
`-placement-margin`) apply to the flow files of commit 7b4cc90, which
release 1.1 still uses; the parse loop patches apply to the commits named in
their run records (04ccfbd, 61df661 and e742e25). Release 1.0, built from a
clean checkout of commit 7b4cc90, is described in its run record "Release
1.0: sign-off from a clean checkout".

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

The table gives each target of the specification against release 1.1
(RTL and flow files of commit a966e0d), whose sign-off made the figures
marked sign-off. Slack, hold and IR drop are estimates, because the SRAMs
are timed with a typical-only view at every corner and taken at an assumed
3 mW each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.111 ns | WNS +2.1 ps (estimate; sign-off slack check, every mode and corner); -49.3 ps routed before the ECO | sign-off, release 1.1 |
| Placed slack goal | WNS no worse than -55 ps | +0.19 ps (estimate) on the placed database after its setup repair (SS, placement parasitics, ideal clocks); -190.8 ps before that repair | release 1.1 |
| Hold at every corner | >= 0 | +5.2 ps at FF (estimate), both modes | sign-off, release 1.1 |
| Clock pin slew | <= 60 ps | 25.8 ps at TT (sign-off, 16 of 16 clock items); worst leaf 28.7 ps at TT with global-route parasitics (own check, 50 ps) | sign-off, release 1.1 |
| Ingress throughput | >= 950 beats per 1,000 cycles | 997 | sign-off bench `workload`, release 1.1 |
| Table throughput | >= 450 operations per 1,000 cycles | 466 | sign-off bench `workload`, release 1.1 |
| Header to event latency | <= 9 cycles | 9, also for 16 lone responses beside four stash entries | sign-off bench `latency`, release 1.1 |
| Table capacity | 2,048 requests (8 x 256x64) | first TABLE_FULL at 1,602 to 1,797 entries with random keys (mean 1,705, seeds 1 to 8): **missed**; none refused below 1,500 (`fill`) | bench capacity mode, commit a966e0d |
| Bench | all runs pass, 12 runs under 40 s | 16 of 16 items pass; 37.9 s at -O0 for the 12 runs, median of five (plan section 7.1.1) | sign-off, release 1.1; plan section 7.1.1 |
| Coverage | 90% lines and branches | 99.92% of lines, 99.13% of branches | sign-off, release 1.1 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 in control, survivor 14 as before (plan section 7.1) | sign-off, release 1.1 |
| Size | about 49,000 instances (the specification's estimate) | 60,811 standard cells synthesized, 24% over the estimate; 55,650 without buffers and ties, the size check's count, within its 73,500; the plan gives the size by unit (plan section 1.1) | sign-off, release 1.1 |
| Start utilization | 53% | 53.2% (placed 54%, 57.5% routed) | release 1.1 |
| Outline | 1.6:1, long edge south; die area goal 34,480 to 34,490 um2 | core 229.176 x 143.370 um, die 233.496 x 147.690 um, 34,485 um2 (goal passes) | sign-off, release 1.1 |
| SLVT share | <= 28% of instances | 13.7% (own check) | release 1.1 |
| Static IR drop | <= 3% per rail, bump map, 3 mW per SRAM | 2.26% on VSS, 1.72% on VDD (estimate) | sign-off, release 1.1 |
| Metal | M1 to M7, no V7, M8, V8 or M9 | routed on M2 to M7, GDS layer check passes; the derived stack keeps V9 and Pad (plan section 6.5) | release 1.1 |
| Router DRC | 0 | 0; sign-off drc passes | sign-off, release 1.1 |
| Clock skew (plan section 5.1) | 60 ps at SS, 40 ps at FF | 76 ps at SS and 60 ps at FF with placement parasitics, 66 and 55 ps with the final extraction: **missed** at both corners (own checks) | release 1.1 |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 27 checks pass; rtl open on a 'tool:' row | sign-off, release 1.1 |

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

- The sign-off rtl check fails in the full run of release 1.1 (7,154 of
  10,636 registers and 348 of 878 macro inputs, `u_parser.cur_defer`
  first), as in every full run of release 1.0, whose check passed all 7
  items when run alone (546 to 581 s at 4 jobs with signoff
  1.6d). The smallest failing set found is `--only
  rtl,gatesim,mutants,coverage,bench` (7 jobs, 4,205 s); without bench the
  same set passes (4,148 s), and so does every pair tried. The verdict
  follows which checks share the run while the check waits behind the
  Verilator checks, not the design (run record "RTL check beside other
  checks"). Its row in `signoff/pending` is marked 'tool:'; the runs of
  the check on its own and the sign-off equiv check stand in.
- Clock skew on the release 1.1 tree is 76 ps at SS and 60 ps at FF with
  placement parasitics, against the plan's 60 and 40 ps, and 66 and 55 ps
  with the final extraction. The late end is the ungated leaves at the west
  edge under `clkbuf_4_0_0_core_clk_regs` (443 ps at SS), the early end the
  parser's gated s1 leaves (368 ps); release 1.0 had the same two ends, 49
  and 46 ps apart. Four attempts on the FF skew of release 1.0 (plan
  section 5.1), all withdrawn: a tree rework (routed tree worse), a cluster
  tree (within both limits on the estimate and routed, but setup -5.1 ps
  after the routed ECO) and the cluster tree with dummy loads (36 ps on the
  estimate and 37 ps routed at FF, but setup -5.8 ps on the parse loop and
  -22.3 ps from `scan_en` into a clock gate after the ECO); a fourth
  repaired the placement to a 15 ps setup margin under the cluster tree,
  which the tree used up (-93.2 ps at global route against -60.3 ps). A
  tree for the release 1.1 placement was not tried, because it needs a new
  route and sign-off. The rows stand in `signoff/pending` with their cause.
- The table's first refusal with random keys comes at 1,602 to 1,797
  entries, 78 to 88% of the 2,048 it is sized for: an insert is refused
  once both 4-slot buckets of its key and the 8-entry stash are full, and
  relocation at one stash entry per table slot cannot keep up with inserts
  at the full rate. The usable figure is given with TABLE_FULL (interface
  section 5.3); the row `table_capacity` stands in `signoff/pending`.
- Setup closes at SS with +2.1 ps after the routed ECO, from -49.3 ps
  routed, so any change in the parser's stage 3 must be routed and signed
  off again.
- Hold repair adds 8,624 buffers (12.0% of the logic cells), 75% of them
  on scan links that cross clock leaves, because the chains are stitched by
  location. Stitching by branch and leaf first would remove most of them
  (plan section 5.2, design review R22); the chain order is unchanged. The
  tree's hold repair stopped at -18.4 ps on scan links, and global route's
  repair and the ECO closed the rest.
- The flow clear check of `workload` counts every refusal during the clear
  whatever the occupancy, and no assertion covers the stash hold and swap
  cases of review finding R21 (design review R23). The bench step on the
  age sweep beside a clear uses one clear, not clears written back to back.
- The derived platform keeps V9 and Pad above M7, which the requirement
  does not allow; the router needs a declared via on V9
  (`flow/route_prepare.tcl`), which it never places (plan section 6.5).
  Removing both needs a new route.
- The placer scales its net weights from a worst slack of -4 ns that no
  timing report of the placed design shows; its source was not found, and
  the weight maximum of 20 works round it (plan section 5.2).
- The bench is within its budget of 40 s by about 5% only (37.9 s at -O0),
  while one run of the same build varies by up to a third with the load of
  the machine.
- CI takes about an hour against the 20 minutes aimed at, nearly all of it
  in the sign-off command's Verilator builds; it was not rerun locally on
  the release 1.1 commits, whose function checks, placement and placed
  checks ran outside it (run record "Release 1.1", section 2).
