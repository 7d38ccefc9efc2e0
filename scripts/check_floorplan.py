#!/usr/bin/env python3


import argparse
import glob
import os
import re
import sys

# TARGETS OF THE SPECIFICATION
UTILIZATION_PCT = 62.0
UTILIZATION_ABOVE = 3.0
CHANNEL_MAX_UM = 30.0
OUTLINE_MAX_MM2 = 7.0
# Release 1.4's derived die, and the stripe's planned utilization at
# placement (specification, Floorplan)
OUTLINE_GOAL_MM2 = 6.567
STRIPE_PLAN_PCT = 55.0
STRIPE_SRAM_HALO = 6.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.002
TOP_SIGNAL_LAYER = "TopMetal1"

# Outlines of release 1.4, in um (specification, Outline)
FROZEN_DIE_UM = {"me_search": (888.48, 1402.38), "ganges_me": (3624.00, 1812.00)}
TOP_SUPPLY_LAYER = {"me_search": "TopMetal1", "ganges_me": "TopMetal2"}
PARTITION_CHAINS = 4
TOP_CHAINS = 20
RING_CHAIN = 19

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# Each bank's pins face north into a channel of eight rows, 2 um off the pin
# edge, under the next bank's 10 um halo (specification, Floorplan)
BANK_CHANNEL_MIN_UM = 8 * 3.78 + 2.0 + 10.0
TOP_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
PARTITION = "me_search"

# Pin sides: the first pattern that matches a port decides
PIN_SIDES = {
    "me_search": [
        ("scan_*", "S"),
        ("*", "N"),
    ],
    "ganges_me": [
        ("cur_*", "W"),
        ("ffrow_*", "W"),
        ("thru_in*", "W"),
        ("req_*", "N"),
        ("fill_*", "N"),
        ("clk", "N"),
        ("rst_n", "N"),
        ("res_*", "E"),
        ("thru_out*", "E"),
        ("ring_*", "S"),
        ("scan_*", "S"),
    ],
}

# DEF orientations by their usual names
ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# Single-input cells that a net may pass through, with input and output pins
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
TIE_HIGH = re.compile(r"sg13g2_tiehi$")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")

# Pass-through: 144 bits, three stages at a quarter, a half and three
# quarters of the die's width (specification, Floorplan)
PASS_BITS = 144
PASS_STAGES = 3
PASS_TOLERANCE = 0.05

# Spare cells: named by the prefix, inputs on tie cells of their own, at
# most the kit's Liberty fanout limit on each tie net
SPARE_PREFIX = "spare_"
SPARE_TIE_LOADS = 8
SPARE_CLUSTER = re.compile(r"^(spare_.+?_\d+)_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")


