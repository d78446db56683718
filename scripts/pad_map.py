#!/usr/bin/env python3
# =====================================================================
#  pad_map.py   pad map of bdm_chip from the routed DEF
# =====================================================================

import argparse
import math
import os
import sys

# Specification pad table
#   edge: (signal pads, core VDD/VSS pairs, IOVDD/IOVSS pairs)
SPEC_EDGES = {
    "left": (14, 2, 1),
    "right": (19, 2, 2),
    "top": (6, 1, 2),
    "bottom": (4, 1, 1),
}
SPEC_PADS = 67
SPEC_SIGNALS = 43

# Ports by edge
SPEC_PORTS = {
    "left": {"smp_clk", "smp_strobe"} | {f"smp_data[{bit}]" for bit in range(12)},
    "right": {"msg_clk", "msg_valid", "msg_ready"} | {f"msg_data[{bit}]" for bit in range(16)},
    "top": {"spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "pps"},
    "bottom": {"clk_core", "rst_n", "test_mode", "scan_en"},
}

EDGES = ["left", "right", "top", "bottom"]
BOND_CELL = "bondpad_70x70"
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
PORT_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def pad_direction(master):
    if master in SUPPLY_NETS:
        return "supply"
    if master == "sg13g2_IOPadIn":
        return "input"
    if master.startswith("sg13g2_IOPadInOut"):
        return "inout"
    if master.startswith(("sg13g2_IOPadOut", "sg13g2_IOPadTriOut")):
        return "output"
    return None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def statements(lines, nets):
    # One DEF statement at a time, as its tokens up to the closing ";".
    # Routing after the first "+" of a net is skipped without splitting,
    # because the nets hold nearly all of the file.
    tokens = []
    skipping = False
    depth = 0
    for line in lines:
        if skipping:
            if ";" not in line:
                continue
            line = line[line.index(";"):]
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
                skipping = False
                depth = 0
            elif skipping:
                continue
            else:
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                tokens.append(token)
                if token == "+" and depth == 0 and nets:
                    skipping = True


def read_def(path):
    design = {"units": 1000.0, "die": None, "components": {}, "pins": {}, "connections": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                read_section(handle, words[0], design)
    return design


def read_section(handle, section, design):
    def lines():
        for line in handle:
            if line.lstrip().startswith("END " + section):
                return
            yield line

    nets = section in ("NETS", "SPECIALNETS")
    for tokens in statements(lines(), nets):
        if not tokens or tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            read_component(tokens, design)
        elif section == "PINS":
            read_pin(tokens, design)
        else:
            read_net(tokens, design)


def read_component(tokens, design):
    name, master = tokens[1], tokens[2]
    if not (master == BOND_CELL or master.startswith("sg13g2_IOPad")):
        return
    for index, token in enumerate(tokens):
        if token in ("FIXED", "PLACED", "COVER"):
            x, y = float(tokens[index + 2]), float(tokens[index + 3])
            design["components"][name] = (master, x, y, tokens[index + 5])
            return
    design["components"][name] = (master, None, None, None)


def read_pin(tokens, design):
    name = tokens[1]
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else name
    direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
    design["pins"][name] = (net, direction)


def read_net(tokens, design):
    net = tokens[1]
    index = 2
    while index + 3 < len(tokens) and tokens[index] == "(":
        instance, pin = tokens[index + 1], tokens[index + 2]
        if pin == "pad" and instance not in ("PIN", "*"):
            design["connections"].setdefault(instance, []).append(net)
        index = tokens.index(")", index) + 1


def box(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    left, bottom = x / units, y / units
    return left, bottom, left + width, bottom + height


def edge_of(centre, die):
    x, y = centre
    distances = {
        "left": x - die[0],
        "right": die[2] - x,
        "bottom": y - die[1],
        "top": die[3] - y,
    }
    return min(distances, key=distances.get), distances


def along(edge, centre):
    return centre[1] if edge in ("left", "right") else centre[0]


def build_map(design, sizes):
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    errors = []

    # Pad cells and bond pads
    pads = []
    bonds = []
    for name, component in sorted(design["components"].items()):
        master = component[0]
        if component[1] is None:
            errors.append(f"{name} ({master}) is not placed")
            continue
        if master not in sizes:
            errors.append(f"{name}: cell {master} is in no LEF read")
            continue
        left, bottom, right, top = box(component, sizes, units)
        centre = ((left + right) / 2, (bottom + top) / 2)
        edge, distances = edge_of(centre, die)
        entry = {
            "name": name,
            "master": master,
            "box": (left, bottom, right, top),
            "centre": centre,
            "edge": edge,
            "depth": distances[edge],
        }
        if master == BOND_CELL:
            bonds.append(entry)
        else:
            entry["direction"] = pad_direction(master)
            if entry["direction"] is None:
                errors.append(f"{name}: pad cell {master} has no known direction")
            pads.append(entry)

    # Bond pad beside each pad cell
    claims = {}
    for pad in pads:
        candidates = [bond for bond in bonds if bond["edge"] == pad["edge"]]
        if not candidates:
            errors.append(f"{pad['name']}: no bond pad on the {pad['edge']} edge")
            pad["bond"] = None
            continue
        bond = min(candidates, key=lambda each: math.dist(each["centre"], pad["centre"]))
        half = (pad["box"][3] - pad["box"][1] if pad["edge"] in ("left", "right")
                else pad["box"][2] - pad["box"][0]) / 2
        offset = abs(along(pad["edge"], bond["centre"]) - along(pad["edge"], pad["centre"]))
        if offset > half or bond["depth"] >= pad["depth"]:
            errors.append(f"{pad['name']}: no bond pad beside it (nearest {bond['name']}, "
                          f"{offset:.3f} um along the edge)")
            pad["bond"] = None
            continue
        pad["bond"] = bond
        claims.setdefault(bond["name"], []).append(pad["name"])
    for bond in bonds:
        owners = claims.get(bond["name"], [])
        if len(owners) > 1:
            errors.append(f"{bond['name']}: bond pad of {len(owners)} pads ({', '.join(owners)})")
        elif not owners:
            errors.append(f"{bond['name']}: bond pad of no pad cell")

    # Nets on the pad pins
    for pad in pads:
        if pad["master"] in SUPPLY_NETS:
            pad["net"] = SUPPLY_NETS[pad["master"]]
        else:
            nets = design["connections"].get(pad["name"], [])
            pad["net"] = nets[0] if len(nets) == 1 else None
            if pad["net"] is None:
                errors.append(f"{pad['name']}: {len(nets)} nets on its pad pin")
                continue
            pin = design["pins"].get(pad["net"])
            if pin is None:
                errors.append(f"{pad['name']}: net {pad['net']} is no chip port")
            elif PORT_DIRECTIONS.get(pin[1]) != pad["direction"]:
                errors.append(f"{pad['name']}: port {pad['net']} is {pin[1]}, "
                              f"pad cell {pad['master']} is {pad['direction']}")
        bond = pad.get("bond")
        if bond:
            bond_nets = design["connections"].get(bond["name"], [])
            if bond_nets != [pad["net"]]:
                errors.append(f"{bond['name']}: net {' '.join(bond_nets) or 'none'} on the bond pad, "
                              f"{pad['net']} on {pad['name']}")

    # Order along each edge
    for edge in EDGES:
        row = sorted((pad for pad in pads if pad["edge"] == edge),
                     key=lambda each: along(edge, each["centre"]))
        for order, pad in enumerate(row, 1):
            pad["order"] = order
    pads.sort(key=lambda each: (EDGES.index(each["edge"]), each["order"]))
    return die, pads, bonds, errors


def check_spec(pads, bonds):
    errors = []
    for edge in EDGES:
        row = [pad for pad in pads if pad["edge"] == edge]
        signals = [pad for pad in row if pad["direction"] != "supply"]
        counts = {net: sum(pad.get("net") == net for pad in row) for net in SUPPLY_NETS.values()}
        expect_signals, expect_core, expect_io = SPEC_EDGES[edge]
        found = (len(signals), counts["VDD"], counts["VSS"], counts["IOVDD"], counts["IOVSS"])
        expect = (expect_signals, expect_core, expect_core, expect_io, expect_io)
        if found != expect:
            errors.append(f"{edge} edge: signal, VDD, VSS, IOVDD, IOVSS pads {found}, "
                          f"specification {expect}")
        total = expect_signals + 2 * expect_core + 2 * expect_io
        if len(row) != total:
            errors.append(f"{edge} edge: {len(row)} pads, specification {total}")
        ports = {pad.get("net") for pad in signals}
        missing = sorted(SPEC_PORTS[edge] - ports)
        extra = sorted(port for port in ports - SPEC_PORTS[edge] if port)
        if missing:
            errors.append(f"{edge} edge: ports missing {' '.join(missing)}")
        if extra:
            errors.append(f"{edge} edge: ports of another edge {' '.join(extra)}")
    signals = sum(pad["direction"] != "supply" for pad in pads)
    if len(pads) != SPEC_PADS or signals != SPEC_SIGNALS:
        errors.append(f"{len(pads)} pads with {signals} signal pads, "
                      f"specification {SPEC_PADS} with {SPEC_SIGNALS}")
    if len(bonds) != len(pads):
        errors.append(f"{len(bonds)} bond pads for {len(pads)} pad cells")
    return errors


def microns(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def write_rst(path, command, die, pads):
    width = die[2] - die[0]
    height = die[3] - die[1]
    lines = [
        ".. " + "-" * 75,
        "..  pad_map.rst   pad map generated from the final DEF",
        ".. " + "-" * 75,
        "..",
        "..  Generated file, do not edit by hand. Regenerate with",
        "..  " + command,
        "",
        "=====================================",
        "Mwanza-BDM Beacon Demodulator Pad Map",
        "=====================================",
        "",
        ".. sectnum::",
        "",
        "",
        "Pad ring",
        "========",
        "",
        f"The die of ``bdm_chip`` is {microns(width)} x {microns(height)} um, and coordinates are taken from",
        "its lower-left corner. Each pad cell has a 70 um bond pad between the cell and",
        "the die edge. The pads of each edge, given in the table, agree with the pad",
        "table in the Pad ring section of the Mwanza-BDM Beacon Demodulator",
        "Specification.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Signal",
        "     - VDD",
        "     - VSS",
        "     - IOVDD",
        "     - IOVSS",
        "     - Pads",
    ]
    for edge in EDGES:
        row = [pad for pad in pads if pad["edge"] == edge]
        lines.append(f"   * - {edge}")
        lines.append(f"     - {sum(pad['direction'] != 'supply' for pad in row)}")
        for net in SUPPLY_NETS.values():
            lines.append(f"     - {sum(pad['net'] == net for pad in row)}")
        lines.append(f"     - {len(row)}")
    lines += [
        "",
        "",
        "Pads",
        "====",
        "",
        "The table gives every pad with the net on its bond pad and the centre of that",
        "bond pad. Pads are counted from the bottom on the left and right edges and",
        "from the left on the top and bottom edges.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 6 20 20 14 9 10 10",
        "",
        "   * - Edge",
        "     - Order",
        "     - Instance",
        "     - Cell",
        "     - Net",
        "     - Direction",
        "     - Bond pad x (um)",
        "     - Bond pad y (um)",
    ]
    for pad in pads:
        x, y = pad["bond"]["centre"]
        lines += [
            f"   * - {pad['edge']}",
            f"     - {pad['order']}",
            f"     - ``{pad['name']}``",
            f"     - ``{pad['master']}``",
            f"     - ``{pad['net']}``",
            f"     - {pad['direction']}",
            f"     - {microns(x - die[0])}",
            f"     - {microns(y - die[1])}",
        ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", default="doc/pad_map.rst")
    parser.add_argument("--lef", action="append", help="LEF with the pad and bond pad cells")
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    # LEF sizes of the pad and bond pad cells
    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2", "lef")
        lefs = [os.path.join(platform, "sg13g2_io.lef"), os.path.join(platform, BOND_CELL + ".lef")]
    try:
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL pad_map: cannot read the inputs: {error}")
        return 2
    if design["die"] is None:
        print(f"FAIL pad_map: no DIEAREA in {args.def_file}")
        return 2

    die, pads, bonds, errors = build_map(design, sizes)
    errors += check_spec(pads, bonds)
    for error in errors:
        print("  " + error)
    signals = sum(pad["direction"] != "supply" for pad in pads)
    if errors:
        noun = "mismatch" if len(errors) == 1 else "mismatches"
        print(f"FAIL pad_map: {len(errors)} {noun} in {len(pads)} pads and {len(bonds)} bond pads")
        return 1

    if not args.check_only:
        command = f"python3 scripts/pad_map.py {args.def_file}"
        if args.output != "doc/pad_map.rst":
            command += f" --output {args.output}"
        write_rst(args.output, command, die, pads)
    print(f"PASS pad_map: {len(pads)} pads ({signals} signal) match the specification's pad table, "
          f"each with one bond pad")
    return 0


if __name__ == "__main__":
    sys.exit(main())
