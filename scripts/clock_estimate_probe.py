#!/usr/bin/env python3
"""Clock-net correction of the global-route estimate: SPEF merge and clock arrival error."""

import argparse
import csv
import filecmp
import math
import re
import sys

# Run 13's trunk nets with the non-default rule: 1.39 pF estimated, 0.95 pF extracted
# (runs/hold_correlation_run13.rst). The ratio is taken against the kit's estimate.
RULE_CAPACITANCE_RATIO = 0.95 / 1.39

# V1 in the kit's setRC.tcl (kohm), lumped into every M1 pin's pin-to-grid resistor
PIN_VIA_RESISTANCE = 0.0172

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
NAME = r"\S+"
PATTERNS = {
    "d_net": re.compile(rf"^\*D_NET ({NAME}) ({NUMBER})$"),
    "conn": re.compile(rf"^\*[IP] {NAME} [IOB](?: \*[CLD] .*)?$"),
    "ground": re.compile(rf"^(\d+) ({NAME}) ({NUMBER})$"),
    "coupling": re.compile(rf"^(\d+) ({NAME}) ({NAME}) ({NUMBER})$"),
    "resistor": re.compile(rf"^(\d+) ({NAME}) ({NAME}) ({NUMBER})$"),
    "port": re.compile(rf"^{NAME} [IOB]$"),
}
HEADER_KEYWORDS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def fail(message):
    print(f"CLOCK ESTIMATE PROBE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain_name(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.resistors = []
        self.written_caps = 0


def read_spef(path):
    """Header lines, port lines and nets in file order. Every line must fit the writer's grammar."""
    header = []
    ports = []
    nets = {}
    section = "header"
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.rstrip("\n")
            if not line.strip():
                continue

            def unparsed():
                fail(f"{path} line {number}: cannot parse {line!r} in section {section}")

            if section in ("header", "ports") and line.startswith("*D_NET"):
                section = "net_start"
            if section == "header":
                if line == "*PORTS":
                    section = "ports"
                elif line.split(" ", 1)[0] in HEADER_KEYWORDS:
                    header.append(line)
                else:
                    unparsed()
                continue
            if section == "ports":
                if not PATTERNS["port"].match(line):
                    unparsed()
                ports.append(line)
                continue
            if line.startswith("*D_NET"):
                if net is not None:
                    fail(f"{path} line {number}: net {net.name} has no *END")
                match = PATTERNS["d_net"].match(line)
                if not match:
                    unparsed()
                name = match.group(1)
                if name in nets:
                    fail(f"{path} line {number}: net {name} appears twice")
                net = Net(name, float(match.group(2)))
                nets[name] = net
                section = "d_net"
                continue
            if net is None:
                unparsed()
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
            elif line == "*END":
                net = None
                section = "between"
            elif section == "*CONN" and PATTERNS["conn"].match(line):
                net.conn.append(line)
            elif section == "*CAP" and (match := PATTERNS["ground"].match(line)):
                net.caps.append((match.group(2), None, float(match.group(3))))
            elif section == "*CAP" and (match := PATTERNS["coupling"].match(line)):
                net.caps.append((match.group(2), match.group(3), float(match.group(4))))
            elif section == "*RES" and (match := PATTERNS["resistor"].match(line)):
                net.resistors.append((match.group(2), match.group(3), match.group(4)))
            else:
                unparsed()
    if net is not None:
        fail(f"{path}: net {net.name} has no *END, so the file is cut short")
    if not nets:
        fail(f"{path}: no nets")
    if "*C_UNIT 1 FF" not in header or "*R_UNIT 1 KOHM" not in header:
        fail(f"{path}: units are not 1 FF and 1 KOHM")
    for net in nets.values():
        net.written_caps = len(net.caps)
    return header, ports, nets


def restore_pin_caps(path, net):
    """Put back the ground capacitance that the writer leaves off pin nodes.

    estimate_parasitics -spef_file writes *CAP lines for internal nodes only, while the
    D_NET total still counts the half of each pin-to-grid wire that sits on the pin node,
    so a SPEF read back is lighter than the estimate it came from. The difference is shared
    among the net's pins by the length of their pin-to-grid wires, read from the resistor
    less the V1 via that the estimate lumps into it.
    """
    missing = net.total - sum(value for node, other, value in net.caps)
    if missing < -(1e-5 * net.total + 1e-6):
        fail(f"{path}: net {net.name} holds {-missing:.6f} fF more capacitance than its total")
    if missing <= 1e-5 * net.total + 1e-6:
        return 0.0
    pins = {line.split(" ")[1] for line in net.conn}
    weights = {}
    for node, other, value in net.resistors:
        for end in (node, other):
            if end in pins:
                weights[end] = weights.get(end, 0.0) + max(float(value) - PIN_VIA_RESISTANCE, 0.0)
    if not weights:
        fail(f"{path}: net {net.name} is {missing:.6f} fF short of its total and has no pin wire to carry it")
    if sum(weights.values()) <= 0.0:
        weights = dict.fromkeys(weights, 1.0)
    scale = missing / sum(weights.values())
    net.caps += [(pin, None, weight * scale) for pin, weight in sorted(weights.items())]
    return missing


def read_estimate(slow, fast):
    # hold_correlation.tcl reads one SPEF for both corners, which is right only while the
    # estimate's layer figures are the same at both.
    for path in (slow, fast):
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    if not filecmp.cmp(slow, fast, shallow=False):
        fail(f"{slow} and {fast} differ, so one file cannot stand for both corners")
    header, ports, nets = read_spef(slow)
    restored = sum(restore_pin_caps(slow, net) for net in nets.values())
    print(f"{slow}: {len(nets)} nets, {restored / 1000:.3f} pF of pin-node capacitance restored")
    return header, ports, nets


def read_clock_nets(path):
    nets = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["net", "rule"]:
        fail(f"{path}: first line is not the header net,rule")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 2 or not row[0]:
            fail(f"{path} line {number}: cannot parse {','.join(row)!r}")
        nets[row[0]] = row[1]
    if not nets:
        fail(f"{path}: no clock nets")
    return nets


def format_value(value):
    return f"{value:.6g}"


def write_header(handle, header, ports):
    handle.write("\n".join(header) + "\n\n*PORTS\n" + "\n".join(ports) + "\n\n")


def write_net(handle, net, caps, total):
    handle.write(f"*D_NET {net.name} {format_value(total)}\n*CONN\n")
    for line in net.conn:
        handle.write(line + "\n")
    handle.write("*CAP\n")
    for index, (node, other, value) in enumerate(caps, start=1):
        nodes = node if other is None else f"{node} {other}"
        handle.write(f"{index} {nodes} {format_value(value)}\n")
    handle.write("*RES\n")
    for index, (node, other, value) in enumerate(net.resistors, start=1):
        handle.write(f"{index} {node} {other} {value}\n")
    handle.write("*END\n\n")


def merge(args):
    kit_header, kit_ports, kit_nets = read_estimate(args.kit_slow, args.kit_fast)
    layer_header, layer_ports, layer_nets = read_estimate(args.layers_slow, args.layers_fast)
    clock_nets = read_clock_nets(args.clock_nets)

    # Both estimates come from one database in one session, so they must hold the same
    # nets with the same nodes.
    if kit_header != layer_header or kit_ports != layer_ports:
        fail("the two estimates' headers or port lists differ")
    if list(kit_nets) != list(layer_nets):
        fail("the two estimates do not hold the same nets in the same order")
    by_plain = {}
    for name in kit_nets:
        plain = plain_name(name)
        if plain in by_plain:
            fail(f"SPEF nets {by_plain[plain]} and {name} read as one name")
        by_plain[plain] = name
    absent = sorted(name for name in clock_nets if name not in by_plain)
    if absent:
        fail(f"{len(absent)} clock nets have no parasitics in {args.kit_slow}, first {absent[0]}")

    chosen = {by_plain[name]: rule for name, rule in clock_nets.items()}
    counts = {"signal": 0, "clock": 0, "rule": 0}
    totals = {key: [0.0, 0.0] for key in ("clock", "rule")}
    with open(args.out, "w") as handle:
        write_header(handle, kit_header, kit_ports)
        for name, kit in kit_nets.items():
            layer = layer_nets[name]
            if name not in chosen:
                counts["signal"] += 1
                write_net(handle, kit, kit.caps, kit.total)
                continue
            written = kit.written_caps
            if kit.conn != layer.conn or written != layer.written_caps or \
                    [cap[:2] for cap in kit.caps[:written]] != [cap[:2] for cap in layer.caps[:written]] or \
                    [res[:2] for res in kit.resistors] != [res[:2] for res in layer.resistors]:
                fail(f"net {name} has different nodes in the two estimates")
            kind = "rule" if chosen[name] else "clock"
            counts[kind] += 1
            caps = layer.caps
            if chosen[name] and args.rule_capacitance != "none":
                source = kit if args.rule_capacitance == "kit" else layer
                caps = [(node, other, value * RULE_CAPACITANCE_RATIO) for node, other, value in source.caps]
            total = sum(value for node, other, value in caps)
            totals[kind][0] += kit.total
            totals[kind][1] += total
            write_net(handle, layer, caps, total)

    rule_note = "left at the layer estimate" if args.rule_capacitance == "none" else \
        f"capacitance at {RULE_CAPACITANCE_RATIO:.4f} x the {args.rule_capacitance} estimate"
    print(f"nets: {counts['signal']} signal nets from the kit estimate, {counts['clock'] + counts['rule']} "
          f"clock nets from the layer estimate, {counts['rule']} of them with a non-default rule, {rule_note}")
    for kind, (before, after) in totals.items():
        print(f"{kind} nets: total capacitance {before / 1000:.3f} pF in the kit estimate, "
              f"{after / 1000:.3f} pF merged")
    print(f"wrote {args.out}")

    if args.kit_out:
        with open(args.kit_out, "w") as handle:
            write_header(handle, kit_header, kit_ports)
            for net in kit_nets.values():
                write_net(handle, net, net.caps, net.total)
        print(f"wrote {args.kit_out}")


def read_arrivals(path):
    arrivals = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["pin", "kind", "arrival_fast_ps"]:
        fail(f"{path}: first line is not the header pin,kind,arrival_fast_ps")
    for number, row in enumerate(rows[1:], start=2):
        try:
            pin, kind, text = row
            value = float(text)
        except ValueError:
            fail(f"{path} line {number}: cannot parse {','.join(row)!r}")
        if not math.isfinite(value) or pin in arrivals:
            fail(f"{path} line {number}: bad or repeated entry {','.join(row)!r}")
        arrivals[pin] = (kind, value)
    if not any(kind == "register" for kind, value in arrivals.values()):
        fail(f"{path}: no register clock pins")
    return arrivals


def arrivals(args):
    routed = read_arrivals(args.routed)
    print("Clock arrival at FF, estimate minus routed (ps)")
    print(f"{'estimate':<12} {'kind':<11} {'sinks':>6} {'mean':>7} {'sigma':>7} {'min':>7} {'max':>7}")
    for entry in args.estimate:
        tag, separator, path = entry.partition("=")
        if not separator:
            fail(f"estimate '{entry}' is not TAG=FILE")
        estimate = read_arrivals(path)
        if set(estimate) != set(routed):
            only = sorted(set(estimate) ^ set(routed))
            fail(f"{path} and {args.routed} differ in {len(only)} clock pins, first {only[0]}")
        for kind in ("register", "sram", "clock_gate"):
            errors = [estimate[pin][1] - routed[pin][1] for pin in estimate if estimate[pin][0] == kind]
            if not errors:
                continue
            mean = sum(errors) / len(errors)
            sigma = math.sqrt(sum((error - mean) ** 2 for error in errors) / len(errors))
            print(f"{tag:<12} {kind:<11} {len(errors):>6} {mean:>7.2f} {sigma:>7.2f} "
                  f"{min(errors):>7.2f} {max(errors):>7.2f}")


def read_slacks(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["pin", "class", "hold_fast_ps", "setup_slow_ps"]:
        fail(f"{path}: first line is not the header pin,class,hold_fast_ps,setup_slow_ps")
    slacks = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not row[0]:
            fail(f"{path} line {number}: cannot parse {','.join(row)!r}")
        try:
            slacks[row[0]] = tuple(float(text) if text else None for text in row[2:])
        except ValueError:
            fail(f"{path} line {number}: cannot parse {','.join(row)!r}")
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def agree(args):
    first = read_slacks(args.first)
    second = read_slacks(args.second)
    if set(first) != set(second):
        fail(f"{args.first} and {args.second} hold different endpoints")
    worst = {"hold": (0.0, ""), "setup": (0.0, "")}
    apart = 0
    for pin, values in first.items():
        for check, one, other in zip(("hold", "setup"), values, second[pin]):
            if (one is None) != (other is None):
                apart += 1
                continue
            if one is None:
                continue
            difference = abs(one - other)
            if difference > worst[check][0]:
                worst[check] = (difference, pin)
            if difference > args.tolerance:
                apart += 1
    for check, (difference, pin) in worst.items():
        print(f"{check}: largest difference {difference:.3f} ps at {pin or '-'}")
    if apart:
        fail(f"{apart} slacks differ by more than {args.tolerance} ps between {args.first} and {args.second}")
    print(f"{len(first)} endpoints agree within {args.tolerance} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    merged = commands.add_parser("merge", help="signal nets from the kit estimate, clock nets from the layer estimate")
    merged.add_argument("--kit", nargs=2, metavar=("SLOW", "FAST"), required=True)
    merged.add_argument("--layers", nargs=2, metavar=("SLOW", "FAST"), required=True)
    merged.add_argument("--clock-nets", required=True, help="net,rule table of the clock nets")
    merged.add_argument("--rule-capacitance", choices=("kit", "layers", "none"), default="kit",
                        help="estimate whose capacitance the rule nets scale, or none (default kit)")
    merged.add_argument("--out", required=True)
    merged.add_argument("--kit-out", help="also write the kit estimate alone, with its pin capacitance restored")
    arrival = commands.add_parser("arrivals", help="clock arrival error against the routed extraction")
    arrival.add_argument("--routed", required=True)
    arrival.add_argument("estimate", nargs="+", help="TAG=FILE of an estimate's clock arrivals")
    agreement = commands.add_parser("agree", help="two endpoint tables that must give the same slack")
    agreement.add_argument("first")
    agreement.add_argument("second")
    agreement.add_argument("--tolerance", type=float, default=0.25, help="ps (default 0.25)")
    args = parser.parse_args()
    if args.command == "agree":
        agree(args)
    elif args.command == "merge":
        args.kit_slow, args.kit_fast = args.kit
        args.layers_slow, args.layers_fast = args.layers
        merge(args)
    else:
        arrivals(args)


if __name__ == "__main__":
    main()