# READING
def tokens(path):
    """Statements of a DEF or LEF file, as lists of words. END lines stand alone."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "END" and not words:
                yield parts
                continue
            for word in parts:
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        yield words


def read_lef(paths, sizes, directions):
    """Sizes of the macros and sites, and the directions of macro pins, of LEF files."""
    for path in paths:
        current = None
        pin = None
        for statement in tokens(path):
            if not statement:
                continue
            if statement[0] in ("MACRO", "SITE") and current is None and len(statement) > 1:
                current = statement[1]
            elif statement[0] == "END" and len(statement) > 1 and statement[1] == current:
                current = None
            if current is None:
                continue
            if statement[0] == "PIN" and len(statement) > 1:
                pin = statement[1]
            if "DIRECTION" in statement and pin is not None:
                directions.setdefault(current, {})[pin] = statement[statement.index("DIRECTION") + 1]
            if "SIZE" in statement:
                index = statement.index("SIZE")
                sizes[current] = (float(statement[index + 1]), float(statement[index + 3]))


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = set()
        self.routed_layers = set()
        self.nets = {}
        self.scan_chains = None
        self.rows = []
        self.read()

    def read(self):
        section = None
        for statement in tokens(self.path):
            if not statement:
                continue
            head = statement[0]
            if head == "END" and len(statement) > 1 and statement[1] in (
                    "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS"):
                section = None
                continue
            if section is None:
                if head == "DESIGN":
                    self.name = statement[1]
                elif head == "UNITS":
                    self.dbu = float(statement[-1])
                elif head == "ROW":
                    self.read_row(statement)
                elif head == "DIEAREA":
                    numbers = [float(word) for word in statement if re.match(r"^-?\d+(\.\d+)?$", word)]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS"):
                    section = head
                    if head == "SCANCHAINS":
                        self.scan_chains = []
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                self.read_component(statement)
            elif section == "PINS":
                self.read_pin(statement)
            elif section == "NETS":
                self.read_net(statement)
            elif section == "SPECIALNETS":
                self.special_layers.update(word for word in statement if word in LAYERS)
            elif section == "BLOCKAGES":
                self.read_blockage(statement)
            elif section == "SCANCHAINS":
                self.scan_chains.append(statement[1])

    def read_row(self, statement):
        x, y = float(statement[3]), float(statement[4])
        count_x, count_y = int(statement[7]), int(statement[9])
        step_x, step_y = (float(statement[11]), float(statement[12])) if len(statement) > 12 else (0.0, 0.0)
        self.rows.append((statement[2], x, y, count_x, count_y, step_x, step_y))

    def core_um(self, sizes):
        """Bounding box of the rows, which is the core."""
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = sizes.get(site, (step_x / self.dbu, 0.0))
            boxes.append((self.um(x), self.um(y), self.um(x) + max(count_x - 1, 0) * self.um(step_x) + width,
                          self.um(y) + max(count_y - 1, 0) * self.um(step_y) + height))
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def read_component(self, statement):
        name, master = statement[1], statement[2]
        status = None
        location = None
        orientation = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                location = (float(statement[index + 2]), float(statement[index + 3]))
                orientation = statement[index + 5]
            elif word == "UNPLACED":
                status = word
        self.components[name] = {"master": master, "status": status,
                                 "location": location, "orientation": orientation}

    def read_pin(self, statement):
        name = statement[1]
        pin = {"layers": [], "location": None, "boxes": [], "direction": None, "use": "SIGNAL"}
        index = 2
        while index < len(statement):
            word = statement[index]
            if word == "DIRECTION":
                pin["direction"] = statement[index + 1]
            elif word == "USE":
                pin["use"] = statement[index + 1]
            elif word == "LAYER":
                pin["layers"].append(statement[index + 1])
                numbers = []
                cursor = index + 2
                while cursor < len(statement) and len(numbers) < 4:
                    if re.match(r"^-?\d+$", statement[cursor]):
                        numbers.append(float(statement[cursor]))
                    elif statement[cursor] not in ("(", ")", "MASK", "SPACING", "DESIGNRULEWIDTH") and \
                            not re.match(r"^\d+$", statement[cursor]):
                        break
                    cursor += 1
                if len(numbers) == 4:
                    pin["boxes"].append(numbers)
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (float(statement[index + 2]), float(statement[index + 3]))
                pin["orientation"] = statement[index + 5]
            index += 1
        self.pins[name] = pin

    def read_net(self, statement):
        name = statement[1]
        connections = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
        self.nets[name] = connections
        routed = False
        for word in statement[index:]:
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                routed = True
            elif routed and word in LAYERS:
                self.routed_layers.add(word)

    def read_blockage(self, statement):
        if "PLACEMENT" not in statement:
            return
        numbers = [float(word) for word in statement if re.match(r"^-?\d+(\.\d+)?$", word)]
        for start in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[start:start + 4]
            self.blockages.append((min(x1, x2) / self.dbu, min(y1, y2) / self.dbu,
                                   max(x1, x2) / self.dbu, max(y1, y2) / self.dbu))

    def um(self, value):
        return value / self.dbu

    def die_um(self):
        return tuple(self.um(value) for value in self.die)

    def box(self, name, sizes):
        component = self.components[name]
        width, height = sizes[component["master"]]
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        return (self.um(x), self.um(y), self.um(x) + width, self.um(y) + height)


# RESULTS
# A miss that signoff/pending lists as LEVEL_floorplan_CHECK, a key of the
# project's own, is reported as pending and does not fail the run, but only
# up to the figure that the row's reason states. A check without a pattern
# here can't be pending.
PENDING_FIGURES = {
    "stripe_utilization": r"holds (\d+\.\d)% of its free area",
}


def pending_rows(path=os.path.join("signoff", "pending")):
    if not os.path.exists(path):
        return {}
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.pending = 0
        self.pending_rows = pending_rows()

    def report(self, level, check, ok, text, value=None):
        key = f"{level}_floorplan_{check}"
        if ok:
            self.passed += 1
            status = "PASS"
        elif key in self.pending_rows:
            figure = re.search(PENDING_FIGURES.get(check, r"(?!)"), self.pending_rows[key])
            if figure is None or value is None:
                status = "FAIL"
                text += ", and the pending row states no figure that this check holds"
            elif round(value, 1) > float(figure.group(1)):
                status = "FAIL"
                text += f", above the pending row's {figure.group(1)}%"
            else:
                status = "OPEN"
                text += f", pending up to {figure.group(1)}%"
            if status == "OPEN":
                self.pending += 1
            else:
                self.failed += 1
        else:
            self.failed += 1
            status = "FAIL"
        print(f"{status}  {level}:{check}  {text}")


def match(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    total = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            xm = (x1 + x2) / 2
            ym = (y1 + y2) / 2
            if any(box[0] < xm < box[2] and box[1] < ym < box[3] for box in boxes):
                total += (x2 - x1) * (y2 - y1)
    return total


# FLOW SETTINGS
def flow_files(flow, level):
    files = [os.path.join(flow, "common.tcl")]
    files += sorted(glob.glob(os.path.join(flow, level, "*.tcl")))
    return [path for path in files if os.path.exists(path)]


def flow_setting(flow, level, name):
    for path in flow_files(flow, level):
        with open(path) as handle:
            found = re.search(rf"^\s*set\s+{name}\s+([-\d.]+)\s*$", handle.read(), re.M)
        if found:
            return float(found.group(1)), path
    return None, None


def routing_layer_settings(flow, level):
    found = []
    for path in flow_files(flow, level):
        with open(path) as handle:
            for line in handle:
                setting = re.search(r"set_routing_layers\b.*-signal\s+(\S+)-(\S+)", line)
                if setting:
                    found.append((setting.group(1), setting.group(2), path))
    return found


# CONNECTIVITY
class Netlist:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
            for component, pin in connections:
                if component == "PIN":
                    if pin in design.pins and self.is_input_port(pin):
                        self.driver[net] = (component, pin)
                    else:
                        self.loads.setdefault(net, []).append((component, pin))
                elif component in design.components and self.is_output(component, pin):
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def is_output(self, component, pin):
        pins = self.directions.get(self.design.components[component]["master"], {})
        return pins.get(pin, "INPUT") == "OUTPUT"

    def is_input_port(self, name):
        return self.design.pins[name]["direction"] == "INPUT"

    def master(self, component):
        return self.design.components[component]["master"]

    def pass_through(self, component):
        master = self.master(component)
        for pattern, input_pin, output_pin, inverts in PASS_CELLS:
            if pattern.match(master):
                return input_pin, output_pin, inverts
        return None

    def forward(self, net):
        """Loads of a net, seen through buffers and inverters, with their polarity."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads.get(current, []):
                if component != "PIN":
                    through = self.pass_through(component)
                    if through and pin == through[0]:
                        output = self.net_of.get((component, through[1]))
                        if output:
                            stack.append((output, inverted ^ through[2]))
                        continue
                found.append((component, pin, inverted))
        return found

    def back(self, component, pin, clocks=False):
        """The source of an input pin through buffers (and clock gates for clocks)."""
        net = self.net_of.get((component, pin))
        while net is not None:
            source = self.driver.get(net)
            if source is None:
                return None
            driver, driver_pin = source
            if driver == "PIN":
                return source
            through = self.pass_through(driver)
            if through and driver_pin == through[1]:
                net = self.net_of.get((driver, through[0]))
                continue
            if clocks and CLOCK_GATES.match(self.master(driver)) and driver_pin == "GCLK":
                net = self.net_of.get((driver, "CLK"))
                continue
            return source
        return None


