# ==============================================================
# eco2_change.py
# ECO 2 in metal: ramp hold from spare cells
# ==============================================================

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_logic import Netlist, Simulation, matches, read_liberty  # noqa: E402

START_DB = os.environ["ECO2_START_DB"]
OUT_DB = os.environ["ECO2_OUT_DB"]
REPORT_DIR = os.environ["ECO2_REPORT_DIR"]

ENGINES = 4
RAMP = "u_egress_control.u_ramp."
AGENT = "u_egress_control."
CONFIG = "u_egress_control.u_config."
ENTRIES = 4

# Spare kinds, and what may stand in for an inverter: the second input
# goes to the cluster's tie net named here.
INVERTER_STANDINS = [("INVx1_ASAP7_75t_L", None),
                     ("NAND2x1_ASAP7_75t_L", "high"),
                     ("NOR2x1_ASAP7_75t_L", "low"),
                     ("XOR2x2_ASAP7_75t_L", "high")]

db = odb.dbDatabase.create()
odb.read_db(db, START_DB)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
cells = read_liberty()
netlist = Netlist(block, cells)
os.makedirs(REPORT_DIR, exist_ok=True)
log = open(os.path.join(REPORT_DIR, "change.log"), "w")


def say(text):
    print(text)
    log.write(text + "\n")


def centre(inst_name):
    box = block.findInst(inst_name).getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def qn_net(rtl_name):
    return netlist.pins[netlist.register(rtl_name)]["QN"]


# ==============================================================
# Reference functions, in the RTL's terms
# ==============================================================

def write_control(sim, engine):
    value = sim.register(AGENT + "engine_write")
    for bit in range(4):
        index = sim.register(AGENT + f"engine_index[{bit}]")
        value &= index if (engine >> bit) & 1 else ~index
    for bit in range(3):
        value &= ~sim.register(AGENT + f"engine_offset[{bit}]")
    return value & sim.mask


def run_state(sim, engine):
    state = [sim.register(RAMP + f"engine_state[{engine}][{bit}]") for bit in range(3)]
    return ~state[2] & state[1] & ~state[0] & sim.mask


def step_begin(sim, engine):
    tick_pending = sim.register(RAMP + f"engine[{engine}].tick_pending")
    return run_state(sim, engine) & tick_pending & ~reset_core(sim) & sim.mask


def wait_engine_read(sim):
    state = [sim.register(CONFIG + f"wait_state[{bit}]") for bit in range(3)]
    return state[2] & ~state[1] & ~state[0] & sim.register(CONFIG + "wait_read") & sim.mask


FIELDS = {1: "in_target_register", 2: "in_step_register", 3: "out_target_register",
          4: "out_step_register", 5: "low_target_register", 6: "in_rate_register",
          7: "out_rate_register"}


def engine_read_bit3(sim):
    """Bit 3 of the engine read data in release 1.2."""
    value = 0
    for engine in range(ENGINES):
        selected = 0
        for field, register in FIELDS.items():
            selected |= (sim.register(AGENT + f"engine_read_field[{field}]") &
                         sim.register(RAMP + f"engine[{engine}].{register}[3]"))
        value |= sim.register(AGENT + f"engine_read_hot[{engine}]") & selected
    return value & sim.mask


def reset_core(sim):
    test_mode = sim.value("test_mode")
    pin = sim.value("rst_core_n")
    return ((test_mode & ~pin) | (~test_mode & ~sim.register("u_reset_core.stage_2"))) & sim.mask


def positive(rtl_name):
    """A net that carries the register's value, found among its QN's loads."""
    hits = [net for net, same, _ in matches(netlist, lambda sim: sim.register(rtl_name),
                                            [qn_net(rtl_name)], 2) if same]
    return hits[0] if hits else None


