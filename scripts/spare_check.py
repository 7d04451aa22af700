#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LOW_PCT = 1.0
HIGH_PCT = 2.0
BIN_UM = 5.0

platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

KINDS = {
    "INVx1_ASAP7_75t_L": "inv",
    "NAND2x1_ASAP7_75t_L": "nand2",
    "NOR2x1_ASAP7_75t_L": "nor2",
    "AOI21x1_ASAP7_75t_L": "aoi21",
    "OAI21x1_ASAP7_75t_L": "oai21",
    "AO22x1_ASAP7_75t_L": "ao22",
    "XOR2x1_ASAP7_75t_L": "xor2",
    "BUFx2_ASAP7_75t_L": "buf",
    "SDFHx1_ASAP7_75t_L": "sdfh",
    "DFFASRHQNx1_ASAP7_75t_L": "dffasr",
}
KIND_ORDER = list(KINDS.values())
TIES = {"TIELOx1_ASAP7_75t_L": ("L", "low"), "TIEHIx1_ASAP7_75t_L": ("H", "high")}
TIED_HIGH = {"SETN", "RESETN"}
SCAN_PINS = {"SI", "SE"}

# kinds that every group holds; xor2 and ao22 stand in for each other
LOGIC_CLASSES = [("inv",), ("nand2",), ("nor2",), ("aoi21",), ("oai21",), ("xor2", "ao22"), ("buf",)]
REGISTER_CLASSES = [(re.compile(r"^SDFH"), ("sdfh",)), (re.compile(r"^DFFASRHQN"), ("dffasr",))]
REGISTER = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")

STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(text):
    print("spare_check: FAIL %s" % text)
    sys.exit(1)


def read_lefs():
    sizes = {}
    directions = defaultdict(dict)
    paths = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        fail("no cell LEF under %s/lef" % platform)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                elif fields[0] == "SIZE" and master and not pin:
                    sizes[master] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin:
                    directions[master][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == master:
                        master = None
    return sizes, directions


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not (units and components and nets):
        fail("%s lacks units, components or nets" % path)
    chains = re.search(r"\nSCANCHAINS \d+ ;(.*?)\nEND SCANCHAINS", text, re.S)
    return (int(units.group(1)), int(components.group(1)), components.group(2), int(nets.group(1)), nets.group(2),
            chains.group(1) if chains else "")


def parse_components(body, declared):
    """Each component's master and placement (x, y, orientation in DEF units), None when unplaced."""
    components = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)( \+ .*)?$", statement)
        if not match:
            fail("unparsable component: %s" % statement[:100])
        place = PLACEMENT.search(statement)
        if match.group(3) and not place and "UNPLACED" not in match.group(3):
            fail("unparsable component placement: %s" % statement[:100])
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        components[match.group(1)] = (match.group(2), location)
    if len(components) != declared:
        fail("%d components read against %d declared" % (len(components), declared))
    return components


def parse_nets(body, declared):
    """Each net's pins as (instance, pin), with PIN for a port."""
    nets = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)(.*)$", statement.split("+")[0], re.S)
        if not match or PIN_PAIR.sub("", match.group(2)).strip():
            fail("unparsable net: %s" % " ".join(statement.split())[:100])
        nets[match.group(1)] = PIN_PAIR.findall(match.group(2))
    if len(nets) != declared:
        fail("%d nets read against %d declared" % (len(nets), declared))
    return nets


def centre(location, size, dbu):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


