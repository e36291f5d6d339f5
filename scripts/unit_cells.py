#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : synthesized cells and flops by unit
# ============================================================================
# Usage: unit_cells.py NETLIST.v   (the flow's 1_2_yosys.v; prints an RST table)
import collections
import json
import os
import subprocess
import sys
import tempfile

UNITS = ["ingress", "ctx_mem", "parser", "extract_lane", "msg_queue", "cuckoo_table",
         "matcher", "aging_scan", "event_out", "apb_regs", "time_window", "top level"]
KEPT = {"cuckoo_table", "event_out", "matcher"}


def fail(text):
    print(f"FAIL unit cells: {text}")
    sys.exit(1)


def read_netlist(netlist):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = [f"{kit}/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}"
            for vt in ("LVT", "RVT", "SLVT")
            for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
    libs += [f"{kit}/fakeram_256x64.lib", f"{kit}/fakeram_256x128.lib"]
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "netlist.json")
        script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
        script += f"read_verilog {netlist}; write_json {out}"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(out):
            fail(f"yosys could not read {netlist}: {run.stderr.strip()[-300:]}")
        return json.load(open(out))["modules"]


# Unit of a hierarchical name, from its first scope (g_lane[0].u_extract_lane.x is a lane)
def unit_of(name):
    scopes = name.lstrip("\\").split(".")
    if len(scopes) < 2:
        return None
    scope = scopes[1] if scopes[0].startswith("g_lane") else scopes[0]
    scope = scope.split("[")[0]
    return scope[2:] if scope.startswith("u_") and scope[2:] in UNITS else None


def is_flop(cell_type):
    return cell_type.startswith(("DFF", "SDF", "ASYNC"))


def is_std_cell(cell_type):
    return "_ASAP7_75t_" in cell_type


def main():
    if len(sys.argv) != 2:
        fail("usage: unit_cells.py NETLIST.v")
    if not os.path.isfile(sys.argv[1]):
        fail(f"no netlist at {sys.argv[1]}")
    modules = read_netlist(os.path.abspath(sys.argv[1]))
    if "tpe" not in modules:
        fail("no module tpe in the netlist")

    cells = collections.Counter()
    flops = collections.Counter()

    # Kept modules count whole
    kept_types = {}
    for name, module in modules.items():
        base = name.lstrip("\\").split("$")[0]
        if base in KEPT:
            kept_types[name] = base
            for cell in module["cells"].values():
                if is_std_cell(cell["type"]):
                    cells[base] += 1
                    flops[base] += is_flop(cell["type"])

    # ------------------------------------------------------------------------
    # Flat top: named cells and nets first
    # ------------------------------------------------------------------------

    top = modules["tpe"]
    net_unit = {}
    for name, net in top["netnames"].items():
        owner = unit_of(name)
        if owner and not net.get("hide_name"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    net_unit.setdefault(bit, owner)

    drivers = {}
    loads = collections.defaultdict(list)
    unit = {}
    std_cells = []
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        if cell["type"] in kept_types:
            unit[name] = kept_types[cell["type"]]
        elif unit_of(name):
            unit[name] = unit_of(name)
        if is_std_cell(cell["type"]):
            std_cells.append(name)
        for port, bits in cell["connections"].items():
            if port not in directions:
                fail(f"{cell['type']} {name}: no direction for pin {port}")
            for bit in bits:
                if isinstance(bit, int):
                    if directions[port] == "output":
                        drivers[bit] = name
                    else:
                        loads[bit].append(name)

    def pins(name, direction):
        cell = top["cells"][name]
        return [bit for port, bits in cell["connections"].items() if cell["port_directions"][port] == direction
                for bit in bits if isinstance(bit, int)]

    # ------------------------------------------------------------------------
    # Unnamed logic: by the signal it drives, else its loads, else its drivers
    # ------------------------------------------------------------------------

    # A gate belongs to the unit whose named signal it computes. A gate that
    # drives only unnamed nets takes the unit that most of its loads belong
    # to, once all of them have one, so the logic in front of a register
    # counts with the register. Loads in the kept modules do not vote, since
    # their cells are counted already. Logic that reaches only ports or kept
    # modules takes the unit of its drivers in the same way.
    for name in std_cells:
        if name not in unit:
            named = [net_unit[bit] for bit in pins(name, "output") if bit in net_unit]
            if named:
                unit[name] = named[0]

    fanout = {name: [load for bit in pins(name, "output") for load in loads[bit]
                     if top["cells"][load]["type"] not in kept_types]
              for name in std_cells if name not in unit}
    fanin = {name: [drivers[bit] for bit in pins(name, "input") if bit in drivers]
             for name in std_cells if name not in unit}

    def settle(neighbours, complete):
        changed = True
        while changed:
            changed = False
            for name, others in neighbours.items():
                if name in unit or not others:
                    continue
                known = [unit[other] for other in others if other in unit]
                if not known or (complete and len(known) < len(others)):
                    continue
                unit[name] = collections.Counter(known).most_common(1)[0][0]
                changed = True

    by_rule = collections.Counter()
    by_rule["named"] = sum(name in unit for name in std_cells)
    for rule, neighbours, complete in (("loads", fanout, True), ("drivers", fanin, True),
                                       ("some loads", fanout, False), ("some drivers", fanin, False)):
        before = len(unit)
        settle(neighbours, complete)
        by_rule[rule] = len(unit) - before
    by_rule["none"] = sum(name not in unit for name in std_cells)

    for name in std_cells:
        owner = unit.get(name, "top level")
        cells[owner] += 1
        flops[owner] += is_flop(top["cells"][name]["type"])

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    total = sum(cells.values())
    rows = [(name, cells[name], flops[name]) for name in UNITS]
    rows.append(("**total**", total, sum(flops.values())))
    widths = (16, 8, 8, 7)
    ruler = "  ".join("=" * width for width in widths)
    print(".. table:: Cells by unit, synthesized netlist\n")
    print("   " + ruler)
    print("   " + "  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                            for index, (text, width) in enumerate(zip(("Unit", "Cells", "Flops", "Share"), widths))))
    print("   " + ruler)
    for name, count, flop_count in rows:
        share = f"{100.0 * count / total:.1f}%"
        print("   " + f"{name:<16}  {count:>8,}  {flop_count:>8,}  {share:>7}")
    print("   " + ruler)
    print("flat cells by rule: " + ", ".join(f"{rule} {count}" for rule, count in by_rule.items()), file=sys.stderr)


if __name__ == "__main__":
    main()
