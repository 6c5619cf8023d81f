#!/usr/bin/env python3
"""One flat SPEF of the top and every copy of a hardened block, joined at the block's pins."""

import argparse
import re
import sys
import time

# Block nodes and names in a template, resolved once per instance
INSTANCE_MARK = "\x00"
PORT_OPEN = "\x01"
PORT_CLOSE = "\x02"
PORT_MARK = re.compile("\x01([^\x02]*)\x02")

BLOCK_STRIDE = 1000
SECTIONS = ["*CONN", "*CAP", "*RES"]


class StitchError(Exception):
    pass


def unescaped(name):
    return name.replace("\\", "")


def flat_name(name):
    """Escape every divider that is not escaped yet."""
    result = []
    escaped = False
    for character in name:
        if character == "/" and not escaped:
            result.append("\\")
        result.append(character)
        escaped = character == "\\" and not escaped
    return "".join(result)


def sections(path):
    """Yield (kind, lines) for the header, name map, ports and each D_NET."""
    kind = "header"
    lines = []
    with open(path, encoding="ascii", errors="strict") as spef:
        for line in spef:
            line = line.rstrip("\n")
            if line.startswith("*D_NET"):
                if lines or kind != "header":
                    yield kind, lines
                kind, lines = "net", [line]
                continue
            if kind == "net":
                lines.append(line)
                if line.startswith("*END"):
                    yield kind, lines
                    kind, lines = "between", []
                continue
            if line == "*NAME_MAP" or line == "*PORTS":
                yield kind, lines
                kind, lines = line[1:].lower(), []
                continue
            head = line.split(" ", 1)[0]
            if head in ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE", "*POWER_NETS", "*GROUND_NETS"):
                raise StitchError(f"{path}: {head} is not supported")
            lines.append(line)
    if kind == "net" and lines:
        raise StitchError(f"{path}: last D_NET has no *END")
    yield kind, lines


def header_fields(path, lines):
    fields = {}
    for line in lines:
        if line.startswith("*"):
            head, _, rest = line.partition(" ")
            fields[head] = rest.strip()
    for key, value in (("*DIVIDER", "/"), ("*DELIMITER", ":"), ("*BUS_DELIMITER", "[]")):
        if fields.get(key) != value:
            raise StitchError(f"{path}: {key} {fields.get(key)} where {value} is expected")
    return fields


def net_parts(lines):
    """Split a D_NET into its header, connections, capacitors and resistors."""
    _, name, total = lines[0].split()[:3]
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in lines[1:]:
        if line in parts:
            section = line
        elif line.startswith("*END"):
            break
        elif line.strip():
            if section is None:
                raise StitchError(f"D_NET {name}: line before *CONN: {line}")
            parts[section].append(line)
    return name, float(total), parts


def node_id(token, net):
    name, _, suffix = token.rpartition(":")
    if name == net and suffix.isdigit():
        return int(suffix)
    return 0


# ==============================================================================
# Block: ports, port nets and a template of every other net

