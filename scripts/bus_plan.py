#!/usr/bin/env python3
# ===========================================================================
# bus_plan.py : bus bits against horizontal tracks at the cuts of the spine
# ===========================================================================

"""Counts the bus bits that cross each cut of the top's spine.

Reads a placed or routed DEF of cdeq_top with the LEFs of its tech, cells,
SRAM and tile. Every buffer tree (buffers and inverters traced through) is
one bit; its span in x runs from its westmost to its eastmost pin, buffers
included. At every x where a counted bit has a pin, within the x-span of the
four tile columns, the bits whose span covers the cut are counted by group
against the horizontal tracks that the router can use there: M2, M4 and M6
inside the spine (between the tile rows) and M6 in the two bus bands over
the tile rows, less the tracks that the top's supply wires cover at that x.
A routed DEF also gives the signal wires that cross each cut on those
tracks.

Rules:

* Tracks come from the DEF's TRACKS Y statements. A track counts in the
  spine when its centre lies strictly between the top of the south tiles
  and the bottom of the north tiles, and in a band when its centre lies
  strictly within the band's depth from the spine edge.
* A supply wire covers a track at cut x when it is a horizontal shape of
  SPECIALNETS on that layer (a path segment or RECT longer in x than in y)
  with x1 <= x < x2, and the track's centre lies less than w/2 + s + wmin/2
  from the shape's centre line: w the shape's width, s the layer's spacing
  for that width (SPACINGTABLE at the shortest run, else SPACING) and wmin
  the layer's default width. Special vias and vertical stubs are left out.
* Every signal cut, supply edge and region edge splits the x-span into
  ranges of constant demand and tracks; a bit counts in a range [x, x')
  when its span has lo <= x < hi.

Groups follow the ends of each buffer tree (tile pins, SRAM pins, ports,
non-buffer cells by their unit prefix), in this order: clock (a clock pin,
an ICG output or USE CLOCK); scan (every sink a scan pin, or driven by a
scan pin); by tile pin (tap_data, tile config, window samples, soft
symbols, gradients, run/reset); port; run/reset (driven by an rst_* flop,
the reset synchronizer or a run_column copy); then by the units of the
functional ends: u_cfg_rx with u_cfg_regs is fifo words, u_cfg_regs with
u_adapter is init taps when it comes from the g_tap registers and adapter
control otherwise, u_stream_ctrl with another unit is stream control, one
unit is "local <unit>", except that inside u_adapter the stage of the sum
tree follows the registers the bit comes from (tile grad pins: gradients,
g_column: pair sums, g_half: four-tile sums, g_total: eight-tile sums).
Non-buffer cells with generic names (rebuffer*, remap*, _NNN_ ...) take the
unit most of their neighbours have. A bit that crosses a cut and fits no
group fails the check with its net's name.
"""

import argparse
import bisect
import collections
import os
import re
import sys
import time


class PlanError(Exception):
    """Anything that stops the check: parse errors, missing data, unassigned nets."""


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')

# blocks of a LEF that end with "END <name>" and are skipped whole
LEF_NAMED_BLOCKS = {"SITE", "VIARULE", "NONDEFAULTRULE"}
LEF_PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK"}


class Layer:
    def __init__(self, name):
        self.name = name
        self.type = None
        self.direction = None
        self.width = None          # microns
        self.spacing = None
        self.spacing_table = []    # (width, spacing at the shortest run)

    def spacing_for(self, width):
        value = self.spacing or 0.0
        for low, spacing in self.spacing_table:
            if width >= low - 1e-9:
                value = max(value, spacing)
        return value


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.size = (0.0, 0.0)
        self.pins = {}             # name -> (direction, use, (x, y))


class Library:
    def __init__(self):
        self.layers = {}
        self.macros = {}
        self.vias = {}             # via name -> routing layers


def lef_tokens(path):
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise PlanError(f"cannot read LEF {path}: {error}")
    return [t for t in LEF_TOKEN.findall(text) if not t.startswith("#")]


def lef_number(tokens, i, path):
    try:
        return float(tokens[i])
    except (ValueError, IndexError):
        raise PlanError(f"{path}: number expected near token {i} ({' '.join(tokens[max(0, i - 3):i + 3])})")


def skip_statement(tokens, i):
    n = len(tokens)
    while i < n and tokens[i] != ";":
        i += 1
    return i + 1


def skip_block(tokens, i, name, path):
    """i at the first token after the header; returns the index after END name."""
    n = len(tokens)
    while i < n - 1:
        if tokens[i] == "END" and tokens[i + 1] == name:
            return i + 2
        i += 1
    raise PlanError(f"{path}: no END {name}")


def parse_lef_layer(tokens, i, name, lib, path):
    layer = lib.layers.setdefault(name, Layer(name))
    n = len(tokens)
    while i < n:
        t = tokens[i]
        if t == "END" and i + 1 < n and tokens[i + 1] == name:
            return i + 2
        end = skip_statement(tokens, i)
        statement = tokens[i:end - 1]
        if t == "TYPE" and len(statement) > 1:
            layer.type = statement[1]
        elif t == "DIRECTION" and len(statement) > 1:
            layer.direction = statement[1]
        elif t == "WIDTH" and len(statement) == 2:
            layer.width = lef_number(statement, 1, path)
        elif t == "SPACING" and len(statement) == 2:
            value = lef_number(statement, 1, path)
            layer.spacing = value if layer.spacing is None else min(layer.spacing, value)
        elif t == "SPACINGTABLE":
            # SPACINGTABLE PARALLELRUNLENGTH p... WIDTH w s... WIDTH w s... ;
            j = 1
            if j < len(statement) and statement[j] == "PARALLELRUNLENGTH":
                j += 1
                while j < len(statement) and statement[j] != "WIDTH":
                    j += 1
                while j < len(statement) and statement[j] == "WIDTH":
                    low = lef_number(statement, j + 1, path)
                    first = lef_number(statement, j + 2, path)
                    layer.spacing_table.append((low, first))
                    j += 3
                    while j < len(statement) and statement[j] != "WIDTH":
                        j += 1
        i = end
    raise PlanError(f"{path}: no END {name}")


def parse_lef_via(tokens, i, name, lib, path):
    layers = []
    n = len(tokens)
    while i < n:
        if tokens[i] == "END" and i + 1 < n and tokens[i + 1] == name:
            lib.vias[name] = layers
            return i + 2
        if tokens[i] == "LAYER":
            layers.append(tokens[i + 1])
        i += 1
    raise PlanError(f"{path}: no END {name}")


