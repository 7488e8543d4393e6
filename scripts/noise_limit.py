#!/usr/bin/env python3
# Glitch limits of receiving inputs

import argparse
import concurrent.futures
import hashlib
import itertools
import os
import re
import shutil
import subprocess
import sys

CORNERS = {
    "slow": {"section": "mos_ss", "supply": 1.08, "cell_temperature": 125, "macro_temperature": 125},
    "fast": {"section": "mos_ff", "supply": 1.32, "cell_temperature": -40, "macro_temperature": -55},
}
STEP = 0.005
MOS_MODELS = {"sg13_lv_nmos": "n", "sg13_lv_pmos": "p", "sg13_hv_nmos": "n", "sg13_hv_pmos": "p"}


def fail(message):
    print(f"noise limit: FAIL, {message}")
    sys.exit(1)


# Read subcircuits of a SPICE or CDL netlist
# Each subcircuit keeps its ports, its transistors as (name, drain, gate, source, bulk, model, parameters), its
# resistors as (name, a, b) and its instances as (name, nets, subcircuit).
def read_netlist(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    subcircuits = {}
    current = None
    for line in lines:
        tokens = line.split()
        if not tokens or tokens[0].startswith("*"):
            continue
        keyword = tokens[0].lower()
        if keyword == ".subckt":
            current = {"name": tokens[1], "ports": tokens[2:], "mos": [], "res": [], "inst": []}
            subcircuits[tokens[1]] = current
            continue
        if current is None:
            continue
        if keyword == ".ends":
            current = None
            continue
        head = tokens[0][0].upper()
        if head in "MX" and len(tokens) >= 6 and tokens[5] in MOS_MODELS:
            parameters = dict(token.split("=", 1) for token in tokens[6:] if "=" in token)
            current["mos"].append((tokens[0], tokens[1], tokens[2], tokens[3], tokens[4], tokens[5], parameters))
        elif head == "R":
            current["res"].append((tokens[0], tokens[1], tokens[2]))
        elif head == "X" and "/" in tokens:
            split = tokens.index("/")
            current["inst"].append((tokens[0], tokens[1:split], tokens[split + 1]))
        elif head == "X":
            current["inst"].append((tokens[0], tokens[1:-1], tokens[-1]))
    return subcircuits


def supplies(subcircuit):
    power = {bulk for _, _, _, _, bulk, model, _ in subcircuit["mos"] if MOS_MODELS[model] == "p"}
    ground = {bulk for _, _, _, _, bulk, model, _ in subcircuit["mos"] if MOS_MODELS[model] == "n"}
    return power, ground


# Find the stage that an input drives
# The stage is every node channel-connected to a transistor that the pin gates, short of the supplies. Its
# acting nodes are those that gate another transistor or leave the cell.
def acting_nodes(subcircuit, pin):
    power, ground = supplies(subcircuit)
    rails = power | ground
    links = {}
    for _, drain, gate, source, _, _, _ in subcircuit["mos"]:
        for node in (drain, source):
            links.setdefault(node, set())
        if drain not in rails and source not in rails:
            links[drain].add(source)
            links[source].add(drain)
    start = set()
    for _, drain, gate, source, _, _, _ in subcircuit["mos"]:
        if gate == pin:
            start |= {node for node in (drain, source) if node not in rails}
    stage = set()
    pending = list(start)
    while pending:
        node = pending.pop()
        if node in stage or node == pin:
            continue
        stage.add(node)
        pending.extend(links.get(node, ()))
    gates = {gate for _, _, gate, _, _, _, _ in subcircuit["mos"]}
    ports = set(subcircuit["ports"])
    return sorted(node for node in stage if node in gates or node in ports)


def input_pins(subcircuit):
    power, ground = supplies(subcircuit)
    gates = {gate for _, _, gate, _, _, _, _ in subcircuit["mos"]}
    channels = {node for _, drain, _, source, _, _, _ in subcircuit["mos"] for node in (drain, source)}
    return [port for port in subcircuit["ports"] if port in gates and port not in channels and port not in power | ground]


# Follow a macro pin down its hierarchy to the leaf cells whose transistors it gates
# Metal resistors pass the net on.
def macro_leaves(subcircuits, top, pin):
    leaves = set()
    seen = set()
    pending = [(top, pin)]
    while pending:
        name, net = pending.pop()
        if (name, net) in seen:
            continue
        seen.add((name, net))
        subcircuit = subcircuits[name]
        if any(gate == net for _, _, gate, _, _, _, _ in subcircuit["mos"]):
            if net not in subcircuit["ports"] or subcircuit["inst"]:
                fail(f"{top} {pin} reaches transistors of {name} that are not a leaf cell's")
            leaves.add((name, net))
        for _, a, b in subcircuit["res"]:
            if net in (a, b):
                pending.append((name, b if net == a else a))
        for _, nets, child in subcircuit["inst"]:
            if child not in subcircuits:
                fail(f"{name} instantiates {child}, which the netlist does not hold")
            ports = subcircuits[child]["ports"]
            if len(ports) != len(nets):
                fail(f"{name} connects {len(nets)} nets to {child}, which has {len(ports)} ports")
            for position, connected in enumerate(nets):
                if connected == net:
                    child_net = ports[position]
                    if subcircuits[child]["res"] and not subcircuits[child]["mos"] and not subcircuits[child]["inst"]:
                        for _, a, b in subcircuits[child]["res"]:
                            if child_net in (a, b):
                                other = b if child_net == a else a
                                pending.append((name, nets[ports.index(other)]))
                    else:
                        pending.append((child, child_net))
    return leaves


# Write a leaf cell as a subcircuit that the kit's models take
def leaf_text(subcircuit):
    lines = [f".subckt {subcircuit['name']} {' '.join(subcircuit['ports'])}"]
    for name, drain, gate, source, bulk, model, parameters in subcircuit["mos"]:
        kept = " ".join(f"{key}={parameters[key]}" for key in ("w", "l", "ng", "m") if key in parameters)
        device = name if name[0].upper() == "X" else "X" + name
        lines.append(f"{device} {drain} {gate} {source} {bulk} {model} {kept}")
    lines.append(".ends")
    return "\n".join(lines) + "\n"


# Sweep one input of a cell from each held level
# Every other input sits at each rail in turn, and every acting node is set to each rail at the start, so
# that a storage cell starts in each of its states. All copies share the swept source.
def sweep(job):
    key, subcircuit, pin, corner, temperature, work = job
    settings = CORNERS[corner]
    supply = settings["supply"]
    power, ground = supplies(subcircuit)
    nodes = acting_nodes(subcircuit, pin)
    if not nodes:
        return key, None
    others = [port for port in input_pins(subcircuit) if port != pin]
    if len(others) > 6:
        fail(f"{subcircuit['name']} has {len(others)} other inputs, too many to set each in turn")
    states = list(itertools.product((0, 1), repeat=len(others)))
    starts = list(itertools.product((0, 1), repeat=min(len(nodes), 4)))
    copies = []
    lines = [f"{subcircuit['name']} {pin} input sweep at {corner}",
             f".lib cornerMOSlv.lib {settings['section']}",
             leaf_text(subcircuit),
             f".temp {temperature}",
             f"vdd vdd 0 {supply}",
             f"vin in 0 0"]
    for state in states:
        for start in starts:
            index = len(copies)
            connections = []
            for port in subcircuit["ports"]:
                if port == pin:
                    connections.append("in")
                elif port in power:
                    connections.append("vdd")
                elif port in ground:
                    connections.append("0")
                elif port in others:
                    connections.append("vdd" if state[others.index(port)] else "0")
                else:
                    connections.append(f"c{index}_{port}")
            lines.append(f"xc{index} {' '.join(connections)} {subcircuit['name']}")
            guesses = []
            for node, level in zip(nodes, start):
                vector = f"v(c{index}_{node})" if node in subcircuit["ports"] else f"v(xc{index}.{node})"
                guesses.append(f"{vector}={supply if level else 0}")
            lines.append(".nodeset " + " ".join(guesses))
            copies.append((index, state, start))
    vectors = []
    for index, _, _ in copies:
        for node in nodes:
            if node in subcircuit["ports"]:
                vectors.append(f"v(c{index}_{node})")
            else:
                vectors.append(f"v(xc{index}.{node})")
    points = int(round(supply / STEP))
    lines += [".control",
              "set wr_singlescale",
              "set wr_vecnames",
              f"dc vin 0 {supply} {supply / points}",
              f"wrdata low.txt {' '.join(vectors)}",
              f"dc vin {supply} 0 {-supply / points}",
              f"wrdata high.txt {' '.join(vectors)}",
              ".endc",
              ".end"]
    folder = simulate(work, key, lines, ["low.txt", "high.txt"])
    limits = {}
    for level, held in (("low", 0.0), ("high", supply)):
        path = os.path.join(folder, f"{level}.txt")
        if not os.path.exists(path):
            fail(f"ngspice wrote no {path}")
        limits[level] = unity_gain(path, held, vectors, copies, nodes, others)
        if limits[level] is None:
            fail(f"no acting node of {subcircuit['name']} {pin} moves at {corner} from the {level} level")
    return key, limits


# Run a deck in its own folder
# A folder that already holds the same deck and its results is taken as it is. The simulator runs on one
# thread, since the sweeps run side by side.
def simulate(work, key, lines, outputs):
    folder = os.path.join(work, key)
    deck = "\n".join(lines) + "\n"
    deck_path = os.path.join(folder, "deck.cir")
    if os.path.exists(deck_path) and all(os.path.exists(os.path.join(folder, name)) for name in outputs):
        with open(deck_path) as handle:
            if handle.read() == deck:
                return folder
    os.makedirs(folder, exist_ok=True)
    for name in outputs:
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    shutil.copy(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "ngspice", ".spiceinit"), folder)
    with open(os.path.join(folder, ".spiceinit"), "a") as handle:
        handle.write("set num_threads=1\n")
    with open(deck_path, "w") as handle:
        handle.write(deck)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", "deck.cir"], cwd=folder, env=environment, capture_output=True,
                            text=True, timeout=3600)
    with open(os.path.join(folder, "deck.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ngspice failed on {deck_path}, exit {result.returncode}")
    return folder


# Measure the holding resistance of a tie cell
# The output is forced across the supply; the held level is where the cell gives no current, and the
# resistance is the slope of voltage against current there.
def hold(job):
    key, subcircuit, output, corner, temperature, work = job
    supply = CORNERS[corner]["supply"]
    power, ground = supplies(subcircuit)
    connections = ["out" if port == output else "vdd" if port in power else "0" for port in subcircuit["ports"]]
    points = int(round(supply / STEP))
    lines = [f"{subcircuit['name']} {output} holding resistance at {corner}",
             f".lib cornerMOSlv.lib {CORNERS[corner]['section']}",
             leaf_text(subcircuit),
             f".temp {temperature}",
             f"vdd vdd 0 {supply}",
             "vforce out 0 0",
             f"x1 {' '.join(connections)} {subcircuit['name']}",
             ".control",
             "set wr_singlescale",
             "set wr_vecnames",
             f"dc vforce 0 {supply} {supply / points}",
             "wrdata force.txt i(vforce)",
             ".endc",
             ".end"]
    folder = simulate(work, key, lines, ["force.txt"])
    with open(os.path.join(folder, "force.txt")) as handle:
        handle.readline()
        rows = [[float(value) for value in line.split()] for line in handle if line.strip()]
    if len(rows) < 10:
        fail(f"{folder}/force.txt holds too few points")
    held = min(range(len(rows)), key=lambda index: abs(rows[index][1]))
    if held not in (0, len(rows) - 1):
        fail(f"{subcircuit['name']} {output} holds no rail at {corner}")
    neighbour = 1 if held == 0 else len(rows) - 2
    resistance = abs((rows[neighbour][0] - rows[held][0]) / (rows[neighbour][1] - rows[held][1]))
    return key, ("low" if held == 0 else "high", resistance)


# Find the first unity-gain point from the held level
# The limit is how far the input has moved from its held level when the first acting node's small-signal gain
# reaches one in magnitude, interpolated between sweep points.
def unity_gain(path, held, vectors, copies, nodes, others):
    with open(path) as handle:
        header = handle.readline().split()
        rows = [[float(value) for value in line.split()] for line in handle if line.strip()]
    if header[1:] != vectors or len(rows) < 10:
        fail(f"{path} does not hold the swept vectors")
    inputs = [row[0] for row in rows]
    best = None
    for column, vector in enumerate(vectors, start=1):
        outputs = [row[column] for row in rows]
        previous_gain = 0.0
        for step in range(len(rows) - 1):
            delta = inputs[step + 1] - inputs[step]
            gain = abs((outputs[step + 1] - outputs[step]) / delta)
            if gain >= 1.0:
                middle = (inputs[step] + inputs[step + 1]) / 2
                earlier = middle - delta if step else inputs[0]
                fraction = (1.0 - previous_gain) / (gain - previous_gain) if gain > previous_gain else 1.0
                crossing = earlier + fraction * (middle - earlier)
                margin = abs(crossing - held)
                copy = copies[(column - 1) // len(nodes)]
                node = nodes[(column - 1) % len(nodes)]
                state = " ".join(f"{name}={value}" for name, value in zip(others, copy[1])) or "-"
                if best is None or margin < best[0]:
                    best = (margin, node, state)
                break
            previous_gain = gain
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", nargs="+", required=True, help="net lists from scripts/noise_nets.tcl")
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    os.environ.setdefault("PDK_ROOT", os.path.dirname(kit))
    cell_netlist = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
    macro_folder = os.path.join(kit, "libs.ref", "sg13g2_sram", "cdl")
    for path in (cell_netlist, macro_folder):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    if shutil.which("ngspice") is None:
        fail("ngspice is not on the path")
    version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout
    version = re.search(r"ngspice-\S+", version)
    version = version.group(0) if version else "ngspice"

    # Collect the receiving pins of the listed nets
    receivers = set()
    driver_cells = set()
    for path in arguments.nets:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "load" and fields[4] != "port":
                    receivers.add((fields[4], fields[3]))
                elif fields[0] == "net" and "/" in fields[3]:
                    driver_cells.add((fields[4], fields[3].rsplit("/", 1)[1]))
    print(f"noise limit: {len(receivers)} receiving pins in {len(arguments.nets)} net lists")

    # Map each receiving pin to the leaf cells that it drives
    cells = read_netlist(cell_netlist)
    macros = {}
    targets = {}
    for cell, pin in sorted(receivers):
        if cell in cells:
            if not any(gate == pin for _, _, gate, _, _, _, _ in cells[cell]["mos"]):
                targets[(cell, pin)] = []
                continue
            targets[(cell, pin)] = [("cell", cells[cell], pin)]
            continue
        path = os.path.join(macro_folder, f"{cell}.cdl")
        if not os.path.exists(path):
            fail(f"no transistor netlist for {cell} in {macro_folder}")
        if cell not in macros:
            macros[cell] = read_netlist(path)
        netlist_pin = re.sub(r"\[(\d+)\]$", r"<\1>", pin)
        if netlist_pin not in macros[cell][cell]["ports"]:
            fail(f"{cell} has no port {netlist_pin} in {path}")
        leaves = macro_leaves(macros[cell], cell, netlist_pin)
        if not leaves:
            fail(f"{cell} {pin} gates no transistor in {path}")
        targets[(cell, pin)] = [("macro", macros[cell][leaf], port) for leaf, port in sorted(leaves)]

    # Simulate each distinct leaf input once per corner
    jobs = {}
    for (cell, pin), leaves in targets.items():
        for kind, subcircuit, port in leaves:
            digest = hashlib.sha1(leaf_text(subcircuit).encode()).hexdigest()[:10]
            for corner, settings in CORNERS.items():
                temperature = settings[f"{kind}_temperature"]
                key = f"{subcircuit['name']}.{port}.{corner}.{digest}".replace("<", "_").replace(">", "_")
                jobs[key] = (key, subcircuit, port, corner, temperature, arguments.work)
    print(f"noise limit: {len(jobs)} sweeps on {arguments.jobs} jobs")
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for key, limits in pool.map(sweep, jobs.values()):
            results[key] = limits
            if limits:
                print(f"noise limit: {key}: held low {limits['low'][0] * 1000:.0f} mV at {limits['low'][1]}, "
                      f"held high {limits['high'][0] * 1000:.0f} mV at {limits['high'][1]}", flush=True)

    # Measure the tie cells that drive listed nets, which have no delay arcs in their Liberty views
    ties = {}
    for cell, output in sorted(driver_cells):
        if cell in cells and not input_pins(cells[cell]):
            for corner, settings in CORNERS.items():
                key = f"{cell}.{output}.{corner}.hold"
                ties[key] = (key, cells[cell], output, corner, settings["cell_temperature"], arguments.work)
    holds = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for key, result in pool.map(hold, ties.values()):
            holds[key] = result
            print(f"noise limit: {key}: holds {result[0]} through {result[1]:.0f} ohm", flush=True)

    # Write the least limit of each receiving pin
    rows = []
    for (cell, pin), leaves in sorted(targets.items()):
        for corner, settings in CORNERS.items():
            if not leaves:
                rows.append((cell, pin, corner, "-", "-", "no transistor gate"))
                continue
            best = {}
            for kind, subcircuit, port in leaves:
                digest = hashlib.sha1(leaf_text(subcircuit).encode()).hexdigest()[:10]
                key = f"{subcircuit['name']}.{port}.{corner}.{digest}".replace("<", "_").replace(">", "_")
                limits = results[key]
                if limits is None:
                    fail(f"{subcircuit['name']} {port} drives no acting node")
                for level in ("low", "high"):
                    margin, node, state = limits[level]
                    stage = node if kind == "cell" else f"{subcircuit['name']}/{port}>{node}"
                    if level not in best or margin < best[level][0]:
                        best[level] = (margin, stage)
            stages = best["low"][1] if best["low"][1] == best["high"][1] else f"{best['low'][1]},{best['high'][1]}"
            rows.append((cell, pin, corner, f"{best['low'][0] * 1000:.0f}", f"{best['high'][0] * 1000:.0f}", stages))

    # Fold the bits of a macro bus whose every bit gives the same figures
    folded = []
    groups = {}
    for row in rows:
        match = re.match(r"^(.*)\[(\d+)\]$", row[1])
        if match:
            groups.setdefault((row[0], match.group(1), row[2]), []).append(row)
        else:
            folded.append(row)
    for (cell, bus, corner), members in groups.items():
        if len({member[3:] for member in members}) == 1:
            folded.append((cell, f"{bus}[*]", corner) + members[0][3:])
        else:
            folded.extend(members)
    folded.sort()

    with open(arguments.output, "w") as handle:
        handle.write(f"# Glitch limits of receiving inputs, generated by scripts/noise_limit.py with {version} "
                     "(make noise-limits); do not edit\n")
        handle.write("# Each input is swept in a DC analysis from its held level, with every other input at each rail "
                     "and the cell started in each state.\n")
        handle.write("# The limit is the input's distance from the held level where the first acting node (an output "
                     "of the stage that the input gates) reaches unity gain.\n")
        handle.write("# slow: mos_ss, 1.08 V, 125 C; fast: mos_ff, 1.32 V, -40 C for cells and -55 C for SRAMs, as "
                     "their Liberty views.\n")
        handle.write("# limit CELL PIN CORNER HELD_LOW_MV HELD_HIGH_MV STAGE\n")
        for row in folded:
            handle.write("\t".join(("limit",) + row) + "\n")
        handle.write("# Tie cells have no delay arcs, so their holding resistance is the slope of output voltage "
                     "against current at the level that they hold.\n")
        handle.write("# hold CELL PIN CORNER LEVEL OHM\n")
        for key in sorted(holds):
            cell, output, corner, _ = key.split(".")
            level, resistance = holds[key]
            handle.write("\t".join(("hold", cell, output, corner, level, f"{resistance:.0f}")) + "\n")
    print(f"noise limit: wrote {len(folded)} rows to {arguments.output}")
    print("noise limit: PASS")


if __name__ == "__main__":
    main()