def farthest(cells, spares):
    """The cell farthest from its nearest spare, Manhattan, as (distance, cell, spare).

    Cells are binned, and a spare is tried for a bin only when it can be nearer than the best spare's farthest reach
    over that bin, so each cell sees a handful of spares."""
    bins = defaultdict(list)
    for cell in cells:
        bins[(int(cell[1] // BIN_UM), int(cell[2] // BIN_UM))].append(cell)
    worst = (-1.0, None, None)
    for members in bins.values():
        left = min(cell[1] for cell in members)
        right = max(cell[1] for cell in members)
        bottom = min(cell[2] for cell in members)
        top = max(cell[2] for cell in members)
        bound = min(max(abs(x - left), abs(x - right)) + max(abs(y - bottom), abs(y - top)) for _, x, y in spares)
        candidates = [(name, x, y) for name, x, y in spares
                      if max(0.0, left - x, x - right) + max(0.0, bottom - y, y - top) <= bound]
        for cell in members:
            distance, spare = min((abs(cell[1] - spare[1]) + abs(cell[2] - spare[2]), spare) for spare in candidates)
            if distance > worst[0]:
                worst = (distance, cell, spare)
    return worst


def near_point(cell, points, reach):
    """Whether a cell lies within the reach of any of the points, Manhattan."""
    return any(abs(cell[1] - x) + abs(cell[2] - y) <= reach for x, y in points)


def main():
    arguments = sys.argv[1:]
    drop = None
    listing = None
    if "--list" in arguments:
        index = arguments.index("--list")
        if index + 1 >= len(arguments):
            fail("--list needs a file name")
        listing = arguments[index + 1]
        del arguments[index:index + 2]
    if "--drop-group" in arguments:
        index = arguments.index("--drop-group")
        if index + 1 >= len(arguments) or not arguments[index + 1].isdigit():
            fail("--drop-group needs a group number")
        drop = int(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) != 2:
        fail("usage: spare_check.py DEF REACH_FILE [--drop-group N] [--list CSV]")
    def_path, reach_path = arguments

    try:
        reach_text = Path(reach_path).read_text().split()
    except OSError as error:
        fail("cannot read %s: %s" % (reach_path, error.strerror))
    if len(reach_text) != 1 or not re.fullmatch(r"\d+(\.\d+)?", reach_text[0]) or float(reach_text[0]) <= 0:
        fail("%s does not hold one positive reach in um" % reach_path)
    reach = float(reach_text[0])

    sizes, directions = read_lefs()
    dbu, component_count, component_body, net_count, net_body, chains = read_def(def_path)
    components = parse_components(component_body, component_count)
    nets = parse_nets(net_body, net_count)
    print("spare_check: %s, %d components, %d nets, reach %g um" % (def_path, len(components), len(nets), reach))

    # spares, their ties and the level's own cells
    failures = []
    spares = {}
    ties = {}
    groups = set()
    own = []
    excluded = defaultdict(int)
    unknown = []
    renamed = []
    for name, (master, location) in components.items():
        spare = SPARE.match(name)
        if spare:
            group = int(spare.group(1))
            groups.add(group)
            if spare.group(2) == "tie":
                if master not in TIES:
                    unknown.append("%s (%s)" % (name, master))
                ties[name] = group
            elif master not in KINDS:
                unknown.append("%s (%s)" % (name, master))
            else:
                spares[name] = (group, KINDS[master])
                if spare.group(2) != KINDS[master]:
                    renamed.append(name)
        elif name.startswith("spare_"):
            fail("spare name %s is not spare_<group>_<kind>_<index>" % name)
        elif not STANDARD.search(master):
            excluded["%s (macro)" % master] += 1
        elif PHYSICAL.match(master):
            excluded["physical only"] += 1
        elif master.startswith("TIE"):
            excluded["tie cells"] += 1
        else:
            own.append(name)
    if unknown:
        fail("%d spares of unknown master: %s" % (len(unknown), " ".join(sorted(unknown)[:5])))
    if not own:
        fail("no standard cells of the level's own")

    # group taken out
    if drop is not None:
        if drop not in groups:
            fail("there is no group %d to drop" % drop)
        gone = {name for name in components if SPARE.match(name) and int(SPARE.match(name).group(1)) == drop}
        for name in gone:
            del components[name]
            spares.pop(name, None)
            ties.pop(name, None)
        for name, pins in nets.items():
            nets[name] = [pin for pin in pins if pin[0] not in gone]
        groups.discard(drop)
        print("spare_check: group %d dropped, %d cells" % (drop, len(gone)))

    # hand-off list: each spare and tie cell with its lower-left corner in um
    if listing:
        rows = ["name,cell,group,kind,x_um,y_um,orientation"]
        for name in sorted(set(spares) | set(ties), key=lambda name: (int(SPARE.match(name).group(1)), name)):
            master, location = components[name]
            if location is None:
                fail("spare %s is not placed" % name)
            kind = spares[name][1] if name in spares else "tie"
            rows.append("%s,%s,%d,%s,%.3f,%.3f,%s" % (name, master, int(SPARE.match(name).group(1)), kind,
                                                      location[0] / dbu, location[1] / dbu, location[2]))
        Path(listing).write_text("\n".join(rows) + "\n")
        print("spare_check: %d spares and ties listed in %s" % (len(rows) - 1, listing))

    for label in sorted(excluded):
        print("spare_check: excluded %d %s" % (excluded[label], label))
    for name in sorted(set(renamed) & set(spares)):
        print("spare_check: %s is a %s by its master" % (name, spares[name][1]))

    # count
    share = 100.0 * len(spares) / len(own)
    print("spare_check: %d spares in %d groups, %d ties, %d own cells"
          % (len(spares), len(groups), len(ties), len(own)))
    print("FIGURE spare_count %d" % len(spares))
    print("FIGURE spare_pct %.2f" % share)
    if not LOW_PCT <= share <= HIGH_PCT:
        failures.append("spares are %.2f%% of own cells, outside %g%% to %g%%" % (share, LOW_PCT, HIGH_PCT))

    # places
    unsized = sorted({components[name][0] for name in own + list(spares) if components[name][0] not in sizes})
    if unsized:
        fail("no LEF size for %s" % " ".join(unsized[:5]))
    unplaced = [name for name in own + list(spares) if components[name][1] is None]
    if unplaced:
        fail("%d cells unplaced, such as %s" % (len(unplaced), unplaced[0]))
    points = {name: centre(components[name][1], sizes[components[name][0]], dbu) for name in own + list(spares)}

    # mix
    # A group may hold no flops where no register of the level lies within the reach, since a spare flop there
    # could not be clocked from a leaf of the tree.
    classes = list(LOGIC_CLASSES)
    registers = sorted({components[name][0] for name in own if REGISTER.match(components[name][0])})
    for master in registers:
        found = [kinds for pattern, kinds in REGISTER_CLASSES if pattern.match(master)]
        if not found:
            failures.append("registers of master %s have no spare kind" % master)
        elif found[0] not in classes:
            classes.append(found[0])
    print("spare_check: own registers %s" % " ".join(registers))
    register_points = [points[name] for name in own if REGISTER.match(components[name][0])]

    def near_register(group):
        members = [points[name] for name, (owner, _) in spares.items() if owner == group]
        return any(abs(x - rx) + abs(y - ry) <= reach for x, y in members for rx, ry in register_points)

    mix = defaultdict(lambda: defaultdict(int))
    for group, kind in spares.values():
        mix[group][kind] += 1
        mix["total"][kind] += 1
    print("spare_check: %-6s %s" % ("group", " ".join("%6s" % kind for kind in KIND_ORDER)))
    for group in sorted(groups) + ["total"]:
        print("spare_check: %-6s %s" % (group, " ".join("%6d" % mix[group][kind] for kind in KIND_ORDER)))
        if group == "total":
            continue
        flop_classes = [kinds for kinds in classes if kinds not in LOGIC_CLASSES]
        short = ["/".join(kinds) for kinds in LOGIC_CLASSES if not any(mix[group][kind] for kind in kinds)]
        has_flops = any(mix[group][kind] for kinds in flop_classes for kind in kinds)
        if has_flops or near_register(group):
            short += ["/".join(kinds) for kinds in flop_classes if not any(mix[group][kind] for kind in kinds)]
        else:
            print("spare_check: group %d holds no flops and has no register within the reach" % group)
        if short:
            failures.append("group %d lacks %s" % (group, " ".join(short)))
    if not groups:
        failures.append("no spare groups")

    # distance
    cells = [(name,) + points[name] for name in own]
    measured = classes + [(kind,) for kind in KIND_ORDER
                          if mix["total"][kind] and not any(kind in kinds for kinds in classes)]
    largest = 0.0
    over = []
    for kinds in measured:
        label = "/".join(kinds)
        targets = [(name,) + points[name] for name, (_, kind) in spares.items() if kind in kinds]
        if not targets:
            failures.append("no %s spare" % label)
            continue
        population = cells
        if kinds not in LOGIC_CLASSES:
            population = [cell for cell in cells if near_point(cell, register_points, reach)]
            print("spare_check: %s measured over %d of %d cells, those within the reach of a register"
                  % ("/".join(kinds), len(population), len(cells)))
        distance, cell, spare = farthest(population, targets)
        required = kinds in classes
        print("spare_check: %-10s %5.1f um from %s at (%.2f, %.2f) to %s%s"
              % (label, distance, cell[0], cell[1], cell[2], spare[0], "" if required else ", not required"))
        if required:
            largest = max(largest, distance)
            if distance > reach:
                over.append("%s %.1f um" % (label, distance))
    print("FIGURE spare_max_distance_um %.1f" % largest)
    if over:
        failures.append("beyond the %g um reach: %s" % (reach, ", ".join(over)))

    # ties and open outputs
    net_of_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of_pin[pin] = net
    clock_state = defaultdict(int)
    problems = defaultdict(list)
    for name in sorted(spares):
        master = components[name][0]
        for pin, direction in sorted(directions[master].items()):
            net = net_of_pin.get((name, pin))
            if direction == "OUTPUT":
                if net and len(nets[net]) > 1:
                    problems["not open"].append("%s/%s on %s" % (name, pin, net))
                continue
            if direction != "INPUT":
                continue
            wanted = "high" if pin in TIED_HIGH else "low"
            drivers = []
            others = []
            for instance, other_pin in nets[net] if net else []:
                other_master = components.get(instance, ("",))[0]
                if instance == "PIN":
                    others.append("port %s" % other_pin)
                elif other_master in TIES and other_pin == TIES[other_master][0]:
                    drivers.append((TIES[other_master][1], "%s/%s" % (instance, other_pin)))
                elif directions.get(other_master, {}).get(other_pin) != "INPUT":
                    others.append("%s/%s" % (instance, other_pin))
            state = drivers[0][0] if len(drivers) == 1 and not others else "not tied"
            if pin == "CLK":
                clock_state[state] += 1
            if state == wanted:
                continue
            sources = " ".join([driver for _, driver in drivers] + others) or "nothing"
            where = "%s/%s %s" % (name, pin, "on %s, driven by %s" % (net, sources) if net else "unconnected")
            if pin in SCAN_PINS and others:
                problems["on a scan chain"].append(where)
            elif state == "not tied":
                problems["not tied"].append(where)
            else:
                problems["tied %s instead of %s" % (state, wanted)].append(where)
    print("spare_check: clock pins %s" % ", ".join("%d %s" % (clock_state[state], state)
                                                    for state in ("low", "high", "not tied")))
    chained = sorted(set(re.findall(r"\bspare_\d+_[A-Za-z0-9]+_\d+\b", chains)))
    if chained:
        problems["on a scan chain"].extend("%s in SCANCHAINS" % name for name in chained)
    for label in sorted(problems):
        for where in problems[label][:5]:
            print("spare_check: %s: %s" % (label, where))
        count = len(problems[label])
        failures.append("%d spare pin%s %s" % (count, "" if count == 1 else "s", label))

    if failures:
        fail(", ".join(failures))
    print("spare_check: PASS")


main()
