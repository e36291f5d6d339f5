#!/usr/bin/env python3
# ============================================================================
# flop_names.py : pair netlist flops with RTL registers by name
# ============================================================================
# Usage: flop_names.py RTL_JSON NETLIST.v [OUT_PREFIX]
#   RTL_JSON: yosys write_json of the flattened RTL after memory_map
import collections
import json
import re
import sys

rtl_json, netlist = sys.argv[1], sys.argv[2]
out_prefix = sys.argv[3] if len(sys.argv) > 3 else None

# RTL registers and every public name of their output
design = json.load(open(rtl_json))["modules"]["tpe"]
bit_names = collections.defaultdict(list)
for name, wire in design["netnames"].items():
    if wire.get("hide_name"):
        continue
    for index, bit in enumerate(wire["bits"]):
        if isinstance(bit, int):
            offset = wire.get("offset", 0)
            bit_names[bit].append(name if len(wire["bits"]) == 1 else f"{name}[{index + offset}]")
registers = [bit_names.get(cell["connections"]["Q"][0], ["-"])
             for cell in design["cells"].values() if "DFF" in cell["type"]]

# Netlist flops, named as the flat design names them
module_prefix = {"tpe": ""}
flops = []
module = None
for line in open(netlist):
    match = re.match(r"module \\?([^\s(]+)", line)
    if match:
        module = match.group(1)
        module_prefix.setdefault(module, module.split("$tpe.")[-1] + ".")
        continue
    match = re.match(r"\s+((?:DFF|SDF)\w+)\s+(\S+)", line)
    if match:
        name = re.sub(r"\$_[A-Z0-9_]+_$", "", match.group(2).lstrip("\\")).replace("/", ".")
        flops.append(module_prefix[module] + name)

# Pairing
netlist_names = set(flops)
paired = set()
rtl_only = []
for names in registers:
    found = [name for name in names if name in netlist_names]
    if found:
        paired.update(found)
    else:
        rtl_only.append(names[0])
netlist_only = sorted(netlist_names - paired)


def groups(names):
    return collections.Counter(re.sub(r"\[\d+\]", "", name) for name in names).most_common(10)


print(f"rtl_registers  {len(registers)}")
print(f"netlist_flops  {len(flops)}")
print(f"paired         {len(paired)}")
print(f"rtl_only       {len(rtl_only)}  {groups(rtl_only)}")
print(f"netlist_only   {len(netlist_only)}  {groups(netlist_only)}")
if out_prefix:
    open(out_prefix + "rtl_only.txt", "w").write("\n".join(rtl_only) + "\n")
    open(out_prefix + "netlist_only.txt", "w").write("\n".join(netlist_only) + "\n")