def begin_gate_serves(engine, begin, hold_n):
    """Whether the begin condition with hold masked gives the state the
    RTL's next value, and leaves the pending tick as it is."""
    tick_qn = qn_net(RAMP + f"engine[{engine}].tick_pending")
    tick_d = netlist.pins[netlist.register(RAMP + f"engine[{engine}].tick_pending")]["D"]
    for seed in (21, 22, 23):
        trial = Simulation(netlist, seed=seed)
        reference = Simulation(netlist, seed=seed)
        plain = Simulation(netlist, seed=seed)
        hold = ~trial.value(hold_n) & trial.mask
        trial.forced[begin] = trial.value(begin) & ~hold
        tick = ~reference.value(tick_qn) & reference.mask
        reference.forced[tick_qn] = ~(tick & ~hold) & reference.mask
        for bit in range(3):
            d = netlist.pins[netlist.register(RAMP + f"engine_state[{engine}][{bit}]")]["D"]
            if trial.value(d) != reference.value(d):
                return False
        if trial.value(tick_d) != plain.value(tick_d):
            return False
    return True


def one_net(name, hits, want_same=True):
    chosen = [(net, how) for net, same, how in hits if same == want_same]
    if not chosen:
        return None
    chosen.sort(key=lambda item: (len(netlist.loads.get(item[0], [])), item[0]))
    net, how = chosen[0]
    say(f"found {name:28s} {net:16s} {'true' if want_same else 'complement':10s} "
        f"compared over {how}; {len(chosen)} candidates")
    return net


# ==============================================================
# Existing nets by function
# ==============================================================

agent_registers = ["engine_write"] + [f"engine_index[{bit}]" for bit in range(4)] + \
                  [f"engine_offset[{bit}]" for bit in range(3)]
agent_seeds = [qn_net(AGENT + name) for name in agent_registers]

found = {}
for engine in range(ENGINES):
    hits = matches(netlist, lambda sim, e=engine: write_control(sim, e), agent_seeds, 6)
    found[f"write_control_{engine}"] = one_net(f"write_control_{engine}", hits, True)
    found[f"write_control_n_{engine}"] = one_net(f"write_control_n_{engine}", hits, False)
    if found[f"write_control_{engine}"] is None and found[f"write_control_n_{engine}"] is None:
        sys.exit(f"no net carries write_control of engine {engine}")

    state_seeds = [qn_net(RAMP + f"engine_state[{engine}][{bit}]") for bit in range(3)]
    hits = matches(netlist, lambda sim, e=engine: run_state(sim, e), state_seeds, 3)
    found[f"not_run_{engine}"] = one_net(f"not_run_{engine}", hits, False)
    found[f"state_1_{engine}"] = positive(RAMP + f"engine_state[{engine}][1]")

    step_seeds = state_seeds + [qn_net(RAMP + f"engine[{engine}].tick_pending")]
    hits = matches(netlist, lambda sim, e=engine: step_begin(sim, e), step_seeds, 4)
    exact = [hit for hit in hits if hit[2] == "all values"]
    found[f"step_begin_{engine}"] = one_net(f"step_begin_{engine}", exact, True)
    found[f"step_begin_n_{engine}"] = one_net(f"step_begin_n_{engine}", exact, False)

found["data_3"] = positive(AGENT + "engine_data[3]")
found["field_0"] = positive(AGENT + "engine_read_field[0]")
for name in ("data_3", "field_0"):
    if found[name] is None:
        sys.exit(f"no net carries {name}")
    say(f"found {name:28s} {found[name]}")

# The engine read data's bit 3 (complement) inside the answer cone
read_seeds = [qn_net(AGENT + f"engine_read_hot[{engine}]") for engine in range(ENGINES)]
hits = matches(netlist, engine_read_bit3, read_seeds, 8)
read_bit = one_net("engine_read_bit3_n", hits, False)
if read_bit is None:
    sys.exit("no net carries the complement of the engine read data's bit 3")
read_loads = netlist.loads[read_bit]
if len(read_loads) != 1:
    sys.exit(f"{read_bit} has {len(read_loads)} loads, the change expects one")

# Core reset tree: the nets below the reset's test-mode multiplexer that
# buffers and inverters drive, active high
reset_seeds = [qn_net("u_reset_core.stage_2")]
reset_nets = []
for net, same, how in matches(netlist, reset_core, reset_seeds, 12):
    master = netlist.masters[netlist.driver[net][0]]
    if same and how == "all values" and master.startswith(("BUF", "INV")):
        reset_nets.append(net)

