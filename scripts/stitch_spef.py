#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
REQUIRED_KEYS = ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
UNIT_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SYNTAX_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
UNIT_SCALES = {"NS": 1e-9, "PS": 1e-12, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3,
               "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
DIRECTIONS = ("I", "O", "B")
# Copy parts are renumbered from the next multiple of this above the net's highest node, so that a node keeps
# its partition number in its last digits.
NODE_BLOCK = 1000


class StitchError(Exception):
    pass


class Net:
    def __init__(self, token, total, first, last):
        self.token = token
        self.total = total
        self.first = first
        self.last = last
        self.ports = []


class Spef:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.header = {}
        self.names = {}
        self.ports = {}
        self.nets = []
        self.net_by_name = {}
        self.net_by_port = {}
        try:
            with open(path, encoding="utf-8") as handle:
                self.lines = handle.read().split("\n")
        except (OSError, UnicodeDecodeError) as error:
            raise StitchError("cannot read %s: %s" % (path, error))
        if not any(line.strip() for line in self.lines):
            raise StitchError("%s is empty" % path)

    def where(self, index):
        return "%s line %d" % (self.path, index + 1)

    def resolve(self, token, index):
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.names:
                raise StitchError("%s: %s is not in the name map" % (self.where(index), token))
            return self.names[token]
        return token

    def split(self, token):
        """Return (prefix, suffix) of PREFIX:SUFFIX as written, or (token, None) for a bare port name."""
        delimiter = self.header["*DELIMITER"]
        position = token.rfind(delimiter)
        while position > 0 and token[position - 1] == "\\":
            position = token.rfind(delimiter, 0, position - 1)
        if position <= 0:
            return token, None
        return token[:position], token[position + 1:]

    def split_node(self, token, index):
        prefix, suffix = self.split(token)
        return self.resolve(prefix, index), suffix


def number(text, spef, index):
    try:
        value = Decimal(text)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        raise StitchError("%s: %s is not a number" % (spef.where(index), text))
    return value


def unit_scale(spef, key):
    fields = spef.header.get(key, "").split()
    if len(fields) != 2 or fields[1].upper() not in UNIT_SCALES:
        raise StitchError("%s: %s %s is not understood" % (spef.path, key, spef.header.get(key, "")))
    try:
        return float(fields[0]) * UNIT_SCALES[fields[1].upper()]
    except ValueError:
        raise StitchError("%s: %s %s is not understood" % (spef.path, key, spef.header[key]))


# READING
def read(path, module):
    spef = Spef(path, module)
    state = "header"
    net = None
    for index, line in enumerate(spef.lines):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "*D_NET":
            if net is not None:
                raise StitchError("%s: *D_NET before the *END of %s" % (spef.where(index), net.token))
            if len(fields) != 3:
                raise StitchError("%s: not understood: %s" % (spef.where(index), line))
            number(fields[2], spef, index)
            net = Net(fields[1], fields[2], index, None)
            state = "net"
        elif net is not None:
            if key in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                state = key
            elif key == "*END" and len(fields) == 1:
                net.last = index
                name = spef.resolve(net.token, net.first)
                if name in spef.net_by_name:
                    raise StitchError("%s: second *D_NET for %s" % (spef.where(net.first), name))
                spef.net_by_name[name] = net
                spef.nets.append(net)
                net = None
                state = "between"
            elif state == "*CONN" and key in ("*P", "*I") and len(fields) >= 3 and fields[2] in DIRECTIONS:
                if key == "*P":
                    net.ports.append(spef.resolve(fields[1], index))
            elif state == "*CAP" and len(fields) in (3, 4) and fields[0].isdigit():
                number(fields[-1], spef, index)
            elif state == "*RES" and len(fields) == 4 and fields[0].isdigit():
                number(fields[-1], spef, index)
            else:
                raise StitchError("%s: not understood in a *D_NET: %s" % (spef.where(index), line))
        elif state == "header" and key in HEADER_KEYS:
            spef.header[key] = line.strip()[len(key):].strip()
        elif state in ("header", "*NAME_MAP") and key == "*NAME_MAP" and len(fields) == 1:
            state = "*NAME_MAP"
        elif state in ("header", "*NAME_MAP") and key == "*PORTS" and len(fields) == 1:
            state = "*PORTS"
        elif state == "*NAME_MAP" and len(fields) == 2 and key.startswith("*") and key[1:].isdigit():
            spef.names[key] = fields[1]
        elif state == "*PORTS" and len(fields) == 2 and fields[1] in DIRECTIONS:
            spef.ports[spef.resolve(key, index)] = fields[1]
        else:
            raise StitchError("%s: not understood: %s" % (spef.where(index), line))
    if net is not None:
        raise StitchError("%s: *D_NET %s has no *END" % (spef.path, net.token))
    for key in REQUIRED_KEYS:
        if key not in spef.header:
            raise StitchError("%s has no %s" % (path, key))
    design = spef.header["*DESIGN"].strip('"')
    if design != module:
        raise StitchError("%s holds design %s, not %s" % (path, design, module))
    for net in spef.nets:
        for port in net.ports:
            if port not in spef.ports:
                raise StitchError("%s: *P %s is not in *PORTS" % (spef.where(net.first), port))
            if port in spef.net_by_port:
                raise StitchError("%s: port %s is in two *D_NETs" % (spef.where(net.first), port))
            spef.net_by_port[port] = net
    return spef


def check_alike(top, partition):
    for key in SYNTAX_KEYS:
        if top.header.get(key) != partition.header.get(key):
            raise StitchError("%s %s in %s, %s in %s" % (key, partition.header.get(key), partition.path,
                                                         top.header.get(key), top.path))
    for key in UNIT_KEYS:
        if key not in top.header and key not in partition.header:
            continue
        if key not in top.header or key not in partition.header:
            raise StitchError("mismatched units: %s is given in only one of %s and %s" % (key, top.path, partition.path))
        top_scale = unit_scale(top, key)
        partition_scale = unit_scale(partition, key)
        if abs(top_scale - partition_scale) > 1e-9 * abs(top_scale):
            raise StitchError("mismatched units: %s %s in %s, %s in %s" % (key, partition.header[key], partition.path,
                                                                            top.header[key], top.path))


def net_lines(spef, net):
    """Return the *CONN, *CAP and *RES entries of a net as (line index, fields)."""
    sections = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for index in range(net.first + 1, net.last):
        fields = spef.lines[index].split()
        if not fields:
            continue
        if fields[0] in sections:
            current = sections[fields[0]]
        else:
            current.append((index, fields))
    return sections["*CONN"], sections["*CAP"], sections["*RES"]


def internal_ids(spef, net, entries):
    name = spef.resolve(net.token, net.first)
    ids = []
    for index, fields in entries:
        for token in fields[1:-1]:
            prefix, suffix = spef.split_node(token, index)
            if prefix == name and suffix is not None and suffix.isdigit():
                ids.append(int(suffix))
    return ids


# STITCHING
class Part:
    """One copy's share of a top net: the partition's D_NET of the port, renamed into the top's net."""

    def __init__(self, copy_token, copy, partition, net, port):
        self.copy_token = copy_token
        self.copy = copy
        self.partition = partition
        self.net = net
        self.port = port
        self.offset = None
        self.top_token = None


def plan(top, partitions):
    modules = {spef.module: spef for spef in partitions}
    parts_by_top_net = {}
    part_by_copy_net = {}
    copies = {}
    for net in top.nets:
        conn, cap, res = net_lines(top, net)
        for index, fields in conn:
            if fields[0] != "*I" or "*D" not in fields[3:-1]:
                continue
            module = fields[fields.index("*D", 3) + 1]
            if module not in modules:
                continue
            partition = modules[module]
            copy_token, port = top.split(fields[1])
            if port is None:
                raise StitchError("%s: %s of %s is not INSTANCE:PIN" % (top.where(index), fields[1], module))
            copy = top.resolve(copy_token, index)
            if copies.setdefault(copy, (copy_token, module)) != (copy_token, module):
                raise StitchError("%s: %s is written as %s of %s and as %s of %s" % (
                    top.where(index), copy, copy_token, module, *copies[copy]))
            if port not in partition.ports:
                raise StitchError("%s: unknown pin %s/%s, since %s has no port %s" % (
                    top.where(index), copy, port, partition.path, port))
            if partition.ports[port] != fields[2]:
                raise StitchError("%s: pin %s/%s is %s in the top and %s in %s" % (
                    top.where(index), copy, port, fields[2], partition.ports[port], partition.path))
            if port not in partition.net_by_port:
                raise StitchError("%s: top net %s reaches %s/%s, but no *D_NET of %s has the port" % (
                    top.where(index), top.resolve(net.token, net.first), copy, port, partition.path))
            inner = partition.net_by_port[port]
            key = (copy, inner.token)
            if key in part_by_copy_net:
                earlier = part_by_copy_net[key]
                if earlier.top_token != net.token:
                    raise StitchError("%s net %s of %s joins top nets %s and %s, which this stitch cannot merge" % (
                        module, partition.resolve(inner.token, inner.first), copy,
                        top.resolve(earlier.top_token, 0), top.resolve(net.token, net.first)))
                continue
            part = Part(copy_token, copy, partition, inner, port)
            part.top_token = net.token
            part_by_copy_net[key] = part
            parts_by_top_net.setdefault(net.token, []).append(part)
    for module in modules:
        if module not in (entry[1] for entry in copies.values()):
            raise StitchError("no copy of %s in %s" % (module, top.path))

    # NODE NUMBERS
    for net in top.nets:
        parts = parts_by_top_net.get(net.token)
        if not parts:
            continue
        conn, cap, res = net_lines(top, net)
        highest = max(internal_ids(top, net, cap + res), default=0)
        for part in parts:
            conn, cap, res = net_lines(part.partition, part.net)
            part.offset = (highest // NODE_BLOCK + 1) * NODE_BLOCK
            highest = part.offset + max(internal_ids(part.partition, part.net, cap + res), default=0)
    return copies, parts_by_top_net, part_by_copy_net


def rename(part, token, index, part_by_copy_net, top):
    """Give a node of a copy's partition file its name in the top's file."""
    partition = part.partition
    prefix, suffix = partition.split_node(token, index)
    if suffix is None:
        if prefix not in partition.ports:
            raise StitchError("%s: unknown pin %s, since %s has no such port" % (partition.where(index), prefix,
                                                                                partition.module))
        return part.copy_token + top.header["*DELIMITER"] + prefix
    if suffix.isdigit() and prefix in partition.net_by_name:
        target = part_by_copy_net.get((part.copy, partition.net_by_name[prefix].token))
        if target is not None:
            return "%s%s%d" % (target.top_token, top.header["*DELIMITER"], target.offset + int(suffix))
    return part.copy + top.header["*DIVIDER"] + prefix + top.header["*DELIMITER"] + suffix


def stitch(top, net, parts, part_by_copy_net):
    conn, cap, res = net_lines(top, net)
    total = Decimal(net.total)
    connections = [" ".join(fields) for index, fields in conn]
    grounded = {}
    coupled = {}
    merged = [0]
    resistors = []
    local = {fields[1] for index, fields in conn}
    name = top.resolve(net.token, net.first)
    for index, fields in cap + res:
        for token in fields[1:-1]:
            prefix, suffix = top.split_node(token, index)
            if prefix == name:
                local.add(token)

    # A value met once keeps its text, a sum is written exactly.
    def add_cap(nodes, text, spef, index):
        value = number(text, spef, index)
        if len(nodes) == 1:
            key = nodes[0]
            table = grounded
        else:
            key = frozenset(nodes)
            table = coupled
            if len(key) == 1:
                raise StitchError("%s: coupling capacitor from %s to itself" % (spef.where(index), nodes[0]))
        if key in table:
            table[key][1] += value
            table[key][2] = format(table[key][1], "g")
            if table is coupled:
                merged[0] += 1
        else:
            table[key] = [nodes, value, text]

    for index, fields in cap:
        add_cap(fields[1:-1], fields[-1], top, index)
    for index, fields in res:
        resistors.append((fields[1], fields[2], fields[3]))

    for part in parts:
        partition = part.partition
        total += Decimal(part.net.total)
        part_conn, part_cap, part_res = net_lines(partition, part.net)
        join = part.copy_token + top.header["*DELIMITER"] + part.port
        part_local = {join}
        for index, fields in part_conn:
            if fields[0] == "*I":
                node = rename(part, fields[1], index, part_by_copy_net, top)
                part_local.add(node)
                connections.append(" ".join(["*I", node] + fields[2:]))
        part_name = partition.resolve(part.net.token, part.net.first)
        for index, fields in part_cap + part_res:
            for token in fields[1:-1]:
                if partition.split_node(token, index)[0] == part_name:
                    part_local.add(rename(part, token, index, part_by_copy_net, top))
        shared = part_local & local
        if shared != {join}:
            raise StitchError("%s/%s shares nodes %s with top net %s, not only its pin" % (
                part.copy, part.port, " ".join(sorted(shared - {join})) or "none", name))
        local |= part_local
        for index, fields in part_cap:
            nodes = [rename(part, token, index, part_by_copy_net, top) for token in fields[1:-1]]
            add_cap(nodes, fields[-1], partition, index)
        for index, fields in part_res:
            resistors.append((rename(part, fields[1], index, part_by_copy_net, top),
                              rename(part, fields[2], index, part_by_copy_net, top), fields[3]))

    pairs = set()
    for first, second, value in resistors:
        pair = frozenset((first, second))
        if pair in pairs:
            raise StitchError("two resistors between %s and %s in stitched net %s" % (first, second, name))
        pairs.add(pair)

    text = ["*D_NET %s %s" % (net.token, format(total, "g")), "*CONN"] + connections + ["*CAP"]
    count = 0
    for nodes, value, written in list(grounded.values()) + list(coupled.values()):
        count += 1
        text.append("%d %s %s" % (count, " ".join(nodes), written))
    text.append("*RES")
    for count, (first, second, value) in enumerate(resistors, 1):
        text.append("%d %s %s %s" % (count, first, second, value))
    text.append("*END")
    return text, merged[0]


# WRITING
def write(path, chunks):
    partial = "%s.%d.tmp" % (path, os.getpid())
    with open(partial, "w", encoding="utf-8") as handle:
        for chunk in chunks:
            handle.write(chunk)
    os.replace(partial, path)


def without(spef, dropped, replacements):
    """Yield the file's text with the dropped nets left out and the replaced nets rewritten."""
    start = 0
    for net in spef.nets:
        if net.token not in dropped and net.token not in replacements:
            continue
        if net.first > start:
            yield "\n".join(spef.lines[start:net.first]) + "\n"
        if net.token in replacements:
            yield "\n".join(replacements[net.token]) + "\n"
        start = net.last + 1
        if net.token in dropped and start < len(spef.lines) and not spef.lines[start].strip():
            start += 1
    yield "\n".join(spef.lines[start:])


def main():
    parser = argparse.ArgumentParser(
        description="Join each net that crosses a partition's edge into one *D_NET of the top's SPEF.")
    parser.add_argument("--top", required=True, help="MODULE=SPEF of the top")
    parser.add_argument("--partition", action="append", default=[], required=True,
                        help="MODULE=SPEF of a partition, read once for all its copies")
    parser.add_argument("--out", required=True, help="folder for the stitched SPEFs and their list")
    args = parser.parse_args()

    try:
        entries = []
        for entry in [args.top] + args.partition:
            if not re.match(r"^[^=]+=.+$", entry):
                raise StitchError("%s is not MODULE=SPEF" % entry)
            entries.append(entry.split("=", 1))
        top = read(entries[0][1], entries[0][0])
        partitions = []
        for module, path in entries[1:]:
            partition = read(path, module)
            check_alike(top, partition)
            partitions.append(partition)

        copies, parts_by_top_net, part_by_copy_net = plan(top, partitions)
        replacements = {}
        merged = 0
        for net in top.nets:
            if net.token in parts_by_top_net:
                replacements[net.token], count = stitch(top, net, parts_by_top_net[net.token], part_by_copy_net)
                merged += count

        os.makedirs(args.out, exist_ok=True)
        listing = []
        path = os.path.join(args.out, top.module + ".spef")
        write(path, without(top, set(), replacements))
        listing.append("%s=%s" % (top.module, path))
        for copy in sorted(copies):
            partition = next(spef for spef in partitions if spef.module == copies[copy][1])
            dropped = {token for (name, token) in part_by_copy_net if name == copy}
            kept = sorted(port for port, net in partition.net_by_port.items() if net.token not in dropped)
            path = os.path.join(args.out, copy + ".spef")
            write(path, without(partition, dropped, {}))
            listing.append("%s=%s" % (copy, path))
            print("%s (%s): %d port nets joined to the top's, %d kept as the copy's own %s" % (
                copy, partition.module, len(dropped), len(kept), " ".join(kept[:5])))
        write(os.path.join(args.out, "spefs.txt"), [" ".join(listing) + "\n"])
    except StitchError as error:
        print("SPEF STITCH FAIL: %s" % error)
        return 1
    print("SPEF STITCH PASS: %d top nets joined with %d copy parts (%d coupling capacitors met twice and added), "
          "written to %s" % (len(parts_by_top_net), len(part_by_copy_net), merged, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
