# ============================================================================
# eco_merge.py  Routed ECO nets into the repaired design
# ============================================================================

# Run with python3. Both DEF files come from OpenROAD's write_def: the
# repaired design, whose touched nets have no wires, and the scratch design
# after its detailed route, whose held nets are special. The merged DEF is
# the repaired design with the touched nets' entries taken from the scratch
# design, and the scratch design's via definitions, which hold any via
# that the router generated.
#
# Usage: eco_merge.py REPAIRED.def ROUTED.def NETS.txt MERGED.def

import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    """Index of the first line and the line after the END of a section."""
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [name]:
            start = index
        elif start is not None and words[:2] == ["END", name]:
            return start, index + 1
    raise SystemExit(f"eco_merge: no {name} section")


def net_entries(lines, first, last):
    """Net name -> its lines, from the body of a NETS section."""
    entries = {}
    order = []
    name = None
    for line in lines[first:last]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            order.append(name)
            entries[name] = []
        if name is None:
            raise SystemExit(f"eco_merge: unparsed line in NETS: {line}")
        entries[name].append(line)
    return entries, order


def def_name(name):
    """A net name as write_def spells it: brackets and slashes escaped."""
    spelled = ""
    for char in name:
        if char in "[]/":
            spelled += "\\"
        spelled += char
    return spelled


def main():
    repaired_path, routed_path, nets_path, merged_path = sys.argv[1:5]
    repaired = read_lines(repaired_path)
    routed = read_lines(routed_path)
    with open(nets_path) as handle:
        touched = [line.strip() for line in handle if line.strip()]

    nets_start, nets_end = section(repaired, "NETS")
    repaired_nets, order = net_entries(repaired, nets_start + 1, nets_end - 1)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = net_entries(routed, routed_start + 1, routed_end - 1)

    replaced = 0
    for name in touched:
        spelled = def_name(name)
        if spelled not in routed_nets and name in routed_nets:
            spelled = name
        if spelled not in routed_nets or spelled not in repaired_nets:
            raise SystemExit(f"eco_merge: touched net {name} is missing from a DEF")
        if not any("ROUTED" in line for line in routed_nets[spelled]):
            raise SystemExit(f"eco_merge: touched net {name} has no routing in the scratch DEF")
        repaired_nets[spelled] = routed_nets[spelled]
        replaced += 1

    body = []
    for name in order:
        body.extend(repaired_nets[name])
    merged = repaired[:nets_start + 1] + body + repaired[nets_end - 1:]

    # Via definitions from the scratch design, which started as a copy of
    # the repaired one and can only have gained vias.
    vias_start, vias_end = section(merged, "VIAS")
    routed_vias_start, routed_vias_end = section(routed, "VIAS")
    merged = merged[:vias_start] + routed[routed_vias_start:routed_vias_end] + merged[vias_end:]

    with open(merged_path, "w") as handle:
        handle.write("\n".join(merged))
    print(f"eco_merge: {replaced} nets taken from the scratch route into {merged_path}")


main()
