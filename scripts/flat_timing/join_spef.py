#!/usr/bin/env python3
# ============================================================================
# join_spef.py : one unit SPEF from the top's and the slice's
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

C_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
R_SCALE = {"OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.conns = []
        self.caps = []
        self.res = []


def read_spef(path):
    """Nets with every name expanded and values in fF and ohm."""
    names = {}
    header = {}
    ports = []
    nets = []
    section = None
    net = None
    c_scale = r_scale = None

    def expand(token):
        if not token.startswith("*"):
            return token
        key, sep, rest = token[1:].partition(":")
        if key not in names:
            raise SpefError(f"{path}: name *{key} is not in the name map")
        return names[key] + sep + rest

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            word = fields[0]
            if word == "*D_NET":
                net = Net(expand(fields[1]))
                section = None
                continue
            if word == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                nets.append(net)
                net = None
                section = None
                continue
            if word in ("*CONN", "*CAP", "*RES", "*NAME_MAP", "*PORTS"):
                section = word
                continue
            if net is None and section is None and word.startswith("*"):
                header[word] = fields[1:]
                if word == "*C_UNIT":
                    c_scale = float(fields[1]) * C_SCALE[fields[2].upper()]
                elif word == "*R_UNIT":
                    r_scale = float(fields[1]) * R_SCALE[fields[2].upper()]
                continue
            if section == "*NAME_MAP" and net is None:
                if not re.fullmatch(r"\*\d+", word) or len(fields) != 2:
                    raise SpefError(f"{path}:{number}: unparsed name map line: {line.strip()}")
                names[word[1:]] = fields[1]
                continue
            if section == "*PORTS" and net is None:
                if word.startswith("*") and not re.fullmatch(r"\*\d+", word):
                    raise SpefError(f"{path}:{number}: unparsed port line: {line.strip()}")
                ports.append(" ".join([expand(word)] + fields[1:]))
                continue
            if net is None:
                raise SpefError(f"{path}:{number}: unexpected line outside a net: {line.strip()}")
            # A file cut inside a line leaves a name where a value belongs
            try:
                if section == "*CONN" and word in ("*P", "*I"):
                    net.conns.append((word, expand(fields[1]), fields[2:]))
                elif section == "*CAP" and len(fields) == 3:
                    net.caps.append((expand(fields[1]), None, float(fields[2]) * c_scale))
                elif section == "*CAP" and len(fields) == 4:
                    net.caps.append((expand(fields[1]), expand(fields[2]), float(fields[3]) * c_scale))
                elif section == "*RES" and len(fields) == 4:
                    net.res.append((expand(fields[1]), expand(fields[2]), float(fields[3]) * r_scale))
                else:
                    raise SpefError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
            except (ValueError, IndexError):
                raise SpefError(f"{path}:{number}: unparsed line in {section}: {line.strip()}") from None
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    if c_scale is None or r_scale is None:
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT")
    for key, value in (("*DIVIDER", "/"), ("*DELIMITER", ":"), ("*BUS_DELIMITER", "[]")):
        if "".join(header.get(key, [])) != value:
            raise SpefError(f"{path}: {key} is {header.get(key)}, expected {value}")
    return header, ports, nets


def node_net(node):
    name, sep, rest = node.rpartition(":")
    return name if sep and rest.isdigit() else None


class Writer:
    """Renames the nodes of one output net and collects its elements."""

    def __init__(self, name):
        self.name = name
        self.conns = []
        self.caps = []
        self.res = []
        self.nodes = {}

    def internal(self, key):
        if key not in self.nodes:
            self.nodes[key] = f"{self.name}:{len(self.nodes) + 1}"
        return self.nodes[key]

    def add(self, net, rename, scale):
        own = set()
        for kind, name, rest in net.conns:
            own.add(name)
        for first, second, value in net.caps:
            # Coupling goes to ground on this net's node, as the timer
            # does by default when it reads a SPEF
            node = first
            if second is not None and node_net(first) != net.name and first not in own:
                node = second
            self.caps.append((rename(node), value * scale))
        for first, second, value in net.res:
            self.res.append((rename(first), rename(second), value * scale))

    def text(self):
        lines = [f"*D_NET {self.name} {sum(value for _, value in self.caps):.6g}", "*CONN"]
        lines += [f"{kind} {name} {' '.join(rest)}".rstrip() for kind, name, rest in self.conns]
        lines.append("*CAP")
        lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(self.caps, 1)]
        lines.append("*RES")
        lines += [f"{index} {first} {second} {value:.6g}"
                  for index, (first, second, value) in enumerate(self.res, 1)]
        lines.append("*END\n")
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Join the top's SPEF with the slice's, one copy a slice instance.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--scale", action="append", default=[], metavar="INSTANCE=FACTOR",
                        help="multiply the resistance and capacitance of one slice copy")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    scales = {}
    for item in args.scale:
        instance, _, factor = item.partition("=")
        if instance not in args.instances:
            print(f"join_spef: ERROR --scale names {instance}, which is not a slice instance")
            return 2
        scales[instance] = float(factor)

    try:
        top_header, top_ports, top_nets = read_spef(args.top)
        slice_header, slice_port_lines, slice_nets = read_spef(args.slice)
    except (OSError, SpefError, ValueError, KeyError) as error:
        print(f"join_spef: ERROR {error}")
        return 2
    slice_ports = {line.split()[0] for line in slice_port_lines}
    slice_by_port = defaultdict(list)
    for net in slice_nets:
        for kind, name, rest in net.conns:
            if kind == "*P":
                slice_by_port[name].append(net)

    pin_pattern = re.compile(r"^(" + "|".join(map(re.escape, args.instances)) + r"):(.+)$")
    joined_nets = set()
    counts = defaultdict(int)

    with open(args.output, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "tsu_top"\n*DATE ""\n*VENDOR ""\n*PROGRAM "join_spef.py"\n')
        out.write('*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write("*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n")
        out.write("*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n")
        out.write("\n".join(top_ports) + "\n\n")

        # Top nets, each with the slice segments behind its slice pins
        for net in top_nets:
            writer = Writer(net.name)
            segments = []
            for kind, name, rest in net.conns:
                match = pin_pattern.match(name)
                if kind == "*I" and match:
                    instance, port = match.groups()
                    if port not in slice_ports:
                        raise SystemExit(f"join_spef: ERROR {name} is no port of the slice SPEF")
                    for slice_net in slice_by_port.get(port, []):
                        segments.append((instance, port, slice_net))
                    if not slice_by_port.get(port):
                        counts["slice pins without a slice net"] += 1
                    continue
                writer.conns.append((kind, name, rest))

            def top_rename(node, net=net, writer=writer):
                match = pin_pattern.match(node)
                if match:
                    return writer.internal(("junction",) + match.groups())
                if node_net(node) == net.name:
                    return writer.internal(("top", node))
                return node
            writer.add(net, top_rename, 1.0)

            for instance, port, slice_net in segments:
                key = (instance, slice_net.name)
                if key in joined_nets:
                    counts["slice nets reached from two top nets"] += 1
                    continue
                joined_nets.add(key)
                for kind, name, rest in slice_net.conns:
                    if kind == "*I":
                        writer.conns.append((kind, f"{instance}/{name}", rest))

                def slice_rename(node, instance=instance, slice_net=slice_net, writer=writer):
                    if node in slice_ports:
                        return writer.internal(("junction", instance, node))
                    if node_net(node) == slice_net.name:
                        return writer.internal(("slice", instance, node))
                    return f"{instance}/{node}"
                writer.add(slice_net, slice_rename, scales.get(instance, 1.0))
                counts["slice nets joined to a top net"] += 1
            out.write(writer.text())
            counts["top nets"] += 1

        # Nets wholly inside each slice copy
        for instance in args.instances:
            scale = scales.get(instance, 1.0)
            for net in slice_nets:
                if (instance, net.name) in joined_nets:
                    continue
                writer = Writer(f"{instance}/{net.name}")
                for kind, name, rest in net.conns:
                    if kind == "*I":
                        writer.conns.append((kind, f"{instance}/{name}", rest))
                    else:
                        counts["slice ports left unjoined"] += 1

                def inner_rename(node, instance=instance, net=net, writer=writer):
                    if node in slice_ports or node_net(node) == net.name:
                        return writer.internal(("slice", node))
                    return f"{instance}/{node}"
                writer.add(net, inner_rename, scale)
                out.write(writer.text())
                counts["slice nets"] += 1

    for key in sorted(counts):
        print(f"join_spef: {key} {counts[key]}")
    for instance, factor in sorted(scales.items()):
        print(f"join_spef: {instance} resistance and capacitance scaled by {factor:g}")
    problems = [key for key in ("slice nets reached from two top nets", "slice ports left unjoined") if counts[key]]
    if problems:
        print(f"join_spef: ERROR {', '.join(problems)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
