#!/usr/bin/env python3
# ==============================================================
# def_stream.py
# Copy of the routed DEF for the GDS merge
# ==============================================================
"""Split routed wires whose first or last segment is short.

OpenROAD gives every segment of a routed wire its own extension, while
KLayout's DEF reader joins a wire whose first or last segment is shorter
than the wire's width into one path, and the extension at the joint is
lost. In r10, a wire "( 146151 70317 ) VIA12 ( 146490 * ) ( 146493 * 0 )"
lost 6 nm of M2 beyond x = 146490, which the sign-off LVS check reported
as database metal missing from the GDS (14 places).

This copy ends the statement at each joint next to a segment shorter
than the layer's width and starts a NEW statement there, so that each
short segment stands alone and KLayout draws every segment as the
database does. Everything else is copied unchanged. A routing construct
that the script does not know (MASK, VIRTUAL, a via that is not VIAnm)
stops it; a patch (RECT after a point) is copied as it stands.

    python3 flow/def_stream.py final.def tech.lef final.stream.def
"""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: def_stream.py IN.def TECH.lef OUT.def")
def_in, tech_lef, def_out = sys.argv[1:]

# ==============================================================
# Layer widths from the technology LEF, in microns
# ==============================================================

widths = {}
layer = None
with open(tech_lef) as lef:
    for line in lef:
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer is not None and layer not in widths:
            widths[layer] = float(match.group(1))
        if layer is not None and re.match(r"\s*END\s+%s\s*$" % re.escape(layer), line):
            layer = None
if not widths:
    sys.exit("def_stream.py: no layer width in %s" % tech_lef)

VIA = re.compile(r"^VIA(\d)(\d)$")
UNKNOWN = {"MASK", "VIRTUAL", "STYLE"}


def other_layer(via, current):
    match = VIA.match(via)
    if not match:
        raise SystemExit("def_stream.py: unknown via %s" % via)
    low, high = "M" + match.group(1), "M" + match.group(2)
    if current == low:
        return high
    if current == high:
        return low
    raise SystemExit("def_stream.py: via %s on layer %s" % (via, current))


# ==============================================================
# Routing statements
# ==============================================================

def parse_statement(tokens):
    """tokens: ROUTED|NEW layer [TAPER|TAPERRULE x] items. Returns the
    head tokens and the items: ('pt', x, y, ext, text) or ('via', name)."""
    head = tokens[:2]
    i = 2
    if i < len(tokens) and tokens[i] == "TAPER":
        head.append(tokens[i])
        i += 1
    elif i < len(tokens) and tokens[i] == "TAPERRULE":
        head += tokens[i:i + 2]
        i += 2
    items = []
    x = y = None
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            close = tokens.index(")", i)
            fields = tokens[i + 1:close]
            if len(fields) not in (2, 3):
                raise SystemExit("def_stream.py: point %s" % " ".join(fields))
            x = x if fields[0] == "*" else int(fields[0])
            y = y if fields[1] == "*" else int(fields[1])
            if x is None or y is None:
                raise SystemExit("def_stream.py: '*' without a point before it")
            ext = fields[2] if len(fields) == 3 else None
            items.append(("pt", x, y, ext, " ".join(tokens[i:close + 1])))
            i = close + 1
        elif token == "RECT":
            # A patch, relative to the point before it, on the same layer
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise SystemExit("def_stream.py: RECT %s" % " ".join(tokens[i:i + 7]))
            items.append(("rect", " ".join(tokens[i:i + 7])))
            i += 7
        elif token in UNKNOWN:
            raise SystemExit("def_stream.py: %s in a routed wire is not handled" % token)
        else:
            items.append(("via", token))
            i += 1
    return head, items


def split_points(head, items):
    """Indices of points after which the statement is split."""
    layer = head[1]
    runs = [[layer, []]]
    for index, item in enumerate(items):
        if item[0] == "pt":
            runs[-1][1].append(index)
        elif item[0] == "rect":
            continue
        else:
            layer = other_layer(item[1], layer)
            last = runs[-1][1][-1:] or []
            runs.append([layer, list(last)])
    cuts = set()
    for layer, points in runs:
        if len(points) < 3:
            continue
        limit = widths[layer] * 1000
        def length(a, b):
            return abs(items[a][1] - items[b][1]) + abs(items[a][2] - items[b][2])
        # Every joint next to a short segment is cut, so that each short
        # segment stands alone, whether it ends the wire or not.
        for k in range(1, len(points) - 1):
            if length(points[k - 1], points[k]) < limit or \
                    length(points[k], points[k + 1]) < limit:
                cuts.add((points[k], layer))
    return sorted(cuts)


def emit(head, items, cuts):
    """Statements as text, split after each cut point."""
    taper = head[2:]
    lines = []
    current = list(head)
    cut_at = dict(cuts)
    for index, item in enumerate(items):
        if item[0] == "pt":
            current.append(item[4])
        else:
            current.append(item[1])
        if index in cut_at and index + 1 < len(items) and items[index + 1][0] == "rect":
            raise SystemExit("def_stream.py: a cut before a patch is not handled")
        if index in cut_at:
            lines.append(" ".join(current))
            _, x, y, ext, _ = item
            point = "( %d %d%s )" % (x, y, "" if ext is None else " " + ext)
            current = ["NEW", cut_at[index]] + taper + [point]
    lines.append(" ".join(current))
    return lines


# ==============================================================
# Copy
# ==============================================================

split_nets = 0
split_count = 0
out = open(def_out, "w")
in_nets = False
net_lines = []
with open(def_in) as text:
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
            out.write(line)
            continue
        if line.startswith("END NETS"):
            if net_lines:
                raise SystemExit("def_stream.py: net without ';' at END NETS")
            in_nets = False
            out.write(line)
            continue
        if not in_nets:
            out.write(line)
            continue
        net_lines.append(line)
        if not line.rstrip().endswith(";"):
            continue
        tokens = " ".join(net_lines).split()
        statements = []
        start = None
        for i, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NEW") and i > 0 and \
                    (tokens[i - 1] == "+" or token == "NEW"):
                if start is not None:
                    statements.append((start, i))
                start = i
            elif start is not None and token in ("+", ";"):
                statements.append((start, i))
                start = None
        changed = []
        for begin, end in statements:
            head, items = parse_statement(tokens[begin:end])
            cuts = split_points(head, items)
            if cuts:
                changed.append((begin, end, emit(head, items, cuts)))
                split_count += len(cuts)
        if not changed:
            out.writelines(net_lines)
        else:
            split_nets += 1
            parts = []
            position = 0
            for begin, end, lines in changed:
                parts.append(" ".join(tokens[position:begin]))
                parts.append("\n      ".join(lines))
                position = end
            parts.append(" ".join(tokens[position:]))
            out.write("    " + "\n      ".join(part for part in parts if part) + "\n")
        net_lines = []
out.close()
print("def_stream.py: %d wires split in %d nets" % (split_count, split_nets))
