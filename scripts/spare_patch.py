#!/usr/bin/env python3
"""Metal-only ECO patch: the logic that a new synthesis changes, in spare kinds, onto the final netlist."""

import fnmatch
import glob
import gzip
import json
import os
import re
import subprocess
import sys

from eco_patch import Evaluator, endpoints, flatten, parse, rare, read_library

SPARE = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
KINDS = {
    "INVx1_ASAP7_75t_L": "inv",
    "NAND2x1_ASAP7_75t_L": "nand2",
    "NOR2x1_ASAP7_75t_L": "nor2",
    "AOI21x1_ASAP7_75t_L": "aoi21",
    "OAI21x1_ASAP7_75t_L": "oai21",
    "AO22x1_ASAP7_75t_L": "ao22",
    "XOR2x1_ASAP7_75t_L": "xor2",
    "BUFx2_ASAP7_75t_L": "buf",
}
REGISTER_KINDS = {"DFFHQN": "sdfh", "DFFASRHQN": "dffasr"}

# A rare net's vector proves little, so it is reused only after its truth table over the leaves has been compared.
# Past this many leaves the table is too large, and the cone is taken further instead.
TABLE_LEAVES = 24
CANDIDATES = 40


def fail(text):
    raise SystemExit("spare_patch: %s" % text)


