"""Readers for the LEF and DEF text that the layout checks need."""

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
MACRO_LEFS = ["lef/fakeram7_256x256.lef", "lef/fakeregfile_128x64.lef"]

# Physical-only cells: wells, fill and decoupling
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")


class CheckError(Exception):
    """A check that cannot run: it fails, never passes."""


def fail_to_run(name, message):
    print("FAIL %s: cannot run: %s" % (name, message))
    sys.exit(2)


def kit_lefs(platform=PLATFORM):
    paths = [os.path.join(platform, p) for p in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("missing kit LEF %s" % path)
    return paths


class Lef:
    """Layers (direction, pitch), vias (layers) and macros (class, size)."""

    def __init__(self, paths):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}
        self.sites = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        with open(path) as stream:
            lines = stream.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layer = self.layers.setdefault(name, {"type": None, "direction": None, "pitch": None})
                if name not in self.layer_order:
                    self.layer_order.append(name)
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["TYPE"] and layer["type"] is None:
                        layer["type"] = inner[1]
                    elif inner[:1] == ["DIRECTION"] and layer["direction"] is None:
                        layer["direction"] = inner[1]
                    elif inner[:1] == ["PITCH"] and layer["pitch"] is None:
                        layer["pitch"] = float(inner[1])
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                via_layers = []
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        via_layers.append(inner[1])
                self.vias[name] = via_layers
            elif words[0] == "SITE" and len(words) == 2:
                name = words[1]
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["SIZE"]:
                        self.sites[name] = (float(inner[1]), float(inner[3]))
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macro = {"class": None, "size": None}
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["CLASS"] and macro["class"] is None:
                        macro["class"] = " ".join(inner[1:])
                    elif inner[:1] == ["SIZE"]:
                        macro["size"] = (float(inner[1]), float(inner[3]))
                self.macros[name] = macro

    def area(self, master):
        if master not in self.macros or self.macros[master]["size"] is None:
            raise CheckError("no LEF size for %s" % master)
        width, height = self.macros[master]["size"]
        return width * height

    def is_block(self, master):
        return (self.macros.get(master, {}).get("class") or "").startswith("BLOCK")


def statements(lines):
    """DEF statements of a section, each from '-' up to ';', as word lists."""
    words = []
    for line in lines:
        for word in line.split():
            if word == "-" and not words:
                continue
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


class Def:
    """The parts of a DEF that the checks read. Sections in skip are not kept."""

    def __init__(self, path, skip=("NETS", "SPECIALNETS")):
        if not os.path.isfile(path):
            raise CheckError("no DEF %s" % path)
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = []
        self.pins = []
        self.vias = {}
        section = None
        body = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is not None:
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        self._section(section, body)
                        section = None
                        body = []
                    elif section not in skip:
                        body.append(line)
                    continue
                head = words[0]
                if head in ("COMPONENTS", "PINS", "VIAS", "NETS", "SPECIALNETS", "BLOCKAGES",
                            "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS", "PROPERTYDEFINITIONS",
                            "COMPONENTMASKSHIFT", "STYLES", "SCANCHAINS"):
                    section = head
                elif head == "UNITS":
                    self.dbu = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    self.rows.append(words)
                elif head == "TRACKS":
                    # TRACKS X|Y start DO count STEP step [MASK n] LAYER names
                    layers = words[words.index("LAYER") + 1:]
                    layers = [w for w in layers if w != ";"]
                    for layer in layers:
                        self.tracks.append((layer, words[1], int(words[2]), int(words[4]), int(words[6])))
        if section is not None:
            raise CheckError("%s: section %s is not closed" % (path, section))
        if self.dbu is None or self.die is None:
            raise CheckError("%s: no UNITS or DIEAREA" % path)

    def _section(self, section, body):
        if section == "COMPONENTS":
            for words in statements(body):
                placed = None
                orient = None
                for i, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                        placed = (int(words[i + 2]), int(words[i + 3]))
                        orient = words[i + 5]
                self.components.append({"name": words[0], "master": words[1], "at": placed, "orient": orient})
        elif section == "PINS":
            for words in statements(body):
                self.pins.append(pin_statement(words))
        elif section == "VIAS":
            for words in statements(body):
                layers = []
                for i, word in enumerate(words):
                    if word in ("RECT", "POLYGON") and i > 0 and words[i - 1] == "+":
                        layers.append(words[i + 1])
                    elif word == "LAYERS":
                        layers.extend(words[i + 1:i + 4])
                self.vias[words[0]] = layers

    def um(self, value):
        return value / float(self.dbu)

    def track_grid(self, layer, axis):
        """(start, step) of the track grid of a layer along X or Y, in DBU."""
        grids = [(start, step) for (name, direction, start, count, step) in self.tracks
                 if name == layer and direction == axis]
        if not grids:
            raise CheckError("no %s tracks for %s in %s" % (axis, layer, self.path))
        return grids[0]


# Orientation of a point inside a pin, per DEF
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def pin_statement(words):
    pin = {"name": words[0], "net": None, "direction": None, "use": "SIGNAL", "special": False,
           "shapes": []}
    layer = None
    rects = []
    place = None
    orient = "N"
    i = 1
    while i < len(words):
        word = words[i]
        if word == "NET":
            pin["net"] = words[i + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[i + 1]
        elif word == "USE":
            pin["use"] = words[i + 1]
        elif word == "SPECIAL":
            pin["special"] = True
        elif word == "LAYER":
            layer = words[i + 1]
            numbers = []
            j = i + 2
            while len(numbers) < 4 and j < len(words):
                if words[j] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    j += 1
                elif re.fullmatch(r"-?\d+", words[j]):
                    numbers.append(int(words[j]))
                j += 1
            rects.append((layer, numbers))
            i = j
            continue
        elif word == "PORT" and rects:
            # a pin with several ports: each port's shapes take that port's place
            pin["shapes"].extend(placed_shapes(rects, place, orient))
            rects = []
            place = None
        elif word in ("PLACED", "FIXED", "COVER"):
            place = (int(words[i + 2]), int(words[i + 3]))
            orient = words[i + 5]
            i += 6
            continue
        i += 1
    pin["shapes"].extend(placed_shapes(rects, place, orient))
    pin["placed"] = all(shape[1] is not None for shape in pin["shapes"]) and bool(pin["shapes"])
    return pin


def placed_shapes(rects, place, orient):
    shapes = []
    for layer, (x1, y1, x2, y2) in rects:
        if place is None:
            shapes.append((layer, None))
            continue
        transform = ORIENT[orient]
        ax, ay = transform(x1, y1)
        bx, by = transform(x2, y2)
        shapes.append((layer, (place[0] + min(ax, bx), place[1] + min(ay, by),
                               place[0] + max(ax, bx), place[1] + max(ay, by))))
    return shapes


def verilog_instances(path):
    """(master, instance) of every cell instance in a flat gate-level netlist."""
    if not os.path.isfile(path):
        raise CheckError("no netlist %s" % path)
    found = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                found.append((match.group(1), match.group(2)))
    return found
