#!/usr/bin/env python3
# Register activity by unit

import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from bench_files import power_bench_files

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
GATE_MODEL = Path("tb/cells/sg13g2_slgcp_1.sv")
GATE_CELL = "sg13g2_slgcp_1"
BENCH_TOP = "power_bench"
PERIOD_NS = 8.51

# Each unit's busy cycles are the ticks of its own gate; the output stage's are the root gate's
UNIT_GATES = {
    "u_mac_if": "u_mac_if.u_gate",
    "u_sched": "u_sched.u_gate",
    "u_fe": "u_fe.u_gate",
    "u_intlv_ctl": "u_intlv_ctl.u_gate",
    "u_mapper": "u_mapper.u_gate",
    "u_ifft": "u_ifft.u_gate",
    "u_reorder_ctl": "u_reorder_ctl.u_gate",
    "u_window": "u_window.u_clock_gate",
    "u_interp": "u_interp.u_clock_gate",
    "u_state_arb": "u_state_arb.u_clock_gate",
    "gen_clip[0].u_clip": "gen_clip[0].u_clip.u_gate",
    "u_out": "u_root_gate",
}


def unit_gates(passes):
    # Give each clip pass its own gate, in order after the first
    gates = {}
    for unit, gate in UNIT_GATES.items():
        gates[unit] = gate
        if unit == "gen_clip[0].u_clip":
            for index in range(1, passes):
                gates[f"gen_clip[{index}].u_clip"] = f"gen_clip[{index}].u_clip.u_gate"
    return gates

# Share classes, as fractions of the register's clock ticks
CLASSES = [("under 10%", 0.0, 0.10), ("10 to 50%", 0.10, 0.50), ("over 50%", 0.50, 1.01)]
EVERY = "every cycle"
GATE_BITS = 16
GATE_SHARE = 0.50

FLOPS_WITH_ENABLE = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
FLOPS_WITHOUT_ENABLE = {"$dff", "$adff", "$sdff", "$aldff", "$dffsr"}
UNSUPPORTED = {"$dlatch", "$adlatch", "$sr", "$dlatchsr", "$ff", "$mem", "$mem_v2"}


def step(message):
    print(f"register activity: {message}", flush=True)


def fail(message):
    print(f"register activity: FAIL, {message}", flush=True)
    sys.exit(1)


def run(command, log, what, env=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        print(Path(log).read_text()[-2000:])
        fail(f"{what} failed, see {log}")


def sources(rtl_list):
    files = []
    for line in Path(rtl_list).read_text().splitlines():
        line = re.sub(r"(//|#).*$", "", line).strip()
        if not line:
            continue
        path = Path(line) if Path(line).exists() else Path(rtl_list).parent / line
        if not path.exists():
            fail(f"{line} of {rtl_list} is missing")
        files.append(str(path))
    return files


def macros_used(files):
    names = set()
    for name in files:
        names.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(name).read_text(), re.M))
    return sorted(names)


def memory_models(macros):
    names = [f"{macro}.v" for macro in macros]
    for core in SRAM_CORES:
        if any(("_1P_" in macro) == ("_1P_" in core) for macro in macros):
            names.append(core)
    return names


def generic_netlist(rtl_list, work, top):
    # Map the RTL to generic registers whose hold multiplexers become enables
    # Only logic is merged, so that copies of a register stay apart as in synthesis and the write enables of an
    # array's words become one net.
    files = sources(rtl_list)
    macros = macros_used(files)
    models = [str(GATE_MODEL)] + [str(SRAM_MODELS / name) for name in memory_models(macros)]
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in [GATE_CELL] + macros)
    script = work / "generic.ys"
    script.write_text("\n".join([
        f"read_slang --ignore-assertions --no-implicit-memories --top {top} {blackboxes} {' '.join(models + files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        "memory",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        "select -set registers t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce",
        "opt_merge t:* @registers %d",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        "stat",
        f"write_json {work / 'generic.json'}",
        "",
    ]))
    step(f"mapping {len(files)} sources to generic registers")
    run(["yosys", "-q", "-l", str(work / "generic.log"), str(script)], work / "generic_run.log", "the generic mapping",
        env=dict(os.environ, TMPDIR="/tmp"))
    return json.loads((work / "generic.json").read_text()), macros