def parse_lef_pin(tokens, i, name, path):
    direction, use = "INPUT", "SIGNAL"
    box = None
    ports = 0
    n = len(tokens)
    while i < n:
        t = tokens[i]
        if t == "END" and i + 1 < n and tokens[i + 1] == name:
            break
        if t == "DIRECTION":
            direction = tokens[i + 1]
        elif t == "USE":
            use = tokens[i + 1]
        elif t == "PORT":
            ports += 1
        elif t in ("RECT", "POLYGON"):
            j = i + 1
            if tokens[j] == "MASK":
                j += 2
            xs, ys = [], []
            while tokens[j] != ";":
                xs.append(lef_number(tokens, j, path))
                ys.append(lef_number(tokens, j + 1, path))
                j += 2
            # the shapes of the first port give the pin's place
            if ports <= 1:
                if box is None:
                    box = [min(xs), min(ys), max(xs), max(ys)]
                else:
                    box = [min(box[0], min(xs)), min(box[1], min(ys)), max(box[2], max(xs)), max(box[3], max(ys))]
            i = j
        i += 1
    else:
        raise PlanError(f"{path}: no END {name}")
    place = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (0.0, 0.0)
    return i + 2, (direction, use, place)


def parse_lef_macro(tokens, i, name, lib, path):
    macro = Macro(name)
    n = len(tokens)
    while i < n:
        t = tokens[i]
        if t == "END" and i + 1 < n and tokens[i + 1] == name:
            lib.macros[name] = macro
            return i + 2
        if t == "PIN":
            pin = tokens[i + 1]
            i, macro.pins[pin] = parse_lef_pin(tokens, i + 2, pin, path)
            continue
        if t == "OBS":
            while i < n and tokens[i] != "END":
                i += 1
            i += 1
            continue
        end = skip_statement(tokens, i)
        if t == "CLASS":
            macro.cls = " ".join(tokens[i + 1:end - 1])
        elif t == "SIZE":
            macro.size = (lef_number(tokens, i + 1, path), lef_number(tokens, i + 3, path))
        i = end
    raise PlanError(f"{path}: no END {name}")


def parse_lef(path, lib):
    tokens = lef_tokens(path)
    i, n = 0, len(tokens)
    while i < n:
        t = tokens[i]
        if t == "LAYER":
            i = parse_lef_layer(tokens, i + 2, tokens[i + 1], lib, path)
        elif t == "MACRO":
            i = parse_lef_macro(tokens, i + 2, tokens[i + 1], lib, path)
        elif t == "VIA":
            i = parse_lef_via(tokens, i + 2, tokens[i + 1], lib, path)
        elif t in LEF_NAMED_BLOCKS:
            i = skip_block(tokens, i + 2, tokens[i + 1], path)
        elif t in LEF_PLAIN_BLOCKS and (i + 1 < n and tokens[i + 1] != ";" and not _is_number(tokens[i + 1])):
            i = skip_block(tokens, i + 1, t, path)
        elif t == "END":
            i += 2
        else:
            i = skip_statement(tokens, i)


def _is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Def:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.die = None
        self.tracks = collections.defaultdict(list)   # layer -> [(start, count, step)] of Y tracks
        self.components = {}                          # name -> (master, x, y, orient)
        self.pins = {}                                # port -> (direction, x, y, net)
        self.vias = {}                                # via name -> routing layers
        self.special = []                             # (layer, x1, x2, ylo, yhi)
        self.nets = []                                # Net
        self.sections = set()


class Net:
    __slots__ = ("name", "conns", "use", "wires")

    def __init__(self, name):
        self.name = name
        self.conns = []        # (instance or "PIN", pin)
        self.use = "SIGNAL"
        self.wires = []        # (layer, y, x1, x2) horizontal segments


def def_statements(handle, section, path, counter):
    """Yields token lists of the statements of a section until END section."""
    tokens = []
    for line in handle:
        counter[0] += 1
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section and not tokens:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise PlanError(f"{path}: section {section} has no END {section}")


def def_point(tokens, i, last):
    """tokens[i] == '('; returns (index after ')', (x, y))."""
    x = tokens[i + 1]
    y = tokens[i + 2]
    x = last[0] if x == "*" else int(x)
    y = last[1] if y == "*" else int(y)
    j = i + 3
    while tokens[j] != ")":
        j += 1
    return j + 1, (x, y)


def parse_routing(tokens, i, vias, keep_layers, special, path, owner):
    """Parses wiring from tokens[i] (the first layer name after ROUTED/NEW...).

    Returns (index, shapes): shapes are (layer, x1, y1, x2, y2, width) of wire
    segments and rectangles on keep_layers; width None for regular wiring.
    """
    shapes = []
    n = len(tokens)
    while i < n:
        layer = tokens[i]
        i += 1
        width = None
        if special and i < n and tokens[i].lstrip("-").isdigit():
            width = int(tokens[i])
            i += 1
        last = None
        while i < n:
            t = tokens[i]
            if t == "(":
                i, point = def_point(tokens, i, last if last else (0, 0))
                if last is not None and layer in keep_layers:
                    shapes.append((layer, last[0], last[1], point[0], point[1], width))
                last = point
            elif t == "RECT":
                # RECT ( dx1 dy1 dx2 dy2 ) relative to the last point
                if tokens[i + 1] != "(" or last is None:
                    raise PlanError(f"{path}: net {owner}: RECT without a point")
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                if layer in keep_layers:
                    shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, "rect"))
                i += 7
            elif t == "VIRTUAL":
                i, last = def_point(tokens, i + 1, last if last else (0, 0))
            elif t in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
            elif t == "TAPER":
                i += 1
            elif t == "+" and i + 1 < n and tokens[i + 1] == "SHAPE":
                i += 3
            elif t == "+" and i + 1 < n and tokens[i + 1] in ("MASK", "STYLE"):
                i += 3
            elif t == "NEW" or t == "+":
                break
            else:
                # a via: the path goes on on its other routing layer
                if t in vias:
                    others = [v for v in vias[t] if v != layer]
                    if len(vias[t]) >= 2 and layer in vias[t] and others:
                        layer = others[-1] if vias[t][0] == layer else others[0]
                    i += 1
                    if i < n and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        i += 1
                    continue
                if t.lstrip("-").isdigit() or t in ("DO", "BY", "STEP"):
                    i += 1
                    continue
                raise PlanError(f"{path}: net {owner}: cannot read wiring token {t!r}")
        if i < n and tokens[i] == "NEW":
            i += 1
            continue
        return i, shapes
    return i, shapes


def parse_def(path, lib, horizontal_layers):
    data = Def()
    counter = [0]
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise PlanError(f"cannot read DEF {path}: {error}")
    with handle:
        buffer = []
        for line in handle:
            counter[0] += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES",
                        "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
                        "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SLOTS"):
                data.sections.add(head)
                reader = def_statements(handle, head, path, counter)
                if head == "COMPONENTS":
                    read_components(reader, data, path)
                elif head == "PINS":
                    read_pins(reader, data, path)
                elif head == "VIAS":
                    read_vias(reader, data)
                elif head == "SPECIALNETS":
                    read_special(reader, data, lib, horizontal_layers, path)
                elif head == "NETS":
                    read_nets(reader, data, lib, horizontal_layers, path)
                else:
                    for _ in reader:
                        pass
                continue
            buffer.extend(words)
            if buffer and buffer[-1] == ";":
                read_header(buffer[:-1], data, path)
                buffer = []
            if head == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
    return data


