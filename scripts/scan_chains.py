#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist and writes their lengths and polarity for the shift testbench."""

import argparse
import re
import sys

SPARE_CELL = re.compile(r"^\\?spare_c\d+_")
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class TraceError(Exception):
    pass


def read_netlist(path):
    """Instances with their pin nets, and the driver of every net."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name.strip()] = (cell, connections)
        for pin in ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"):
            if pin in connections:
                drivers.setdefault(connections[pin], []).append((name.strip(), pin))
    return instances, drivers


def trace(instances, drivers, chains):
    """Walks each chain back from scan_out[i] to scan_in[i], counting flops and inversions."""
    results = []
    seen = {}
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        for _ in range(1_000_000):
            if net == f"scan_in[{chain}]":
                break
            if re.fullmatch(r"scan_in\[\d+\]", net):
                raise TraceError(f"chain {chain} starts at {net}")
            found = drivers.get(net, [])
            if len(found) != 1:
                raise TraceError(f"chain {chain}: net {net} has {len(found)} drivers")
            name, _pin = found[0]
            cell, connections = instances[name]
            if SCAN_FLOP.match(cell):
                if name in seen:
                    raise TraceError(f"chain {chain}: {name} is already on chain {seen[name]}")
                seen[name] = chain
                flops.append(name)
                inversions += 1
                net = connections.get("SI")
            elif BUFFER.match(cell):
                net = connections.get("A")
            elif INVERTER.match(cell):
                inversions += 1
                net = connections.get("A")
            else:
                raise TraceError(f"chain {chain}: {name} ({cell}) stands in the chain")
            if net is None:
                raise TraceError(f"chain {chain}: {name} has an open input")
        else:
            raise TraceError(f"chain {chain} does not end")
        flops.reverse()
        results.append({"chain": chain, "length": len(flops), "invert": inversions % 2, "flops": flops})
    return results, seen


def break_chain(netlist, output, flop, instances):
    """Copies the netlist with one flop's SE pin on a constant 0, so that the flop captures D in shift."""
    with open(netlist) as handle:
        text = handle.read()
    net = instances[flop][1]["SE"]
    start = text.index(f" {flop} ")
    end = text.index(");", start)
    statement = text[start:end]
    changed = re.sub(r"\.SE\(" + re.escape(net) + r"\)", ".SE(1'b0)", statement)
    if changed == statement:
        print(f"scan chains: FAIL: no SE pin found on {flop}")
        return 1
    with open(output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"scan chains: {flop} has its scan enable tied low in {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=int, default=1)
    parser.add_argument("--header", help="SystemVerilog include with the chain table")
    parser.add_argument("--report", help="text table of the chains")
    parser.add_argument("--break-chain", metavar="CHAIN:POSITION",
                        help="write a copy of the netlist with that flop's scan enable tied low, and stop")
    parser.add_argument("--output", help="the broken copy")
    args = parser.parse_args()

    try:
        instances, drivers = read_netlist(args.netlist)
        results, seen = trace(instances, drivers, args.chains)
    except (OSError, ValueError, TraceError) as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    if args.break_chain:
        if not args.output:
            parser.error("--break-chain needs --output")
        chain, position = (int(word) for word in args.break_chain.split(":"))
        return break_chain(args.netlist, args.output, results[chain]["flops"][position], instances)

    faults = []
    # spare flops (flow/spares.tcl) stand outside the chains, with their inputs tied
    flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell) and not SPARE_CELL.match(name)]
    missing = [name for name in flops if name not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    lengths = [entry["length"] for entry in results]
    if max(lengths) - min(lengths) > args.balance:
        faults.append(f"chains are {min(lengths)} to {max(lengths)} flops long, more than {args.balance} apart")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("chain  length  inverts  first flop  last flop\n")
            for entry in results:
                handle.write(f"{entry['chain']:5}  {entry['length']:6}  {entry['invert']:7}  "
                             f"{entry['flops'][0] if entry['flops'] else '-'}  "
                             f"{entry['flops'][-1] if entry['flops'] else '-'}\n")
    if args.header and not faults:
        with open(args.header, "w") as handle:
            handle.write(f"// Generated by scripts/scan_chains.py from {args.netlist}\n")
            handle.write(f"localparam int CHAINS = {args.chains};\n")
            handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                         + ", ".join(str(entry["length"]) for entry in results) + "};\n")
            handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                         + ", ".join(str(entry["invert"]) for entry in results) + "};\n")

    if faults:
        for fault in faults:
            print(f"scan chains: {fault}")
        print("scan chains: FAIL")
        return 1
    print(f"scan chains: {len(flops)} scan flops in {args.chains} chains of {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