def polarity(cell, name):
    value = cell["parameters"].get(name, "1")
    return int(str(value), 2) if isinstance(value, str) else int(value)


def read_registers(design, top):
    # Collect every register bit with its clock and load condition
    module = design["modules"].get(top)
    if module is None:
        fail(f"the generic netlist has no module {top}")
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, len(net["bits"])))
    gates = {}
    registers = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in UNSUPPORTED:
            fail(f"{cell_name} is a {kind}, which the count does not handle")
        if kind == GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = cell_name
            continue
        if kind not in FLOPS_WITH_ENABLE | FLOPS_WITHOUT_ENABLE:
            continue
        if kind in ("$dffsr", "$dffsre", "$aldff", "$aldffe"):
            fail(f"{cell_name} is a {kind}, which the count does not handle")
        connections = cell["connections"]
        clock = connections["CLK"][0]
        if polarity(cell, "CLK_POLARITY") != 1:
            fail(f"{cell_name} is clocked on the falling edge")
        load = None
        if kind in FLOPS_WITH_ENABLE:
            load = [(connections["EN"][0], polarity(cell, "EN_POLARITY"))]
            if kind == "$sdffe":
                load.append((connections["SRST"][0], polarity(cell, "SRST_POLARITY")))
            load = tuple(load)
        source = cell["attributes"].get("src", "")
        text = source_text(source)
        for bit in connections["Q"]:
            label = choose_name(names.get(bit, []), cell_name, text)
            registers.append({"bit": bit, "name": label, "clock": clock, "load": load, "source": source})
    return module, names, gates, registers


SOURCE_LINES = {}


def source_text(source):
    # Return the lines of the process that writes a register
    text = []
    for place in source.split("|"):
        match = re.match(r"(.+?):(\d+)\.\d+-(\d+)\.\d+$", place)
        if not match:
            continue
        path = Path(match.group(1))
        if path not in SOURCE_LINES:
            SOURCE_LINES[path] = path.read_text().splitlines() if path.exists() else []
        text += SOURCE_LINES[path][int(match.group(2)) - 1:int(match.group(3))]
    return "\n".join(text)


def choose_name(candidates, cell_name, text):
    # Take the name that the process writing the bit assigns, rather than a port or net that it reaches
    if not candidates:
        fail(f"register {cell_name} drives no named net")

    def rank(entry):
        leaf = re.sub(r"\[.*$", "", entry[0].split(".")[-1])
        written = re.search(rf"\b{re.escape(leaf)}\b", text) is not None
        return (not written, not leaf.endswith("_q"), len(entry[0]))

    return min(candidates, key=rank)[0]


