#!/usr/bin/env python3
"""Census of the hold-repair cells of a routed layout, and a split of its standard-cell power.

Each hold cell (instance name hold*) is put in the path class that it serves, from the pins that the chain of hold
cells it belongs to finally drives and from the cell that drives the chain:

  scan      every load is a scan input (SI) of a scan flop: the shift path from one flop's output to the next
  macro     a load is an input pin of a macro
  port      the chain starts at an input port or its port buffer, or ends at an output port
  function  anything else: a flop's data or enable input, a clock gate's enable, logic on the way to them

and in the stage that inserted it, by the first stage database whose DEF holds its name (clock tree, global
route, then the ECO on the routed layout).

With --power (sign-off's power/instances.tsv), the standard-cell power is split into clock tree (clock buffers,
inverters and gates), registers, hold cells and the rest of the logic, each into internal, switching and leakage.
The run stops on any line it cannot read, on a hold cell that it cannot place in a class, and on a power table
without the columns it needs.
"""

import argparse
import collections
import gzip
import re
import sys

from lef_macros import read_lef_macros

MACROS = ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64", "fakeregfile_128x64")
KIT_CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDFH|DFF|DHLx|DLLx|ASYNC_DFF|SDFL|ICG)")
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
NET_NAME = re.compile(r"\\\S+\s|[^,\s{}]+")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\b(.*)$", re.S)
CLASSES = ("scan", "macro", "port", "function")
STAGES = ("cts", "grt", "eco")


class CensusError(Exception):
    pass


