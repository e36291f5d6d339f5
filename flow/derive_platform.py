#!/usr/bin/env python3
# ============================================================================
# derive_platform.py : seven-metal ASAP7 platform from the installed kit
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

REMOVED_LAYERS = ("V7", "M8", "V8", "M9")
REMOVED_GDS = {"V7": 75, "M8": 80, "V8": 85, "M9": 90}

TECH_LEF = Path("lef/asap7_tech_1x_201209.lef")
SET_RC = Path("setRC.tcl")
MAKE_TRACKS = Path("openRoad/make_tracks.tcl")
LAYER_TECH = Path("KLayout/asap7.lyt")
LAYER_PROPERTIES = Path("KLayout/asap7.lyp")


def fail(message):
    sys.exit(f"derive_platform: {message}")


def names_removed_layer(text):
    return any(re.search(rf"\b{layer}\b", text) for layer in REMOVED_LAYERS)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def derive_tech_lef(text):
    lines = text.splitlines(keepends=True)
    kept = []
    removed = []
    index = 0
    while index < len(lines):
        line = lines[index]
        header = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not header:
            kept.append(line)
            index += 1
            continue

        # A section ends on 'END name' at the start of a line.
        name = header.group(2)
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"section {name} has no END line")
        section = lines[index:end + 1]

        # Drop the four layers, and every via or via rule that uses one of them.
        if header.group(1) == "LAYER":
            drop = name in REMOVED_LAYERS
        else:
            drop = any(re.match(rf"^\s*LAYER\s+({'|'.join(REMOVED_LAYERS)})\s*;", entry) for entry in section)
        if drop:
            removed.append(f"{header.group(1)} {name}")
            while kept and kept[-1].strip() == "":
                kept.pop()
            kept.append("\n")
            index = end + 1
            while index < len(lines) and lines[index].strip() == "":
                index += 1
        else:
            kept.extend(section)
            index = end + 1

    derived = "".join(kept)
    for layer in REMOVED_LAYERS:
        if re.search(rf"^LAYER\s+{layer}\s*$", derived, re.M):
            fail(f"layer {layer} is still in the technology LEF")
        if re.search(rf"^\s*LAYER\s+{layer}\s*;", derived, re.M):
            fail(f"a via still uses {layer}")
    missing = [layer for layer in REMOVED_LAYERS if f"LAYER {layer}" not in removed]
    if missing:
        fail(f"the kit's technology LEF has no layer {' '.join(missing)}")
    return derived, removed


# ----------------------------------------------------------------------------
# RC, tracks and KLayout files
# ----------------------------------------------------------------------------

def drop_lines(text, pattern):
    kept = []
    removed = []
    for line in text.splitlines(keepends=True):
        if re.search(pattern, line):
            removed.append(line.strip())
        else:
            kept.append(line)
    return "".join(kept), removed


def derive_set_rc(text):
    return drop_lines(text, rf"set_layer_rc\s+-(layer|via)\s+({'|'.join(REMOVED_LAYERS)})\b")


def derive_make_tracks(text):
    return drop_lines(text, rf"^\s*make_tracks\s+({'|'.join(REMOVED_LAYERS)})\b")


def derive_layer_tech(text):
    removed = []

    # Layer map entries, the connections through the four layers, and their symbols
    def layer_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        kept = []
        for entry in entries:
            name = entry.strip("'").split(":")[0].strip().split(".")[0]
            if name in REMOVED_LAYERS:
                removed.append(entry.strip("'"))
            else:
                kept.append(entry)
        return f"layer_map({';'.join(kept)})"

    text = re.sub(r"layer_map\(([^)]*)\)", layer_map, text)
    text, dropped = drop_lines(text, rf"<(connection|symbols)>.*\b({'|'.join(REMOVED_LAYERS)})\b")
    removed.extend(dropped)
    return text, removed


def derive_layer_properties(text):
    removed = []

    def properties(match):
        block = match.group(0)
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
        if source and int(source.group(1)) in REMOVED_GDS.values():
            removed.append(re.search(r"<name>(.*)</name>", block).group(1))
            return ""
        return block

    text = re.sub(r" <properties>\n.*?</properties>\n", properties, text, flags=re.S)
    return text, removed


# ----------------------------------------------------------------------------
# Platform folder
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kit = Path(arguments.kit).resolve()
    out = Path(arguments.out)
    if not (kit / TECH_LEF).is_file():
        fail(f"no technology LEF under {kit}")

    derivations = {
        TECH_LEF: derive_tech_lef,
        SET_RC: derive_set_rc,
        MAKE_TRACKS: derive_make_tracks,
        LAYER_TECH: derive_layer_tech,
        LAYER_PROPERTIES: derive_layer_properties,
    }

    # Every other kit file is linked as it is.
    out.mkdir(parents=True, exist_ok=True)
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit)
        target = out / relative
        if source.is_dir():
            target.mkdir(parents=True, exist_ok=True)
            continue
        if target.is_symlink() or target.exists():
            target.unlink()
        if relative in derivations:
            continue
        target.symlink_to(source)

    report = []
    for relative, derive in derivations.items():
        text = (kit / relative).read_text()
        derived, removed = derive(text)
        if not removed:
            fail(f"nothing removed from {relative}")
        if relative != TECH_LEF:
            left = [line for line in derived.splitlines() if names_removed_layer(line) and "<name>" not in line]
            if left:
                fail(f"{relative} still names a removed layer: {left[0].strip()}")
        (out / relative).write_text(derived)
        report.append(f"{relative}: removed {len(removed)}")
        report.extend(f"    {entry}" for entry in removed)

    (out / "derived.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