def add_counters(module, registers, gates, names):
    # Add one toggle register per clock and per load condition, which changes on every tick or load
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    counters = {}

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(name, kind, parameters, connections, directions):
        module["cells"][name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                                 "port_directions": directions, "connections": connections}

    def toggle(name, clock, enable):
        state = new_bit()
        inverse = new_bit()
        add_cell(f"{name}_not", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": [state], "Y": [inverse]}, {"A": "input", "Y": "output"})
        if enable is None:
            add_cell(f"{name}_reg", "$dff", {"CLK_POLARITY": 1, "WIDTH": 1},
                     {"CLK": [clock], "D": [inverse], "Q": [state]}, {"CLK": "input", "D": "input", "Q": "output"})
        else:
            add_cell(f"{name}_reg", "$dffe", {"CLK_POLARITY": 1, "EN_POLARITY": 1, "WIDTH": 1},
                     {"CLK": [clock], "EN": [enable], "D": [inverse], "Q": [state]},
                     {"CLK": "input", "EN": "input", "D": "input", "Q": "output"})
        module["netnames"][name] = {"hide_name": 0, "bits": [state], "attributes": {"keep": 1}}

    def condition_bit(name, load):
        terms = []
        for index, (bit, active) in enumerate(load):
            if active:
                terms.append(bit)
            else:
                inverse = new_bit()
                add_cell(f"{name}_inv{index}", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                         {"A": [bit], "Y": [inverse]}, {"A": "input", "Y": "output"})
                terms.append(inverse)
        if len(terms) == 1:
            return terms[0]
        either = new_bit()
        add_cell(f"{name}_or", "$or", {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": [terms[0]], "B": [terms[1]], "Y": [either]}, {"A": "input", "B": "input", "Y": "output"})
        return either

    for clock in sorted({register["clock"] for register in registers}, key=str):
        name = f"activity_clock_{len(counters)}"
        counters[("clock", clock)] = name
        toggle(name, clock, None)
    for register in registers:
        key = (register["clock"], register["load"])
        if register["load"] is None or key in counters:
            continue
        name = f"activity_load_{len(counters)}"
        counters[key] = name
        toggle(name, register["clock"], condition_bit(name, register["load"]))
    return counters


def build_simulation(design, work, macros, simulator, bench_files):
    (work / "counted.json").write_text(json.dumps(design))
    run(["yosys", "-q", "-p", f"read_json {work / 'counted.json'}; bmuxmap; demuxmap; bwmuxmap; write_verilog -noattr {work / 'counted.v'}"],
        work / "counted.log", "writing the counted netlist", env=dict(os.environ, TMPDIR="/tmp"))
    files = [GATE_MODEL.resolve()] + [SRAM_MODELS / name for name in memory_models(macros)]
    files += [work / "counted.v"] + bench_files
    (work / "files.f").write_text("".join(f"{name}\n" for name in files))
    step("building the simulation of the counted netlist")
    run(simulator + ["build", str(work / "sim"), str(work / "files.f"), BENCH_TOP], work / "build.log",
        "the simulation build")


def simulate(work, simulator, start, cycles, cases):
    activity = work / "workload.saif"
    activity.unlink(missing_ok=True)
    step(f"simulating the workload, window of {cycles} cycles from cycle {start}")
    log = work / "workload.log"
    with open(log, "w") as output:
        result = subprocess.run(simulator + ["run", str(work / "sim"), BENCH_TOP, "+test=workload", f"+cases={cases}",
                                             f"+period_ns={PERIOD_NS}", f"+activity={activity}",
                                             f"+window_start={start}", f"+window_cycles={cycles}"],
                                stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "BENCH FAIL" in text or re.search(r"^ERROR|%Error", text, re.M):
        print(text[-3000:])
        fail(f"the workload run failed, see {log}")
    window = re.search(r"^POWER WINDOW (\d+) (\d+)", text, re.M)
    if not window:
        fail(f"the workload run recorded no window, see {log}")
    recorded = (int(window.group(2)) - int(window.group(1))) / (PERIOD_NS * 1000.0)
    if round(recorded) != cycles:
        fail(f"the workload window holds {recorded:.0f} cycles, not {cycles}")
    return activity


def read_toggles(activity, wanted):
    # Take the toggle count of each counter from the recording
    counts = {}
    net = re.compile(r"^\s*\((activity_(?:clock|load)_\d+)\s+(\(T.*\))\s*\)\s*$", re.M)
    toggles = re.compile(r"\(TC\s+(\d+)\)")
    text = Path(activity).read_text()
    if "(SAIFILE" not in text:
        fail(f"{activity} is not a SAIF recording")
    for match in net.finditer(text):
        name = match.group(1)
        if name not in wanted:
            continue
        if name in counts:
            fail(f"{name} appears twice in {activity}")
        count = toggles.search(match.group(2))
        if not count:
            fail(f"no toggle count in the line of {name} in {activity}")
        counts[name] = int(count.group(1))
    missing = sorted(wanted - set(counts))
    if missing:
        fail(f"{activity} holds no count for {len(missing)} of {len(wanted)} counters, such as {missing[0]}")
    return counts


def unit_of(name):
    if name.startswith("gen_clip["):
        return ".".join(name.split(".")[:2])
    return name.split(".")[0]


def output_drivers(module):
    drivers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell
    return drivers


def describe_enable(load, names, drivers):
    # Name a load condition by its net, else by the source line of its driver
    parts = []
    for bit, active in load:
        label = None
        if bit in names:
            name, index, width = min(names[bit], key=lambda entry: len(entry[0]))
            label = name if width == 1 else f"{name}[{index}]"
        elif bit in drivers:
            source = drivers[bit]["attributes"].get("src", "")
            label = f"{drivers[bit]['type'].lstrip('$')} at {source.split('|')[0]}" if source else drivers[bit]["type"]
        else:
            label = str(bit)
        parts.append(label if active else f"!{label}")
    return " | ".join(parts)


def group_name(name):
    # Collapse indices of arrays and generate scopes below the unit
    unit = unit_of(name)
    return unit + re.sub(r"\[\d+\]", "[*]", name[len(unit):])


def share_class(share):
    if share is None:
        return EVERY
    return next(title for title, low, high in CLASSES if low <= share < high)


def table(module, names, gates, registers, counters, counts, cycles, passes):
    clock_names = {}
    for key in counters:
        if key[0] == "clock":
            bit = key[1]
            if bit in gates:
                clock_names[bit] = gates[bit].removesuffix(".u_icg")
            elif bit in names:
                clock_names[bit] = min(names[bit], key=lambda entry: len(entry[0]))[0]
            else:
                clock_names[bit] = f"net {bit}"
    gate_clock = {name: bit for bit, name in clock_names.items()}

    # A counter toggles once on each tick or load
    ticks = {bit: counts[counters[("clock", bit)]] for bit in clock_names}
    loads = {key: counts[counter] for key, counter in counters.items() if key[0] != "clock"}

    # Refuse counts that cannot be, such as more loads than ticks
    for (clock, load), count in loads.items():
        if count > ticks[clock] + 1:
            fail(f"{counters[(clock, load)]} counts {count} loads in {ticks[clock]} ticks of its clock")

    drivers = output_drivers(module)
    enables = {}
    rows = collections.defaultdict(lambda: {"bits": collections.Counter(), "clocks": set(), "loads": set(),
                                            "shares": [], "clocked": 0.0})
    by_enable = collections.defaultdict(lambda: {"bits": 0, "names": set()})
    for register in registers:
        unit = unit_of(register["name"])
        clock, load = register["clock"], register["load"]
        if ticks[clock] == 0:
            share = 0.0 if load is not None else None
        else:
            share = loads[(clock, load)] / ticks[clock] if load is not None else None
        row = rows[(unit, group_name(register["name"]))]
        row["bits"][share_class(share)] += 1
        row["clocked"] += ticks[clock] / cycles
        row["clocks"].add(clock_names[clock])
        if load is not None:
            row["loads"].add((clock, load))
            row["shares"].append(share)
            entry = by_enable[(unit, clock, load)]
            entry["bits"] += 1
            entry["names"].add(group_name(register["name"]))
            entry["share"] = share
            if load not in enables:
                enables[load] = describe_enable(load, names, drivers)

    lines = [f"Workload window of {cycles} cycles. A register's share is its loads over the ticks of its own clock."]
    titles = [title for title, _, _ in CLASSES] + [EVERY]
    worth = []
    all_clocked = 0.0
    for unit, gate in unit_gates(passes).items():
        if gate not in gate_clock:
            fail(f"no clock gate {gate} for {unit} in the netlist")
        busy = ticks[gate_clock[gate]]
        if busy == 0:
            fail(f"{gate} never ticked in the window")
        unit_rows = {name: row for (row_unit, name), row in rows.items() if row_unit == unit}
        if not unit_rows:
            fail(f"no register of {unit} in the netlist")
        total = collections.Counter()
        for row in unit_rows.values():
            total.update(row["bits"])
        clocked = sum(row["clocked"] for row in unit_rows.values())
        all_clocked += clocked
        lines.append("")
        lines.append(f"{unit}: gate {gate}, busy {busy} cycles ({100.0 * busy / cycles:.1f}% of the window), "
                     f"{sum(total.values())} register bits, {clocked:.1f} clocked in an average cycle")
        lines.append("  " + ", ".join(f"{title} {total[title]}" for title in titles))
        lines.append(f"  {'register':<46} {'bits':>5} {'<10%':>5} {'10-50%':>6} {'>50%':>5} {'every':>5}  "
                     f"{'share':<13} {'clock':<26} load enable")

        def order(item):
            name, row = item
            shares = row["shares"]
            return (min(shares) if shares else 2.0, -sum(row["bits"].values()), name)

        for name, row in sorted(unit_rows.items(), key=order):
            bits = row["bits"]
            shares = row["shares"]
            if not shares:
                span = "every"
            elif max(shares) - min(shares) < 0.0005:
                span = f"{100.0 * shares[0]:.1f}%"
            else:
                span = f"{100.0 * min(shares):.1f}-{100.0 * max(shares):.1f}%"
            if not row["loads"]:
                enable = "none"
            elif len(row["loads"]) == 1:
                enable = enables[next(iter(row["loads"]))[1]]
            else:
                enable = f"{len(row['loads'])} enables"
            lines.append(f"  {name:<46} {sum(bits.values()):>5} {bits[titles[0]]:>5} {bits[titles[1]]:>6} "
                         f"{bits[titles[2]]:>5} {bits[titles[3]]:>5}  {span:<13} {', '.join(sorted(row['clocks'])):<26}"
                         f" {enable}")
        for (enable_unit, clock, load), entry in by_enable.items():
            if enable_unit == unit and entry["bits"] >= GATE_BITS and entry["share"] < GATE_SHARE:
                held = entry["bits"] * (ticks[clock] - loads[(clock, load)]) / cycles
                worth.append((entry["bits"] * (1.0 - entry["share"]), unit, entry["bits"], entry["share"], held,
                              clock_names[clock], enables[load], sorted(entry["names"])))

    lines.append("")
    lines.append(f"Every unit above: {all_clocked:.1f} register bits clocked in an average cycle")
    lines.append("")
    lines.append(f"Groups worth a gate: {GATE_BITS} or more register bits on one clock and one load enable, loading in "
                 f"under {100 * GATE_SHARE:.0f}% of the clock's ticks, by saving (bits times hold share). Held is the "
                 f"number of clock pins that a gate would stop in an average cycle of the window.")
    lines.append(f"  {'unit':<20} {'bits':>5} {'share':>6} {'saving':>7} {'held':>6}  clock, load enable: registers")
    for saving, unit, bits, share, held, clock, enable, members in sorted(worth, key=lambda entry: -entry[0]):
        lines.append(f"  {unit:<20} {bits:>5} {100.0 * share:5.1f}% {saving:7.1f} {held:6.1f}  {clock}, {enable}: "
                     f"{', '.join(members)}")
    return "\n".join(lines)


parser = argparse.ArgumentParser(description="Load share of every register in its unit's busy cycles")
parser.add_argument("--rtl-list", default="rtl/files.f", help="source list of the design")
parser.add_argument("--top", default="nizwa_tx", help="top module of the design")
parser.add_argument("--passes", type=int, default=1, help="clip passes of the top")
parser.add_argument("--design", default="design.json", help="design description, which names the bench")
parser.add_argument("--work", default="build/nizwa_tx/register_activity", help="folder for the netlist and simulation")
parser.add_argument("--window-start", type=int, default=440_000, help="first workload cycle of the window")
parser.add_argument("--window-cycles", type=int, default=28_200, help="workload cycles in the window")
parser.add_argument("--saif", help="take the counts from this recording of an earlier run instead of simulating")
parser.add_argument("--report", help="file for the table")
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
work = work.resolve()

# Map, count and simulate
design, macros = generic_netlist(arguments.rtl_list, work, arguments.top)
module, names, gates, registers = read_registers(design, arguments.top)
if not registers:
    fail("the generic netlist holds no register")
step(f"{len(registers)} register bits, {len(gates)} clock gates")
counters = add_counters(module, registers, gates, names)
step(f"{len(counters)} counters")
if arguments.saif:
    activity = Path(arguments.saif)
    if not activity.exists():
        fail(f"{activity} is missing")
else:
    simulator = os.environ.get("POWER_SIMULATOR", "").split()
    if not simulator:
        fail("POWER_SIMULATOR is not set (make register-activity sets it)")
    try:
        bench_files, cases = power_bench_files(arguments.design, work)
    except (OSError, KeyError, IndexError, ValueError) as error:
        fail(f"no bench from {arguments.design}: {error}")
    build_simulation(design, work, macros, simulator, bench_files)
    activity = simulate(work, simulator, arguments.window_start, arguments.window_cycles, cases)

# Count and tabulate
counts = read_toggles(activity, set(counters.values()))
text = table(module, names, gates, registers, counters, counts, arguments.window_cycles, arguments.passes)
print(text)
if arguments.report:
    Path(arguments.report).write_text(text + "\n")
step("PASS")
