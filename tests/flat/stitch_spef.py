#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py  One flat SPEF from the top's and the blocks'
# ============================================================================

"""Joins the top's SPEF and each hardened block's into one flat SPEF.

OpenSTA keeps the network of a net that crosses into a block apart from the
block's network of the same net, and times the top's driver to the loads
inside the block with no wire at all. Each such net is therefore rebuilt as
one network, the top's part joined to the block's part at the block pin, and
every other block net is renamed under its instance.
"""

import argparse
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT")


class SpefError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []        # (kind, name, rest of line)
        self.caps = []        # (nodes, value)
        self.res = []         # (node, node, value)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.keys = {}
        self.ports = []
        self.nets = {}
        self.order = []
        self.name_map = {}
        self.read()

    def unmap(self, token):
        """Resolves a name-map index, alone or before the delimiter."""
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        if head not in self.name_map:
            raise SpefError(f"{self.path}: {head} is not in the name map")
        return self.name_map[head] + colon + tail

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                word = fields[0]
                try:
                    section, net = self.line(section, net, word, fields, line)
                except (IndexError, ValueError, SpefError) as error:
                    raise SpefError(f"{self.path}:{number}: {error}: {line.strip()}")
        if section not in ("nets", "ports", "names", "header") or net is not None:
            raise SpefError(f"{self.path}: ends inside a net")
        for key in ("*DIVIDER", "*DELIMITER"):
            if key not in self.keys:
                raise SpefError(f"{self.path}: no {key} line")

    def line(self, section, net, word, fields, line):
        if word == "*NAME_MAP":
            return "names", None
        if word == "*PORTS":
            return "ports", None
        if word in ("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
            raise SpefError(f"{word} is not handled")
        if word == "*R_NET" or word == "*D_PNET" or word == "*R_PNET":
            raise SpefError(f"{word} is not handled, only *D_NET")
        if word == "*D_NET":
            if net is not None:
                raise SpefError("*D_NET inside a net")
            net = Net(self.unmap(fields[1]), float(fields[2]))
            if net.name in self.nets:
                raise SpefError(f"net {net.name} twice")
            self.nets[net.name] = net
            self.order.append(net.name)
            return "conn", net
        if word == "*END":
            if net is None:
                raise SpefError("*END outside a net")
            return "nets", None
        if word in ("*CONN", "*CAP", "*RES"):
            if net is None:
                raise SpefError(f"{word} outside a net")
            return word[1:].lower(), net
        if word == "*INDUC":
            raise SpefError("*INDUC is not handled")

        if section == "header":
            if word in HEADER_KEYS:
                self.keys[word] = " ".join(fields[1:])
            self.header.append(line.rstrip("\n"))
        elif section == "names":
            self.name_map[word] = fields[1]
        elif section == "ports":
            self.ports.append((self.unmap(word), " ".join(fields[1:])))
        elif section == "conn":
            if word not in ("*P", "*I"):
                raise SpefError("unknown connection")
            net.conn.append((word, self.unmap(fields[1]), " ".join(fields[2:])))
        elif section == "cap":
            nodes = [self.unmap(token) for token in fields[1:-1]]
            if len(nodes) not in (1, 2):
                raise SpefError("a capacitor has one node or two")
            net.caps.append((nodes, float(fields[-1])))
        elif section == "res":
            if len(fields) != 4:
                raise SpefError("a resistor has two nodes")
            net.res.append((self.unmap(fields[1]), self.unmap(fields[2]), float(fields[3])))
        else:
            raise SpefError("line outside any section")
        return section, net


# ============================================================================
# Names
# ============================================================================

def plain(name):
    """A name without escapes, for matching across files."""
    return re.sub(r"\\(.)", r"\1", name)


def split_node(node, delimiter):
    """NAME and SUFFIX of NAME:SUFFIX, split at the last unescaped delimiter."""
    index = len(node) - 1
    while index > 0:
        if node[index] == delimiter and node[index - 1] != "\\":
            return node[:index], node[index + 1:]
        index -= 1
    return node, None


def internal_nodes(net, delimiter):
    """Every internal node of a net (NET:NUMBER), in order of first use."""
    found = {}
    for nodes in [nodes for nodes, _ in net.caps] + [(a, b) for a, b, _ in net.res]:
        for node in nodes:
            head, suffix = split_node(node, delimiter)
            if head == net.name and suffix is not None and suffix.isdigit():
                found[node] = int(suffix)
    return found


def counter_after(net, delimiter):
    """New node numbers for a net, above those in use."""
    start = max(internal_nodes(net, delimiter).values(), default=0) + 1
    return iter(range(start, 1 << 62))


# ============================================================================
# Stitching
# ============================================================================

class Stitch:
    def __init__(self, top, blocks):
        self.top = top
        self.blocks = blocks                  # instance -> Spef
        self.divider = top.keys["*DIVIDER"]
        self.delimiter = top.keys["*DELIMITER"]
        for instance, block in blocks.items():
            for key in HEADER_KEYS:
                if block.keys.get(key) != top.keys.get(key):
                    raise SpefError(f"{block.path}: {key} is {block.keys.get(key)}, "
                                    f"the top's is {top.keys.get(key)}")
        self.port_nets = {instance: self.find_port_nets(block) for instance, block in blocks.items()}
        self.joins = {}        # top net -> [(instance, block net)]
        self.joined = {}       # (instance, block net) -> top net
        self.top_nodes = {}    # block pin node in the top -> flat node
        self.block_nodes = {}  # (instance, block net) -> {node: flat node}
        self.unjoined = []     # block pins on no top net
        self.join()

    def find_port_nets(self, block):
        found = {}
        for name in block.order:
            for kind, pin, _ in block.nets[name].conn:
                if kind == "*P":
                    found[plain(pin)] = name
        return found

    def flat(self, instance, name):
        return instance + self.divider + name

    def join(self):
        d = self.delimiter
        for name in self.top.order:
            net = self.top.nets[name]
            counter = counter_after(net, d)
            for kind, pin, _ in net.conn:
                instance, port = split_node(pin, d)
                if kind != "*I" or instance not in self.blocks:
                    continue
                self.top_nodes[pin] = f"{name}{d}{next(counter)}"
                block_net = self.port_nets[instance].get(plain(port))
                if block_net is None:
                    continue
                key = (instance, block_net)
                if key in self.joined and self.joined[key] != name:
                    raise SpefError(f"{self.flat(instance, block_net)} joins top nets "
                                    f"{self.joined[key]} and {name}")
                if key not in self.joined:
                    self.joined[key] = name
                    self.joins.setdefault(name, []).append(key)
                mapping = self.block_nodes.setdefault(key, {})
                for inner_kind, inner_port, _ in self.blocks[instance].nets[block_net].conn:
                    if inner_kind == "*P" and plain(inner_port) == plain(port):
                        mapping[inner_port] = self.top_nodes[pin]
                for node in internal_nodes(self.blocks[instance].nets[block_net], d):
                    if node not in mapping:
                        mapping[node] = f"{name}{d}{next(counter)}"

        # A port on no top net keeps its block net, and its node turns internal.
        for instance, block in self.blocks.items():
            for block_net in set(self.port_nets[instance].values()):
                key = (instance, block_net)
                net = block.nets[block_net]
                mapping = self.block_nodes.setdefault(key, {})
                ports = [port for kind, port, _ in net.conn if kind == "*P" and port not in mapping]
                if ports and key in self.joined:
                    raise SpefError(f"{self.flat(instance, block_net)} reaches top net "
                                    f"{self.joined[key]} and port {ports[0]}, which is on no top net")
                counter = counter_after(net, d)
                for port in ports:
                    mapping[port] = f"{self.flat(instance, block_net)}{d}{next(counter)}"
                    self.unjoined.append(self.flat(instance, plain(port)))

    def block_node(self, instance, node):
        d = self.delimiter
        head, suffix = split_node(node, d)
        block = self.blocks[instance]
        if suffix is None:
            block_net = self.port_nets[instance].get(plain(node))
            if block_net is None:
                raise SpefError(f"{block.path}: node {node} is neither a port nor NAME{d}SUFFIX")
            return self.block_nodes[(instance, block_net)][node]
        if head in block.nets and suffix.isdigit():
            mapping = self.block_nodes.get((instance, head))
            if mapping is not None and (instance, head) in self.joined:
                return mapping[node]
            return self.flat(instance, node)
        return self.flat(instance, node)

    def top_node(self, node):
        return self.top_nodes.get(node, node)

    def write(self, out):
        d = self.delimiter
        written = 0
        out.write("\n".join(self.top.header) + "\n\n*PORTS\n")
        for name, rest in self.top.ports:
            out.write(f"{name} {rest}\n")
        out.write("\n")

        for name in self.top.order:
            net = self.top.nets[name]
            conn = [entry for entry in net.conn
                    if not (entry[0] == "*I" and split_node(entry[1], d)[0] in self.blocks)]
            caps = [([self.top_node(node) for node in nodes], value) for nodes, value in net.caps]
            res = [(self.top_node(a), self.top_node(b), value) for a, b, value in net.res]
            total = net.total
            for instance, block_net in self.joins.get(name, []):
                inner = self.blocks[instance].nets[block_net]
                total += inner.total
                conn += self.block_conn(instance, inner)
                caps += [([self.block_node(instance, node) for node in nodes], value)
                         for nodes, value in inner.caps]
                res += [(self.block_node(instance, a), self.block_node(instance, b), value)
                        for a, b, value in inner.res]
            write_net(out, name, total, conn, caps, res)
            written += 1

        for instance, block in self.blocks.items():
            for name in block.order:
                if (instance, name) in self.joined:
                    continue
                inner = block.nets[name]
                caps = [([self.block_node(instance, node) for node in nodes], value)
                        for nodes, value in inner.caps]
                res = [(self.block_node(instance, a), self.block_node(instance, b), value)
                       for a, b, value in inner.res]
                write_net(out, self.flat(instance, name), inner.total,
                          self.block_conn(instance, inner), caps, res)
                written += 1
        return written

    def block_conn(self, instance, net):
        return [(kind, self.flat(instance, pin), rest) for kind, pin, rest in net.conn if kind == "*I"]


def write_net(out, name, total, conn, caps, res):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for kind, pin, rest in conn:
        out.write(f"{kind} {pin} {rest}\n")
    out.write("*CAP\n")
    for index, (nodes, value) in enumerate(caps, 1):
        out.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
    out.write("*RES\n")
    for index, (a, b, value) in enumerate(res, 1):
        out.write(f"{index} {a} {b} {value:.6g}\n")
    out.write("*END\n\n")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="a block instance and its SPEF, once for each instance")
    parser.add_argument("--out", required=True, help="the flat SPEF to write")
    parser.add_argument("--unjoined", help="a file to list the block pins on no top net")
    arguments = parser.parse_args()

    try:
        top = Spef(arguments.top)
        files = {}
        blocks = {}
        for entry in arguments.block:
            instance, equals, path = entry.partition("=")
            if not equals or not instance or not path:
                raise SpefError(f"--block {entry}: give INSTANCE=SPEF")
            if instance in blocks:
                raise SpefError(f"--block {instance} twice")
            if path not in files:
                files[path] = Spef(path)
            blocks[instance] = files[path]
        stitch = Stitch(top, blocks)
        missing = [instance for instance in blocks
                   if not any(key[0] == instance for key in stitch.joined)]
        if missing:
            raise SpefError(f"no top net reaches {' '.join(missing)}")
        with open(arguments.out, "w") as out:
            written = stitch.write(out)
        if arguments.unjoined:
            with open(arguments.unjoined, "w") as out:
                out.writelines(pin + "\n" for pin in sorted(stitch.unjoined))
    except (OSError, SpefError) as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        return 1
    print(f"stitch_spef: {written} nets, {len(stitch.joins)} of them joined across "
          f"{len(stitch.joined)} block pins' nets, {len(stitch.unjoined)} block pins on no top net, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
