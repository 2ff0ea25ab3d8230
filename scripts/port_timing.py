#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_timing.py  Port timing of the block model against budgets
# -----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

CLOCK_PERIOD = {"clk": Decimal(847), "pclk": Decimal(10000)}
TRANSITION = 10.0
TRANSITIONS = {"related_pin_transition": TRANSITION, "constrained_pin_transition": TRANSITION,
               "input_net_transition": TRANSITION}
EXTERNAL_LOAD = 4.0
SETUP_UNCERTAINTY = Decimal(25)
HOLD_UNCERTAINTY = Decimal(8)
MINIMUM_INPUT_DELAY = Decimal(0)
LATE_DERATE = Decimal("1.05")
TENTH = Decimal("0.1")

DISPATCH = ("disp_valid", "disp_queue", "disp_src0_tag", "disp_src1_tag", "disp_src_valid",
            "disp_pred_last", "disp_dst_tag", "disp_dst_valid", "disp_lat", "disp_rob",
            "disp_payload")
ISSUE = ("iss_valid", "iss_payload", "iss_src0_tag", "iss_src1_tag", "iss_dst_tag",
         "iss_dst_valid", "iss_rob")
APB_INPUTS = ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata")
APB_OUTPUTS = ("apb_prdata", "apb_pready", "apb_pslverr")

# name, hold name, direction, clock, budget ps, ports
GROUPS = (
    ("dispatch", "dispatch", "input", "clk", 340, DISPATCH),
    ("load tags", "the load tags", "input", "clk", 465, ("ld_valid", "ld_tag")),
    ("flush", "flush", "input", "clk", 425, ("flush_valid", "flush_rob")),
    ("credits", None, "output", "clk", 340, ("credit_count",)),
    ("issue", None, "output", "clk", 380, ISSUE),
    ("training", None, "output", "clk", 425, ("train_valid", "train_rob")),
    ("APB", "the APB inputs", "input", "pclk", 5000, APB_INPUTS),
    ("APB", None, "output", "pclk", 5000, APB_OUTPUTS),
)
HOLD_ORDER = ("dispatch", "flush", "load tags", "APB")

COLUMNS = (("Port group", 16), ("Budget ps", 10), ("Model at {corner}, worst pin", 28),
           ("Allowed ps", 11), ("Margin ps", 10))

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1e3}

TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\n)|("(?:[^"\\\n]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)',
                   re.S)


class ModelError(Exception):
    pass


