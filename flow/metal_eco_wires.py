import os
import re
import sys

import odb

RECT = re.compile(r"(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                  r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def hold():
    """Every routed net that the fix left alone becomes a special net with its wires as fixed shapes."""
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["IN_DB"])
    block = database.getChip().getBlock()
    with open(os.environ["TOUCHED"]) as handle:
        touched = {line.split()[0] for line in handle if line.strip()}
    # The path iterator leaves out the router's patches, so they are read from the DEF of the same database.
    with open(os.environ["PATCHED"]) as handle:
        _, entries = nets(handle.read())
    patches = {}
    for name, body in entries.items():
        for layer, x, y, x1, y1, x2, y2 in RECT.findall(body):
            box = (int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2))
            patches.setdefault(name, []).append((layer, *box))
    tech = database.getTech()
    held = 0
    shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in touched:
            continue
        special = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox.create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
                shapes += 1
        for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
            odb.dbSBox.create(special, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
            shapes += 1
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    odb.write_def(block, os.environ["OUT"])
    print("metal_eco: %d nets held as %d fixed shapes, %d left to route" % (held, shapes, len(touched)))


def nets(text):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if section is None:
        raise SystemExit("metal_eco: no NETS section")
    entries = re.findall(r"^    - (\S+) .*?;\n", section.group(2), re.M | re.S)
    bodies = re.findall(r"^    - \S+ .*?;\n", section.group(2), re.M | re.S)
    if len(entries) != int(section.group(1)) or "".join(bodies) != section.group(2):
        raise SystemExit("metal_eco: NETS section not read whole")
    return section, dict(zip(entries, bodies))


def encode(block, net, body):
    """Writes a net's DEF routing into its database wire, as the DEF reader would."""
    tech = block.getDb().getTech()
    if "+ ROUTED" not in body:
        return 0
    tokens = body.split("+ ROUTED", 1)[1].rstrip().rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
    rule = net.getNonDefaultRule()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = 0
    paths = 0
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        layer = tech.findLayer(tokens[index])
        index += 1
        taper = tokens[index] == "TAPER"
        index += taper
        if layer is None or tokens[index] in ("MASK", "TAPERRULE", "VIRTUAL", "SHAPE"):
            raise SystemExit("metal_eco: cannot read the routing of %s near %s"
                             % (net.getName(), " ".join(tokens[index - 2:index + 4])))
        layer_rule = rule.getLayerRule(layer) if rule is not None and not taper else None
        if layer_rule is not None:
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")
        paths += 1
        last = None
        while index < len(tokens) and tokens[index] != "NEW":
            word = tokens[index]
            if word == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                encoder.addRect(*[int(value) for value in tokens[index + 2:index + 6]])
                index += 7
            elif tech.findVia(word) is not None:
                encoder.addTechVia(tech.findVia(word))
                index += 1
            elif block.findVia(word) is not None:
                encoder.addVia(block.findVia(word))
                index += 1
            else:
                raise SystemExit("metal_eco: cannot read the routing of %s at %s" % (net.getName(), word))
    encoder.end()
    return paths


def splice():
    """The touched nets' new wiring, from the scratch route, written into the patched database."""
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["IN_DB"])
    block = database.getChip().getBlock()
    with open(os.environ["ROUTED"]) as handle:
        _, routed = nets(handle.read())
    with open(os.environ["TOUCHED"]) as handle:
        touched = [line.split()[0] for line in handle if line.strip()]
    paths = 0
    for name in touched:
        net = block.findNet(name)
        if net is None or name not in routed:
            raise SystemExit("metal_eco: net %s missing from the patched database or the routed DEF" % name)
        if net.getWire() is not None:
            raise SystemExit("metal_eco: net %s still has its old wire" % name)
        paths += encode(block, net, routed[name])
    odb.write_db(database, os.environ["OUT"])
    print("metal_eco: %d paths of %d nets written into %s" % (paths, len(touched), os.environ["OUT"]))


{"hold": hold, "splice": splice}[sys.argv[1]]()
