#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 55.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_RANGE = (1.25, 1.35)
DIE_AREA_LIMIT = 7.0e6
BUS_GROUP_SPAN = 200.0
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
SCAN_CHAINS = 16

# Planned orientation of each macro place, in DEF's names
PLANNED_ORIENT = {"north": "W", "south": "FE", "west": "FN", "east": "N"}

# DEF orientation as a map of master coordinates (x, y) before the shift to
# the placed origin
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# READERS
def read_make(path, found=None):
    found = {} if found is None else found
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = re.sub(r"\$\((\w+)\)", lambda name: found.get(name[1], name[0]), match[2])
        include = re.match(r"\s*include\s+\$\(KANAB_ROOT\)/(\S+)", line)
        if include:
            read_make(Path(path).parent.parent / include[1], found)
    return found


def read_lef(paths):
    sites, macros = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, size in re.findall(r"^SITE (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", size).groups()
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                pins[pin] = {
                    "direction": direction[1] if direction else "INOUT",
                    "rect": tuple(map(float, rect.groups())) if rect else None,
                }
            kind = re.search(r"CLASS (\w+)", body)
            macros[name] = {"size": (float(width), float(height)), "class": kind[1] if kind else "CORE", "pins": pins}
    return sites, macros


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match[1] if match else ""

    rows = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        rows.append({"site": site, "x": float(x) / units, "y": float(y) / units,
                     "count": int(count_x) * int(count_y), "step": float(step_x) / units})

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "placed": place is not None,
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
            "orient": place[4] if place else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
        }

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        pins[match[1].replace("\\", "")] = {
            "layer": layer[1] if layer else None,
            "shape": [float(value) / units for value in layer.groups()[1:]] if layer else None,
            "at": (float(place[1]) / units, float(place[2]) / units) if place else None,
            "special": "+ SPECIAL" in entry,
            "direction": (re.search(r"\+ DIRECTION (\w+)", entry) or [None, "INOUT"])[1],
        }

    blockages = []
    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        blockages.append({"soft": "+ SOFT" in entry, "component": "+ COMPONENT" in entry,
                          "rect": [float(value) / units for value in rect.groups()]})

    nets = {}
    for entry in section("NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        nets[match[1].replace("\\", "")] = {
            "pins": [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])],
            # A wire has two points; a single point with a via name only
            # places a via, as at every cell pin on li1 in a routed DEF.
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)[^(\n]*\( [^)]*\) \(", entry)),
        }
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages, "nets": nets}


# GEOMETRY
def placed_box(component, size):
    width, height = size
    transform = TRANSFORMS[component["orient"]]
    corners = [transform(x, y) for x, y in ((0, 0), (width, height))]
    low_x = min(x for x, _ in corners)
    low_y = min(y for _, y in corners)
    return low_x, low_y, transform, (component["x"], component["y"])


def pin_center(component, macro, pin):
    low_x, low_y, transform, (x0, y0) = placed_box(component, macro["size"])
    left, bottom, right, top = macro["pins"][pin]["rect"]
    x, y = transform((left + right) / 2, (bottom + top) / 2)
    return x - low_x + x0, y - low_y + y0


def box_of(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_of(layout, sites):
    rows = layout["rows"]
    height = sites[rows[0]["site"]][1]
    return (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows), max(row["y"] for row in rows) + height)


def utilization(layout, sites, macros):
    row_area = sum(row["count"] * row["step"] * sites[row["site"]][1] for row in layout["rows"])
    cell_area = 0.0
    for component in layout["components"].values():
        macro = macros.get(component["master"])
        if macro and macro["class"] == "CORE":
            cell_area += macro["size"][0] * macro["size"][1]
    return 100.0 * cell_area / row_area, cell_area, row_area


def sram_places(layout, macros, master, core):
    places = {}
    for name, component in layout["components"].items():
        if component["master"] != master:
            continue
        box = box_of(component, macros[master])
        halo = component["halo"][1] if component["halo"] else 0.0
        if core[3] - box[3] <= halo + 1e-6:
            places[name] = "north"
        elif box[1] - core[1] <= halo + 1e-6:
            places[name] = "south"
        elif box[0] + box[2] < core[0] + core[2]:
            places[name] = "west"
        else:
            places[name] = "east"
    return places


