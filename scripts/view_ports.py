#!/usr/bin/env python3
"""Puts the Liberty model's interface figures beside those that the timer measures on the routed layout."""

import argparse
import re
import sys
import textwrap

INTERFACES = ("in_", "up_", "lane0_", "lane1_", "lane2_", "lane3_", "ack0_", "ack1_", "ack2_", "ack3_")
FIGURES = {
    "input": ("setup", "hold"),
    "output": ("clock_to_output_max", "clock_to_output_min"),
}
# the worst pin of an interface has the largest requirement, the longest or the shortest delay
WORST = {"setup": max, "hold": max, "clock_to_output_max": max, "clock_to_output_min": min}
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising",
                "clock_to_output_max": "rising_edge", "clock_to_output_min": "rising_edge"}
TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"), "hold_rising": ("rise_constraint", "fall_constraint"),
          "rising_edge": ("cell_rise", "cell_fall")}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class ReportError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Liberty reader
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquoted(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    with open(path) as handle:
        words = tokens(handle.read())
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            if not stack:
                raise ReportError(f"{path}: unbalanced braces")
            continue
        if position + 1 >= len(words):
            raise ReportError(f"{path}: file ends inside a statement")
        following = words[position + 1]
        if following == ":":
            end = words.index(";", position)
            stack[-1].attributes[word] = " ".join(unquoted(item) for item in words[position + 2:end])
            position = end + 1
        elif following == "(":
            close = words.index(")", position)
            args = [unquoted(item) for item in words[position + 2:close] if item != ","]
            after = words[close + 1] if close + 1 < len(words) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[word] = args
                position = close + (2 if after == ";" else 1)
        else:
            raise ReportError(f"{path}: cannot read the statement at '{word} {following}'")
    if len(stack) != 1:
        raise ReportError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


def between(axis, value):
    """Index of the segment for linear interpolation, extrapolating from the end segments."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, template, point):
    """Value of a table at the operating point, given as a value for each template variable."""
    values = [numbers(row) for row in table.attributes["values"]]
    if template is None:
        return values[0][0]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in point:
            raise ReportError(f"no operating point for the table variable {variable}")
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        axes.append((numbers(index[0]), point[variable]))
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        (axis, value), = axes
        index, fraction = between(axis, value)
        if len(axis) == 1:
            return row[0]
        return row[index] + fraction * (row[index + 1] - row[index])
    (axis_1, value_1), (axis_2, value_2) = axes
    i, fraction_1 = between(axis_1, value_1)
    j, fraction_2 = between(axis_2, value_2)
    i_next = min(i + 1, len(axis_1) - 1)
    j_next = min(j + 1, len(axis_2) - 1)
    low = values[i][j] + fraction_2 * (values[i][j_next] - values[i][j])
    high = values[i_next][j] + fraction_2 * (values[i_next][j_next] - values[i_next][j])
    return low + fraction_1 * (high - low)


def liberty_figures(path, loads):
    """{(pin, figure): ps} of every pin against clk, at zero transition on the clock and the data pin and, for
    an output, the constraints' load plus the pin's own capacitance, which a timer counts into the load."""
    root = parse_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ReportError(f"{path}: expected one library")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ReportError(f"{path}: units are not ps and fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ReportError(f"{path}: expected one cell")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append((group, group.attributes))
        elif group.kind == "bus":
            pins.extend((member, {**group.attributes, **member.attributes}) for member in group.find("pin"))

    figures = {}
    scan_arcs = {}
    for pin, attributes in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != "clk":
                continue
            timing_type = timing.attributes.get("timing_type")
            if name.startswith("scan_"):
                scan_arcs[timing_type] = scan_arcs.get(timing_type, 0) + 1
            if timing_type not in TABLES:
                continue
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
            if timing_type == "rising_edge":
                # an output that the layout does not time shows as a figure on one side only
                load = loads.get(name, float("nan"))
                point["total_output_net_capacitance"] = load + float(attributes.get("capacitance", 0))
            values = []
            for kind in TABLES[timing_type]:
                for table in timing.find(kind):
                    template = None if table.args[0] == "scalar" else templates[table.args[0]]
                    values.append(lookup(table, template, point))
            if not values:
                raise ReportError(f"{path}: {name} has a {timing_type} arc without tables")
            for figure, kind in TIMING_TYPES.items():
                if kind != timing_type:
                    continue
                # max and min over the rise and fall tables, and over the early and late groups of an arc
                value = min(values) if figure == "clock_to_output_min" else max(values)
                previous = figures.get((name, figure))
                figures[(name, figure)] = value if previous is None else WORST[figure](previous, value)
    return figures, scan_arcs


def layout_figures(path):
    figures = {}
    directions = {}
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[1] not in ("in", "out"):
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            name, direction, figure, value, macro, load = fields
            figures[(name, figure)] = (float(value), macro == "1")
            directions[name] = "input" if direction == "in" else "output"
            if direction == "out":
                loads[name] = float(load)
    if not figures:
        raise ReportError(f"{path}: no figures")
    return figures, directions, loads


def cell_derates(path):
    """The constraints' derates on every cell delay, early and late."""
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise ReportError(f"{path}: no early and late set_timing_derate -cell_delay for the whole design")
    return derates


def interface_of(name):
    for prefix in INTERFACES:
        if name.startswith(prefix):
            return prefix
    return None


def compare(liberty, layout, directions):
    rows = []
    notes = []
    ours = {key for key in liberty if interface_of(key[0])}
    one_sided = sorted(ours ^ set(layout))
    if one_sided:
        lines = [f"{name} {figure}: {'Liberty' if (name, figure) in liberty else 'layout'} only"
                 for name, figure in one_sided[:20]]
        raise ReportError("figures on one side only:\n" + "\n".join(lines))
    for prefix in INTERFACES:
        for direction in ("input", "output"):
            for figure in FIGURES[direction]:
                names = [name for name, kind in directions.items()
                         if kind == direction and name.startswith(prefix) and (name, figure) in liberty]
                if not names:
                    continue
                worst = WORST[figure](names, key=lambda name: (liberty[(name, figure)], name))
                value, macro = layout[(worst, figure)]
                rows.append((prefix, worst, figure, liberty[(worst, figure)], value, macro))
                for name in names:
                    notes.append((direction, figure, name, liberty[(name, figure)], layout[(name, figure)][0]))
    return rows, notes


def table(rows, notes, scan_arcs, derates):
    header = ("interface", "pin", "figure", "Liberty", "layout", "difference")
    body = [(prefix, name, figure, f"{value:.1f}", f"{measured:.1f}{' *' if macro else ''}", f"{measured - value:+.1f}")
            for prefix, name, figure, value, measured, macro in rows]
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = ["Interface figures of the SS model against the routed layout (ps; difference = layout - Liberty)", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines += [rule, ""]

    paragraphs = []
    if any(row[5] for row in rows):
        paragraphs.append("* The worst path runs through a macro, whose views are typical only, so that figure is an estimate.")
    else:
        paragraphs.append("No path measured here runs through a macro. One that did would be an estimate, because the "
                          "macros have typical views only.")
    inputs = [(name, figure, measured - value) for direction, figure, name, value, measured in notes if direction == "input"]
    name, figure, difference = max(inputs, key=lambda item: abs(item[2]))
    paragraphs.append(f"Over every input pin, the largest difference is {difference:+.1f} ps ({name}, {figure}).")
    scale = {"clock_to_output_max": derates["late"], "clock_to_output_min": derates["early"]}
    outputs = [(name, figure, measured - value * scale[figure])
               for direction, figure, name, value, measured in notes if direction == "output"]
    name, figure, difference = max(outputs, key=lambda item: abs(item[2]))
    paragraphs.append("The clock-to-output arcs carry no derate, because a top applies its own to them as to any cell. "
                      f"With the constraints' cell derates (early {derates['early']}, late {derates['late']}) on the "
                      f"Liberty figures, the largest difference over every output pin is {difference:+.1f} ps "
                      f"({name}, {figure}).")
    paragraphs.append("scan_ is not covered. The model is written in mode func, which holds scan_en at 0 and bounds "
                      f"scan_in by set_max_delay alone ({scan_arcs.get('setup_rising', 0)} setup and "
                      f"{scan_arcs.get('hold_rising', 0)} hold arcs), so the shift mode has no figures here.")
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 110) + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True, help="figures written by scripts/view_ports.tcl")
    parser.add_argument("--constraints", required=True, help="the func constraints, for their derates")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        layout, directions, loads = layout_figures(args.layout)
        liberty, scan_arcs = liberty_figures(args.liberty, loads)
        rows, notes = compare(liberty, layout, directions)
        derates = cell_derates(args.constraints)
        if not rows:
            raise ReportError("no interface pin has a figure")
    except (OSError, ValueError, KeyError, ReportError) as error:
        print(f"view ports: {error}", file=sys.stderr)
        return 1
    text = table(rows, notes, scan_arcs, derates)
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