# CHECKS
def check_outline(results, level, design):
    x1, y1, x2, y2 = design.die_um()
    width = x2 - x1
    height = y2 - y1
    area = width * height / 1e6
    frozen_width, frozen_height = FROZEN_DIE_UM[level]
    results.report(level, "frozen outline",
                   abs(width - frozen_width) < 0.005 and abs(height - frozen_height) < 0.005,
                   f"die {width:.2f} x {height:.2f} um, frozen at {frozen_width:.2f} x {frozen_height:.2f} um")
    if level == "ganges_me":
        ratio = width / height
        ok = abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE and area <= min(OUTLINE_MAX_MM2, OUTLINE_GOAL_MM2)
        results.report(level, "outline", ok,
                       f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1, {area:.3f} mm2 "
                       f"(limit {ASPECT:.0f}:1, {OUTLINE_MAX_MM2} mm2, release goal {OUTLINE_GOAL_MM2} mm2)")
    else:
        results.report(level, "outline", width > 0 and height > 0,
                       f"die {width:.2f} x {height:.2f} um, {area:.3f} mm2")


def check_placed(results, level, design, sizes):
    missing = sorted({component["master"] for component in design.components.values()
                      if component["master"] not in sizes})
    unplaced = [name for name, component in design.components.items()
                if component["status"] in (None, "UNPLACED")]
    results.report(level, "placed", not missing and not unplaced,
                   f"{len(design.components)} instances, {len(unplaced)} unplaced"
                   + (f", no LEF size for {', '.join(missing[:5])}" if missing else ""))
    return not missing


def macros_of(design, master):
    return sorted(name for name, component in design.components.items() if component["master"] == master)