def check_outline(report, layout):
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    aspect = width / height
    report.check("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"{width:.2f} x {height:.2f} um is {aspect:.3f} : 1, wanted {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    report.check("die_area", width * height <= DIE_AREA_LIMIT,
                 f"{width * height / 1e6:.3f} mm2 of die, at most {DIE_AREA_LIMIT / 1e6:.1f}")


def check_macros(report, layout, macros, settings, core):
    master = settings["SRAM_MASTER"]
    macro = macros[master]
    places = sram_places(layout, macros, master, core)
    components = layout["components"]
    report.check("macros", len(places) == 14, f"{len(places)} of 14 {master} placed")

    wrong = [f"{name} {components[name]['orient']} at {place}" for name, place in places.items()
             if components[name]["orient"] != PLANNED_ORIENT[place]]
    report.check("orientation", not wrong, "as planned" if not wrong else "; ".join(wrong))

    # The port 0 control edge (clk0) faces the center band.
    facing = []
    for name, place in places.items():
        box = box_of(components[name], macro)
        x, y = pin_center(components[name], macro, "clk0")
        toward = {"north": y - box[1] < 10, "south": box[3] - y < 10,
                  "west": box[2] - x < 10, "east": x - box[0] < 10}[place]
        if not toward:
            facing.append(name)
    report.check("control_edge", not facing, "clk0 faces the band on every macro" if not facing else ", ".join(facing))

    # Channel banks take the west three of each row, extrinsic banks the rest.
    channel = settings["CHANNEL_BANKS"]
    extrinsic = settings["EXTRINSIC_BANKS"]
    misplaced = []
    for row in ("north", "south"):
        members = sorted((components[name]["x"], name) for name, place in places.items() if place == row)
        for index, (_, name) in enumerate(members):
            pattern = channel if index < 3 else extrinsic
            if not fnmatch.fnmatchcase(name, pattern):
                misplaced.append(f"{name} at {row} {index}")
    for name, place in places.items():
        if place in ("west", "east") and not fnmatch.fnmatchcase(name, extrinsic):
            misplaced.append(f"{name} at {place}")
    report.check("bank_places", not misplaced, "channel banks west in both rows, extrinsic banks east and at the sides"
                 if not misplaced else "; ".join(misplaced))
    return places


def check_keepouts(report, layout, macros, settings, places, core, sites):
    master = settings["SRAM_MASTER"]
    halo_x, halo_y = map(float, settings["MACRO_PLACE_HALO"].split())
    components = layout["components"]
    thin = [name for name in places if not components[name]["halo"]
            or min(components[name]["halo"]) < min(halo_x, halo_y) - 1e-6]
    report.check("halo", not thin, f"every macro keeps at least {min(halo_x, halo_y)} um" if not thin else ", ".join(thin))

    height = sites[layout["rows"][0]["site"]][1]
    crossing = set()
    for name in places:
        left, bottom, right, top = box_of(components[name], macros[master])
        keepout = (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)
        for row in layout["rows"]:
            box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height)
            if overlaps(box, keepout):
                crossing.add(name)
    report.check("rows_cut", not crossing, "no row enters a halo" if not crossing else ", ".join(sorted(crossing)))

    # Each channel of a turned row opens into the band under a soft blockage.
    soft = [blockage["rect"] for blockage in layout["blockages"] if blockage["soft"] and not blockage["component"]]
    open_mouths = []
    for row in ("north", "south"):
        boxes = sorted(box_of(components[name], macros[master]) for name, place in places.items() if place == row)
        edges = [(left[2], right[0]) for left, right in zip(boxes, boxes[1:])] + [(boxes[-1][2], core[2])]
        mouth_y = boxes[0][1] if row == "north" else boxes[0][3]
        for low, high in edges:
            probe = ((low + high) / 2, mouth_y + (5 if row == "north" else -5))
            if not any(rect[0] <= probe[0] <= rect[2] and rect[1] <= probe[1] <= rect[3] for rect in soft):
                open_mouths.append(f"{row} {low:.1f}-{high:.1f}")
    report.check("channel_mouths", not open_mouths, f"{len(soft)} soft blockages cover every mouth"
                 if not open_mouths else "open: " + ", ".join(open_mouths))


def check_pins(report, layout, core):
    die = layout["die"]
    edges = {}
    unplaced = []
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        if not pin["at"] or not pin["shape"]:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        left, bottom, right, top = pin["shape"]
        box = (x + left, y + bottom, x + right, y + top)
        touching = [edge for edge, hit in (("left", box[0] <= die[0]), ("bottom", box[1] <= die[1]),
                                           ("right", box[2] >= die[2]), ("top", box[3] >= die[3])) if hit]
        edges[name] = (touching[0] if touching else "inside", x, y)
    report.check("pins_placed", not unplaced, f"{len(edges)} signal pins placed" if not unplaced else ", ".join(unplaced))

    def wanted(name):
        if name in ("dec_clk", "dec_rst_n"):
            return "northwest"
        if name.startswith("dmd_"):
            return "left"
        if name.startswith("fs_"):
            return "right"
        if name[0] == "h" or name == "irq" or name.startswith("scan_") or name == "test_mode":
            return "bottom"
        return "any"

    wrong = []
    for name, (edge, x, y) in sorted(edges.items()):
        want = wanted(name)
        if want == "northwest":
            ok = (edge == "top" and x <= core[0]) or (edge == "left" and y >= core[3])
        else:
            ok = want in ("any", edge)
        if not ok:
            wrong.append(f"{name} on {edge} at ({x:.1f}, {y:.1f}), wanted {want}")
    report.check("pin_edges", not wrong, "every pin on its planned edge" if not wrong else "; ".join(wrong[:8])
                 + (f" and {len(wrong) - 8} more" if len(wrong) > 8 else ""))

    # The bus pins stand in one group, under the register file.
    bus = [x for name, (edge, x, y) in edges.items() if name[0] == "h" or name == "irq"]
    span = max(bus) - min(bus) if bus else float("inf")
    report.check("bus_group", span <= BUS_GROUP_SPAN,
                 f"{len(bus)} bus pins from x = {min(bus, default=0):.1f} to {max(bus, default=0):.1f} um, "
                 f"at most {BUS_GROUP_SPAN:.0f} um apart")


def check_layers(report, layout, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing_layers", (low, high) == (ROUTING_LAYERS[0], ROUTING_LAYERS[-1]),
                 f"flow routes signals on {low} to {high}")
    outside = sorted({pin["layer"] for pin in layout["pins"].values()
                      if not pin["special"] and pin["layer"] and pin["layer"] not in ROUTING_LAYERS})
    wires = sorted({layer for net in layout["nets"].values() for layer in net["layers"] if layer not in ROUTING_LAYERS})
    report.check("signal_layers", not outside and not wires, "pins and wires stay on met1 to met4"
                 if not outside and not wires else f"pins on {outside}, wires on {wires}")


# SCAN
TRANSPARENT = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


class Netlist:
    """Connections of a placed DEF, with pin directions from LEF."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.components = layout["components"]
        self.net_of = {}
        for name, net in layout["nets"].items():
            for owner, pin in net["pins"]:
                self.net_of[(owner, pin)] = name
        self.clock_of = {}

    def direction(self, owner, pin):
        if owner == "PIN":
            return "OUTPUT" if self.layout["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = self.macros.get(self.components[owner]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "INOUT")

    def master(self, owner):
        return self.components[owner]["master"]

    def pins_of(self, owner, direction):
        master = self.macros.get(self.master(owner), {"pins": {}})
        return [pin for pin, facts in master["pins"].items()
                if facts["direction"] == direction and (owner, pin) in self.net_of]

    def is_flop(self, owner):
        pins = self.macros.get(self.master(owner), {"pins": {}})["pins"]
        return "CLK" in pins and "Q" in pins and "GCLK" not in pins

    def driver(self, net):
        for owner, pin in self.layout["nets"][net]["pins"]:
            if self.direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def loads(self, net, inverted=False):
        """Input pins reached from a net through buffers and inverters, with their polarity."""
        found, stack, seen = [], [(net, inverted)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.layout["nets"][net]["pins"]:
                if self.direction(owner, pin) != "INPUT":
                    continue
                master = "" if owner == "PIN" else self.master(owner)
                if TRANSPARENT.match(master) or INVERTING.match(master):
                    for output in self.pins_of(owner, "OUTPUT"):
                        stack.append((self.net_of[(owner, output)], inverted ^ bool(INVERTING.match(master))))
                else:
                    found.append((owner, pin, inverted))
        return found

    def source(self, net):
        """The cell or port that drives a net, through buffers."""
        while net:
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not TRANSPARENT.match(self.master(driver[0])):
                return driver
            inputs = self.pins_of(driver[0], "INPUT")
            net = self.net_of.get((driver[0], inputs[0])) if inputs else None
        return None

    def clock_domain(self, net):
        """The clock port behind a clock net, through buffers, inverters and clock gates."""
        if net in self.clock_of:
            return self.clock_of[net]
        driver = self.driver(net)
        if driver is None:
            domain = "undriven"
        elif driver[0] == "PIN":
            domain = driver[1]
        else:
            owner = driver[0]
            master = self.master(owner)
            if driver[1] == "GCLK":
                domain = self.clock_domain(self.net_of[(owner, "CLK")])
            elif TRANSPARENT.match(master) or INVERTING.match(master):
                domain = self.clock_domain(self.net_of[(owner, self.pins_of(owner, "INPUT")[0])])
                if INVERTING.match(master):
                    domain = domain[:-9] if domain.endswith(":inverted") else domain + ":inverted"
            else:
                domain = f"logic {owner}"
        self.clock_of[net] = domain
        return domain


def read_chain_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 6:
            chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                      "first": fields[4].replace("\\", ""), "last": fields[5].replace("\\", "")}
    return chains


def check_scan(report, layout, macros, chain_report, unstitched_ok):
    pins = layout["pins"]
    expected = [f"scan_in[{chain}]" for chain in range(SCAN_CHAINS)] + [f"scan_out[{chain}]" for chain in range(SCAN_CHAINS)]
    missing = [name for name in expected + ["scan_en", "test_mode"] if name not in pins]
    report.check("scan_ports", not missing, f"{SCAN_CHAINS} chains of ports with scan_en and test_mode"
                 if not missing else "missing " + ", ".join(missing))
    if missing:
        return
    netlist = Netlist(layout, macros)

    # Follow each chain from scan_in through SCD and Q to scan_out.
    chains, broken = {}, []
    for chain in range(SCAN_CHAINS):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        members, seen, fault = [], set(), None
        while net is not None and fault is None:
            ends = [(owner, pin, inverted) for owner, pin, inverted in netlist.loads(net)
                    if pin == "SCD" or (owner == "PIN" and pin.startswith("scan_out"))]
            if len(ends) != 1:
                fault = f"{len(ends)} scan loads after {members[-1] if members else 'the input'}"
            elif ends[0][2]:
                fault = f"inverted scan path into {ends[0][0]}"
            elif ends[0][0] == "PIN":
                if ends[0][1] != f"scan_out[{chain}]":
                    fault = f"ends at {ends[0][1]}"
                break
            elif ends[0][0] in seen:
                fault = f"loops at {ends[0][0]}"
            else:
                members.append(ends[0][0])
                seen.add(ends[0][0])
                net = netlist.net_of.get((ends[0][0], "Q"))
        if net is None and fault is None:
            fault = f"open after {members[-1] if members else 'the input'}"
        if fault:
            broken.append(f"{chain} ({fault})")
        else:
            chains[chain] = members
    if broken and unstitched_ok and not chains:
        print(f"NOT CHECKED chains: none of the {SCAN_CHAINS} chains is stitched yet")
        return
    lengths = [len(members) for members in chains.values()]
    report.check("scan_chains", not broken and len(chains) == SCAN_CHAINS,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                 if not broken else "broken: " + "; ".join(broken[:4]))

    # Every flop is on exactly one chain.
    flops = [name for name in netlist.components if netlist.is_flop(name)]
    on_chain = {}
    for chain, members in chains.items():
        for member in members:
            on_chain[member] = chain
    unchained = [name for name in flops if name not in on_chain]
    report.check("scan_coverage", not unchained, f"all {len(flops)} flops are on a chain" if not unchained
                 else f"{len(unchained)} of {len(flops)} flops on no chain, first {unchained[0]}")

    # Each chain stays within one clock domain.
    domains = {chain: sorted({netlist.clock_domain(netlist.net_of[(member, "CLK")]) for member in members})
               for chain, members in chains.items()}
    mixed = [f"{chain} ({', '.join(names)})" for chain, names in domains.items() if len(names) != 1]
    per_domain = {}
    for chain, names in domains.items():
        if len(names) == 1:
            per_domain.setdefault(names[0], []).append(chain)
    report.check("scan_domains", not mixed, ", ".join(f"{name} chains {min(ids)} to {max(ids)}" if len(ids) > 1
                 else f"{name} chain {ids[0]}" for name, ids in sorted(per_domain.items()))
                 if not mixed else "mixed: " + "; ".join(mixed))

    # A synchronizer's first stage takes a tie or another domain at D and
    # feeds one flop of its own domain. In a chain it must come right before
    # that flop, so that it never ends a chain or feeds another scan input.
    position = {member: (chain, index) for chain, members in chains.items() for index, member in enumerate(members)}
    stages, misplaced = 0, []
    for name in flops:
        q = netlist.net_of.get((name, "Q"))
        if q is None:
            continue
        functional = [(owner, pin) for owner, pin, _ in netlist.loads(q) if pin != "SCD"]
        if len(functional) != 1 or functional[0][1] != "D" or functional[0][0] == "PIN" \
                or not netlist.is_flop(functional[0][0]):
            continue
        domain = netlist.clock_domain(netlist.net_of[(name, "CLK")])
        following = functional[0][0]
        if netlist.clock_domain(netlist.net_of[(following, "CLK")]) != domain:
            continue
        source = netlist.source(netlist.net_of.get((name, "D")))
        if source is None or source[0] == "PIN":
            continue
        if netlist.is_flop(source[0]):
            if netlist.clock_domain(netlist.net_of[(source[0], "CLK")]) == domain:
                continue
        elif netlist.pins_of(source[0], "INPUT"):
            continue
        stages += 1
        chain, index = position.get(name, (None, None))
        if chain is None or index + 1 >= len(chains[chain]) or chains[chain][index + 1] != following:
            misplaced.append(name)
    report.check("scan_sync_stages", not misplaced, f"{stages} synchronizer first stages, each followed by its "
                 "own next stage" if not misplaced else "not followed by their next stage: " + ", ".join(misplaced))

    # The stitching step's report agrees with the layout.
    if chain_report is None:
        report.check("scan_report", False, "no chain report given (--chains)")
        return
    if not Path(chain_report).exists():
        report.check("scan_report", False, f"{chain_report} does not exist")
        return
    listed = read_chain_report(chain_report)
    disagree = []
    for chain, members in chains.items():
        entry = listed.get(chain)
        traced = {"domain": domains[chain][0] if len(domains[chain]) == 1 else "mixed", "length": len(members),
                  "first": members[0] if members else "", "last": members[-1] if members else ""}
        if entry is None:
            disagree.append(f"{chain} not listed")
            continue
        for key, value in traced.items():
            if entry[key] != value:
                disagree.append(f"{chain} {key} {entry[key]} in the report, {value} in the layout")
    report.check("scan_report", not disagree and len(listed) == SCAN_CHAINS,
                 f"{len(listed)} chains as reported" if not disagree else "; ".join(disagree[:4]))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, repeated")
    parser.add_argument("--start", required=True, help="DEF at the start of placement, for utilization")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--chains", help="chain report of the stitching step")
    parser.add_argument("--unstitched-ok", action="store_true", help="report unstitched chains as not checked")
    arguments = parser.parse_args()

    settings = read_make(arguments.config)
    sites, macros = read_lef(arguments.lef)
    start = read_def(arguments.start)
    placed = read_def(arguments.placed)
    core = core_of(placed, sites)
    report = Report()

    check_outline(report, placed)
    percent, cells, rows = utilization(start, sites, macros)
    report.check("utilization", abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"{percent:.1f}% at the start of placement ({cells / 1e6:.3f} mm2 of cells in {rows / 1e6:.3f} mm2 of rows)")
    places = check_macros(report, placed, macros, settings, core)
    check_keepouts(report, placed, macros, settings, places, core, sites)
    check_pins(report, placed, core)
    check_layers(report, placed, settings)
    check_scan(report, placed, macros, arguments.chains, arguments.unstitched_ok)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