# ==============================================================
# Spares
# ==============================================================

spares = {}
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster().getName()
    if not name.startswith("spare_") or master.startswith("TIE"):
        continue
    pins = netlist.pins[name]
    if master.startswith("SDF"):
        idle = pins["D"].startswith("spare_")
    else:
        idle = all(pins[pin].startswith("spare_") for pin in netlist.inputs(name)) and \
               not any(pin in pins for pin in netlist.outputs(name))
    if idle:
        spares[name] = (master, centre(name))
say(f"idle spares: {len(spares)}")

used = []
planned = []


# ==============================================================
# Editing
# ==============================================================

changed_nets = set()
untouchable = set()


def net(name):
    existing = block.findNet(name)
    return existing if existing else odb.dbNet_create(block, name)


def connect(inst_name, pin, net_name):
    # Tie nets are untouchable; they are released for the edit only
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    new = net(net_name)
    for each in (old, new):
        if each is not None and each.isDoNotTouch():
            untouchable.add(each.getName())
            each.setDoNotTouch(False)
    if old is not None:
        changed_nets.add(old.getName())
        iterm.disconnect()
    iterm.connect(new)
    changed_nets.add(net_name)


def tie_net(spare, level):
    name = f"{cluster_of(spare)}_{level}"
    if block.findNet(name) is None:
        sys.exit(f"{spare}: no tie net {name}")
    return name


# Gates on an existing register path take their spares first, and the
# gates of one group come from one cluster, so that the wire between
# them stays inside it.
def gate(kind, inputs, output, anchor, role, first=False, group=None):
    planned.append({"kind": kind, "inputs": inputs, "output": output, "anchor": anchor, "role": role,
                    "first": first, "group": group})


def inverter(signal, output, anchor, role, first=False, group=None):
    planned.append({"kind": "inverter", "inputs": {"A": signal}, "output": output, "anchor": anchor,
                    "role": role, "first": first, "group": group})


def cluster_of(spare):
    return re.sub(r"_(nand2|nor2|inv|flop|delay)_\d+$|_(aoi22|oai21|xor2|buf)$", "", spare)


def fill_group(members, cluster):
    """Spares of one cluster for every member, or None."""
    chosen = {}
    for index in members:
        options = []
        for name, (master, where) in spares.items():
            cost = fits(planned[index]["kind"], master)
            if cluster_of(name) == cluster and cost is not None and name not in chosen.values():
                options.append((cost, name))
        if not options:
            return None
        chosen[index] = min(options)[1]
    return chosen


def fits(kind, master):
    """Cost in um of using master for kind, None where it cannot serve."""
    if kind != "inverter":
        return 0.0 if master == kind else None
    for standin, tie in INVERTER_STANDINS:
        if master == standin:
            return 0.0 if tie is None else 2.0
    return None