class Group:
    __slots__ = ("kind", "arguments", "line", "attributes", "groups")

    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def value(self, key):
        entry = self.attributes.get(key)
        return entry[0] if entry else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise ModelError(f"cannot read {path}: {error.strerror}")
        self.newlines = [offset for offset, character in enumerate(self.text) if character == "\n"]
        self.tokens = self.scan()
        self.position = 0

    def line(self, offset):
        return bisect.bisect_right(self.newlines, offset - 1) + 1

    def fail(self, offset, message):
        raise ModelError(f"{self.path}:{self.line(offset)}: {message}")

    def scan(self):
        tokens = []
        offset = 0
        end = len(self.text)
        while offset < end:
            match = TOKEN.match(self.text, offset)
            if not match:
                self.fail(offset, f"cannot read {self.text[offset:offset + 20]!r}")
            if match.group(2):
                tokens.append((match.group(2)[1:-1], "string", offset))
            elif match.group(3):
                tokens.append((match.group(3), match.group(3), offset))
            elif match.group(4):
                tokens.append((match.group(4), "word", offset))
            offset = match.end()
        tokens.append(("", "end", end))
        return tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, kind, context):
        token = self.next()
        if token[1] != kind:
            found = "end of file" if token[1] == "end" else repr(token[0])
            self.fail(token[2], f"expected {kind!r} in {context}, found {found}")
        return token

    def arguments(self, context):
        values, lines = [], []
        while True:
            token = self.next()
            if token[1] == ")":
                return values, lines
            if token[1] in ("string", "word"):
                values.append(token[0])
                lines.append(self.line(token[2]))
            elif token[1] != ",":
                found = "end of file" if token[1] == "end" else repr(token[0])
                self.fail(token[2], f"bad argument list of {context}, found {found}")

    def read(self):
        top = Group("file", [], 1)
        self.body(top, None)
        if not top.groups:
            raise ModelError(f"{self.path}: no library group")
        return top.groups[0]

    def body(self, group, opened):
        while True:
            token = self.next()
            if token[1] == "}":
                if opened is None:
                    self.fail(token[2], "unmatched '}'")
                return
            if token[1] == "end":
                if opened is not None:
                    self.fail(token[2], f"file ends inside {group.kind} ({group.name()}) "
                                        f"opened at line {opened}")
                return
            if token[1] != "word":
                self.fail(token[2], f"expected a statement, found {token[0]!r}")
            self.statement(group, token)

    def statement(self, group, head):
        following = self.next()
        line = self.line(head[2])
        if following[1] == ":":
            parts = []
            while self.peek()[1] in ("word", "string"):
                parts.append(self.next()[0])
            if not parts:
                self.fail(following[2], f"attribute {head[0]} has no value")
            self.expect(";", f"attribute {head[0]}")
            group.attributes.setdefault(head[0], (" ".join(parts), line))
        elif following[1] == "(":
            arguments, lines = self.arguments(head[0])
            if self.peek()[1] == "{":
                self.next()
                child = Group(head[0], arguments, line)
                self.body(child, line)
                group.groups.append(child)
            else:
                if self.peek()[1] == ";":
                    self.next()
                group.attributes.setdefault(head[0], (arguments, line, lines))
        else:
            found = "end of file" if following[1] == "end" else repr(following[0])
            self.fail(following[2], f"statement {head[0]} is followed by {found}")


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def numbers(text, path, line):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item != ""]
    except ValueError:
        raise ModelError(f"{path}:{line}: not a list of numbers: {text[:40]!r}")


def library_scales(library, path):
    time_unit = (library.value("time_unit") or "1ns").strip().lower()
    match = re.fullmatch(r"([\d.]+)\s*([a-z]+)", time_unit)
    if not match or match.group(2) not in TIME_SCALE:
        raise ModelError(f"{path}: time_unit {time_unit!r} is not understood")
    time_scale = float(match.group(1)) * TIME_SCALE[match.group(2)]
    load_unit = library.attributes.get("capacitive_load_unit")
    if not load_unit:
        raise ModelError(f"{path}: no capacitive_load_unit")
    arguments, line = load_unit[0], load_unit[1]
    if len(arguments) != 2 or arguments[1].lower() not in CAPACITANCE_SCALE:
        raise ModelError(f"{path}:{line}: capacitive_load_unit {arguments} is not understood")
    capacitance_scale = float(arguments[0]) * CAPACITANCE_SCALE[arguments[1].lower()]
    return time_scale, capacitance_scale