def keepout_boxes(design, sizes, halo):
    boxes = []
    for name in macros_of(design, BANK):
        x1, y1, x2, y2 = design.box(name, sizes)
        if design.components[name]["orientation"] == "FS":
            boxes.append((name, (x1 - halo, y1 - halo, x2 + halo, y2)))
        else:
            boxes.append((name, (x1 - halo, y1, x2 + halo, y2 + halo)))
    return boxes


def check_keepouts(results, level, design, sizes, flow):
    halo, source = flow_setting(flow, level, "halo")
    if halo is None:
        results.report(level, "keepouts", False, f"no bank halo found in the flow's settings for {level}")
        return
    boxes = keepout_boxes(design, sizes, halo)
    macros = {name for name, component in design.components.items()
              if component["master"] in (BANK, TOP_SRAM, PARTITION)}
    intruders = []
    for name, component in design.components.items():
        if name in macros or component["location"] is None:
            continue
        cell = design.box(name, sizes)
        for bank, box in boxes:
            if overlap(cell, box):
                intruders.append(f"{name} in {bank}")
                break
    results.report(level, "keepouts", bool(boxes) and not intruders,
                   f"{len(boxes)} banks with {halo:g} um halos ({os.path.basename(source)}), "
                   f"{len(intruders)} cells inside" + (f": {', '.join(intruders[:5])}" if intruders else ""))
    return boxes


def check_utilization(results, level, design, sizes, flow):
    target, source = flow_setting(flow, level, "target_utilization")
    if target is None:
        results.report(level, "utilization", False, "no target_utilization in the flow's settings")
        return
    halo, _ = flow_setting(flow, level, "halo")
    core = design.core_um(sizes)
    if halo is None or core is None:
        results.report(level, "utilization", False, "no rows in the DEF or no bank halo in the flow's settings")
        return
    blocked = []
    for name in macros_of(design, BANK):
        blocked.append(design.box(name, sizes))
    blocked += [box for _, box in keepout_boxes(design, sizes, halo)]
    blocked = [(max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
               for box in blocked]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    cells = 0.0
    spares = 0.0
    for name, component in design.components.items():
        master = component["master"]
        if master in (BANK, TOP_SRAM, PARTITION) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        cells += width * height
        if name.startswith(SPARE_PREFIX):
            spares += width * height
    utilization = 100.0 * cells / free

    # Placement comes before the clock tree and hold repair, for which the
    # flow sizes the core with a growth factor, so a placed partition may sit
    # as low as the target divided by that growth.
    growth, _ = flow_setting(flow, level, "growth")
    if growth is None or growth < 1.0:
        results.report(level, "utilization", False, "no growth factor of 1 or more in the flow's settings")
        return
    low = UTILIZATION_PCT / growth
    high = UTILIZATION_PCT + UTILIZATION_ABOVE
    settings_ok = abs(target * 100.0 - UTILIZATION_PCT) < 1e-6
    results.report(level, "utilization", settings_ok and low <= utilization <= high,
                   f"{utilization:.1f}% of {free:.0f} um2 free core, {100.0 * spares / free:.1f}% of it spares "
                   f"({spares:.0f} um2) and {100.0 * (cells - spares) / free:.1f}% the function's cells "
                   f"(allowed {low:.1f} to {high:.0f}% before the tree at growth {growth:g}), "
                   f"flow target {target * 100:.0f}%")


def check_stripe(results, level, design, sizes):
    core = design.core_um(sizes)
    partitions = [design.box(name, sizes) for name in macros_of(design, PARTITION)]
    srams = [design.box(name, sizes) for name in macros_of(design, TOP_SRAM)]
    if core is None or len(partitions) != 4 or len(srams) != 4:
        results.report(level, "stripe_utilization", False,
                       f"no rows, or {len(partitions)} partitions and {len(srams)} SRAMs, expected 4 and 4")
        return
    bottom = max(box[3] for box in partitions)
    top = core[3]
    halo = STRIPE_SRAM_HALO
    blocked = union_area([(max(box[0] - halo, core[0]), max(box[1] - halo, bottom),
                           min(box[2] + halo, core[2]), min(box[3] + halo, top)) for box in srams])
    free = (core[2] - core[0]) * (top - bottom) - blocked
    cells = 0.0
    spares = 0.0
    for name, component in design.components.items():
        master = component["master"]
        if master in (BANK, TOP_SRAM, PARTITION) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        cells += width * height
        if name.startswith(SPARE_PREFIX):
            spares += width * height
    utilization = 100.0 * cells / free
    results.report(level, "stripe_utilization", 0 < utilization <= STRIPE_PLAN_PCT,
                   f"{utilization:.1f}% of {free:.0f} um2 free stripe ({top - bottom:.2f} um high, SRAMs and "
                   f"their {halo:g} um halos out), {100.0 * spares / free:.1f}% of it spares and "
                   f"{100.0 * (cells - spares) / free:.1f}% the top's own cells (planned at most {STRIPE_PLAN_PCT:.0f}%)",
                   value=utilization)


def pin_side(design, pin):
    x1, y1, x2, y2 = design.die
    x, y = pin["location"]
    distances = {"W": abs(x - x1), "E": abs(x2 - x), "S": abs(y - y1), "N": abs(y2 - y)}
    return min(distances, key=distances.get), min(distances.values())


def check_pin_sides(results, level, design):
    wrong = []
    unplaced = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND") or not pin["layers"] and pin["location"] is None:
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        expected = next((side for pattern, side in PIN_SIDES[level] if match(pattern, name)), None)
        side, distance = pin_side(design, pin)
        if expected is None or side != expected or design.um(distance) > 2.0:
            wrong.append(f"{name} on {side} (wanted {expected})")
    results.report(level, "pin_sides", not wrong and not unplaced,
                   f"{len(design.pins)} pins, {len(wrong)} on a wrong side, {len(unplaced)} unplaced"
                   + (f": {', '.join((wrong + unplaced)[:6])}" if wrong or unplaced else ""))


# PIN PLAN
# A shape's corners under each DEF orientation of its pin
PIN_TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def read_plan(path):
    """Planned pins by level and name: edge, layer and shape in DEF units of 1/1000 um."""
    plan = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            level, name, edge, layer, *shape = line.rstrip("\n").split("\t")
            x, y, width, height = (round(float(value) * 1000) for value in shape)
            plan.setdefault(level, {})[name] = (edge, layer, (x, y, width, height))
    return plan


def built_pin(design, pin):
    """Edge, layer and shape of a placed pin with one shape, in the plan's units."""
    if len(pin["boxes"]) != 1 or pin["location"] is None:
        return None
    turn = PIN_TURNS.get(pin.get("orientation"), PIN_TURNS["N"])
    box = pin["boxes"][0]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    x, y = pin["location"]
    xs = [round((x + corner[0]) * 1000 / design.dbu) for corner in corners]
    ys = [round((y + corner[1]) * 1000 / design.dbu) for corner in corners]
    x1, y1, x2, y2 = (round(value * 1000 / design.dbu) for value in design.die)
    gaps = {"west": min(xs) - x1, "east": x2 - max(xs), "south": min(ys) - y1, "north": y2 - max(ys)}
    return (min(gaps, key=gaps.get), pin["layers"][0],
            (min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys)))