class Block:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.ports = {}
        self.port_nets = {}
        self.highest_index = 0

        # Port nets first, since other nets' coupling refers to their nodes
        for kind, lines in sections(path):
            if kind == "header":
                self.header = header_fields(path, lines)
            elif kind == "name_map":
                for line in lines:
                    if line.startswith("*"):
                        index, name = line[1:].split(" ", 1)
                        self.names[int(index)] = name.strip()
                self.highest_index = max(self.names, default=0)
            elif kind == "ports":
                for line in lines:
                    if line.strip():
                        name, direction = line.split()[:2]
                        self.ports[unescaped(name)] = direction
            elif kind == "net":
                ports = [line.split()[1] for line in lines if line.startswith("*P ")]
                if len(ports) > 1:
                    raise StitchError(f"{path}: net {lines[0].split()[1]} joins ports {' '.join(ports)}")
                if ports:
                    name, total, parts = net_parts(lines)
                    highest = 0
                    for line in parts["*CAP"] + parts["*RES"]:
                        for token in line.split()[1:-1]:
                            highest = max(highest, node_id(token, name))
                    self.port_nets[name] = {"port": unescaped(ports[0]), "total": total, "highest": highest}
        self.net_of_port = {net["port"]: name for name, net in self.port_nets.items()}

    def template_token(self, token):
        if token.startswith("*"):
            name, colon, suffix = token.partition(":")
            if name in self.port_nets and suffix.isdigit():
                return f"{PORT_OPEN}{name}:{suffix}{PORT_CLOSE}"
            index = int(name[1:])
            self.used.add(index)
            return f"*{INSTANCE_MARK}{index:0{self.width}d}{colon}{suffix}"
        if ":" in token:
            raise StitchError(f"{self.path}: unmapped name {token} is not supported")
        return f"{PORT_OPEN}={unescaped(token)}{PORT_CLOSE}"

    def template_line(self, line, nodes):
        fields = line.split()
        for position in nodes:
            if position < len(fields):
                fields[position] = self.template_token(fields[position])
        return " ".join(fields)

    def build_templates(self, width):
        """Every net but the port nets as one text, and the port nets' parts."""
        self.width = width
        self.used = set()
        text = []
        for kind, lines in sections(self.path):
            if kind != "net":
                continue
            name = lines[0].split()[1]
            if name in self.port_nets:
                self.port_nets[name]["parts"] = self.port_net_parts(lines)
                continue
            text.append(f"*D_NET {self.template_token(name)} {lines[0].split()[2]}")
            section = None
            for line in lines[1:]:
                if line.startswith("*"):
                    if line.startswith("*I "):
                        line = self.template_line(line, (1,))
                    elif line.startswith("*N "):
                        line = self.template_line(line, (1,))
                    else:
                        section = line
                elif line.strip():
                    if section == "*CAP":
                        line = self.template_line(line, (1, 2) if len(line.split()) == 4 else (1,))
                    elif section == "*RES":
                        line = self.template_line(line, (1, 2))
                text.append(line)
            text.append("")
        self.template = "\n".join(text) + "\n"

    def port_net_parts(self, lines):
        name, total, parts = net_parts(lines)
        connections = [self.template_line(line, (1,)) for line in parts["*CONN"] if line.startswith("*I ")]
        capacitors = []
        for line in parts["*CAP"]:
            fields = line.split()
            nodes = fields[1:-1]
            capacitors.append(([self.template_token(node) for node in nodes], fields[-1]))
        resistors = []
        for line in parts["*RES"]:
            fields = line.split()
            resistors.append(([self.template_token(node) for node in fields[1:3]], fields[3]))
        return {"connections": connections, "capacitors": capacitors, "resistors": resistors}


# ==============================================================================
# Top: where the block's pins sit

