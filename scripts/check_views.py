#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views against the routed layout
# ============================================================================
import argparse
import fnmatch
import hashlib
import os
import re
import sys
import tomllib

TOP = "lipari_demap"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MESH_LAYER = "M8"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ["clk", "hclk"]
VIEW_FILES = [f"{TOP}.lef", f"{TOP}.gds", f"{TOP}.v", f"{TOP}.spef"]

# Interfaces whose ports must carry arcs in every timing model
#    interface   clock   inputs, setup and hold                 outputs, clock to output
INTERFACES = [
    ("symbol",   "clk",  ["sym_*"],                              []),
    ("LLR",      "clk",  ["llr_ready"],                          ["llr_*"]),
    ("AHB-Lite", "hclk", ["hsel", "hwrite", "hready", "haddr*",
                          "htrans*", "hsize*", "hwdata*"],       ["hreadyout", "hresp", "hrdata*"]),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Netlist
# ============================================================================

def read_ports(path):
    """Bit-level ports of the top module, with their direction."""
    text = open(path).read()
    body = re.search(rf"^module {TOP}\b.*?^endmodule", text, re.S | re.M)
    if not body:
        raise SystemExit(f"MISS  {path} holds no module {TOP}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body.group(0), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    fill = re.findall(r"^\s*(FILLER\w*)\s", body.group(0), re.M)
    return ports, len(fill)


# ============================================================================
# DEF
# ============================================================================

def read_def(path):
    """Die size and the placed pin shapes, up to the end of the PINS section."""
    scale = None
    die = None
    pins = {}
    entry = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = ((max(numbers[0::2]) - min(numbers[0::2])) / scale,
                       (max(numbers[1::2]) - min(numbers[1::2])) / scale)
            elif words[0] == "PINS":
                entry = []
            elif words[:2] == ["END", "PINS"]:
                break
            elif entry is not None:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name, shapes = parse_def_pin(" ".join(entry), scale)
                    pins[name] = shapes
                    entry = []
    if die is None or entry is None:
        raise SystemExit(f"MISS  {path} has no DIEAREA or no PINS section")
    return die, pins


def parse_def_pin(text, scale):
    name = text.split()[1]
    shapes = set()
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        placed = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not placed:
            continue
        x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orientation != "N":
            raise SystemExit(f"MISS  pin {name} is placed {orientation}, which this check does not rotate")
        for layer, *box in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?"
                                      r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            x1, y1, x2, y2 = (int(value) for value in box)
            shapes.add((layer, (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
    return name, shapes


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    macro = {"pins": {}, "obstructions": set()}
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"use": "SIGNAL", "shapes": set()})
            section = "pin"
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and section == "pin":
            pin["shapes"].add((layer, *(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
    return macro


def check_lef(path, ports, die, def_pins):
    macro = read_lef(path)
    check(macro.get("name") == TOP, f"LEF: macro is {macro.get('name')}, not {TOP}")
    size = macro.get("size", (0, 0))
    check(abs(size[0] - die[0]) < 5e-4 and abs(size[1] - die[1]) < 5e-4,
          f"LEF: size {size[0]} x {size[1]} um, DEF die {die[0]} x {die[1]} um")

    signal_pins = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check(not set(ports) - signal_pins, f"LEF: no pin for ports {listed(set(ports) - signal_pins)}")
    check(not signal_pins - set(ports), f"LEF: pins {listed(signal_pins - set(ports))} are no netlist ports")
    for name, use in SUPPLY_PINS.items():
        if check(name in macro["pins"], f"LEF: no supply pin {name}"):
            check(macro["pins"][name]["use"] == use, f"LEF: {name} has USE {macro['pins'][name]['use']}, not {use}")

    # Pin shapes must match the placed pins of the DEF, supply straps included
    shifted = [name for name, pin in macro["pins"].items()
               if name in def_pins and not same_shapes(pin["shapes"], def_pins[name])]
    check(not shifted, f"LEF: shapes of pins {listed(shifted)} differ from the DEF")
    check(not set(def_pins) - set(macro["pins"]), f"LEF: DEF pins {listed(set(def_pins) - set(macro['pins']))} missing")

    # Signals and the mesh's lower straps block M1 to M8. M9 carries only
    # the supply pins, which the top connects to.
    top = ROUTING_LAYERS.index(MESH_LAYER)
    above = {layer for layer in macro["obstructions"] if layer in ROUTING_LAYERS[top + 1:]}
    missing = set(ROUTING_LAYERS[:top + 1]) - macro["obstructions"]
    check(not above, f"LEF: obstructions above {MESH_LAYER} on {listed(above)}")
    check(not missing, f"LEF: no obstruction on {listed(missing)}")
    return macro


def same_shapes(left, right):
    rounded = lambda shapes: {(layer, *(round(value, 3) for value in box)) for layer, *box in shapes}
    return rounded(left) == rounded(right)


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'$&|^*/<>=~]+|[(){}:;,]')


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    position = 0

    def parse_group(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [word for word in tokens[position + 1:close] if word != ","]
                position = close + 1
                if tokens[position] == "{":
                    position += 1
                    group.children.append(parse_group(Group(name, arguments)))
                else:
                    group.complex.setdefault(name, []).append(arguments)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        return group

    try:
        libraries = parse_group(Group("root", [])).find("library")
    except (IndexError, ValueError) as error:
        raise SystemExit(f"MISS  {path} can't be read: {error}")
    if not libraries:
        raise SystemExit(f"MISS  {path} holds no library")
    return libraries[0]


def table(group):
    """Values of a timing table as a flat list of floats."""
    return [float(value) for row in group.complex.get("values", []) for entry in row for value in entry.split(",")]


def model_pins(library):
    cells = [cell for cell in library.find("cell") if cell.name == TOP]
    if not cells:
        return None
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.name] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name] = pin
    return pins


def arcs(pin, timing_type, clock):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type") == timing_type and timing.attributes.get("related_pin") == clock]


def matching(ports, patterns, direction):
    return sorted(name for name in ports if ports[name] == direction and name not in CLOCKS
                  and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))


def check_model(corner, path, ports, excused):
    library = read_liberty(path)
    pins = model_pins(library)
    if not check(pins is not None, f"{corner}: no cell {TOP} in {path}"):
        return {}
    check(not set(ports) - set(pins), f"{corner}: no pin for ports {listed(set(ports) - set(pins))}")
    check(not set(pins) - set(ports), f"{corner}: pins {listed(set(pins) - set(ports))} are no netlist ports")
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    check(clocks == set(CLOCKS), f"{corner}: clock pins are {listed(clocks) or 'none'}, not {listed(CLOCKS)}")

    summary = {}
    for interface, clock, inputs, outputs in INTERFACES:
        for name in matching(ports, inputs, "input"):
            if name in excused or name not in pins:
                continue
            for kind in ("setup_rising", "hold_rising"):
                found = arcs(pins[name], kind, clock)
                if check(found, f"{corner}: {name} has no {kind} arc to {clock}"):
                    worst = max(max(table(group)) for timing in found for group in timing.children
                                if group.kind.endswith("_constraint"))
                    key = (interface, kind)
                    summary[key] = max(summary.get(key, worst), worst)
        for name in matching(ports, outputs, "output"):
            if name in excused or name not in pins:
                continue
            found = arcs(pins[name], "rising_edge", clock)
            if check(found, f"{corner}: {name} has no clock-to-output arc from {clock}"):
                for timing in found:
                    side = "early" if "sdf_cond" in timing.attributes else "late"
                    values = [value for group in timing.children if group.kind in ("cell_rise", "cell_fall")
                              for value in table(group)]
                    # Early arcs bound hold at the top, so their least value counts
                    key = (interface, f"output_{side}")
                    pick = min if side == "early" else max
                    summary[key] = pick(summary.get(key, pick(values)), pick(values))
    return {"pins": pins, "summary": summary}


def clock_to_output(pin):
    """{(clock, early or late, rise or fall): (least value, greatest value)} of the pin's output arcs."""
    found = {}
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        side = "early" if "sdf_cond" in timing.attributes else "late"
        for group in timing.children:
            if group.kind in ("cell_rise", "cell_fall"):
                values = table(group)
                found[(timing.attributes.get("related_pin"), side, group.kind)] = (values[0], max(values))
    return found


def clock_figures(pin):
    """{timing type: (least value, greatest value)} of a clock pin's period and tree paths."""
    found = {}
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type")
        if kind in ("minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
            values = [value for group in timing.children for value in table(group)]
            found[kind] = (min(values), max(values))
    return found


def compare_corners(slow, fast):
    faster = 0
    slower = []
    # With both corners in one session, the fast model kept the slow period
    for clock in CLOCKS:
        slow_figures = clock_figures(slow["pins"][clock])
        fast_figures = clock_figures(fast["pins"][clock])
        for kind in ("minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
            if not check(kind in slow_figures and kind in fast_figures, f"{clock}: no {kind} at both corners"):
                continue
            fast_range, slow_range = fast_figures[kind], slow_figures[kind]
            check(fast_range[0] < slow_range[0] and fast_range[1] < slow_range[1],
                  f"{clock}: {kind} at the fast corner ({fast_range[1]:.1f} ps) not below the slow ({slow_range[1]:.1f} ps)")
    for name, pin in slow["pins"].items():
        if name not in fast["pins"]:
            continue
        slow_arcs = clock_to_output(pin)
        fast_arcs = clock_to_output(fast["pins"][name])
        for key, (slow_least, slow_most) in slow_arcs.items():
            if key not in fast_arcs:
                slower.append(f"{name} ({key[1]} {key[2]} only at the slow corner)")
                continue
            fast_least, fast_most = fast_arcs[key]
            if fast_least < slow_least and fast_most < slow_most:
                faster += 1
            else:
                slower.append(f"{name} ({key[1]} {key[2]} {fast_least:.1f} against {slow_least:.1f} ps)")
    check(faster, "clock to output: no arc to compare between the corners")
    check(not slower, f"clock to output: fast corner not below slow at {listed(slower)}")
    return faster


# ============================================================================
# Manifest
# ============================================================================

def check_manifest(folder, root):
    path = os.path.join(folder, "MANIFEST.txt")
    if not check(os.path.isfile(path), f"manifest: {path} is missing"):
        return
    entries = {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split(None, 2)
        if len(words) == 3:
            entries[words[0]] = (words[1], words[2])
    present = {name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name))} - {"MANIFEST.txt"}
    check(not present - set(entries), f"manifest: {listed(present - set(entries))} not listed")
    check(not set(entries) - present, f"manifest: {listed(set(entries) - present)} listed but missing")
    for name, (digest, source) in sorted(entries.items()):
        if name not in present:
            continue
        check(sha256(os.path.join(folder, name)) == digest, f"manifest: {name} does not match its sha256")
        # A copy must still equal its source
        source_path = os.path.join(root, source)
        if " " not in source and os.path.isfile(source_path):
            check(sha256(source_path) == digest, f"manifest: {name} differs from {source}")


# ============================================================================
# Constraints
# ============================================================================

def check_constraints(path):
    text = open(path).read()
    clocks = set(re.findall(r"^create_clock .*-name (\S+)", text, re.MULTILINE))
    check(clocks == {"clk", "hclk"}, f"constraints: {os.path.basename(path)} defines clocks {sorted(clocks)}")
    check(not re.search(r"^\s*source\b", text, re.MULTILINE),
          f"constraints: {os.path.basename(path)} sources another file")
    for command in ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell"):
        check(command in text, f"constraints: {os.path.basename(path)} has no {command}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed layout")
    parser.add_argument("folder", nargs="?", default="build/views")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="slow corner first")
    parser.add_argument("--config", default="signoff/lipari_demap.toml")
    parser.add_argument("--sdc", nargs="+", default=[f"{TOP}_func.sdc", f"{TOP}_shift.sdc"])
    arguments = parser.parse_args()
    folder = arguments.folder

    expected = VIEW_FILES + [f"{TOP}_{corner}.lib" for corner in arguments.corners] + arguments.sdc
    missing = [name for name in expected if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        for name in missing:
            print(f"MISS  {folder}/{name} is missing")
        print("FAIL")
        return 1

    # Ports that the sign-off allows to stay unread or constant carry no arc
    config = tomllib.load(open(arguments.config, "rb"))
    excused = {name for entry in config.get("allow", []) if entry.get("what") in ("unread_input", "constant_output")
               for name in entry.get("names", [])}

    ports, fill = read_ports(os.path.join(folder, f"{TOP}.v"))
    check(fill == 0, f"netlist: {fill} fill cells left in {TOP}.v")
    die, def_pins = read_def(arguments.def_file)
    check_lef(os.path.join(folder, f"{TOP}.lef"), ports, die, def_pins)

    models = {corner: check_model(corner, os.path.join(folder, f"{TOP}_{corner}.lib"), ports, excused)
              for corner in arguments.corners}
    compared = 0
    if all(models.values()):
        compared = compare_corners(models[arguments.corners[0]], models[arguments.corners[-1]])
    for name in arguments.sdc:
        check_constraints(os.path.join(folder, name))
    check_manifest(folder, os.getcwd())

    print(f"{len(ports)} ports, die {die[0]:.3f} x {die[1]:.3f} um, {len(excused)} ports excused from arcs, "
          f"{compared} clock-to-output tables faster at {arguments.corners[-1]}")
    print(f"{'corner':<8} {'interface':<10} {'setup':>8} {'hold':>8} {'c2q_min':>8} {'c2q_max':>8}   worst, ps")
    for corner, model in models.items():
        for interface, *_ in INTERFACES:
            figures = [model.get("summary", {}).get((interface, kind))
                       for kind in ("setup_rising", "hold_rising", "output_early", "output_late")]
            print(f"{corner:<8} {interface:<10} " + " ".join(f"{'-' if value is None else f'{value:.1f}':>8}"
                                                            for value in figures))
    for failure in failures:
        print(f"MISS  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