def describe_shape(shape):
    return "({:.3f}, {:.3f}) {:.3f} x {:.3f}".format(*(value / 1000 for value in shape))


def check_pin_plan(results, level, design, plan, plan_path):
    if plan is None:
        results.report(level, "pin_plan", False, f"no pin plan at {plan_path}")
        return
    planned = plan.get(level, {})
    differ = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in planned:
            differ.append(f"{name} not in the plan")
            continue
        built = built_pin(design, pin)
        if built is None:
            differ.append(f"{name} unplaced or in {len(pin['boxes'])} shapes")
            continue
        edge, layer, shape = built
        plan_edge, plan_layer, plan_shape = planned[name]
        parts = []
        if edge != plan_edge:
            parts.append(f"on the {edge} edge, planned {plan_edge}")
        if layer != plan_layer:
            parts.append(f"on {layer}, planned {plan_layer}")
        if shape != plan_shape:
            parts.append(f"at {describe_shape(shape)}, planned {describe_shape(plan_shape)}")
        if parts:
            differ.append(f"{name} " + ", ".join(parts))
    missing = [name for name in planned if name not in design.pins]
    differ += [f"{name} planned, not in the design" for name in sorted(missing)]
    results.report(level, "pin_plan", bool(planned) and not differ,
                   f"{len(planned)} planned pins in {plan_path}, {len(differ)} differ"
                   + (f": {'; '.join(differ[:6])}" if differ else ""))


def check_bank_orientation(results, level, design, sizes):
    banks = macros_of(design, BANK)
    if len(banks) != 4:
        results.report(level, "macro_orientation", False, f"{len(banks)} banks, expected 4")
        return
    placed = sorted(banks, key=lambda name: design.components[name]["location"][1])
    orientations = [ORIENTATION.get(design.components[name]["orientation"], "?") for name in placed]
    problems = []
    if orientations != ["MX"] * 4:
        problems.append("orientations from south " + " ".join(orientations))
    for lower, upper in zip(placed, placed[1:]):
        lower_box = design.box(lower, sizes)
        upper_box = design.box(upper, sizes)
        if abs(lower_box[0] - upper_box[0]) > 0.01:
            problems.append(f"{lower} and {upper} not aligned")
        if upper_box[1] - lower_box[3] < BANK_CHANNEL_MIN_UM:
            problems.append(f"{upper} leaves {upper_box[1] - lower_box[3]:.2f} um above {lower}, "
                            f"under the {BANK_CHANNEL_MIN_UM:.0f} um of a channel")
    results.report(level, "macro_orientation", not problems,
                   "stack " + ", ".join(f"{name} {ORIENTATION.get(design.components[name]['orientation'])}"
                                        for name in placed)
                   + (f"; {'; '.join(problems)}" if problems else ""))