def read_header(tokens, data, path):
    if not tokens:
        return
    head = tokens[0]
    try:
        if head == "DESIGN":
            data.design = tokens[1]
        elif head == "UNITS":
            data.dbu = int(tokens[3])
        elif head == "DIEAREA":
            numbers = [int(t) for t in tokens[1:] if t not in ("(", ")")]
            data.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "TRACKS" and tokens[1] == "Y":
            # TRACKS Y start DO count STEP step [MASK n [SAMEMASK]] LAYER l ...
            start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
            layers = tokens[tokens.index("LAYER") + 1:]
            for layer in layers:
                data.tracks[layer].append((start, count, step))
    except (ValueError, IndexError):
        raise PlanError(f"{path}: cannot read statement {' '.join(tokens[:12])}")


def read_components(reader, data, path):
    for tokens in reader:
        if not tokens or tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        place = None
        for k in range(3, len(tokens) - 5):
            if tokens[k] == "+" and tokens[k + 1] in ("PLACED", "FIXED", "COVER"):
                try:
                    place = (int(tokens[k + 3]), int(tokens[k + 4]), tokens[k + 6])
                except (ValueError, IndexError):
                    raise PlanError(f"{path}: cannot read the place of component {name}")
                break
        data.components[name] = (master,) + (place if place else (None, None, None))


def read_pins(reader, data, path):
    for tokens in reader:
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        direction, net, place, rect = "INPUT", None, None, None
        k = 2
        n = len(tokens)
        while k < n:
            t = tokens[k]
            if t == "+" and k + 1 < n:
                key = tokens[k + 1]
                if key == "NET":
                    net = tokens[k + 2]
                elif key == "DIRECTION":
                    direction = tokens[k + 2]
                elif key == "LAYER" and rect is None:
                    j = k + 3
                    if tokens[j] == "MASK" or tokens[j] == "SPACING" or tokens[j] == "DESIGNRULEWIDTH":
                        j += 2
                    try:
                        rect = (int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6]))
                    except (ValueError, IndexError):
                        raise PlanError(f"{path}: cannot read the shape of pin {name}")
                elif key in ("PLACED", "FIXED", "COVER") and place is None:
                    try:
                        place = (int(tokens[k + 3]), int(tokens[k + 4]), tokens[k + 6])
                    except (ValueError, IndexError):
                        raise PlanError(f"{path}: cannot read the place of pin {name}")
            k += 1
        if place is None:
            continue
        x, y, orient = place
        if rect:
            cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            cx, cy = {"N": (cx, cy), "S": (-cx, -cy), "FN": (-cx, cy), "FS": (cx, -cy),
                      "W": (-cy, cx), "E": (cy, -cx), "FW": (cy, cx), "FE": (-cy, -cx)}.get(orient, (cx, cy))
            x, y = x + round(cx), y + round(cy)
        data.pins[name] = (direction, x, y, net)


def read_vias(reader, data):
    for tokens in reader:
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        layers = []
        for k in range(2, len(tokens) - 1):
            if tokens[k] == "+" and tokens[k + 1] == "LAYERS":
                layers = [tokens[k + 2], tokens[k + 4]]
            elif tokens[k] == "+" and tokens[k + 1] in ("RECT", "POLYGON"):
                if tokens[k + 2] not in layers:
                    layers.append(tokens[k + 2])
        data.vias[name] = layers


def _routing_only(layers, lib):
    return [l for l in layers if lib.layers.get(l) is None or lib.layers[l].type in (None, "ROUTING")]


def read_special(reader, data, lib, horizontal_layers, path):
    vias = {name: _routing_only(layers, lib) for name, layers in list(lib.vias.items()) + list(data.vias.items())}
    for tokens in reader:
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        k, n = 2, len(tokens)
        while k < n:
            if tokens[k] == "+" and k + 1 < n and tokens[k + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                start = k + 2 if tokens[k + 1] != "SHIELD" else k + 3
                k, shapes = parse_routing(tokens, start, vias, horizontal_layers, True, path, name)
                for layer, x1, y1, x2, y2, width in shapes:
                    if width == "rect":
                        xa, xb, ya, yb = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
                        if xb - xa > yb - ya:
                            data.special.append((layer, xa, xb, ya, yb))
                    elif y1 == y2 and x1 != x2:
                        half = (width or 0) / 2
                        data.special.append((layer, min(x1, x2), max(x1, x2), y1 - half, y1 + half))
                continue
            if tokens[k] == "+" and k + 2 < n and tokens[k + 1] == "RECT":
                layer = tokens[k + 2]
                j = k + 3
                if tokens[j] == "+":
                    j += 3
                try:
                    x1, y1, x2, y2 = int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6])
                except (ValueError, IndexError):
                    raise PlanError(f"{path}: special net {name}: cannot read a RECT")
                if layer in horizontal_layers and abs(x2 - x1) > abs(y2 - y1):
                    data.special.append((layer, min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)))
                k = j + 8
                continue
            k += 1


def read_nets(reader, data, lib, horizontal_layers, path):
    vias = {name: _routing_only(layers, lib) for name, layers in list(lib.vias.items()) + list(data.vias.items())}
    for tokens in reader:
        if not tokens or tokens[0] != "-":
            continue
        net = Net(tokens[1])
        k, n = 2, len(tokens)
        while k < n:
            t = tokens[k]
            if t == "(":
                if k + 3 < n and tokens[k + 3] == ")":
                    net.conns.append((tokens[k + 1], tokens[k + 2]))
                    k += 4
                    continue
                # ( inst pin + SYNTHESIZED )
                j = k
                while tokens[j] != ")":
                    j += 1
                net.conns.append((tokens[k + 1], tokens[k + 2]))
                k = j + 1
                continue
            if t == "+" and k + 1 < n:
                key = tokens[k + 1]
                if key == "USE":
                    net.use = tokens[k + 2]
                    k += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    k, shapes = parse_routing(tokens, k + 2, vias, horizontal_layers, False, path, net.name)
                    for layer, x1, y1, x2, y2, width in shapes:
                        if width != "rect" and y1 == y2 and x1 != x2:
                            net.wires.append((layer, y1, min(x1, x2), max(x1, x2)))
                    continue
            k += 1
        data.nets.append(net)


# ---------------------------------------------------------------------------
# Netlist: buffer trees, ends, units
# ---------------------------------------------------------------------------

TILE_MASTER = "cdeq_tile"
TILE_NAME = re.compile(r"^u_tile_(\d+)$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB\d|CKINV|CLKBUF|CKBUF)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL|ANTENNA)")
TIE_MASTER = re.compile(r"^TIE")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|SRAM)")
ICG_MASTER = re.compile(r"^ICG")
UNIT_PREFIXES = ("u_adapter", "u_cfg_regs", "u_cfg_rx", "u_corner_turn", "u_reorder",
                 "u_stream_ctrl", "u_reset_sync")