class Top:
    def __init__(self, path, instances, block):
        self.path = path
        self.instance_tokens = {}
        self.highest_index = 0
        self.boundary = {}
        self.pin_nodes = {}

        indices = {}
        for kind, lines in sections(path):
            if kind == "header":
                self.header = header_fields(path, lines)
            elif kind == "name_map":
                for line in lines:
                    if line.startswith("*"):
                        index, name = line[1:].split(" ", 1)
                        index = int(index)
                        self.highest_index = max(self.highest_index, index)
                        name = name.strip()
                        if name in instances:
                            indices[name] = index
            elif kind == "net":
                if not self.instance_tokens:
                    self.resolve_instances(instances, indices)
                self.scan_net(lines, block)
        if not self.instance_tokens:
            self.resolve_instances(instances, indices)

    def resolve_instances(self, instances, indices):
        for position, instance in enumerate(instances):
            if instance not in indices:
                raise StitchError(f"{self.path}: no instance {instance} in the name map")
            self.instance_tokens[f"*{indices[instance]}"] = (position, instance)
        self.pin_pattern = re.compile(
            r"(?<!\S)(" + "|".join(re.escape(token) for token in self.instance_tokens) + r"):(\S+)")

    def scan_net(self, lines, block):
        name = lines[0].split()[1]
        pins = []
        for line in lines[1:]:
            if line.startswith("*CAP"):
                break
            if line.startswith("*I "):
                match = self.pin_pattern.match(line.split()[1])
                if match:
                    port = unescaped(match.group(2))
                    if port not in block.ports:
                        raise StitchError(f"{self.path}: {line.split()[1]} is no port of the block")
                    pins.append((self.instance_tokens[match.group(1)][0], port))
        if not pins:
            return

        # Each block pin opens its own range of node numbers after the top's
        highest = 0
        for line in lines[1:]:
            if line[:1].isdigit():
                for token in line.split()[1:-1]:
                    highest = max(highest, node_id(token, name))
        start = (highest // BLOCK_STRIDE + 1) * BLOCK_STRIDE
        blocks = []
        for position, port in pins:
            if (position, port) in self.pin_nodes:
                raise StitchError(f"{self.path}: block pin {position}:{port} is on two nets")
            self.pin_nodes[(position, port)] = f"{name}:{start}"
            block_net = block.net_of_port.get(port)
            blocks.append((position, port, block_net, start))
            span = block.port_nets[block_net]["highest"] if block_net else 0
            start += (span // BLOCK_STRIDE + 1) * BLOCK_STRIDE
        self.boundary[name] = blocks


# ==============================================================================
# Writing

class Writer:
    def __init__(self, top, block, instances, width, output):
        self.top = top
        self.block = block
        self.instances = instances
        self.width = width
        self.output = output
        self.counts = {"top nets": 0, "stitched nets": 0, "block pins": 0, "pins without block net": 0,
                       "block nets": 0, "block port nets alone": 0}

    def base(self, position):
        return (position + 1) * 10 ** self.width

    def instance_token(self, position):
        for token, (index, _) in self.top.instance_tokens.items():
            if index == position:
                return token
        raise StitchError(f"no token for instance {position}")

    def resolve(self, position, text):
        """Resolve a template's marks for one instance."""
        text = text.replace(INSTANCE_MARK, str(position + 1))

        def port_node(match):
            mark = match.group(1)
            if mark.startswith("="):
                port = mark[1:]
                node = self.top.pin_nodes.get((position, port))
                return node if node else f"{self.instance_token(position)}:{port}"
            net, suffix = mark.split(":")
            port = self.block.port_nets[net]["port"]
            node = self.top.pin_nodes.get((position, port))
            if node:
                merged, start = node.rsplit(":", 1)
                return f"{merged}:{int(start) + int(suffix)}"
            return f"*{self.base(position) + int(net[1:])}:{suffix}"

        return PORT_MARK.sub(port_node, text)

    def top_line(self, line):
        if ":" not in line:
            return line

        def pin_node(match):
            position = self.top.instance_tokens[match.group(1)][0]
            return self.top.pin_nodes.get((position, unescaped(match.group(2))), match.group(0))

        return self.top.pin_pattern.sub(pin_node, line)

    def write(self):
        with open(self.top.path, encoding="ascii") as source, open(self.output, "w", encoding="ascii") as out:
            section = "header"
            net = None
            for line in source:
                line = line.rstrip("\n")

                # Header and name map pass through, the block's names follow the top's
                if section == "header":
                    out.write(line + "\n")
                    if line == "*NAME_MAP":
                        section = "name_map"
                    continue
                if section == "name_map":
                    if line == "*PORTS":
                        self.write_names(out)
                        out.write("\n")
                        section = "ports"
                    if line.strip():
                        out.write(line + "\n")
                    continue
                if section == "ports":
                    if not line.startswith("*D_NET"):
                        out.write(line + "\n")
                        continue
                    section = "nets"

                # Top nets, the stitched ones with each block pin's half
                if line.startswith("*D_NET"):
                    self.counts["top nets"] += 1
                    name = line.split()[1]
                    net = None
                    if name in self.top.boundary:
                        net = {"name": name, "section": None, "capacitor": 0, "resistor": 0,
                               "blocks": self.top.boundary[name]}
                        total = float(line.split()[2])
                        for position, port, block_net, start in net["blocks"]:
                            if block_net:
                                total += self.block.port_nets[block_net]["total"]
                        out.write(f"*D_NET {name} {total:.6g}\n")
                        self.counts["stitched nets"] += 1
                        continue
                if net is None:
                    out.write(self.top_line(line) + "\n")
                elif self.stitch_line(net, line, out):
                    net = None

            out.write("\n")
            for position in range(len(self.instances)):
                out.write(self.resolve(position, self.block.template))
                self.counts["block nets"] += self.block.template.count("*D_NET ")
                self.write_lone_port_nets(position, out)

    def write_names(self, out):
        # The block's netlist is flat, but its SPEF leaves the divider
        # unescaped in some names (u_queue/net4004). Under an instance path
        # such a name would be read as a hierarchy, so it is escaped.
        used = self.block.used | {int(name[1:]) for name in self.block.port_nets}
        names = {index: flat_name(self.block.names[index]) for index in used}
        for position, instance in enumerate(self.instances):
            base = self.base(position)
            for index in sorted(names):
                out.write(f"*{base + index} {instance}/{names[index]}\n")

    def stitch_line(self, net, line, out):
        if line in SECTIONS or line.startswith("*END"):
            self.close_section(net, out)

            # A top net without a *CAP or *RES section still takes the block's
            if line.startswith("*END") and net["section"] in SECTIONS:
                for section in SECTIONS[SECTIONS.index(net["section"]) + 1:]:
                    net["section"] = section
                    out.write(section + "\n")
                    self.close_section(net, out)
            net["section"] = line
            out.write(line + "\n")
            return line.startswith("*END")
        if not line.strip():
            out.write("\n")
        elif net["section"] == "*CONN":
            if not (line.startswith("*I ") and self.top.pin_pattern.match(line.split()[1])):
                out.write(line + "\n")
        else:
            fields = self.top_line(line).split()
            kind = "capacitor" if net["section"] == "*CAP" else "resistor"
            net[kind] += 1
            out.write(" ".join([str(net[kind])] + fields[1:]) + "\n")
        return False

    def close_section(self, net, out):
        """Append each block half's part of the section that ends here."""
        section = net.get("section")
        if section is None:
            return
        for position, port, block_net, start in net["blocks"]:
            if section == "*CONN":
                self.counts["block pins"] += 1
            if not block_net:
                if section == "*CONN":
                    self.counts["pins without block net"] += 1
                continue
            parts = self.block.port_nets[block_net]["parts"]
            if section == "*CONN":
                for line in parts["connections"]:
                    out.write(self.resolve(position, line) + "\n")
            else:
                kind = "capacitor" if section == "*CAP" else "resistor"
                for nodes, value in parts["capacitors" if kind == "capacitor" else "resistors"]:
                    net[kind] += 1
                    names = " ".join(self.resolve(position, node) for node in nodes)
                    out.write(f"{net[kind]} {names} {value}\n")

    def write_lone_port_nets(self, position, out):
        """A block port net with no top net keeps the block's pin as its port."""
        for name, port_net in self.block.port_nets.items():
            port = port_net["port"]
            if (position, port) in self.top.pin_nodes:
                continue
            self.counts["block port nets alone"] += 1
            parts = port_net["parts"]
            pin = f"{self.instance_token(position)}:{port}"
            direction = self.block.ports[port]
            out.write(f"*D_NET *{self.base(position) + int(name[1:])} {port_net['total']:.6g}\n*CONN\n")
            out.write(f"*I {pin} {direction}\n")
            for line in parts["connections"]:
                out.write(self.resolve(position, line) + "\n")
            out.write("*CAP\n")
            for number, (nodes, value) in enumerate(parts["capacitors"], 1):
                out.write(f"{number} {' '.join(self.resolve(position, node) for node in nodes)} {value}\n")
            out.write("*RES\n")
            for number, (nodes, value) in enumerate(parts["resistors"], 1):
                out.write(f"{number} {' '.join(self.resolve(position, node) for node in nodes)} {value}\n")
            out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top SPEF, with the block as a cell")
    parser.add_argument("--block", required=True, help="the block's own SPEF")
    parser.add_argument("--instances", required=True, nargs="+", help="the block's instances in the top")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    started = time.time()
    try:
        block = Block(arguments.block)
        top = Top(arguments.top, arguments.instances, block)
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if top.header.get(key) != block.header.get(key):
                raise StitchError(f"{key} differs: top {top.header.get(key)}, block {block.header.get(key)}")
        width = len(str(max(top.highest_index, block.highest_index)))
        block.build_templates(width)
        writer = Writer(top, block, arguments.instances, width, arguments.output)
        writer.write()
    except (StitchError, OSError, ValueError, KeyError) as error:
        print(f"spef_stitch: {error}", file=sys.stderr)
        return 1
    counts = ", ".join(f"{value} {key}" for key, value in writer.counts.items())
    print(f"spef_stitch: {counts}; {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