def assign():
    """Nearest spares for the planned gates, the shortest pairs first."""
    groups = {}
    for index, entry in enumerate(planned):
        if entry["group"] is not None:
            groups.setdefault(entry["group"], []).append(index)
    options = []
    for group, members in groups.items():
        anchor = planned[members[0]]["anchor"]
        for cluster in sorted({cluster_of(name) for name in spares}):
            chosen = fill_group(members, cluster)
            if chosen:
                where = spares[next(iter(chosen.values()))][1]
                options.append((distance(where, anchor), group, cluster))
    options.sort()
    placed = set()
    for _, group, cluster in options:
        if group in placed:
            continue
        chosen = fill_group(groups[group], cluster)
        if chosen is None:
            continue
        for index, name in chosen.items():
            planned[index]["spare"] = name
            del spares[name]
        placed.add(group)

    for entry in planned:
        if entry["first"]:
            continue
        points = [entry["anchor"]]
        for signal in entry["inputs"].values():
            if signal in netlist.driver:
                points.append(centre(netlist.driver[signal][0]))
        entry["anchor"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    pairs = []
    for index, entry in enumerate(planned):
        for name, (master, where) in spares.items():
            cost = fits(entry["kind"], master)
            if cost is not None:
                pairs.append((not entry["first"], distance(where, entry["anchor"]) + cost, index, name))
    pairs.sort()
    for _, _, index, name in pairs:
        entry = planned[index]
        if "spare" in entry or name not in spares:
            continue
        entry["spare"] = name
        del spares[name]
    for entry in planned:
        if "spare" not in entry:
            sys.exit(f"no spare left for {entry['role']}")


def apply():
    for entry in planned:
        spare = entry["spare"]
        master = block.findInst(spare).getMaster().getName()
        for pin, signal in entry["inputs"].items():
            connect(spare, pin, signal)
        for standin, tie in INVERTER_STANDINS:
            if entry["kind"] == "inverter" and master == standin and tie is not None:
                connect(spare, "B", tie_net(spare, tie))
        connect(spare, "Y", entry["output"])
        used.append((spare, master, entry["role"]))


# Spare gates and ties are untouchable and spare flops are not; each
# keeps its own flag once the edit is done.
spare_flags = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        spare_flags[inst.getName()] = inst.isDoNotTouch()
        inst.setDoNotTouch(False)

# Hold flops, each the nearest idle state-cluster flop to its engine
engine_centre = {}
for engine in range(ENGINES):
    points = [centre(netlist.register(RAMP + f"engine_state[{engine}][{bit}]")) for bit in range(3)]
    engine_centre[engine] = (sum(p[0] for p in points) / 3, sum(p[1] for p in points) / 3)

pairs = sorted((distance(where, engine_centre[engine]), engine, name)
               for engine in range(ENGINES)
               for name, (master, where) in spares.items()
               if master.startswith("SDF") and name.startswith("spare_state_ramp_"))
hold_flop = {}
for _, engine, name in pairs:
    if engine in hold_flop or name in hold_flop.values():
        continue
    hold_flop[engine] = name
for engine in range(ENGINES):
    del spares[hold_flop[engine]]
    used.append((hold_flop[engine], "SDFHx1_ASAP7_75t_L", f"hold flop, engine {engine}"))

flop_points = [centre(hold_flop[engine]) for engine in range(ENGINES)]
flop_centre = (sum(p[0] for p in flop_points) / 4, sum(p[1] for p in flop_points) / 4)

# Reset, through one spare buffer
reset_nets.sort(key=lambda name: distance(centre(netlist.driver[name][0]), flop_centre))
reset_source = reset_nets[0]
say(f"found {'reset_core':28s} {reset_source} (nearest of {len(reset_nets)} tree nets)")
gate("BUFx2_ASAP7_75t_L", {"A": reset_source}, "eco2_reset", flop_centre, "core reset to the hold flops")

# ECO2_STEP_GATE=dpin draws the first attempt, the gate at the D pin
STEP_GATE = os.environ.get("ECO2_STEP_GATE", "begin")
step_gate = {}
read_terms = []
for engine in range(ENGINES):
    anchor = engine_centre[engine]
    hold_n = netlist.pins[hold_flop[engine]]["QN"]
    hold = f"eco2_hold_{engine}"
    write = found[f"write_control_{engine}"]
    write_n = found[f"write_control_n_{engine}"]

    # Next state of hold
    inverter(hold_n, hold, anchor, f"hold, engine {engine}")
    if write is None:
        write = f"eco2_write_control_{engine}"
        inverter(write_n, write, anchor, f"write_control, engine {engine}")
    if write_n is None:
        write_n = f"eco2_write_control_n_{engine}"
        inverter(write, write_n, anchor, f"write_control complement, engine {engine}")
    gate("AOI22xp5_ASAP7_75t_L", {"A1": write, "A2": found["data_3"], "B1": write_n, "B2": hold},
         f"eco2_hold_keep_n_{engine}", anchor, f"hold multiplexer, engine {engine}")
    gate("NOR2x1_ASAP7_75t_L", {"A": "eco2_reset", "B": f"eco2_hold_keep_n_{engine}"},
         f"eco2_hold_next_{engine}", anchor, f"hold reset, engine {engine}")
    connect(hold_flop[engine], "D", f"eco2_hold_next_{engine}")

    # Run to request only without hold. Where the netlist has the step's
    # begin condition (run state, tick pending, no reset) in both
    # polarities, every load of it takes the condition and not hold
    # instead, which keeps the gate off the start path into the state
    # register. Else the D pin of the state bit that the transition sets
    # takes D and not (run and hold).
    state_flop = netlist.register(RAMP + f"engine_state[{engine}][0]")
    begin = found[f"step_begin_{engine}"]
    begin_n = found[f"step_begin_n_{engine}"]
    if STEP_GATE == "begin" and begin is not None and begin_n is not None and \
            begin_gate_serves(engine, begin, hold_n):
        begin_driver = centre(netlist.driver[begin][0])
        gate("NOR2x1_ASAP7_75t_L", {"A": begin_n, "B": hold}, f"eco2_step_begin_{engine}", begin_driver,
             f"step begin without hold, engine {engine}", first=True)
        for inst, pin in list(netlist.loads[begin]):
            connect(inst, pin, f"eco2_step_begin_{engine}")
        step_gate[engine] = "begin"
    else:
        state_next = netlist.pins[state_flop]["D"]
        if found[f"not_run_{engine}"] is not None:
            step_inputs = {"A1": found[f"not_run_{engine}"], "A2": hold_n}
        else:
            state_1 = found[f"state_1_{engine}"]
            if state_1 is None:
                state_1 = f"eco2_state_1_{engine}"
                inverter(qn_net(RAMP + f"engine_state[{engine}][1]"), state_1, anchor,
                         f"state bit 1, engine {engine}")
            gate("NAND2x1_ASAP7_75t_L",
                 {"A": qn_net(RAMP + f"engine_state[{engine}][2]"), "B": qn_net(RAMP + f"engine_state[{engine}][0]")},
                 f"eco2_state_20_{engine}", anchor, f"state bits 2 or 0, engine {engine}")
            gate("NAND2x1_ASAP7_75t_L", {"A": state_1, "B": hold},
                 f"eco2_state_1_hold_n_{engine}", anchor, f"state bit 1 and hold, engine {engine}")
            step_inputs = {"A1": f"eco2_state_20_{engine}", "A2": f"eco2_state_1_hold_n_{engine}"}
        step_inputs["B"] = state_next
        gate("OAI21xp5_ASAP7_75t_L", step_inputs, f"eco2_state_next_n_{engine}", centre(state_flop),
             f"begin-step gate, engine {engine}", first=True, group=f"step_{engine}")
        inverter(f"eco2_state_next_n_{engine}", f"eco2_state_next_{engine}", centre(state_flop),
                 f"begin-step gate output, engine {engine}", first=True, group=f"step_{engine}")
        connect(state_flop, "D", f"eco2_state_next_{engine}")
        step_gate[engine] = "D pin"
    say(f"begin-step gate of engine {engine}: {step_gate[engine]}")

    # Read-back term
    gate("NOR2x1_ASAP7_75t_L", {"A": hold_n, "B": qn_net(AGENT + f"engine_read_hot[{engine}]")},
         f"eco2_read_term_{engine}", anchor, f"read-back term, engine {engine}")
    read_terms.append(f"eco2_read_term_{engine}")

# Read-back OR at the engine read data's bit 3
load_inst, load_pin = read_loads[0]
read_anchor = centre(load_inst)
gate("NOR2x1_ASAP7_75t_L", {"A": read_terms[0], "B": read_terms[1]}, "eco2_read_none_01", read_anchor,
     "read-back OR, engines 0 and 1")
gate("NOR2x1_ASAP7_75t_L", {"A": read_terms[2], "B": read_terms[3]}, "eco2_read_none_23", read_anchor,
     "read-back OR, engines 2 and 3")
gate("NAND2x1_ASAP7_75t_L", {"A": "eco2_read_none_01", "B": "eco2_read_none_23"}, "eco2_read_any", read_anchor,
     "read-back OR, all engines")
gate("NAND2x1_ASAP7_75t_L", {"A": found["field_0"], "B": "eco2_read_any"}, "eco2_read_hold_n", read_anchor,
     "read-back field select")
gate("NAND2x1_ASAP7_75t_L", {"A": read_bit, "B": "eco2_read_hold_n"}, "eco2_read_bit3", read_anchor,
     "engine read data bit 3 with hold", first=True, group="read")
inverter("eco2_read_bit3", "eco2_read_bit3_n", read_anchor, "engine read data bit 3 with hold, complement",
         first=True, group="read")

assign()
apply()
connect(load_inst, load_pin, "eco2_read_bit3_n")

for name, flag in spare_flags.items():
    block.findInst(name).setDoNotTouch(flag)
for name in untouchable:
    block.findNet(name).setDoNotTouch(True)

# ==============================================================
# Function of the changed netlist
# ==============================================================

changed = Netlist(block, cells)
failures = 0
failed = set()


def compare(item, want, got):
    global failures
    if want != got:
        failures += 1
        failed.add(item)

entry_flops = [netlist.register(CONFIG + f"entry_data[{entry}][3]") for entry in range(ENTRIES)]
for seed in (11, 12, 13, 14):
    before = Simulation(netlist, seed=seed)
    after = Simulation(changed, seed=seed)
    for engine in range(ENGINES):
        hold = ~after.value(changed.pins[hold_flop[engine]]["QN"]) & after.mask
        want = ~reset_core(after) & ((write_control(after, engine) & after.register(AGENT + "engine_data[3]")) |
                                      (~write_control(after, engine) & hold)) & after.mask
        compare(f"hold next state, engine {engine}", want, after.value(changed.pins[hold_flop[engine]]["D"]))
        # The state bits as if the pending tick were seen only without
        # hold, and the pending tick itself unchanged
        tick_qn = qn_net(RAMP + f"engine[{engine}].tick_pending")
        tick_flop = netlist.register(RAMP + f"engine[{engine}].tick_pending")
        compare(f"tick_pending, engine {engine}", before.value(netlist.pins[tick_flop]["D"]),
                after.value(changed.pins[tick_flop]["D"]))
        gated = Simulation(netlist, seed=seed)
        tick = ~gated.value(tick_qn) & gated.mask
        gated.forced[tick_qn] = ~(tick & ~(~gated.value(changed.pins[hold_flop[engine]]["QN"]))) & gated.mask
        for bit in range(3):
            flop = netlist.register(RAMP + f"engine_state[{engine}][{bit}]")
            compare(f"engine_state[{engine}][{bit}]", gated.value(netlist.pins[flop]["D"]),
                    after.value(changed.pins[flop]["D"]))
    holds = [~after.value(changed.pins[hold_flop[engine]]["QN"]) & after.mask for engine in range(ENGINES)]
    read_hold = 0
    for engine in range(ENGINES):
        read_hold |= holds[engine] & after.register(AGENT + f"engine_read_hot[{engine}]")
    read_hold &= after.register(AGENT + "engine_read_field[0]")
    before.forced[read_bit] = ~(engine_read_bit3(before) | read_hold) & before.mask
    for entry, flop in enumerate(entry_flops):
        compare(f"entry_data[{entry}][3]", before.value(netlist.pins[flop]["D"]), after.value(changed.pins[flop]["D"]))
say(f"function of the changed D pins: {'as specified' if failures == 0 else f'{failures} mismatches'}")
for item in sorted(failed):
    say(f"  differs: {item}")

# ==============================================================
# Reports and database
# ==============================================================

with open(os.path.join(REPORT_DIR, "spares_used.tsv"), "w") as handle:
    handle.write("spare\tmaster\tx_um\ty_um\trole\n")
    for name, kind, role in used:
        x, y = centre(name)
        handle.write(f"{name}\t{kind}\t{x:.3f}\t{y:.3f}\t{role}\n")
with open(os.path.join(REPORT_DIR, "nets_changed.txt"), "w") as handle:
    for name in sorted(changed_nets):
        handle.write(name + "\n")
say(f"spares used: {len(used)}, nets changed: {len(changed_nets)}")

if failures:
    sys.exit("the changed netlist does not have the specified function")
odb.write_db(db, OUT_DB)