def read_netlist(path, library_cells):
    """Instances with their pins, and for each net its driver and loads."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("module")
    end = text.rindex("endmodule")
    body = text[text.index(";", start) + 1:end]
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    ports = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declared = PORT_DECL.match(statement)
        if declared:
            for name in re.split(r"\s*,\s*", re.sub(r"\[[^\]]*\]", "", declared.group(2)).strip()):
                ports[name.strip()] = declared.group(1)
            continue
        if re.match(r"^\s*(wire|assign)\b", statement):
            if statement.strip().startswith("assign"):
                raise CensusError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CensusError(f"{path}: cannot read: {statement.strip()[:120]}")
        master, name, pins_text = match.groups()
        name = name.strip()
        if master not in library_cells:
            raise CensusError(f"{path}: {name} is a {master}, which no LEF defines")
        pins = {}
        connections = []
        for pin, net in CONNECTION.findall(pins_text):
            if not net:
                continue
            if net.startswith("{"):
                # a bus pin: its nets are listed from the highest bit down
                nets = [item.strip() for item in NET_NAME.findall(net[1:-1])]
                connections += [(f"{pin}[{len(nets) - 1 - index}]", item) for index, item in enumerate(nets)]
            else:
                connections.append((pin, net.strip()))
        for pin, net in connections:
            pins[pin] = net
            direction = library_cells[master]["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise CensusError(f"{path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        instances[name] = (master, pins)
    return instances, drivers, loads, ports


def def_component_names(path, prefix):
    names = set()
    opener = gzip.open if path.endswith(".gz") else open
    inside = False
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[1].startswith(prefix):
                    names.add(words[1])
    if not inside:
        raise CensusError(f"{path}: no COMPONENTS section")
    return names


def base_name(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())


def is_port_net(net, ports):
    return net.lstrip("\\").strip() in ports or base_name(net) in ports


def classify(instances, drivers, loads, ports):
    """Class of each hold cell, from the chain of hold cells it stands in."""
    holds = {name for name, (master, _) in instances.items() if name.startswith("hold")}
    cell_class = {}
    chains = []
    seen = set()
    for name in sorted(holds):
        if name in seen:
            continue
        # the chain: walk back to its first hold cell, then take every hold cell reached forward from there
        first = name
        while True:
            net = instances[first][1].get("A")
            driver = drivers.get(net)
            if driver and driver[0] in holds and driver[0] != first:
                first = driver[0]
            else:
                break
        chain, sinks, frontier = [], [], [first]
        while frontier:
            cell = frontier.pop()
            if cell in chain:
                continue
            chain.append(cell)
            net = instances[cell][1].get("Y")
            if net is None:
                raise CensusError(f"hold cell {cell} has no output net")
            if is_port_net(net, ports) and ports.get(base_name(net)) == "output":
                sinks.append(("<port>", base_name(net)))
            for load, pin in loads.get(net, []):
                if load in holds:
                    frontier.append(load)
                else:
                    sinks.append((load, pin))
        seen.update(chain)
        source_net = instances[first][1].get("A")
        source = drivers.get(source_net)
        from_port = is_port_net(source_net, ports)
        if source and not from_port:
            # through the port buffer: a buffer whose input is a port
            master, pins = instances[source[0]]
            if re.match(r"(BUF|HB)", master) and is_port_net(pins.get("A", ""), ports):
                from_port = True
        if not sinks:
            raise CensusError(f"hold chain from {first} drives nothing")
        kinds = set()
        for load, pin in sinks:
            if load == "<port>":
                kinds.add("port")
                continue
            master = instances[load][0]
            if master in MACROS:
                kinds.add("macro")
            elif master.startswith("SDFH") and pin == "SI":
                kinds.add("scan")
            else:
                kinds.add("function")
        if from_port:
            kinds.add("port")
        if "macro" in kinds:
            label = "macro"
        elif "port" in kinds:
            label = "port"
        elif kinds == {"scan"}:
            label = "scan"
        else:
            label = "function"
        for cell in chain:
            cell_class[cell] = label
        chains.append((label, chain, sinks))
    missing = holds - set(cell_class)
    if missing:
        raise CensusError(f"{len(missing)} hold cells were not placed in a class, e.g. {sorted(missing)[0]}")
    return cell_class, chains


def read_power(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return header, rows


def power_split(path, instances, cell_class, clock_cells):
    header, rows = read_power(path)
    lower = [column.lower() for column in header]

    def column(*names):
        for wanted in names:
            for index, name in enumerate(lower):
                if name == wanted:
                    return index
        raise CensusError(f"{path}: no column {' or '.join(names)} in {header}")

    name_at = column("instance")
    cell_at = column("cell")
    # the table is in watts
    parts = {"internal": column("internal_w"), "switching": column("switching_w"), "leakage": column("leakage_w")}
    total_at = column("total_w")
    groups = collections.OrderedDict((group, collections.Counter()) for group in
                                     ("clock tree", "registers", "hold cells", "logic", "macros", "physical"))
    unknown = 0
    for row in rows:
        if len(row) != len(header):
            raise CensusError(f"{path}: a row has {len(row)} fields, the header {len(header)}: {row[:3]}")
        name, master = row[name_at], row[cell_at]
        kit = KIT_CELL.fullmatch(master)
        # fill, decap and taps are not in the netlist
        if not (kit and PHYSICAL.match(kit.group(1))):
            entry = instances.get(name) or instances.get("\\" + name)
            if entry is None or entry[0] != master:
                unknown += 1
                continue
        if master in MACROS:
            group = "macros"
        elif kit and PHYSICAL.match(kit.group(1)):
            group = "physical"
        elif name in cell_class:
            group = "hold cells"
        elif name in clock_cells:
            group = "clock tree"
        elif kit and SEQUENTIAL.match(kit.group(1)):
            group = "clock tree" if kit.group(1).startswith("ICG") else "registers"
        else:
            group = "logic"
        for part, index in parts.items():
            groups[group][part] += 1e3 * float(row[index])
        groups[group]["total"] += 1e3 * float(row[total_at])
    if unknown:
        raise CensusError(f"{path}: {unknown} instances are not in the netlist")
    return groups


def clock_tree_cells(instances, drivers, loads):
    """Buffers and inverters that drive only clock pins or other tree cells, found from the flops' clock pins up."""
    tree = set()
    frontier = []
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            # flops' and gates' CLK, the macros' clk, wclk and rclk
            if pin == "CLK" or (master in MACROS and pin.endswith("clk")):
                frontier.append(net)
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if not driver:
            continue
        cell = driver[0]
        master, pins = instances[cell]
        if re.match(r"(BUF|INV|CKINV|ICG)", master) or cell.startswith("clk"):
            tree.add(cell)
            for pin in ("A", "CLK"):
                if pin in pins:
                    frontier.append(pins[pin])
    return tree


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="+", required=True, metavar="STAGE=DEF",
                        help="DEF of each stage that repairs hold, in flow order: cts=... grt=... eco=...")
    parser.add_argument("--power", help="sign-off's power/instances.tsv for this netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        library_cells = read_lef_macros(args.lef)
        if not library_cells:
            raise CensusError("no cell found in the LEF files")
        instances, drivers, loads, ports = read_netlist(args.netlist, library_cells)
        cell_class, chains = classify(instances, drivers, loads, ports)
        stage_of = {}
        for item in args.stage:
            stage, path = item.split("=", 1)
            for name in def_component_names(path, "hold"):
                stage_of.setdefault(name, stage)
        unstaged = [name for name in cell_class if name not in stage_of]
        if unstaged:
            raise CensusError(f"{len(unstaged)} hold cells are in no stage's DEF, e.g. {unstaged[0]}")
        stages = [item.split("=", 1)[0] for item in args.stage]
        table = collections.Counter((cell_class[name], stage_of[name]) for name in cell_class)
        masters = collections.Counter((cell_class[name], instances[name][0].split("_")[0]) for name in cell_class)
        lines = [f"hold cells: {len(cell_class)} in {len(chains)} chains", ""]
        lines.append(f"{'class':10s}" + "".join(f"{stage:>8s}" for stage in stages) + f"{'total':>8s}  cells by master")
        for label in CLASSES:
            counts = [table[(label, stage)] for stage in stages]
            by_master = ", ".join(f"{master} {count}" for (group, master), count in sorted(masters.items())
                                  if group == label)
            lines.append(f"{label:10s}" + "".join(f"{count:8d}" for count in counts) + f"{sum(counts):8d}  {by_master}")
        counts = [sum(table[(label, stage)] for label in CLASSES) for stage in stages]
        lines.append(f"{'total':10s}" + "".join(f"{count:8d}" for count in counts) + f"{sum(counts):8d}")
        sinks = collections.Counter(label for label, chain, _ in chains)
        lines.append("")
        lines.append("chains by class: " + ", ".join(f"{label} {sinks[label]}" for label in CLASSES))
        lengths = collections.Counter(len(chain) for label, chain, _ in chains if label == "macro")
        lines.append("macro chains by length: " + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))
        macro_pins = collections.Counter()
        for label, chain, sink_list in chains:
            if label == "macro":
                for load, pin in sink_list:
                    if load != "<port>" and instances[load][0] in MACROS:
                        macro_pins[re.sub(r"\[\d+\]$", "", pin)] += len(chain)
        lines.append("macro hold cells by pin: " + ", ".join(f"{pin} {count}" for pin, count in macro_pins.most_common()))
        if args.power:
            clock_cells = clock_tree_cells(instances, drivers, loads)
            groups = power_split(args.power, instances, cell_class, clock_cells)
            lines.append("")
            lines.append(f"power in mW      {'internal':>10s}{'switching':>10s}{'leakage':>10s}{'total':>10s}")
            cells_total = collections.Counter()
            for group, parts in groups.items():
                lines.append(f"{group:16s}" + "".join(f"{parts[part]:10.3f}" for part in
                                                     ("internal", "switching", "leakage", "total")))
                if group not in ("macros",):
                    cells_total.update(parts)
            lines.append(f"{'cells':16s}" + "".join(f"{cells_total[part]:10.3f}" for part in
                                                     ("internal", "switching", "leakage", "total")))
            lines.append(f"clock tree cells: {len(clock_cells)}")
    except (CensusError, OSError, ValueError) as error:
        print(f"hold census: FAIL: {error}")
        return 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