RESET_FLOP = re.compile(r"^rst_[A-Za-z0-9_]+\$")
SCAN_PINS_CELL = {"SI", "SE"}
ORIENT = {
    "N": lambda px, py, w, h: (px, py),
    "S": lambda px, py, w, h: (w - px, h - py),
    "FN": lambda px, py, w, h: (w - px, py),
    "FS": lambda px, py, w, h: (px, h - py),
    "W": lambda px, py, w, h: (h - py, px),
    "E": lambda px, py, w, h: (py, w - px),
    "FW": lambda px, py, w, h: (py, px),
    "FE": lambda px, py, w, h: (h - py, w - px),
}

TILE_PIN_GROUPS = [
    ("tap_data", "tap_data"),
    ("cd_coef", "tile config"), ("cd_mask", "tile config"), ("ctl_mode", "tile config"),
    ("ctl_radius", "tile config"), ("cd_apply", "tile config"),
    ("smp_", "window samples"),
    ("sym_", "soft symbols"),
    ("grad_", "gradients"),
    ("run", "run/reset"), ("rst", "run/reset"),
]

GROUP_ORDER = ["tap_data", "init taps", "tile config", "fifo words", "window samples",
               "soft symbols", "gradients", "pair sums", "four-tile sums", "eight-tile sums",
               "run/reset", "adapter control", "stream control", "clock", "scan", "port"]

SHORT = {"tap_data": "tap", "init taps": "init", "tile config": "cfg", "fifo words": "fifo",
         "window samples": "smp", "soft symbols": "sym", "gradients": "grad",
         "pair sums": "pair", "four-tile sums": "four", "eight-tile sums": "eight",
         "run/reset": "run", "adapter control": "actl", "stream control": "sctl",
         "clock": "clk", "scan": "scan", "port": "port"}


def base_name(pin):
    return pin.split("[")[0]


def unit_of(name):
    """Unit prefix of an instance name; '' for the names that the layout tools
    give (rebuffer*, remap*, _NNN_, net-less CTS names ...), which say nothing."""
    head = name.split(".", 1)[0]
    if head in UNIT_PREFIXES:
        return head
    if TILE_NAME.match(name):
        return name
    if RESET_FLOP.match(name):
        return "rst flops"
    return ""


def family_of(name):
    """Second level of a hierarchical register name without indices: g_column, mu_active."""
    parts = name.split(".")
    if len(parts) < 2:
        return name.split("$")[0]
    second = parts[1].split("$")[0]
    return re.sub(r"\\?\[.*$", "", second)


class End:
    __slots__ = ("kind", "inst", "pin", "out", "x", "scan", "clock", "master")

    def __init__(self, kind, inst, pin, out, x, scan, clock, master):
        self.kind = kind      # cell, tile, sram, port
        self.inst = inst
        self.pin = pin
        self.out = out
        self.x = x
        self.scan = scan
        self.clock = clock
        self.master = master