def check_top_macros(results, level, design, sizes):
    partitions = macros_of(design, PARTITION)
    srams = macros_of(design, TOP_SRAM)
    problems = []
    if len(partitions) != 4:
        problems.append(f"{len(partitions)} partitions")
    if len(srams) != 4:
        problems.append(f"{len(srams)} SRAMs")
    for name in partitions:
        if design.components[name]["orientation"] != "N":
            problems.append(f"{name} {ORIENTATION.get(design.components[name]['orientation'])}")
    for name in srams:
        if design.components[name]["orientation"] != "N":
            problems.append(f"{name} {ORIENTATION.get(design.components[name]['orientation'])}, pins not south")
    results.report(level, "macro_orientation", not problems,
                   f"{len(partitions)} partitions R0, {len(srams)} SRAMs R0 with pins to the south"
                   + (f"; {'; '.join(problems)}" if problems else ""))
    if PARTITION not in sizes:
        results.report(level, "channels", False, "no partition outline (give its DEF or LEF)")
        return
    boxes = sorted((design.box(name, sizes), name) for name in partitions)
    channels = []
    problems = []
    for (left, left_name), (right, right_name) in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        channels.append(gap)
        if abs(left[1] - right[1]) > 0.01:
            problems.append(f"{left_name} and {right_name} not in one row")
        if gap < 0 or gap > CHANNEL_MAX_UM:
            problems.append(f"{gap:.2f} um between {left_name} and {right_name}")
    results.report(level, "channels", len(channels) == 3 and not problems,
                   "channels " + ", ".join(f"{gap:.2f}" for gap in channels)
                   + f" um (limit {CHANNEL_MAX_UM:g})" + (f"; {'; '.join(problems)}" if problems else ""))