def top_module(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail("expected one top module, found %s" % tops)
    return tops[0]


def rename(design, names):
    design.cells = {names.get(path, path): entry for path, entry in design.cells.items()}
    design.drivers = {net: (names.get(path, path), pin) for net, (path, pin) in design.drivers.items()}
    design.loads = {net: [(names.get(path, path), pin) for path, pin in loads] for net, loads in design.loads.items()}


def unit_of(path):
    return path.split("/", 1)[0] if "/" in path else ""


def spare_cell(path):
    return bool(SPARE.match(path))


class Tables:
    """Truth tables of nets over the leaves of their cones, for a proof of equal function."""

    def __init__(self, design, evaluator):
        self.design = design
        self.evaluator = evaluator
        self.supports = {}
        self.compiled = {}

    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            found = self.evaluator.leaf(current)
            if found is not None:
                self.supports[current] = frozenset() if found[0] == "const" else frozenset([repr(found)])
                stack.pop()
                continue
            path, _ = self.design.drivers[current]
            inputs = [other for pin, other in self.design.cells[path][1].items()
                      if (path, pin) != self.design.drivers.get(other)]
            missing = [other for other in inputs if other not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[other] for other in inputs])
            stack.pop()
        return self.supports[net]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.evaluator.functions[key].strip()
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            body = text.replace("!", "~").replace("*", "&").replace("+", "|")
            body = re.sub(r"(?<![\w])1(?![\w])", "mask", body)
            self.compiled[key] = (names, eval("lambda mask, %s: (%s) & mask" % (", ".join(names), body)))
        return self.compiled[key]

    def table(self, net, columns, mask):
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            found = self.evaluator.leaf(current)
            if found is not None:
                values[current] = (mask if found[1] == "1" else 0) if found[0] == "const" else columns[repr(found)]
                stack.pop()
                continue
            path, out_pin = self.design.drivers[current]
            cell, pins = self.design.cells[path]
            names, evaluate = self.function(cell, out_pin)
            missing = [pins[name] for name in names if pins[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluate(mask, *[values[pins[name]] for name in names])
            stack.pop()
        return values[net]


def same_function(first, first_net, second, second_net, inverted):
    leaves = sorted(first.support(first_net) | second.support(second_net))
    if len(leaves) > TABLE_LEAVES:
        return False
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    columns = {}
    for index, leaf in enumerate(leaves):
        length = 2 << index
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        while length < size:
            pattern |= pattern << length
            length *= 2
        columns[leaf] = pattern
    one = first.table(first_net, columns, mask)
    other = second.table(second_net, columns, mask)
    return one == (other ^ mask if inverted else other)


def read_places(path):
    places = {}
    if not path:
        return places
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        fail("no COMPONENTS in %s" % path)
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)", re.M)
    for name, x, y in placed.findall(section.group(1)):
        places[name.replace("\\", "")] = (int(x), int(y))
    return places


def main():
    sys.setrecursionlimit(100000)
    old_path, new_path, final_path, out_dir = sys.argv[1:5]
    platform = os.environ["PLATFORM_DIR"]
    clocks = os.environ["CLOCK_PORTS"].split()
    inserted = os.environ.get("INSERTED_PORTS", "").split()
    os.makedirs(out_dir, exist_ok=True)
    directions, functions, sequential = read_library(platform)
    macros = set()
    for path in sys.argv[5:]:
        for name, module in parse(path).items():
            directions[name] = {port: module.directions[port] for port in module.ports}
            macros.add(name)

    designs = {}
    for label, path in (("old", old_path), ("new", new_path), ("final", final_path)):
        modules = parse(path)
        designs[label] = flatten(modules, top_module(modules), directions)
    old, new, final = designs["old"], designs["new"], designs["final"]

    # register names of the new synthesis, matched to the final netlist's
    # Gates of the two netlists are numbered independently, so the new ones are renamed apart first. Yosys names a
    # register after its cell type, so a changed reset value renames it, and a register that it leaves unnamed takes
    # a new number. The first takes the final name with the same stem, and the second the final netlist's one unnamed
    # register left over in the same unit.
    def base(path):
        return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", path)

    def register_in(design, path):
        return path in design.cells and design.cells[path][0] in sequential

    rename(new, {path: path + "$new" for path, (cell, _) in new.cells.items()
                 if cell not in sequential and cell not in macros})
    final_bases = {}
    for path, (cell, _) in final.cells.items():
        if cell in sequential:
            final_bases.setdefault(base(path), []).append(path)
    names = {}
    for path, (cell, _) in new.cells.items():
        if cell in sequential and not register_in(final, path) and len(final_bases.get(base(path), [])) == 1:
            names[path] = final_bases[base(path)][0]
    left_new = {}
    for path, (cell, _) in new.cells.items():
        if cell in sequential and not register_in(final, path) and path not in names and re.search(r"/_\d+_$", path):
            left_new.setdefault(unit_of(path), []).append(path)
    taken = set(names.values())
    left_final = {}
    for path, (cell, _) in final.cells.items():
        if cell in sequential and not register_in(new, path) and path not in taken and re.search(r"/_\d+_$", path):
            left_final.setdefault(unit_of(path), []).append(path)
    for unit, paths in left_new.items():
        if len(paths) == 1 and len(left_final.get(unit, [])) == 1:
            names[paths[0]] = left_final[unit][0]
    rename(new, names)
    values = {label: Evaluator(design, functions, sequential, macros) for label, design in designs.items()}
    old_values, new_values, final_values = values["old"], values["new"], values["final"]

    def registers(design, evaluator):
        return {path for path, (cell, _) in design.cells.items()
                if evaluator.is_sequential(cell) and not spare_cell(path)}

    old_registers = registers(old, old_values)
    new_registers = registers(new, new_values)
    final_registers = registers(final, final_values)
    if old_registers != final_registers:
        fail("the final netlist's registers differ from the old synthesis's: %s"
             % sorted(old_registers ^ final_registers)[:10])
    added = sorted(new_registers - final_registers)
    removed = sorted(final_registers - new_registers)
    if removed:
        fail("the new synthesis drops registers %s, which a metal fix would leave in place" % removed[:10])
    for path in added:
        cell = new.cells[path][0]
        if not any(cell.startswith(prefix) for prefix in REGISTER_KINDS):
            fail("added register %s is a %s, which no spare kind replaces" % (path, cell))

    # changed endpoints, the same between the two syntheses as against the final netlist
    new_points = endpoints(new, new_values)
    final_points = endpoints(final, final_values)
    old_points = endpoints(old, old_values)
    changed = []
    changed_synthesis = []
    for point, net in sorted(new_points.items()):
        if point[0] in added:
            continue
        if point[0] == "port" and any(fnmatch.fnmatch(point[1], pattern) for pattern in inserted):
            continue
        if point not in final_points or point not in old_points:
            fail("endpoint %s %s is not in the final netlist or the old synthesis" % point)
        if new_values.vector(net) != final_values.vector(final_points[point]):
            changed.append(point)
        if new_values.vector(net) != old_values.vector(old_points[point]):
            changed_synthesis.append(point)
    if changed != changed_synthesis:
        fail("the syntheses differ at %s, the final netlist at %s" % (changed_synthesis[:10], changed[:10]))

    # final nets by vector, for reuse
    # Clocks, ties and the spares' own nets are never reused.
    clock_vectors = {final_values.vector(final.ports[port]) for port in clocks}
    reusable = {}
    for net, (path, pin) in final.drivers.items():
        cell = final.cells[path][0]
        if spare_cell(path) or re.match(r"^spare_\d+_tie_\d+$", path) or cell.startswith(("TIE", "ICG")):
            continue
        value = final_values.vector(net)
        if value in clock_vectors:
            continue
        loads = len(final.loads.get(net, []))
        reusable.setdefault(value, []).append((cell.startswith("BUF"), loads, path, pin, net))
    for bit, direction in final.port_directions.items():
        if direction == "input":
            value = final_values.vector(final.ports[bit])
            if value not in clock_vectors:
                reusable.setdefault(value, []).append((True, 1 << 30, "port", bit, final.ports[bit]))
    new_tables = Tables(new, new_values)
    final_tables = Tables(final, final_values)

    # Placements from the final DEF, when given, rank equal nets by the distance of their driver from the endpoint.
    places = read_places(os.environ.get("DEF", ""))

    # Nets of the old logic of an endpoint come first, the nearest to the endpoint first, so that the patch keeps the
    # hold buffers that the old path had.
    def depths(net):
        found = {net: 0}
        frontier = [net]
        while frontier:
            following = []
            for current in frontier:
                driver = final.drivers.get(current)
                if driver is None or final_values.is_sequential(final.cells[driver[0]][0]):
                    continue
                for pin, other in final.cells[driver[0]][1].items():
                    if (driver[0], pin) != final.drivers.get(other) and other not in found and found[current] < 16:
                        found[other] = found[current] + 1
                        following.append(other)
            frontier = following
        return found

    def reuse(net, unit, anchor, old):
        value = new_values.vector(net)
        mask = (1 << 4096) - 1
        for inverted, wanted in ((False, value), (True, value ^ mask)):
            ranked = []
            for candidate in reusable.get(wanted, []):
                buffer, loads, path, pin, _ = candidate
                where = unit_of(path)
                if path != "port" and where not in (unit, ""):
                    continue
                distance = 0
                if anchor in places and path in places:
                    distance = abs(places[anchor][0] - places[path][0]) + abs(places[anchor][1] - places[path][1])
                depth = old.get(candidate[4], 1 << 30)
                rank = (path == "port", depth, where != unit and not places, distance, buffer, loads, path, pin)
                ranked.append((rank, candidate))
            local = [candidate for _, candidate in sorted(ranked)]
            if rare(value):
                local = [candidate for candidate in local[:CANDIDATES]
                         if same_function(new_tables, net, final_tables, candidate[4], inverted)][:1]
            if local:
                _, _, path, pin, _ = local[0]
                return (["port", pin] if path == "port" else ["pin", path, pin]), inverted
        return None

    # cone of the new logic down to reused nets and leaves, as assignments of the Liberty functions
    inputs = {}
    assigns = []
    signals = {}

    def input_of(reference):
        key = json.dumps(reference)
        if key not in inputs:
            inputs[key] = ("cut_%d" % len(inputs), reference)
        return inputs[key][0]

    def signal(net, unit, anchor, old):
        if net in signals:
            return signals[net]
        found = new_values.leaf(net)
        if found is not None and found[0] == "const":
            signals[net] = "1'b%s" % found[1]
            return signals[net]
        if found is not None and found[0] == "pin" and found[1] in added:
            signals[net] = input_of(["register", found[1], found[2]])
            return signals[net]
        reused = reuse(net, unit, anchor, old)
        if reused is not None:
            reference, inverted = reused
            signals[net] = ("~" if inverted else "") + input_of(reference)
            return signals[net]
        if found is not None:
            if found[0] == "pin" and found[1] in final.cells:
                signals[net] = input_of(["pin", found[1], found[2]])
            elif found[0] == "port":
                signals[net] = input_of(["port", found[1]])
            else:
                fail("leaf %s of the new logic has no net in the final netlist" % (found,))
            return signals[net]
        path, out_pin = new.drivers[net]
        cell, pins = new.cells[path]
        text = functions.get((cell, out_pin))
        if text is None:
            fail("no function for %s/%s" % (cell, out_pin))
        name = "w_%d" % len(signals)
        signals[net] = name
        operands = {pin: signal(other, unit, anchor, old) for pin, other in pins.items()
                    if (path, pin) != new.drivers.get(other)}
        body = re.sub(r"[A-Za-z_]\w*", lambda match: "(%s)" % operands[match.group(0)], text)
        assigns.append((name, body.replace("!", "~").replace("*", "&").replace("+", "|")))
        return name

    outputs = []
    for point in changed:
        old = depths(final_points[point])
        outputs.append((["endpoint", point[0], point[1]], signal(new_points[point], unit_of(point[0]), point[0], old)))
    clock_of = {}
    for path in added:
        cell, pins = new.cells[path]
        for pin, net in sorted(pins.items()):
            if new.drivers.get(net) == (path, pin):
                continue
            if pin == "CLK":
                clock_of[path] = new_values.vector(net)
            else:
                anchor = next((point[0] for point in changed if unit_of(point[0]) == unit_of(path)), None)
                outputs.append((["register", path, pin], signal(net, unit_of(path), anchor, {})))

    # remap in the spare kinds alone
    source = os.path.join(out_dir, "cone.v")
    with open(source, "w") as handle:
        ports = [name for name, _ in inputs.values()] + ["out_%d" % index for index in range(len(outputs))]
        handle.write("module cone(%s);\n" % ", ".join(ports))
        for name, _ in inputs.values():
            handle.write("  input %s;\n" % name)
        for index in range(len(outputs)):
            handle.write("  output out_%d;\n" % index)
        for name, _ in assigns:
            handle.write("  wire %s;\n" % name)
        for name, body in assigns:
            handle.write("  assign %s = %s;\n" % (name, body))
        for index, (_, name) in enumerate(outputs):
            handle.write("  assign out_%d = %s;\n" % (index, name))
        handle.write("endmodule\n")
    library = spare_library(platform, out_dir)
    mapped = os.path.join(out_dir, "cone_mapped.json")
    script = ["read_verilog %s" % source, "hierarchy -top cone", "proc", "opt", "techmap", "opt -fast"]
    script.append("abc -liberty %s" % library)
    script += ["opt_clean -purge", "stat", "write_verilog -noattr %s" % os.path.join(out_dir, "cone_mapped.v"),
               "write_json %s" % mapped]
    with open(os.path.join(out_dir, "cone.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(out_dir, "yosys.log"), "w") as log:
        if subprocess.run(["yosys", "-q", "-s", os.path.join(out_dir, "cone.ys")], stdout=log, stderr=log).returncode:
            fail("the remap failed, see %s" % os.path.join(out_dir, "yosys.log"))
    with open(mapped) as handle:
        module = json.load(handle)["modules"]["cone"]

    # references of the patch: a final net by one of its pins or its port, a patch gate or register, a constant
    by_bit = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            by_bit[port["bits"][0]] = dict(inputs.values())[name]
    gates = []
    for cell_name, cell in sorted(module["cells"].items(), key=lambda item: item[0]):
        if cell["type"] not in KINDS:
            fail("the remap used %s" % cell["type"])
        gate = "gate_%d" % len(gates)
        for pin, direction in directions[cell["type"]].items():
            if direction == "output":
                by_bit[cell["connections"][pin][0]] = ["gate", gate]
        gates.append([gate, KINDS[cell["type"]], cell])

    def reference(bit):
        if bit in ("0", "1"):
            return ["const", bit]
        if bit not in by_bit:
            fail("bit %s of the remapped cone has no source" % bit)
        return by_bit[bit]

    patch_gates = []
    for gate, kind, cell in gates:
        pins = []
        for pin, direction in sorted(directions[cell["type"]].items()):
            if direction == "input":
                pins.append([pin, reference(cell["connections"][pin][0])])
        output = [pin for pin, direction in directions[cell["type"]].items() if direction == "output"][0]
        patch_gates.append([gate, kind, output, pins])
    connections = []
    register_inputs = {}
    for index, (target, _) in enumerate(outputs):
        source_reference = reference(module["ports"]["out_%d" % index]["bits"][0])
        if target[0] == "endpoint":
            connections.append([target[1], target[2], source_reference])
        else:
            register_inputs.setdefault(target[1], []).append([target[2], source_reference])

    # The patch is simulated on the final netlist's vectors, and must give the new synthesis's function at every
    # changed endpoint and added register input.
    mask = (1 << 4096) - 1
    gate_vectors = {}
    gate_entries = {gate: (kind, output, dict((pin, source) for pin, source in pins))
                    for gate, kind, output, pins in patch_gates}
    tables = Tables(final, final_values)

    def vector_of(source):
        if source[0] == "const":
            return mask if source[1] == "1" else 0
        if source[0] == "port":
            return final_values.vector(final.ports[source[1]])
        if source[0] == "pin":
            return final_values.vector(final.cells[source[1]][1][source[2]])
        if source[0] == "register":
            return new_values.vector(new.cells[source[1]][1][source[2]])
        if source[1] not in gate_vectors:
            kind, output, pins = gate_entries[source[1]]
            cell = [name for name, other in KINDS.items() if other == kind][0]
            names, evaluate = tables.function(cell, output)
            gate_vectors[source[1]] = evaluate(mask, *[vector_of(pins[name]) for name in names])
        return gate_vectors[source[1]]

    for index, (target, _) in enumerate(outputs):
        source = reference(module["ports"]["out_%d" % index]["bits"][0])
        if target[0] == "endpoint":
            wanted = new_values.vector(new_points[(target[1], target[2])])
        else:
            wanted = new_values.vector(new.cells[target[1]][1][target[2]])
        if vector_of(source) != wanted:
            fail("the patch does not give the new function at %s/%s" % (target[1], target[2]))

    # added registers, with their clock and the final registers that share it
    patch_registers = []
    clock_names = {final_values.vector(final.ports[port]): port for port in clocks}
    for path in added:
        cell = new.cells[path][0]
        kind = [REGISTER_KINDS[prefix] for prefix in sorted(REGISTER_KINDS, key=len, reverse=True)
                if cell.startswith(prefix)][0]
        siblings = sorted(other for other in final_registers if "CLK" in final.cells[other][1]
                          and final_values.vector(final.cells[other][1]["CLK"]) == clock_of[path])
        if not siblings:
            fail("no register of the final netlist shares the clock of %s" % path)
        clock_net = new.cells[path][1]["CLK"]
        domain = clock_names.get(clock_of[path])
        if domain is None:
            found = new_values.leaf(clock_net)
            domain = "%s/%s" % (found[1], found[2]) if found and found[0] == "pin" else "unnamed"
        loads = [[gate, pin] for gate, _, _, pins in patch_gates for pin, source in pins
                 if source == ["register", path, "QN"]]
        loads += [[inst, pin] for inst, pin, source in connections if source == ["register", path, "QN"]]
        patch_registers.append([path, kind, sorted(register_inputs.get(path, [])), domain, siblings, loads])

    patch = {"gates": patch_gates, "registers": patch_registers, "connections": connections}
    with open(os.path.join(out_dir, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1)

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[\s{}\\\[\]$\";]", text) or text == "":
            return "{" + text + "}"
        return text

    with open(os.path.join(out_dir, "patch.tcl"), "w") as handle:
        for key in ("gates", "registers", "connections"):
            handle.write("set patch_%s {\n" % key)
            for entry in patch[key]:
                handle.write("  %s\n" % tcl(entry))
            handle.write("}\n")

    kinds = {}
    for _, kind, _, _ in patch_gates:
        kinds[kind] = kinds.get(kind, 0) + 1
    for _, kind, _, _, _, _ in patch_registers:
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = "%d endpoints changed, %d registers added, %d gates (%s), %d final nets reused" % (
        len(changed), len(added), len(patch_gates),
        ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())),
        sum(1 for _, reference in inputs.values() if reference[0] in ("pin", "port")))
    with open(os.path.join(out_dir, "patch.rpt"), "w") as handle:
        handle.write(summary + "\n\n")
        for point in changed:
            handle.write("changed endpoint %s/%s\n" % point)
        handle.write("\n")
        for gate, kind, output, pins in patch_gates:
            sources = ", ".join("%s %s" % (pin, " ".join(source)) for pin, source in pins)
            handle.write("%s %s %s <- %s\n" % (gate, kind, output, sources))
        for inst, pin, source in connections:
            handle.write("%s/%s <- %s\n" % (inst, pin, " ".join(source)))
        for path, kind, pins, domain, siblings, loads in patch_registers:
            handle.write("register %s as %s: %s, clock %s (%d registers on it), QN loads %s\n" % (
                path, kind, ", ".join("%s <- %s" % (pin, " ".join(source)) for pin, source in pins), domain,
                len(siblings), ", ".join("/".join(load) for load in loads) or "none"))
    print("spare_patch: " + summary)


def spare_library(platform, out_dir):
    """One Liberty file with the spare kinds alone. ABC overflows on a long dont_use list and crashed on the AO and OA
    cells read from two files, so the cells are copied under the header of the INVBUF file."""
    header = None
    cells = []
    for family in ("INVBUF", "AO", "OA", "SIMPLE"):
        paths = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_%s_LVT_SS_nldm_*.lib*" % family))
        if len(paths) != 1:
            fail("expected one %s Liberty file, found %d" % (family, len(paths)))
        opener = gzip.open if paths[0].endswith(".gz") else open
        with opener(paths[0], "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)] + [text.rindex("}")]
        if len(starts) < 2:
            fail("no cells in %s" % paths[0])
        if header is None:
            header = text[:starts[0]]
        for start, end in zip(starts, starts[1:]):
            if re.match(r"\s*cell\s*\(\s*\"?(\w+)", text[start:]).group(1) in KINDS:
                cells.append(text[start:end])
    if len(cells) != len(KINDS):
        fail("found %d of the %d spare kinds in the kit's Liberty" % (len(cells), len(KINDS)))
    path = os.path.join(out_dir, "spares.lib")
    with open(path, "w") as handle:
        handle.write(header + "".join(cells) + "}\n")
    return path


if __name__ == "__main__":
    main()