class Design:
    """The top's netlist as buffer trees (bits) between non-buffer ends."""

    def __init__(self, data, lib):
        self.data = data
        self.lib = lib
        self.dbu = data.dbu
        self.find_tiles()
        self.build_bits()

    # -- floorplan ----------------------------------------------------------

    def find_tiles(self):
        tiles = {}
        for name, (master, x, y, orient) in self.data.components.items():
            if master == TILE_MASTER:
                match = TILE_NAME.match(name)
                if not match:
                    raise PlanError(f"tile instance with an unexpected name: {name}")
                if x is None:
                    raise PlanError(f"tile {name} is not placed")
                macro = self.lib.macros.get(master)
                if macro is None:
                    raise PlanError(f"no LEF for the tile master {master} (give its LEF with --lef)")
                w, h = (round(v * self.dbu) for v in macro.size)
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                tiles[int(match.group(1))] = (name, x, y, x + w, y + h, orient)
        if not tiles:
            raise PlanError("no tiles found (no component of master cdeq_tile)")
        if sorted(tiles) != list(range(8)):
            raise PlanError(f"expected tiles u_tile_0 to u_tile_7, found {sorted(tiles)}")
        self.tiles = tiles
        north = [tiles[t] for t in tiles if t % 2 == 0]
        south = [tiles[t] for t in tiles if t % 2 == 1]
        self.spine = (max(t[4] for t in south), min(t[2] for t in north))
        if self.spine[0] >= self.spine[1]:
            raise PlanError(f"the north tiles do not stand above the south tiles (spine {self.spine})")
        columns = []
        for c in range(4):
            a, b = tiles[2 * c], tiles[2 * c + 1]
            columns.append((min(a[1], b[1]), max(a[3], b[3])))
        for c in range(3):
            if columns[c][1] > columns[c + 1][0]:
                raise PlanError("tile columns overlap or are out of order")
        self.columns = columns
        self.span = (columns[0][0], columns[3][1])
        regions = []
        for c in range(4):
            regions.append((f"column {c}", columns[c][0], columns[c][1]))
            if c < 3:
                regions.append((f"channel {c}-{c + 1}", columns[c][1], columns[c + 1][0]))
        self.regions = regions

    def region_of(self, x):
        for name, lo, hi in self.regions:
            if lo <= x < hi:
                return name
        return "outside"

    # -- connectivity -------------------------------------------------------

    def pin_x(self, inst, pin):
        master, x, y, orient = self.data.components[inst]
        macro = self.lib.macros.get(master)
        if macro is None:
            raise PlanError(f"no LEF macro {master} for instance {inst}")
        info = macro.pins.get(pin)
        if info is None:
            raise PlanError(f"macro {master} has no pin {pin} (instance {inst})")
        if x is None:
            raise PlanError(f"instance {inst} is not placed")
        w, h = macro.size
        px, py = ORIENT.get(orient, ORIENT["N"])(info[2][0], info[2][1], w, h)
        return x + round(px * self.dbu)

    def build_bits(self):
        data, lib = self.data, self.lib
        nets = data.nets
        parent = list(range(len(nets)))

        def find(a):
            while parent[a] != a:
                parent[a] = parent[parent[a]]
                a = parent[a]
            return a

        # nets on each buffer instance are one bit
        buffer_nets = collections.defaultdict(list)
        self.kind = {}
        for name, (master, *_rest) in data.components.items():
            if master == TILE_MASTER:
                self.kind[name] = "tile"
            elif master in lib.macros and lib.macros[master].cls.startswith("BLOCK"):
                self.kind[name] = "sram"
            elif BUFFER_MASTER.match(master):
                self.kind[name] = "buffer"
            elif PHYSICAL_MASTER.match(master):
                self.kind[name] = "physical"
            else:
                self.kind[name] = "cell"
        for index, net in enumerate(nets):
            for inst, pin in net.conns:
                if inst != "PIN" and self.kind.get(inst) == "buffer":
                    master = data.components[inst][0]
                    use = lib.macros[master].pins.get(pin, ("INPUT", "SIGNAL"))[1] if master in lib.macros else "SIGNAL"
                    if use in ("POWER", "GROUND"):
                        continue
                    buffer_nets[inst].append(index)
        for inst, indices in buffer_nets.items():
            root = find(indices[0])
            for other in indices[1:]:
                parent[find(other)] = root
        bit_of = [find(i) for i in range(len(nets))]
        ids = {}
        self.bit_of_net = [ids.setdefault(b, len(ids)) for b in bit_of]
        count = len(ids)
        self.bit_nets = [[] for _ in range(count)]
        for index, bit in enumerate(self.bit_of_net):
            self.bit_nets[bit].append(index)
        self.bit_ends = [[] for _ in range(count)]
        self.bit_lo = [None] * count
        self.bit_hi = [None] * count
        self.bit_xs = [[] for _ in range(count)]
        self.bit_use = ["SIGNAL"] * count
        self.cell_pins = collections.defaultdict(list)   # non-buffer cell -> [(pin, out, bit)]
        for index, net in enumerate(nets):
            bit = self.bit_of_net[index]
            if net.use in ("CLOCK",):
                self.bit_use[bit] = "CLOCK"
            for inst, pin in net.conns:
                if inst == "PIN":
                    port = data.pins.get(pin)
                    if port is None:
                        raise PlanError(f"net {net.name} names port {pin}, which PINS lacks")
                    direction, x, _y, _net = port
                    base = base_name(pin)
                    end = End("port", pin, pin, direction == "INPUT", x, base.startswith("scan_"),
                              base in ("clk", "cfg_clk"), None)
                    self.bit_ends[bit].append(end)
                    self.bit_xs[bit].append(x)
                    continue
                if inst not in data.components:
                    raise PlanError(f"net {net.name} names instance {inst}, which COMPONENTS lacks")
                kind = self.kind[inst]
                if kind == "physical":
                    continue
                master = data.components[inst][0]
                macro = lib.macros.get(master)
                if macro is None:
                    raise PlanError(f"no LEF macro {master} for instance {inst}")
                info = macro.pins.get(pin)
                if info is None:
                    raise PlanError(f"macro {master} has no pin {pin} (net {net.name})")
                if info[1] in ("POWER", "GROUND"):
                    continue
                x = self.pin_x(inst, pin)
                self.bit_xs[bit].append(x)
                if kind == "buffer":
                    continue
                out = info[0] == "OUTPUT"
                base = base_name(pin)
                if kind == "tile":
                    scan = base.startswith("scan_")
                    clock = base == "clk"
                elif kind == "sram":
                    scan = False
                    clock = base in ("wclk", "rclk")
                else:
                    scan = pin in SCAN_PINS_CELL
                    clock = info[1] == "CLOCK" or (out and ICG_MASTER.match(master) is not None)
                end = End(kind, inst, pin, out, x, scan, clock, master)
                self.bit_ends[bit].append(end)
                if kind == "cell":
                    self.cell_pins[inst].append((pin, out, bit))
        for bit in range(count):
            xs = self.bit_xs[bit]
            if xs:
                self.bit_lo[bit] = min(xs)
                self.bit_hi[bit] = max(xs)

    def bit_name(self, bit):
        """The net of the bit at its driver, else its first net."""
        drivers = {(e.inst if e.kind != "port" else "PIN", e.pin) for e in self.bit_ends[bit] if e.out}
        for index in self.bit_nets[bit]:
            if drivers & set(self.data.nets[index].conns):
                return self.data.nets[index].name
        return self.data.nets[self.bit_nets[bit][0]].name

    # -- groups -------------------------------------------------------------

    def end_label(self, end):
        """Label of a sequential or boundary end, None for a combinational cell."""
        if end.kind == "tile":
            return "tile:" + base_name(end.pin)
        if end.kind == "port":
            return "port:" + base_name(end.pin)
        if end.kind == "sram":
            return unit_of(end.inst) + ":sram"
        if SEQUENTIAL_MASTER.match(end.master):
            unit = unit_of(end.inst)
            return f"{unit or '?'}:{family_of(end.inst)}"
        if TIE_MASTER.match(end.master):
            return "tie"
        return None

    def prepare_cones(self):
        self._src = {}
        self._units = None

    def sources(self, bit, depth=0):
        """Labels of the registers, pins and ports that a bit comes from."""
        if bit in self._src:
            return self._src[bit] or frozenset()
        self._src[bit] = None   # guards against loops
        labels = set()
        for end in self.bit_ends[bit]:
            if not end.out:
                continue
            label = self.end_label(end)
            if label is not None:
                labels.add(label)
            elif depth < 400:
                for pin, out, other in self.cell_pins[end.inst]:
                    if not out and pin not in SCAN_PINS_CELL:
                        labels |= self.sources(other, depth + 1)
        result = frozenset(labels)
        self._src[bit] = result
        return result

    def end_units(self, end):
        """Units of an end: the tile or port, the unit prefix of a named cell,
        or the unit that a generic non-buffer cell takes from its neighbours."""
        if end.kind in ("tile", "port"):
            return {end.kind}
        unit = unit_of(end.inst)
        if unit:
            return {unit}
        if self._units is None:
            self.label_generic_cells()
        found = self._units.get(end.inst)
        return {found} if found else set()

    def label_generic_cells(self, rounds=20):
        """Gives each generic non-buffer cell the unit most of its neighbours
        have: each bit on the cell gives one vote, shared among the other
        ends on it whose unit is known. Reset and run copies, scan and clock
        pins do not vote. Repeats until no cell changes."""
        labels = {}
        generic = [inst for inst in self.cell_pins if unit_of(inst) == ""
                   and not TIE_MASTER.match(self.data.components[inst][0])]
        for _ in range(rounds):
            changed = 0
            for inst in generic:
                votes = collections.Counter()
                for _pin, _out, bit in self.cell_pins[inst]:
                    units = []
                    for other in self.bit_ends[bit]:
                        if other.inst == inst or other.scan or other.clock or other.kind in ("tile", "port"):
                            continue
                        if self.is_broadcast_driver(other):
                            continue
                        u = unit_of(other.inst)
                        if u == "":
                            u = labels.get(other.inst)
                        if u:
                            units.append(u)
                    for u in units:
                        votes[u] += 1.0 / len(units)
                if votes:
                    best = max(sorted(votes), key=lambda u: votes[u])
                    if labels.get(inst) != best:
                        labels[inst] = best
                        changed += 1
            if not changed:
                break
        self._units = labels

    def is_broadcast_driver(self, end):
        """A reset flop, the reset synchronizer or a run copy of the stream control."""
        if end.kind != "cell":
            return False
        unit = unit_of(end.inst)
        return (unit in ("rst flops", "u_reset_sync")
                or (unit == "u_stream_ctrl" and family_of(end.inst).startswith("run_column")))

    def group(self, bit):
        """Group of a bit, None if it fits none."""
        ends = self.bit_ends[bit]
        if self.bit_use[bit] == "CLOCK" or any(e.clock for e in ends):
            return "clock"
        sinks = [e for e in ends if not e.out]
        drivers = [e for e in ends if e.out]
        functional = [e for e in ends if not e.scan]
        if (sinks and all(e.scan for e in sinks)) or any(e.scan for e in drivers):
            return "scan"
        for end in functional:
            if end.kind == "tile":
                for prefix, group in TILE_PIN_GROUPS:
                    if end.pin.startswith(prefix):
                        return group
                return None
        if any(e.kind == "port" for e in functional):
            return "port"
        if any(self.is_broadcast_driver(e) for e in drivers):
            return "run/reset"
        units = set()
        for end in functional:
            units |= self.end_units(end)
        units.discard("")
        if units == {"u_adapter"}:
            src = self.sources(bit)
            if "tile:grad_data" in src or "tile:grad_valid" in src or "tile:grad_row" in src:
                return "gradients"
            if "u_adapter:g_total" in src:
                return "eight-tile sums"
            if "u_adapter:g_half" in src:
                return "four-tile sums"
            if "u_adapter:g_column" in src:
                return "pair sums"
            return "local u_adapter"
        if units == {"u_cfg_rx", "u_cfg_regs"}:
            return "fifo words"
        if units == {"u_cfg_regs", "u_adapter"}:
            if "u_cfg_regs:g_tap" in self.sources(bit):
                return "init taps"
            return "adapter control"
        if "u_stream_ctrl" in units and len(units) > 1:
            return "stream control"
        if len(units) == 1:
            return "local " + next(iter(units))
        return None


