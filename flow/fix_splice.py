#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fix_splice.py : the fix's routed nets into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def sections(lines):
    """Start and end line of each DEF section by its keyword."""
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) >= 2:
            found[words[0]] = [index, None]
        elif words[0] == "END" and len(words) >= 2 and words[1] in found:
            found[words[1]][1] = index
    return found


def entries(lines, start, end):
    """Entries of a section, by name: (first line, last line)."""
    result = {}
    index = start + 1
    while index < end:
        stripped = lines[index].strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            result[name] = (first, index)
        index += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines()
    routed = open(args.routed).read().splitlines()
    names = [line.strip() for line in open(args.nets) if line.strip()]

    patched_sections = sections(patched)
    routed_sections = sections(routed)
    patched_nets = entries(patched, *patched_sections["NETS"])
    routed_nets = entries(routed, *routed_sections["NETS"])

    # Def names escape some characters that odb names keep plain
    def def_name(name):
        return re.sub(r"([\[\]/])", r"\\\1", name)

    replacements = {}
    missing = []
    for name in names:
        key = name if name in routed_nets else def_name(name)
        if key not in routed_nets or key not in patched_nets:
            missing.append(name)
            continue
        first, last = routed_nets[key]
        replacements[patched_nets[key]] = routed[first:last + 1]
    if missing:
        sys.exit(f"fix_splice: nets missing from a DEF: {' '.join(missing[:10])}")

    # Vias that the router made for the fix's wires
    new_vias = []
    if "VIAS" in routed_sections:
        routed_vias = entries(routed, *routed_sections["VIAS"])
        patched_vias = entries(patched, *patched_sections["VIAS"]) if "VIAS" in patched_sections else {}
        for name, (first, last) in routed_vias.items():
            if name not in patched_vias:
                new_vias.extend(routed[first:last + 1])
                patched_vias[name] = None

    output = []
    index = 0
    spans = sorted(replacements)
    span_starts = {first: (first, last) for first, last in spans}
    while index < len(patched):
        line = patched[index]
        if index in span_starts:
            first, last = span_starts[index]
            output.extend(replacements[(first, last)])
            index = last + 1
            continue
        if new_vias and "VIAS" in patched_sections and index == patched_sections["VIAS"][0]:
            count = int(line.split()[1]) + sum(1 for text in new_vias if text.strip().startswith("- "))
            output.append(f"VIAS {count} ;")
            index += 1
            continue
        if new_vias and "VIAS" in patched_sections and index == patched_sections["VIAS"][1]:
            output.extend(new_vias)
        output.append(line)
        index += 1
    if new_vias and "VIAS" not in patched_sections:
        sys.exit("fix_splice: the router made vias and the patched DEF has no VIAS section")

    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"fix_splice: {len(replacements)} nets spliced, "
          f"{sum(1 for text in new_vias if text.strip().startswith('- '))} vias added")


if __name__ == "__main__":
    main()
