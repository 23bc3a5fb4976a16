#!/usr/bin/env python3
"""Copy a flat netlist with one planted fault, for the tests of the netlist simulations."""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "COUT", "SUM", "HI", "LO"}
PASS_THROUGH = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|inv|clkinv|bufinv)_")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def plain(name):
    return name.replace("\\", "").strip()


def statements(text):
    """Instance statements as (start, end, master, name, pins) with end just past the semicolon."""
    found = []
    start = 0
    for match in re.finditer(";", text):
        body = text[start:match.start()]
        instance = INSTANCE.match(body)
        if instance:
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(instance.group(3))}
            found.append((start, match.end(), instance.group(1), plain(instance.group(2)), pins))
        start = match.end()
    return found


def assigns(text):
    aliases = {}
    for line in re.findall(r"^\s*assign\s[^;]*;", text, re.M):
        match = ASSIGN.match(line.rstrip(";"))
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
    return aliases


def edit_statement(text, statement, edits):
    """Regular-expression edits within one instance statement, each of which must match once."""
    start, end, _, name, _ = statement
    body = text[start:end]
    for pattern, replacement in edits:
        body, count = re.subn(pattern, replacement, body, count=1)
        if count != 1:
            sys.exit(f"netlist_fault: '{pattern}' not found in {name}")
    return text[:start] + body + text[end:]


def falling_flop(text, order_file, chain):
    """A rising-edge flop in the middle of a chain becomes a falling-edge one, behind a rising-edge flop."""
    members = []
    with open(order_file) as order:
        next(order)
        for line in order:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(chain) and fields[1] != "-":
                members.append((plain(fields[2]), fields[3], fields[4]))
    if len(members) < 3:
        sys.exit(f"netlist_fault: chain {chain} has {len(members)} flops in {order_file}")
    target = None
    for position in range(len(members) // 2, len(members)):
        name, master, edge = members[position]
        if re.search(r"__sdfrtp_\d+$", master) and members[position - 1][2] == "rising":
            target = name
            break
    if target is None:
        sys.exit(f"netlist_fault: no rising-edge flop with reset behind a rising-edge one in chain {chain}")
    for statement in statements(text):
        if statement[3] == target:
            master = statement[2]
            text = edit_statement(text, statement, [(re.escape(master), "sky130_fd_sc_hd__sdfrtn_1"),
                                                    (r"\.CLK\(", ".CLK_N(")])
            print(f"netlist_fault: chain {chain} position {position + 1}: {target} ({master}) now on the falling edge")
            return text
    sys.exit(f"netlist_fault: {target} is not in the netlist")


def untied_reset(text, port):
    """The flop that drives an output port, through buffers and inverters, gets its reset pin tied off."""
    found = statements(text)
    drivers = {}
    for statement in found:
        for pin, net in statement[4].items():
            if pin in OUTPUT_PINS:
                drivers[net] = statement
    aliases = assigns(text)
    net = aliases.get(port, port)
    for _ in range(32):
        statement = drivers.get(net)
        if statement is None:
            sys.exit(f"netlist_fault: no cell drives {net}")
        master, pins = statement[2], statement[4]
        if PASS_THROUGH.search(master):
            net = pins["A"]
            continue
        for pin in ("RESET_B", "SET_B"):
            if pin in pins:
                text = edit_statement(text, statement, [(rf"\.{pin}\([^()]*\)", f".{pin}(1'b1)")])
                print(f"netlist_fault: {statement[3]} ({master}) drives {port}, its {pin} now tied to 1")
                return text
        sys.exit(f"netlist_fault: {statement[3]} ({master}) drives {port} and has no reset pin")
    sys.exit(f"netlist_fault: no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    faults = parser.add_subparsers(dest="fault", required=True)
    falling = faults.add_parser("falling-flop")
    falling.add_argument("order_file")
    falling.add_argument("chain", type=int)
    reset = faults.add_parser("untied-reset")
    reset.add_argument("port")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.fault == "falling-flop":
        text = falling_flop(text, arguments.order_file, arguments.chain)
    else:
        text = untied_reset(text, arguments.port)
    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