# ---------------------------------------------------------------------------
# Tracks, demand and use at the cuts
# ---------------------------------------------------------------------------

SPINE_LAYERS = ("M2", "M4", "M6")
BAND_LAYER = "M6"
# classes of tracks: (key, layer, place)
CLASSES = [("M2", "M2", "spine"), ("M4", "M4", "spine"), ("M6", "M6", "spine"),
           ("M6n", "M6", "north band"), ("M6s", "M6", "south band")]
# routed use only: wires on those layers that cross the cut anywhere else in y
# (over the tiles beyond the bands, in the channels)
OUTSIDE = [("M2o", "M2"), ("M4o", "M4"), ("M6o", "M6")]
USE_KEYS = [key for key, _l, _p in CLASSES] + [key for key, _l in OUTSIDE]


class Plan:
    def __init__(self, design, band_depth_um):
        self.d = design
        data, lib = design.data, design.lib
        dbu = design.dbu
        lo, hi = design.spine
        depth = round(band_depth_um * dbu)
        self.depth = depth
        self.windows = {"spine": (lo, hi), "north band": (hi, hi + depth), "south band": (lo - depth, lo)}
        for layer in SPINE_LAYERS:
            info = lib.layers.get(layer)
            if info is None or info.width is None:
                raise PlanError(f"layer {layer} is not in the LEFs (give the tech LEF with --lef)")
            if info.direction != "HORIZONTAL":
                raise PlanError(f"layer {layer} is not horizontal in the tech LEF")
            if layer not in data.tracks:
                raise PlanError(f"the DEF has no TRACKS Y on {layer}")
        self.tracks = {}
        for key, layer, place in CLASSES:
            ylo, yhi = self.windows[place]
            ys = set()
            for start, count, step in data.tracks[layer]:
                first = max(0, (ylo - start) // step)
                for k in range(first, count):
                    y = start + k * step
                    if y >= yhi:
                        break
                    if y > ylo:
                        ys.add(y)
            self.tracks[key] = sorted(ys)
        self.build_supply()

    # -- supply -------------------------------------------------------------

    def build_supply(self):
        """Events of the supply wires that cover tracks: (x, +1/-1, key, tracks)."""
        lib, dbu = self.d.lib, self.d.dbu
        X0, X1 = self.d.span
        events = []
        self.supply_shapes = 0
        for layer, x1, x2, ylo, yhi in self.d.data.special:
            if layer not in SPINE_LAYERS or x2 <= X0 or x1 >= X1:
                continue
            info = lib.layers[layer]
            width_um = (yhi - ylo) / dbu
            reach = (yhi - ylo) / 2 + info.spacing_for(width_um) * dbu + info.width * dbu / 2
            centre = (ylo + yhi) / 2
            for key, lay, _place in CLASSES:
                if lay != layer:
                    continue
                ys = self.tracks[key]
                a = bisect.bisect_right(ys, centre - reach)
                b = bisect.bisect_left(ys, centre + reach)
                # strictly closer than reach
                covered = tuple(y for y in ys[a:b] if abs(y - centre) < reach)
                if covered:
                    events.append((x1, 1, key, covered))
                    events.append((x2, -1, key, covered))
                    self.supply_shapes += 1
        events.sort(key=lambda e: (e[0], e[1]))
        self.supply_events = events

    # -- cuts ---------------------------------------------------------------

    def evaluate(self, routed):
        d = self.d
        X0, X1 = d.span
        # bits that cross a cut
        self.prepare_bits()
        # the positions to cut at
        points = {X0}
        for bit in self.counted:
            for x in d.bit_xs[bit]:
                if X0 <= x < X1:
                    points.add(x)
        self.net_points = len(points)
        for _name, lo, hi in d.regions:
            points.add(lo)
        for x, _s, _k, _c in self.supply_events:
            if X0 <= x < X1:
                points.add(x)
        cuts = sorted(points)
        # demand: bits with lo <= x < hi, swept
        starts = sorted((d.bit_lo[b], self.group_of[b]) for b in self.counted)
        ends = sorted((d.bit_hi[b], self.group_of[b]) for b in self.counted)
        demand = collections.Counter()
        si = ei = 0
        # supply sweep
        cover = {key: collections.Counter() for key, _l, _p in CLASSES}
        blocked = {key: 0 for key, _l, _p in CLASSES}
        sup = self.supply_events
        pi = 0
        # use: per class, sorted starts and ends of merged wire intervals
        use = self.build_use() if routed else None
        rows = []
        for x in cuts:
            while si < len(starts) and starts[si][0] <= x:
                demand[starts[si][1]] += 1
                si += 1
            while ei < len(ends) and ends[ei][0] <= x:
                demand[ends[ei][1]] -= 1
                ei += 1
            while pi < len(sup) and sup[pi][0] <= x:
                _x, sign, key, covered = sup[pi]
                counter = cover[key]
                for y in covered:
                    before = counter[y]
                    counter[y] = before + sign
                    if before == 0 and sign > 0:
                        blocked[key] += 1
                    elif before == 1 and sign < 0:
                        blocked[key] -= 1
                pi += 1
            free = {key: len(self.tracks[key]) - blocked[key] for key, _l, _p in CLASSES}
            groups = {g: n for g, n in demand.items() if n}
            actual = None
            if use is not None:
                actual = {key: bisect.bisect_right(use[key][0], x) - bisect.bisect_right(use[key][1], x)
                          for key in USE_KEYS}
            rows.append((x, d.region_of(x), groups, free, actual))
        self.rows = rows
        return rows

    def prepare_bits(self):
        d = self.d
        X0, X1 = d.span
        d.prepare_cones()
        self.counted = []
        self.group_of = {}
        unassigned = []
        for bit in range(len(d.bit_ends)):
            lo, hi = d.bit_lo[bit], d.bit_hi[bit]
            if lo is None or lo == hi or hi <= X0 or lo >= X1:
                continue
            group = d.group(bit)
            if group is None:
                unassigned.append(bit)
                continue
            self.counted.append(bit)
            self.group_of[bit] = group
        if unassigned:
            lines = []
            for bit in unassigned[:20]:
                ends = ", ".join(f"{e.inst}/{e.pin}" for e in d.bit_ends[bit][:6])
                lines.append(f"  net {d.bit_name(bit)} (x {d.bit_lo[bit] / d.dbu:.3f} to "
                             f"{d.bit_hi[bit] / d.dbu:.3f} um; ends {ends}) fits no group")
            more = f"\n  ... and {len(unassigned) - 20} more" if len(unassigned) > 20 else ""
            raise PlanError(f"{len(unassigned)} net(s) cross a cut of the spine and fit no group:\n"
                            + "\n".join(lines) + more)

    def bits_with_wires(self, x):
        """Demand bits at x that have a routed horizontal wire crossing x
        anywhere in y, and the bits not in the demand that have one."""
        d = self.d
        crossed = set()
        for index, net in enumerate(d.data.nets):
            for _layer, _y, x1, x2 in net.wires:
                if x1 <= x < x2:
                    crossed.add(d.bit_of_net[index])
                    break
        demand = {b for b in self.counted if d.bit_lo[b] <= x < d.bit_hi[b]}
        return len(demand & crossed), len(demand), len(crossed - demand)

    def build_use(self):
        """Merged horizontal signal wires per class: (sorted starts, sorted ends)."""
        d = self.d
        X0, X1 = d.span
        per = {key: ([], []) for key in USE_KEYS}
        self.wire_count = 0
        for net in d.data.nets:
            if net.use in ("POWER", "GROUND") or not net.wires:
                continue
            spans = collections.defaultdict(list)
            for layer, y, x1, x2 in net.wires:
                if x2 <= X0 or x1 >= X1:
                    continue
                where = None
                for key, lay, place in CLASSES:
                    if lay == layer:
                        ylo, yhi = self.windows[place]
                        if ylo < y < yhi:
                            where = key
                if where is None:
                    where = next((key for key, lay in OUTSIDE if lay == layer), None)
                if where is not None:
                    spans[(where, y)].append((x1, x2))
            for (key, _y), intervals in spans.items():
                intervals.sort()
                a, b = intervals[0]
                for c, e in intervals[1:]:
                    if c <= b:
                        b = max(b, e)
                    else:
                        per[key][0].append(a)
                        per[key][1].append(b)
                        a, b = c, e
                per[key][0].append(a)
                per[key][1].append(b)
                self.wire_count += 1
        for key in per:
            per[key][0].sort()
            per[key][1].sort()
        return per


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def ordered_groups(names):
    fixed = [g for g in GROUP_ORDER if g in names]
    return fixed + sorted(g for g in names if g not in GROUP_ORDER)


LOCAL_SHORT = {"u_adapter": "ladpt", "u_cfg_regs": "lcfgr", "u_cfg_rx": "lcfrx", "u_corner_turn": "lcorn",
               "u_reorder": "lreor", "u_stream_ctrl": "lstrm", "u_reset_sync": "lrsyn", "rst flops": "lrstf"}


def short(group):
    if group in SHORT:
        return SHORT[group]
    if group.startswith("local "):
        return LOCAL_SHORT.get(group[6:], "l" + group[6:])
    return group


def total_tracks(free):
    return sum(free.values())


def compact_rows(rows, X1):
    """Merges neighbouring cuts of the same region, demand and tracks."""
    merged = []
    for i, (x, region, groups, free, actual) in enumerate(rows):
        nxt = rows[i + 1][0] if i + 1 < len(rows) else X1
        if merged and merged[-1]["region"] == region and merged[-1]["groups"] == groups \
                and merged[-1]["free"] == free:
            row = merged[-1]
            row["to"] = nxt
            row["cuts"] += 1
            if actual is not None:
                for key, value in actual.items():
                    row["actual"][key] = max(row["actual"][key], value)
            continue
        merged.append({"from": x, "to": nxt, "region": region, "groups": groups, "free": free,
                       "actual": dict(actual) if actual is not None else None, "cuts": 1})
    return merged


def fmt_groups(groups):
    return " ".join(f"{short(g)}={groups[g]}" for g in ordered_groups(groups))


def fmt_free(free):
    return " ".join(f"{key}={free[key]}" for key, _l, _p in CLASSES)


def share_of(groups, free):
    bits = sum(groups.values())
    tracks = total_tracks(free)
    return bits / tracks if tracks else float("inf")


def write_report(path, args, plan, rows, routed, elapsed):
    d = plan.d
    X0, X1 = d.span
    um = lambda v: v / d.dbu
    merged = compact_rows(rows, X1)
    worst = {}
    for row in merged:
        s = share_of(row["groups"], row["free"])
        if row["region"] not in worst or s > worst[row["region"]][0]:
            worst[row["region"]] = (s, row)
    groups = ordered_groups(set(plan.group_of.values()))
    keys = [key for key, _l, _p in CLASSES]
    lines = [
        "bus_plan report",
        f"DEF      {args.def_path}",
        *(f"LEF      {lef}" for lef in args.lefs),
        f"design   {d.data.design}: {len(d.data.components)} components, {len(d.data.nets)} nets, "
        f"{'routed' if routed else 'not routed'}",
        f"spine    y {um(d.spine[0]):.3f} to {um(d.spine[1]):.3f} um ({um(d.spine[1] - d.spine[0]):.3f} um); "
        f"bus bands {args.band_depth:g} um deep over each tile row",
        "columns  " + ", ".join(f"{um(a):.3f}-{um(b):.3f}" for a, b in d.columns),
        "tracks   before straps: " + ", ".join(f"{key} {len(plan.tracks[key])}" for key in keys),
        f"cuts     {plan.net_points} net-end positions in {um(X0):.3f}-{um(X1):.3f} um; with supply and "
        f"region edges {len(rows)} cuts, {len(merged)} rows of equal demand and tracks",
        f"bits     {len(plan.counted)} buffer trees cross a cut; {plan.supply_shapes} supply wires cover tracks",
        "",
        "Rules: a buffer tree (buffers and inverters traced through) is one bit, spanning its westmost",
        "to its eastmost pin, buffers included; it counts in the row [x, x') when lo <= x < hi. Tracks",
        "are TRACKS Y centres strictly inside the spine (M2, M4, M6) or a band (M6), less each lying",
        "closer than w/2 + s(w) + wmin/2 to the centre line of a horizontal SPECIALNETS wire with",
        "x1 <= x < x2 (s(w): the layer's spacing for width w, wmin: its default width); special vias",
        "and vertical stubs are left out. Share = bits / free tracks of the five classes.",
    ]
    if routed:
        lines += [
            "Use: signal wires (one per net and track) crossing the cut with x1 <= x < x2, on the same",
            "tracks, and on M2/M4/M6 anywhere else in y (M2o M4o M6o: over the tiles beyond the bands,",
            "in the channels). A merged row gives the largest use among its cuts.",
        ]
    totals = collections.Counter(plan.group_of.values())
    lines += ["", "Groups (bits crossing some cut): "
              + ", ".join(f"{short(g)}={g} ({totals[g]})" for g in groups), ""]
    lines += ["Worst cut by region", "-------------------"]
    for name, _lo, _hi in d.regions:
        if name not in worst:
            continue
        s, row = worst[name]
        lines.append(f"{name:12s} x {um(row['from']):8.3f}-{um(row['to']):8.3f}  bits {sum(row['groups'].values()):5d}  "
                     f"tracks {total_tracks(row['free']):5d} ({fmt_free(row['free'])})  share {s:4.2f}")
        lines.append(f"{'':12s} {fmt_groups(row['groups'])}")
        if routed:
            a = row["actual"]
            matched, demand, extra = plan.bits_with_wires(row["from"])
            row["matched"] = (matched, demand, extra)
            lines.append(f"{'':12s} use {' '.join(f'{k}={a[k]}' for k in USE_KEYS)}: "
                         f"{sum(a[k] for k in keys)} on these tracks, {sum(a.values())} in all")
            lines.append(f"{'':12s} {matched} of the {demand} bits have a routed wire across x (any y); "
                         f"{extra} other bits do")
    if routed:
        lines += ["", "Estimate against routed use (means over the cuts of each region)",
                  "-----------------------------------------------------------------",
                  "region        bits   tracks  wires on tracks  wires elsewhere  all wires/bits  share  wire share"]
        for name, _lo, _hi in d.regions:
            sel = [r for r in rows if r[1] == name]
            if not sel:
                continue
            n = len(sel)
            bits = sum(sum(r[2].values()) for r in sel) / n
            free = sum(total_tracks(r[3]) for r in sel) / n
            on = sum(sum(r[4][k] for k in keys) for r in sel) / n
            off = sum(sum(r[4].values()) for r in sel) / n - on
            lines.append(f"{name:12s} {bits:6.0f} {free:8.0f} {on:16.0f} {off:16.0f} {(on + off) / bits if bits else 0:15.2f} "
                         f"{bits / free:6.2f} {on / free:11.2f}")
    lines += ["", "Cuts", "----",
              "Free tracks: " + " ".join(keys) + (";  use: " + " ".join(USE_KEYS) if routed else ""),
              "Groups: " + " ".join(short(g) for g in groups)]
    head = f"{'x from':>9s} {'x to':>9s} {'cuts':>5s} {'region':12s} {'bits':>5s} {'trk':>5s} {'share':>5s}"
    head += " | " + " ".join(f"{k:>4s}" for k in keys)
    if routed:
        head += " | " + " ".join(f"{k:>4s}" for k in USE_KEYS)
    head += " | " + " ".join(f"{short(g):>5s}" for g in groups)
    lines.append(head)
    for row in merged:
        bits = sum(row["groups"].values())
        text = (f"{um(row['from']):9.3f} {um(row['to']):9.3f} {row['cuts']:5d} {row['region']:12s} {bits:5d} "
                f"{total_tracks(row['free']):5d} {share_of(row['groups'], row['free']):5.2f}")
        text += " | " + " ".join(f"{row['free'][k]:4d}" for k in keys)
        if routed:
            text += " | " + " ".join(f"{row['actual'][k]:4d}" for k in USE_KEYS)
        text += " | " + " ".join(f"{row['groups'].get(g, 0):{max(5, len(short(g)))}d}" for g in groups)
        lines.append(text)
    lines += ["", f"run time {elapsed:.1f} s"]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", encoding="ascii") as out:
        out.write("\n".join(lines) + "\n")
    return merged, worst


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def default_lefs():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(kit, "asap7_tech_1x_201209.lef"),
            os.path.join(kit, "asap7sc7p5t_28_R_1x_220121a.lef"),
            os.path.join(kit, "asap7sc7p5t_28_L_1x_220121a.lef"),
            os.path.join(kit, "asap7sc7p5t_28_SL_1x_220121a.lef"),
            os.path.join(kit, "fakeregfile_128x64.lef"),
            os.path.join(root, "build", "cdeq_tile", "views", "cdeq_tile.lef")]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of cdeq_top")
    parser.add_argument("--lef", dest="lefs", action="append",
                        help="LEF to read (repeat; the tech LEF first). Default: the kit's tech, cell and "
                             "SRAM LEFs under $FLOW_HOME and build/cdeq_tile/views/cdeq_tile.lef")
    parser.add_argument("--band-depth", type=float, default=20.0, help="depth of each bus band in um (20)")
    parser.add_argument("--report", required=True, help="report file to write")
    args = parser.parse_args(argv)
    if not args.lefs:
        args.lefs = default_lefs()
    if args.band_depth < 0:
        print("bus_plan: error: --band-depth must not be negative", file=sys.stderr)
        return 2
    start = time.time()
    try:
        lib = Library()
        for path in args.lefs:
            parse_lef(path, lib)
        horizontal = {name for name, layer in lib.layers.items() if layer.direction == "HORIZONTAL"}
        if not horizontal:
            raise PlanError("no horizontal routing layer in the LEFs (give the tech LEF with --lef)")
        data = parse_def(args.def_path, lib, horizontal)
        if data.design is None or data.dbu is None:
            raise PlanError(f"{args.def_path}: no DESIGN or UNITS statement")
        if data.design != "cdeq_top":
            raise PlanError(f"{args.def_path}: design {data.design}, not cdeq_top")
        for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if section not in data.sections:
                raise PlanError(f"{args.def_path}: no {section} section")
        routed = any(net.wires for net in data.nets)
        design = Design(data, lib)
        plan = Plan(design, args.band_depth)
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
        rows = plan.evaluate(routed)
        merged, worst = write_report(args.report, args, plan, rows, routed, time.time() - start)
    except PlanError as error:
        print(f"bus_plan: error: {error}", file=sys.stderr)
        print("BUS_PLAN FAIL")
        return 1
    um = lambda v: v / design.dbu
    share, row = max(worst.values(), key=lambda item: item[0])
    print(f"bus_plan: {args.def_path}: {len(plan.counted)} bits cross the spine's cuts; report {args.report}")
    print(f"worst cut: x {um(row['from']):.3f}-{um(row['to']):.3f} um ({row['region']}), "
          f"{sum(row['groups'].values())} bits on {total_tracks(row['free'])} tracks, share {share:.2f}")
    print(f"  bits: {fmt_groups(row['groups'])}")
    print(f"  tracks: {fmt_free(row['free'])}")
    if routed:
        a = row["actual"]
        on = sum(a[key] for key, _l, _p in CLASSES)
        print(f"  routed use: {' '.join(f'{k}={a[k]}' for k in USE_KEYS)} "
              f"({on} on these tracks, {sum(a.values())} in all)")
        print(f"  {row['matched'][0]} of the {row['matched'][1]} bits have a routed wire across the cut")
    print("  worst share by region: " + ", ".join(
        f"{name} {worst[name][0]:.2f}" for name, _lo, _hi in design.regions if name in worst))
    print(f"BUS_PLAN PASS ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
