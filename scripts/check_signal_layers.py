#!/usr/bin/env python3
# ---------------------------------------------------------------------------
#  check_signal_layers.py   signal wiring on Metal1 to Metal5 only
# ---------------------------------------------------------------------------
# usage: check_signal_layers.py FINAL.def [--top Metal5]
#
# The specification routes signals on Metal1 to Metal5 and keeps
# TopMetal1 and TopMetal2 for the grid and the ring. Sign-off's routing
# check also counts the top-level ports, which in a padded chip are the
# bond pads on TopMetal2, so it cannot pass this chip; this script stands
# in for that one item. It reads the NETS section of the final DEF (the
# router's wires and vias of every signal and clock net) and fails on
# any wire or via above the top layer. Ports and the pins of cells are
# not wiring and are only counted.
import re
import sys

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main(argv):
    if len(argv) < 2:
        print("usage: check_signal_layers.py FINAL.def [--top Metal5]")
        return 2
    path = argv[1]
    top = argv[argv.index("--top") + 1] if "--top" in argv else "Metal5"
    limit = ORDER.index(top)
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL layers: cannot read {path}: {error}")
        return 1

    # Vias defined in the DEF, with their layers; others come from the
    # technology LEF under names that give their layers.
    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for block in re.split(r"\n\s*- ", vias.group(1))[1:]:
            name = block.split()[0]
            found = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", block))
            layers = {layer for layer in ORDER if layer in found}
            via_layers[name] = layers

    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        print(f"FAIL layers: no NETS section in {path}")
        return 1
    count = 0
    pieces = 0
    via_count = 0
    above = {}
    unknown = set()
    for block in re.split(r"\n\s*- ", nets.group(2))[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        count += 1
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\bNEW\b|;|\+ USE|$)", block, re.S):
            layer, rest = match.group(1), match.group(2)
            layers = {layer}
            pieces += 1
            via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", rest.strip()) or re.search(r"\)\s+([A-Za-z]\w*)", rest)
            if via and via.group(1) not in ("RECT", "MASK", "VIRTUAL"):
                vname = via.group(1)
                via_count += 1
                if vname in via_layers:
                    layers |= via_layers[vname]
                elif re.match(r"(?i)topvia", vname) or re.match(r"via[56]_", vname):
                    layers.add("TopMetal1")
                elif not re.match(r"(?i)via[1-4]", vname):
                    unknown.add(vname)
            if layer not in ORDER:
                unknown.add(layer)
                continue
            for each in layers:
                if each in ORDER and ORDER.index(each) > limit:
                    above.setdefault(name, set()).add(each)
    if unknown:
        print(f"FAIL layers: unknown layers or vias {sorted(unknown)[:10]}")
        return 1
    pins = len(re.findall(r"^\s*- \S+ \+ NET", text, re.M))
    print(f"layers: {count} signal and clock nets read, {pieces} wire pieces, {via_count} vias, "
          f"{pins} ports (bond pads, not wiring)")
    if pieces == 0:
        print("FAIL layers: no routed wire found")
        return 1
    if above:
        for name in sorted(above)[:20]:
            print(f"  {name}: wiring on {', '.join(sorted(above[name]))}")
        print(f"FAIL layers: {len(above)} signal nets wired above {top}")
        return 1
    print(f"PASS layers: no signal or clock wiring above {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