def check_layers(results, level, design, flow):
    limit = LAYERS.index(TOP_SIGNAL_LAYER)
    settings = routing_layer_settings(flow, level)
    problems = []
    if not settings:
        problems.append("no set_routing_layers -signal in the flow's settings")
    for bottom, top, path in settings:
        if top not in LAYERS or LAYERS.index(top) > limit:
            problems.append(f"{os.path.basename(path)} routes signals up to {top}")
    pin_layers = {layer for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                  for layer in pin["layers"]}
    supply_layers = design.special_layers | {layer for pin in design.pins.values()
                                              if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    for layer in sorted(pin_layers | design.routed_layers):
        if layer in LAYERS and LAYERS.index(layer) > limit:
            problems.append(f"signal pin or wire on {layer}")
    supply_limit = LAYERS.index(TOP_SUPPLY_LAYER[level])
    for layer in sorted(supply_layers):
        if LAYERS.index(layer) > supply_limit:
            problems.append(f"supply on {layer}")
    results.report(level, "routing_layers", not problems,
                   "signals " + ", ".join(f"{bottom}-{top}" for bottom, top, _ in settings)
                   + f", supply up to {max(supply_layers, key=LAYERS.index, default='none')}"
                   + (f"; {'; '.join(problems)}" if problems else ""))


def clock_port(netlist, component):
    source = netlist.back(component, "CLK", clocks=True)
    return source[1] if source and source[0] == "PIN" else None


def synchronizer_first_stage(netlist, component, domain):
    """A flop that samples another domain, or the first stage of a reset synchronizer."""
    reset = netlist.back(component, "RESET_B")
    data = netlist.back(component, "D")
    if reset and reset[0] == "PIN" and data and data[0] != "PIN" and TIE_HIGH.match(netlist.master(data[0])):
        return True
    if data and data[0] != "PIN" and SCAN_FLOP.match(netlist.master(data[0])):
        return domain.get(data[0]) not in (None, domain.get(component))
    return False


def check_pass_through(results, level, design, directions):
    netlist = Netlist(design, directions)
    x1, _, x2, _ = design.die_um()
    width = x2 - x1
    broken = []
    places = [[] for _ in range(PASS_STAGES)]
    for bit in range(PASS_BITS):
        net = netlist.net_of.get(("PIN", f"thru_in[{bit}]"))
        stages = []
        ends = False
        while net is not None and len(stages) <= PASS_STAGES:
            # The scan chain that runs through the stages (scan data pins and a
            # chain's end at a scan output) is left out
            loads = [load for load in netlist.forward(net)
                     if load[1] != "SCD" and not (load[0] == "PIN" and load[1].startswith("scan_out"))]
            ports = [pin for component, pin, inverted in loads if component == "PIN"]
            flops = [(component, inverted) for component, pin, inverted in loads
                     if component != "PIN" and pin == "D" and FLOP.match(netlist.master(component))]
            if len(loads) == 1 and len(flops) == 1 and not flops[0][1]:
                stages.append(flops[0][0])
                net = netlist.net_of.get((flops[0][0], "Q"))
            else:
                ends = ports == [f"thru_out[{bit}]"] and len(loads) == 1 and not loads[0][2]
                break
        if len(stages) != PASS_STAGES or not ends:
            broken.append(bit)
            continue
        for stage, name in enumerate(stages):
            places[stage].append(design.um(design.components[name]["location"][0]) - x1)
    ok = not broken
    text = f"{PASS_BITS - len(broken)} of {PASS_BITS} bits through exactly {PASS_STAGES} flops, no logic"
    if broken:
        text += f", broken bits {broken[:8]}"
    for stage, xs in enumerate(places):
        if xs:
            target = width * (stage + 1) / (PASS_STAGES + 1)
            mean = sum(xs) / len(xs)
            near = abs(mean - target) <= PASS_TOLERANCE * width
            ok = ok and near
            text += f"; stage {stage + 1} at x {mean:.0f} um (aim {target:.0f})"
    results.report(level, "pass_through", ok, text)


def check_spares(results, level, design, directions, sizes):
    """Spares stand apart: every input tied by a spare tie of at most the fanout limit, every output free."""
    netlist = Netlist(design, directions)
    spares = sorted(name for name in design.components if name.startswith(SPARE_PREFIX))
    clusters = {SPARE_CLUSTER.match(name).group(1) for name in spares if SPARE_CLUSTER.match(name)}
    masters = {}
    area = 0.0
    problems = []
    for name in spares:
        master = netlist.master(name)
        masters[master] = masters.get(master, 0) + 1
        width, height = sizes[master]
        area += width * height
        if SCAN_FLOP.match(master):
            problems.append(f"{name} is a scan flop")
        for pin, direction in directions.get(master, {}).items():
            net = netlist.net_of.get((name, pin))
            if direction == "OUTPUT":
                loads = netlist.loads.get(net, []) if net else []
                if TIE.match(master):
                    if not net or not loads or len(loads) > SPARE_TIE_LOADS or \
                            any(not load[0].startswith(SPARE_PREFIX) for load in loads):
                        problems.append(f"tie {name} drives {len(loads)} loads or a cell that is no spare")
                elif any(not load[0].startswith(SPARE_PREFIX) for load in loads):
                    problems.append(f"{name}/{pin} drives {len(loads)} loads, not all of them spares")
            elif direction == "INPUT" and pin not in ("CLK", "RESET_B"):
                source = netlist.driver.get(net) if net else None
                if source is None or not source[0].startswith(SPARE_PREFIX) or \
                        not TIE.match(netlist.master(source[0])):
                    problems.append(f"{name}/{pin} is not on a spare tie")
            elif direction == "INPUT" and pin == "CLK" and clock_port(netlist, name) is None:
                problems.append(f"{name}/CLK reaches no clock port")
    summary = (f"{len(spares)} spare cells in {len(clusters)} clusters, {area:.0f} um2: "
               + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    results.report(level, "spares", bool(spares) and not problems,
                   (summary if spares else "no spare cells") + (f"; {'; '.join(problems[:6])}" if problems else ""))


def check_scan(results, level, design, directions):
    netlist = Netlist(design, directions)
    flops = [name for name, component in design.components.items() if SCAN_FLOP.match(component["master"])]
    domain = {name: clock_port(netlist, name) for name in flops}
    count = PARTITION_CHAINS if level == "me_search" else TOP_CHAINS
    chained = {}
    lengths = []
    through = 0
    problems = []
    for chain in range(count):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in design.pins or end not in design.pins:
            problems.append(f"chain {chain} has no {start} or {end} port")
            continue
        net = netlist.net_of.get(("PIN", start))
        members = []
        inverted = False
        finished = False
        steps = 0
        while net is not None and steps < 200000:
            steps += 1
            loads = [load for load in netlist.forward(net)
                     if (load[0] == "PIN" and load[1].startswith("scan_out")) or load[1] in ("SCD", "SI") or
                     (load[0] in design.components and netlist.master(load[0]) == PARTITION and
                      load[1].startswith("scan_in"))]
            if len(loads) != 1:
                problems.append(f"chain {chain} splits or stops after {len(members)} flops "
                                f"({len(loads)} scan loads)")
                break
            component, pin, polarity = loads[0]
            inverted ^= polarity
            if component == "PIN":
                finished = pin == end
                if not finished:
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if netlist.master(component) == PARTITION:
                found = re.match(r"scan_in\[(\d+)\]$", pin)
                index = int(found.group(1)) if found else -1
                partitions = macros_of(design, PARTITION)
                expected = (partitions[chain // PARTITION_CHAINS] if chain < 4 * PARTITION_CHAINS else None,
                            chain % PARTITION_CHAINS)
                if (component, index) != expected:
                    problems.append(f"chain {chain} enters {component}/{pin}")
                members.append(f"{component}/{pin}")
                net = netlist.net_of.get((component, f"scan_out[{index}]"))
                continue
            if component in chained:
                problems.append(f"{component} in chains {chained[component]} and {chain}")
                break
            chained[component] = chain
            members.append(component)
            net = netlist.net_of.get((component, "Q"))
        if not finished:
            if not any(problem.startswith(f"chain {chain} ") for problem in problems):
                problems.append(f"chain {chain} does not reach {end}")
            continue
        if inverted:
            problems.append(f"chain {chain} is inverted")
        flops_in_chain = [member for member in members if "/" not in member]
        if len(flops_in_chain) < len(members):
            through += 1
        else:
            lengths.append(len(flops_in_chain))
        wanted = "ring_clk" if level == "ganges_me" and chain == RING_CHAIN else "clk"
        foreign = [member for member in flops_in_chain if domain.get(member) != wanted]
        if foreign:
            problems.append(f"chain {chain} holds {len(foreign)} flops not on {wanted}, such as {foreign[0]}")
        if flops_in_chain and synchronizer_first_stage(netlist, flops_in_chain[-1], domain):
            problems.append(f"chain {chain} ends on the synchronizer stage {flops_in_chain[-1]}")
    loose = [name for name in flops if name not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {loose[0]}")
    enable_loads = {component for component, pin, _ in netlist.forward(netlist.net_of.get(("PIN", "scan_en")))}
    unenabled = [name for name in flops if name not in enable_loads]
    if unenabled:
        problems.append(f"{len(unenabled)} scan flops without scan_en, such as {unenabled[0]}")
    summary = (f"{len(lengths) + through} of {count} chains from scan_in to scan_out, {len(flops)} scan flops"
               + (f", {through} through the partitions" if through else "")
               + (f", {min(lengths)} to {max(lengths)} flops a chain" if lengths else ""))
    results.report(level, "scan_chains", not problems and len(lengths) + through == count,
                   summary + (f"; {'; '.join(problems[:6])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Hold placed layouts and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--plan", help="pin plan, by default pin_plan.tsv in the flow folder")
    arguments = parser.parse_args()
    plan_path = arguments.plan or os.path.join(arguments.flow, "pin_plan.tsv")

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", f"{BANK}.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", f"{TOP_SRAM}.lef")]
    sizes = {}
    directions = {}
    read_lef(lefs + arguments.lef, sizes, directions)

    results = Results()
    plan = read_plan(plan_path) if os.path.exists(plan_path) else None
    designs = []
    for path in arguments.defs:
        if not os.path.exists(path):
            results.report(os.path.basename(path), "read", False, f"{path} does not exist")
            continue
        designs.append(Design(path))
    for design in designs:
        if design.name == PARTITION:
            x1, y1, x2, y2 = design.die_um()
            sizes[PARTITION] = (x2 - x1, y2 - y1)
            directions[PARTITION] = {name: pin["direction"] for name, pin in design.pins.items()}

    for design in designs:
        level = design.name
        if level not in PIN_SIDES:
            results.report(level or design.path, "read", False, "design is neither me_search nor ganges_me")
            continue
        check_outline(results, level, design)
        if not check_placed(results, level, design, sizes):
            continue
        check_pin_sides(results, level, design)
        check_pin_plan(results, level, design, plan, plan_path)
        check_layers(results, level, design, arguments.flow)
        if level == PARTITION:
            check_utilization(results, level, design, sizes, arguments.flow)
            check_keepouts(results, level, design, sizes, arguments.flow)
            check_bank_orientation(results, level, design, sizes)
        else:
            check_top_macros(results, level, design, sizes)
            check_stripe(results, level, design, sizes)
            check_pass_through(results, level, design, directions)
        check_scan(results, level, design, directions)
        check_spares(results, level, design, directions, sizes)

    total = results.passed + results.failed + results.pending
    print(f"check_floorplan: {results.passed} of {total} checks passed, {results.pending} open in signoff/pending")
    return 1 if results.failed or not designs else 0


if __name__ == "__main__":
    sys.exit(main())
