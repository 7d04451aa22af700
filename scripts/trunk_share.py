#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

LIMIT = 0.90

# cells that pass a clock on, by master name, with their input and output pins
REPEATERS = [
    (re.compile(r"^(BUF|INV|CKINV|CKBUF)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
]

# clock pins of the tree's sinks: registers and SRAMs
SINK_PIN = re.compile(r"^(CLK|clk|rclk|wclk)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")
SRAM = re.compile(r"^fake(ram|regfile)")


def fail(text):
    print("trunk_share: FAIL %s" % text)
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not (units and components and nets):
        fail("%s lacks units, components or nets" % path)
    masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", components.group(1)))
    return int(units.group(1)), masters, nets.group(1)


def parse_nets(body):
    """Each net's pins (instance, pin) and its routed segments (layer, length in DEF units)."""
    nets = {}
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk.startswith("-"):
            continue
        name = chunk.split()[1]
        head = chunk.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        segments = []
        for route in re.split(r"\b(?:ROUTED|NEW)\b", chunk)[1:]:
            fields = route.split()
            if not fields:
                continue
            layer = fields[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route)
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    segments.append((layer, abs(x - last[0]) + abs(y - last[1])))
                else:
                    if x == "*" or y == "*":
                        fail("net %s: a route starts with an unknown point" % name)
                    x, y = int(x), int(y)
                last = (x, y)
        nets[name] = (pins, segments)
    return nets


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip())
    def_path, low, high = sys.argv[1:4]
    clock_ports = sys.argv[4:]
    dbu, masters, body = read_def(def_path)
    nets = parse_nets(body)

    net_of_pin = {}
    for name, (pins, _) in nets.items():
        for pin in pins:
            net_of_pin[pin] = name

    # the clock network, from the ports through repeaters and gates
    queue = []
    for port in clock_ports:
        if ("PIN", port) not in net_of_pin:
            fail("clock port %s is on no net" % port)
        queue.append(net_of_pin[("PIN", port)])
    clock_nets = set()
    while queue:
        name = queue.pop()
        if name in clock_nets:
            continue
        clock_nets.add(name)
        for inst, pin in nets[name][0]:
            master = masters.get(inst, "")
            for pattern, input_pin, output_pin in REPEATERS:
                if pattern.match(master) and pin == input_pin and (inst, output_pin) in net_of_pin:
                    queue.append(net_of_pin[(inst, output_pin)])

    # trunks and leaves
    lengths = defaultdict(int)
    off_layers = {}
    trunks = 0
    for name in sorted(clock_nets):
        pins, segments = nets[name]
        leaf = any(
            SINK_PIN.match(pin) and (REGISTER.match(masters.get(inst, "")) or SRAM.match(masters.get(inst, "")))
            for inst, pin in pins
        )
        if leaf:
            continue
        trunks += 1
        if not segments:
            fail("trunk net %s has no routed wires" % name)
        for layer, length in segments:
            lengths[layer] += length
        off_layers[name] = sum(length for layer, length in segments if layer not in (low, high))

    total = sum(lengths.values())
    if not trunks or not total:
        fail("no routed trunk found from %s" % " ".join(clock_ports))
    planned = lengths[low] + lengths[high]
    share = planned / total
    print("trunk_share: %d clock nets, %d trunks, %.1f um of trunk wire" % (len(clock_nets), trunks, total / dbu))
    for layer in sorted(lengths):
        print("trunk_share: %-4s %9.1f um %5.1f%%" % (layer, lengths[layer] / dbu, 100.0 * lengths[layer] / total))
    for name in sorted(off_layers, key=off_layers.get, reverse=True)[:5]:
        if off_layers[name]:
            print("trunk_share: %.1f um off %s and %s on %s" % (off_layers[name] / dbu, low, high, name))
    print("FIGURE trunk_layer_share_pct %.1f" % (100.0 * share))
    if share < LIMIT:
        fail("%.1f%% of trunk length on %s and %s, under %.0f%%" % (100.0 * share, low, high, 100.0 * LIMIT))
    print("trunk_share: PASS")


main()