class Table:
    def __init__(self, group, templates, path, scales):
        self.where = f"{path}:{group.line}"
        time_scale, capacitance_scale = scales
        template = templates.get(group.name())
        if template is None and group.name() != "scalar":
            raise ModelError(f"{self.where}: unknown template {group.name()!r}")
        self.axes = []
        for number in (1, 2, 3):
            variable = template.value(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if index is None:
                raise ModelError(f"{self.where}: no index_{number} for {variable}")
            scale = capacitance_scale if "capacitance" in variable else time_scale
            points = [point * scale for point in numbers(",".join(index[0]), path, index[1])]
            if any(high <= low for low, high in zip(points, points[1:])):
                raise ModelError(f"{path}:{index[1]}: index_{number} does not rise")
            self.axes.append((variable, points))
        entry = group.attributes.get("values")
        if entry is None:
            raise ModelError(f"{self.where}: table has no values")
        rows = [[value * time_scale for value in numbers(row, path, line)]
                for row, line in zip(entry[0], entry[2])]
        self.values = rows
        shape = [len(points) for _, points in self.axes]
        if len(shape) > 2:
            raise ModelError(f"{self.where}: tables of three variables are not read")
        if len(shape) == 2:
            good = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
        elif len(shape) == 1:
            good = (len(rows) == 1 and len(rows[0]) == shape[0]) or \
                   (len(rows) == shape[0] and all(len(row) == 1 for row in rows))
            self.values = [[value for row in rows for value in row]]
        else:
            good = len(rows) == 1 and len(rows[0]) == 1
        if not good:
            raise ModelError(f"{self.where}: values do not fit the index sizes {shape}")

    def lookup(self, point):
        for variable, _ in self.axes:
            if variable not in point:
                raise ModelError(f"{self.where}: no value given for {variable}")
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            variable, points = self.axes[0]
            return interpolate(points, self.values[0], point[variable])
        (first, first_points), (second, second_points) = self.axes
        column = [interpolate(second_points, row, point[second]) for row in self.values]
        return interpolate(first_points, column, point[first])


def interpolate(points, values, target):
    # Outside the index the end segment is extended, as timing tools do.
    if len(points) == 1:
        return values[0]
    slot = bisect.bisect_right(points, target) - 1
    slot = min(max(slot, 0), len(points) - 2)
    low, high = points[slot], points[slot + 1]
    fraction = (target - low) / (high - low)
    return values[slot] + fraction * (values[slot + 1] - values[slot])


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class Model:
    def __init__(self, path):
        self.path = path
        library = Reader(path).read()
        if library.kind != "library":
            raise ModelError(f"{path}:{library.line}: first group is {library.kind}, not library")
        self.scales = library_scales(library, path)
        self.templates = {group.name(): group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise ModelError(f"{path}: expected one cell, found {len(cells)}")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.name()] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.name()] = pin

    def table(self, group):
        return Table(group, self.templates, self.path, self.scales)

    def port_pins(self, port):
        return [name for name in self.pins if name == port or name.startswith(port + "[")]

    def capacitance(self, name):
        pin = self.pins[name]
        entry = pin.attributes.get("capacitance")
        if entry is None:
            raise ModelError(f"{self.path}:{pin.line}: pin {name} has no capacitance")
        return float(entry[0]) * self.scales[1]

    def arcs(self, name, clock, kind):
        found = []
        for timing in self.pins[name].children("timing"):
            if timing.value("timing_type") is None:
                raise ModelError(f"{self.path}:{timing.line}: timing group of {name} has no timing_type")
            if timing.value("related_pin") != clock or timing.value("timing_type") != kind:
                continue
            # The groups with an sdf_cond hold the early times of the output arcs.
            if kind == "rising_edge" and "sdf_cond" in timing.attributes:
                continue
            found.append(timing)
        return found


def worst(model, ports, clock, kind, tables):
    worst_value, worst_pin = None, None
    for port in ports:
        pins = model.port_pins(port)
        if not pins:
            raise ModelError(f"{model.path}: port {port} is missing")
        timed = 0
        for name in pins:
            point = dict(TRANSITIONS)
            if kind == "rising_edge":
                point["total_output_net_capacitance"] = EXTERNAL_LOAD + model.capacitance(name)
            for timing in model.arcs(name, clock, kind):
                for group in timing.groups:
                    if group.kind not in tables:
                        continue
                    value = model.table(group).lookup(point)
                    timed += 1
                    if worst_value is None or value > worst_value:
                        worst_value, worst_pin = value, name
        if not timed:
            raise ModelError(f"{model.path}: port {port} has no {kind} arc to {clock}")
    return worst_value, worst_pin


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def tenths(value):
    return Decimal(repr(round(value, 6))).quantize(TENTH, ROUND_HALF_UP)


