# ==============================================================
# gds.py
# Stream-out check against the DEF and the merge log
# ==============================================================

import collections
import re
import sys

import pya

problems = []


def report(title, items, limit=10):
    problems.append("%s: %d" % (title, len(items)))
    for item in sorted(items)[:limit]:
        problems.append("  %s" % (item,))


# ==============================================================
# Merge log
# ==============================================================

# OpenROAD writes the DEF at 1000 units to the micron and the .lyt
# reads at 4000, which KLayout notes on every run. The fake memories have no
# layout and stay empty cells, as black boxes.
allowed = [
    re.compile(r"Warning: DEF UNITS does not match reader DBU \(DEF UNITS is 1000 "),
    re.compile(r"\[WARNING\] LEF Cell 'fake\w+' ignored\. Matches GDS_ALLOW_EMPTY\."),
]

unexpected = []
finished = False
with open(log) as text:
    for line in text:
        line = line.rstrip()
        if line.startswith("[INFO] No orphan cells"):
            finished = True
        if re.search(r"warning|error", line, re.IGNORECASE):
            if not any(pattern.match(line) for pattern in allowed):
                unexpected.append(line)
if unexpected:
    report("warnings and errors in %s" % log, unexpected)
if not finished:
    problems.append("merge log %s does not reach the orphan cell check" % log)

# ==============================================================
# Layouts
# ==============================================================

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    problems.append("top cells %s, expected %s alone" % (tops, design))

# The DEF is read again with every LEF named by its absolute path, so
# the reference does not depend on the .lyt that the merge used.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
reference = pya.Layout()
reference.read(def_file, options)


def is_via(cell):
    return cell.name.startswith("VIA_")


def placements(top):
    found = {}
    unnamed = 0
    for instance in top.each_inst():
        if is_via(instance.cell):
            continue
        name = instance.property(1)
        if name is None:
            unnamed += 1
        else:
            found[name] = (instance.cell.name, str(instance.trans))
    return found, unnamed


def layer_key(layout, index):
    info = layout.get_info(index)
    return "layer %d/%d" % (info.layer, info.datatype)


def wiring(top):
    counts = collections.Counter()
    counts["via instances"] = 0
    owner = top.layout()
    for index in owner.layer_indexes():
        key = layer_key(owner, index)
        counts[key] += top.shapes(index).size()
    for instance in top.each_inst():
        if not is_via(instance.cell):
            continue
        copies = instance.size() if instance.is_regular_array() else 1
        counts["via instances"] += copies
        for index in owner.layer_indexes():
            key = layer_key(owner, index)
            counts[key] += copies * instance.cell.shapes(index).size()
    return counts


# ==============================================================
# Instances
# ==============================================================

if design in tops:
    streamed, unnamed = placements(layout.cell(design))
    expected, _ = placements(reference.cell(design))

    missing = [name for name in expected if name not in streamed]
    extra = [name for name in streamed if name not in expected]
    moved = ["%s %s in the GDS, %s in the DEF" % (name, streamed[name], expected[name])
             for name in expected
             if name in streamed and streamed[name] != expected[name]]
    if missing:
        report("DEF instances missing from the GDS", missing)
    if extra:
        report("GDS instances not in the DEF", extra)
    if moved:
        report("instances with another cell or placement", moved)
    if unnamed:
        problems.append("%d GDS instances carry no name" % unnamed)

    # Every placed cell has layout of its own, except the fake memories.
    empty = sorted({cell for cell, _ in streamed.values()
                    if layout.cell(cell).is_empty() and not cell.startswith("fake")})
    if empty:
        report("cells without layout", empty)

    print("instances: %d in the DEF, %d in the GDS" % (len(expected), len(streamed)))

# ==============================================================
# Wires and vias
# ==============================================================

if design in tops:
    streamed = wiring(layout.cell(design))
    expected = wiring(reference.cell(design))
    for key in sorted(set(streamed) | set(expected)):
        if streamed[key] != expected[key]:
            problems.append("%s: %d in the GDS, %d in the DEF"
                            % (key, streamed[key], expected[key]))
        elif streamed[key]:
            print("%-15s %9d" % (key, streamed[key]))
    if streamed["via instances"] == 0:
        problems.append("no vias in the GDS")

# ==============================================================
# Result
# ==============================================================

if problems:
    for line in problems:
        print("FAIL " + line)
    sys.exit(1)
print("gds check passed: %s" % gds)
