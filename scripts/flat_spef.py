#!/usr/bin/env python3
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
TILE_CELL = "attn_tile"


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        current = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.rstrip("\n")
                word = text.split(maxsplit=1)[0] if text.strip() else ""
                if word == "*NAME_MAP":
                    section = "names"
                    self.header.append(text)
                elif word == "*PORTS":
                    section = "ports"
                    self.ports.append(text)
                elif word == "*D_NET":
                    section = "net"
                    fields = text.split()
                    current = {"name": self.resolve(fields[1]), "lines": [text], "line": number}
                elif word == "*END" and section == "net":
                    current["lines"].append(text)
                    self.nets.append(current)
                    current = None
                    section = "between"
                elif section == "net":
                    current["lines"].append(text)
                elif section == "names" and word.startswith("*") and word[1:].isdigit():
                    self.names[word] = text.split(maxsplit=1)[1]
                    self.header.append(text)
                elif section == "ports":
                    self.ports.append(text)
                elif section in ("header", "names"):
                    self.header.append(text)
                elif word:
                    sys.exit(f"FAIL {path}:{number}: unexpected line '{text}'")
        if current is not None:
            sys.exit(f"FAIL {path}: *D_NET at line {current['line']} has no *END")
        self.capacitance = self.unit("*C_UNIT")
        self.resistance = self.unit("*R_UNIT")
        if not self.nets:
            sys.exit(f"FAIL {path}: no *D_NET")

    def unit(self, key):
        for line in self.header:
            fields = line.split()
            if fields and fields[0] == key and len(fields) == 3 and fields[2].upper() in UNITS:
                return float(fields[1]) * UNITS[fields[2].upper()]
        sys.exit(f"FAIL {self.path}: no readable {key}")

    def resolve(self, token):
        head, colon, tail = token.partition(":")
        if head.startswith("*") and head[1:].isdigit():
            if head not in self.names:
                sys.exit(f"FAIL {self.path}: {head} is not in the name map")
            head = self.names[head]
        return head + colon + tail


def sections(spef, net):
    found = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for text in net["lines"][1:-1]:
        fields = text.split()
        if not fields:
            continue
        if fields[0] in found:
            current = fields[0]
        elif fields[0].startswith("*") and not fields[0][1:2].isdigit() and fields[0] not in ("*I", "*P"):
            sys.exit(f"FAIL {spef.path}: section {fields[0]} of net {net['name']} is not read")
        elif current is None:
            sys.exit(f"FAIL {spef.path}: line '{text}' of net {net['name']} is outside a section")
        else:
            found[current].append(fields)
    return found


# TILE PORT NETS
# Each net of the tile that reaches a port is joined to the top's net at that pin, and left out of the tile's
# own file.
def split_tile(tile, inner_path):
    port_nets = {}
    with open(inner_path, "w") as out:
        out.write("\n".join(tile.header + tile.ports) + "\n")
        for net in tile.nets:
            parts = sections(tile, net)
            ports = [tile.resolve(fields[1]) for fields in parts["*CONN"] if fields[0] == "*P"]
            if not ports:
                out.write("\n" + "\n".join(net["lines"]) + "\n")
                continue
            if len(ports) > 1:
                sys.exit(f"FAIL {tile.path}: net {net['name']} reaches ports {ports}")
            port_nets[ports[0]] = (net["name"], parts)
    return port_nets


def join_top(top, tile, port_nets, flat_path):
    scale_c = tile.capacitance / top.capacitance
    scale_r = tile.resistance / top.resistance
    joined = 0
    with open(flat_path, "w") as out:
        out.write("\n".join(top.header + top.ports) + "\n")
        for net in top.nets:
            parts = sections(top, net)
            tile_pins = []
            for fields in parts["*CONN"]:
                if fields[0] == "*I" and TILE_CELL in fields[3:]:
                    instance, _, pin = top.resolve(fields[1]).rpartition(":")
                    tile_pins.append((instance, pin, fields[2]))
            if not tile_pins:
                out.write("\n" + "\n".join(net["lines"]) + "\n")
                continue
            joined += 1
            out.write("\n" + "\n".join(joined_net(top, tile, net, parts, tile_pins, port_nets, scale_c, scale_r)) + "\n")
    return joined


def joined_net(top, tile, net, parts, tile_pins, port_nets, scale_c, scale_r):
    # The net keeps the top's name. sta looks up a net's parasitics on the highest net that the driver reaches.
    name = net["name"]
    node_ids = {}

    def top_node(token):
        token = top.resolve(token)
        if token.rpartition(":")[0] in {instance for instance, _, _ in tile_pins}:
            node_ids.setdefault(token, 900000 + len(node_ids))
            return f"{name}:{node_ids[token]}"
        return token

    conns = [fields for fields in parts["*CONN"] if not (fields[0] == "*I" and TILE_CELL in fields[3:])]
    lines_conn = [" ".join([fields[0], top.resolve(fields[1])] + fields[2:]) for fields in conns]
    top_local = {top.resolve(fields[1]) for fields in parts["*CONN"]}

    def own_node(spef, fields, local, net_name):
        nodes = [spef.resolve(token) for token in fields[1:-1]]
        own = [node for node in nodes if node in local or node.startswith(net_name + ":")]
        return own[0] if own else nodes[0]

    # Coupling to other nets is taken as capacitance to ground at this net's node.
    caps = [(top_node(own_node(top, fields, top_local, name)), float(fields[-1])) for fields in parts["*CAP"]]
    resistors = [(top_node(fields[1]), top_node(fields[2]), float(fields[3])) for fields in parts["*RES"]]

    for splice, (instance, pin, _) in enumerate(tile_pins, 1):
        if pin not in port_nets:
            continue
        tile_net, tile_parts = port_nets[pin]
        pin_node = top_node(f"{instance}:{pin}")
        local = {tile.resolve(fields[1]) for fields in tile_parts["*CONN"]}

        def tile_node(token):
            token = tile.resolve(token)
            if token == pin:
                return pin_node
            if token.startswith(tile_net + ":"):
                return f"{name}:{splice * 1000000 + int(token[len(tile_net) + 1:])}"
            return f"{instance}/{token}"

        for fields in tile_parts["*CONN"]:
            if fields[0] == "*I":
                lines_conn.append(" ".join(["*I", f"{instance}/{tile.resolve(fields[1])}"] + fields[2:]))
        for fields in tile_parts["*CAP"]:
            caps.append((tile_node(own_node(tile, fields, local | {pin}, tile_net)), float(fields[-1]) * scale_c))
        for fields in tile_parts["*RES"]:
            resistors.append((tile_node(fields[1]), tile_node(fields[2]), float(fields[3]) * scale_r))

    lines = [f"*D_NET {name} {sum(value for _, value in caps):.6g}", "*CONN"] + lines_conn + ["*CAP"]
    lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps, 1)]
    lines += ["*RES"] + [f"{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors, 1)]
    return lines + ["*END"]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: flat_spef.py TOP_SPEF TILE_SPEF FLAT_TOP_SPEF INNER_TILE_SPEF")
    top_path, tile_path, flat_path, inner_path = sys.argv[1:]
    top = Spef(top_path)
    tile = Spef(tile_path)
    port_nets = split_tile(tile, inner_path)
    joined = join_top(top, tile, port_nets, flat_path)
    if not port_nets or not joined:
        sys.exit(f"FAIL no net joins the two levels ({len(port_nets)} tile port nets, {joined} top nets)")
    print(f"{len(port_nets)} tile port nets joined into {joined} top nets")


main()