def evaluate(model, arrivals, periods=CLOCK_PERIOD, groups=GROUPS):
    constraints = ("rise_constraint", "fall_constraint")
    rows, holds = [], {}
    for name, hold_name, direction, clock, budget, ports in groups:
        period, arrival = periods[clock], arrivals[clock]

        # The printed figure, rounded to 0.1 ps, is the one used below, so that
        # every row can be checked by hand.
        if direction == "input":
            value, pin = worst(model, ports, clock, "setup_rising", constraints)
            setup = tenths(value)
            allowed = period - arrival - setup - SETUP_UNCERTAINTY
            figure = f"setup {setup:,}, {pin}"
            value, hold_pin = worst(model, ports, clock, "hold_rising", constraints)
            margin = arrival + MINIMUM_INPUT_DELAY - tenths(value) - HOLD_UNCERTAINTY
            holds[name] = (hold_name, margin, hold_pin)
        else:
            value, pin = worst(model, ports, clock, "rising_edge", ("cell_rise", "cell_fall"))
            delay = tenths(value)
            allowed = period - SETUP_UNCERTAINTY - (delay * LATE_DERATE - arrival)
            figure = f"{delay:,}, {pin}"

        allowed = allowed.quantize(TENTH, ROUND_HALF_UP)
        rows.append((f"{name}, {direction}", f"{budget:,}", figure, f"{allowed:,}",
                     f"{allowed - budget:+,}"))
    return rows, holds


def wrapped(text, width):
    pieces = []
    while len(text) > width:
        cut = max(text.rfind(" ", 0, width + 1), text.rfind("[", 0, width + 1))
        if cut <= 0:
            cut = width
        pieces.append(text[:cut].rstrip())
        text = text[cut:].lstrip()
    pieces.append(text)
    return pieces


def table_lines(rows, corner="SS"):
    rule = "  ".join("=" * width for _, width in COLUMNS)
    lines = [rule, cell_line([title.format(corner=corner) for title, _ in COLUMNS]), rule]
    for row in rows:
        cells = [wrapped(text, width) for text, (_, width) in zip(row, COLUMNS)]
        for depth in range(max(len(pieces) for pieces in cells)):
            lines.append(cell_line([pieces[depth] if depth < len(pieces) else "" for pieces in cells]))
    lines.append(rule)
    return lines


def cell_line(texts):
    return "  ".join(text.ljust(width) for text, (_, width) in zip(texts, COLUMNS)).rstrip()


def hold_line(holds):
    parts = [f"{holds[name][1]:+} ps on {holds[name][0]} ({holds[name][2]})" for name in HOLD_ORDER]
    return "Hold, minimum input delay 0, uncertainty 8 ps: " + ", ".join(parts[:-1]) + \
           " and " + parts[-1]


def arrival(text):
    try:
        value = Decimal(text)
    except ArithmeticError:
        value = None
    if value is None or not value.is_finite():
        raise argparse.ArgumentTypeError(f"{text!r} is not a time in ps")
    return value


def budgets(text):
    try:
        values = [int(part) for part in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 6 or min(values) <= 0:
        raise argparse.ArgumentTypeError(f"{text!r} is not six budgets in ps")
    return values


def main():
    parser = argparse.ArgumentParser(description="Port timing of the block's Liberty model.")
    parser.add_argument("library", help="timing model, phlox_iq.slow.lib")
    parser.add_argument("--clk-arrival", type=arrival, required=True, help="mean arrival of clk, ps")
    parser.add_argument("--pclk-arrival", type=arrival, required=True, help="mean arrival of pclk, ps")
    parser.add_argument("--clk-period", type=arrival, default=CLOCK_PERIOD["clk"],
                        help="core clock period, ps (default: the 1.18 GHz part's 847)")
    parser.add_argument("--budgets", type=budgets, default=None,
                        help="the six core port budgets in ps, dispatch,load,flush,credits,issue,training "
                             "(default: the 1.18 GHz part's)")
    parser.add_argument("--corner", choices=("SS", "TT", "FF"), default="SS",
                        help="the model's corner, for the table's heading (default: SS)")
    options = parser.parse_args()

    periods = dict(CLOCK_PERIOD, clk=options.clk_period)
    groups = GROUPS
    if options.budgets is not None:
        groups = tuple(group[:4] + (value,) + group[5:] for group, value in zip(GROUPS, options.budgets)) + \
            GROUPS[len(options.budgets):]
    try:
        model = Model(options.library)
        rows, holds = evaluate(model, {"clk": options.clk_arrival, "pclk": options.pclk_arrival}, periods, groups)
    except ModelError as error:
        sys.exit(f"port_timing: {error}")

    print("\n".join(table_lines(rows, options.corner)))
    print()
    print(hold_line(holds))


if __name__ == "__main__":
    main()
