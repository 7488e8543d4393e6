#!/usr/bin/env python3
"""Crosstalk figures of one macro against sign-off's slack"""
import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stated_figures import StatedError, read_stated  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
STATES = ("bare", "filled")
MODELS = ("window", "estimate")
SIDES = {"max": "setup", "min": "hold"}

# Checks that the window figure is held to: setup at slow, hold at slow and fast, in every mode
TARGETS = [("slow", "max"), ("slow", "min"), ("fast", "min")]


class Failure(Exception):
    pass


def read_rows(path, columns):
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise Failure(f"{path} line {number} has {len(fields)} fields, not {columns}: {line.strip()!r}")
            rows.append(fields)
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def read_slacks(path):
    slacks = {}
    for name, value in read_rows(path, 2):
        slacks[name] = float(value)
    return slacks


def read_sinks(path):
    sinks = {}
    for name, clock, port, late, early in read_rows(path, 5):
        sinks[name] = (clock, port == "1", float(late), float(early))
    return sinks


def read_signoff(folder, mode, corner):
    """Each endpoint's worst slack and the clocks' periods from sign-off's timing facts"""
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.exists(path):
        raise Failure(f"sign-off's timing facts {path} do not exist")
    slacks = {"max": {}, "min": {}}
    periods = {}
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                side, value, endpoint = fields[1], float(fields[4]), fields[5]
                if side in slacks and (endpoint not in slacks[side] or value < slacks[side][endpoint]):
                    slacks[side][endpoint] = value
            elif fields[0] == "clock" and len(fields) >= 3:
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "worst" and len(fields) >= 3:
                worst[fields[1]] = float(fields[2])
    if not slacks["max"] or not slacks["min"] or not periods or set(worst) != {"max", "min"}:
        raise Failure(f"{path} lacks endpoint slacks, clocks or worst slacks")
    return slacks, periods, worst


def timing_folder(work, model, mode, corner, state):
    return os.path.join(work, "timing", f"{model}_{mode}_{corner}_{state}")


def crosstalk_slacks(work, model, mode, corner, state, side, signoff):
    """Each endpoint's sign-off slack less its crosstalk delta"""
    folder = timing_folder(work, model, mode, corner, state)
    off = read_slacks(os.path.join(folder, f"off_{side}.tsv"))
    on = read_slacks(os.path.join(folder, f"on_{side}.tsv"))
    if set(off) != set(on):
        raise Failure(f"{folder}: the endpoints with and without crosstalk differ")
    result = {}
    unmatched = 0
    for endpoint, slack_off in off.items():
        delta = slack_off - on[endpoint]
        if endpoint in signoff:
            base = signoff[endpoint]
        else:
            base = slack_off
            unmatched += 1
        result[endpoint] = (base - delta, delta, base)
    return result, unmatched


def read_paths(work, model, mode, corner, state):
    path = os.path.join(timing_folder(work, model, mode, corner, state), "paths.tsv")
    rows = read_rows(path, 15)
    header, body = rows[0], rows[1:]
    if header[0] != "side":
        raise Failure(f"{path} has no header")
    paths = []
    for fields in body:
        values = [float(value) for value in fields[3:]]
        on = dict(zip(("launch", "data", "capture", "crpr", "margin", "slack"), values[:6]))
        off = dict(zip(("launch", "data", "capture", "crpr", "margin", "slack"), values[6:]))
        paths.append((fields[0], fields[1], fields[2], on, off))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="the crosstalk folder, with timing/MODEL_MODE_CORNER_STATE")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--corner-names", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="sign-off's names of the slow and fast corners")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--paths", type=int, default=8, help="worst paths listed per check")
    parser.add_argument("--stated", required=True, help="the levels' stated figures (scripts/stated_figures.txt)")
    options = parser.parse_args()
    corner_names = dict(zip(CORNERS, options.corner_names))

    lines = []
    failures = []
    missed = []
    say = lines.append

    try:
        stated = read_stated(options.stated, options.top)
        # Endpoint slacks
        say(f"Crosstalk timing of {options.top}")
        say("Window: the place and route tool's crosstalk model, late edges counting neighbours whose windows meet")
        say("them, early edges every neighbour. Estimate: couplings doubled on late edges and removed on early")
        say("edges. Each endpoint's crosstalk slack is sign-off's slack less its delta, the slack without")
        say("crosstalk less the slack with it in the same session. The worse extraction of the two counts.")
        say("")
        say(f"{'model':8s}  {'mode':5s}  {'corner':6s}  {'check':5s}  {'sign-off':>8s}  {'bare':>8s}  {'filled':>8s}  "
            f"{'worst':>8s}  {'delta':>6s}  endpoint")
        figures = {}
        unmatched_total = 0
        signoff_cache = {}
        for model in MODELS:
            for mode in MODES:
                for corner in CORNERS:
                    if (mode, corner) not in signoff_cache:
                        signoff_cache[(mode, corner)] = read_signoff(options.signoff, mode, corner_names[corner])
                    signoff, periods, worst = signoff_cache[(mode, corner)]
                    for side in ("max", "min"):
                        by_state = {}
                        for state in STATES:
                            slacks, unmatched = crosstalk_slacks(options.work, model, mode, corner, state, side,
                                                                 signoff[side])
                            unmatched_total += unmatched
                            endpoint = min(slacks, key=lambda name: slacks[name][0])
                            by_state[state] = (slacks[endpoint][0], slacks[endpoint][1], endpoint)
                        state = min(STATES, key=lambda name: by_state[name][0])
                        value, delta, endpoint = by_state[state]
                        figures[(model, mode, corner, side)] = (value, state, endpoint)
                        say(f"{model:8s}  {mode:5s}  {corner:6s}  {SIDES[side]:5s}  {worst[side]:8.3f}  "
                            f"{by_state['bare'][0]:8.3f}  {by_state['filled'][0]:8.3f}  {value:8.3f}  {delta:6.3f}  "
                            f"{endpoint} ({state})")
        say(f"Endpoints without a sign-off slack, taken at the session's own slack: {unmatched_total}")

        # Targets, and the stated figure that a level missing one is held to
        say("")
        say("Window crosstalk slack against the target (positive) and the level's stated figure:")
        for mode in MODES:
            for corner, side in TARGETS:
                value, state, endpoint = figures[("window", mode, corner, side)]
                floor = stated[f"window_{corner}_{SIDES[side]}"]
                floor_text = "target" if floor is None else f"{floor:+.3f} ns"
                if value > 0:
                    verdict = "met"
                elif floor is not None and value >= floor:
                    verdict = "MISSED, held"
                    missed.append(f"{mode} {corner} {SIDES[side]} {value:+.3f} ns")
                else:
                    verdict = "FELL BACK"
                say(f"  {mode:5s} {corner:4s} {SIDES[side]:5s} {value:+.3f} ns  stated {floor_text:10s} {verdict}  "
                    f"({endpoint}, {state})")
                if verdict == "FELL BACK":
                    failures.append(f"window slack {value:+.3f} ns under the stated {floor_text}, "
                                    f"{mode} {corner} {SIDES[side]}")

        # Worst paths, split into data and clock
        for model in MODELS:
            for mode in MODES:
                for corner in CORNERS:
                    for side in ("max", "min"):
                        state = figures[(model, mode, corner, side)][1]
                        paths = [path for path in read_paths(options.work, model, mode, corner, state)
                                 if path[0] == side][:options.paths]
                        say("")
                        say(f"Worst {SIDES[side]} paths, {model}, {mode} at {corner}, {state} (slack with crosstalk, then "
                            f"its loss in ns: total, data, launch clock, capture clock, common path, check)")
                        for _, start, end, on, off in paths:
                            change = {key: on[key] - off[key] for key in on}
                            sign = 1 if side == "max" else -1
                            parts = (sign * change["data"], sign * change["launch"], -sign * change["capture"],
                                     -sign * change["crpr"], change["margin"])
                            say(f"  {on['slack']:+7.3f} {off['slack'] - on['slack']:+6.3f} "
                                + " ".join(f"{part:+6.3f}" for part in parts) + f"  {start} -> {end}")

        # Clock trees
        say("")
        say("Clock trees without fill (ns): insertion without crosstalk, late and early with it, and the "
            "registers on port paths against their mean")
        for model, mode, corner in [(model, mode, corner) for model in MODELS for mode in MODES for corner in CORNERS]:
            folder = timing_folder(options.work, model, mode, corner, "bare")
            off = read_sinks(os.path.join(folder, "off_sinks.tsv"))
            on = read_sinks(os.path.join(folder, "on_sinks.tsv"))
            if set(off) != set(on):
                raise Failure(f"{folder}: the sinks with and without crosstalk differ")
            periods = signoff_cache[(mode, corner)][1]
            for clock in sorted({values[0] for values in off.values()}):
                names = [name for name, values in off.items() if values[0] == clock]
                late_off = [off[name][2] for name in names]
                late_delta = max(on[name][2] - off[name][2] for name in names)
                early_delta = min(on[name][3] - off[name][3] for name in names)
                say(f"  {model:8s} {mode:5s} {corner:4s} {clock:8s} {len(names):5d} sinks, insertion "
                    f"{min(late_off):.3f} to {max(late_off):.3f} (mean {statistics.mean(late_off):.3f}), "
                    f"late up to {max(on[name][2] for name in names):.3f} ({late_delta:+.3f} at most), "
                    f"early down to {min(on[name][3] for name in names):.3f} ({early_delta:+.3f} at most)")

                # Registers on port paths against their mean, late and early each against its own
                ports = [name for name in names if off[name][1]]
                if not ports or clock not in periods:
                    continue
                spreads = []
                for index in (2, 3):
                    mean = statistics.mean(off[name][index] for name in ports)
                    spreads.append(max(abs(off[name][index] - mean) for name in ports))
                    spreads.append(max(abs(on[name][index] - mean) for name in ports))
                window = min(0.03 * periods[clock], 0.5)
                worst_spread = max(spreads[1], spreads[3])
                verdict = "within" if worst_spread <= window else ("OUTSIDE" if model == "window" else "outside")
                say(f"  {model:8s} {'':5s} {'':4s} {clock:8s} {len(ports):5d} port registers from their mean: late "
                    f"{spreads[0]:.3f} without and {spreads[1]:.3f} with crosstalk, early {spreads[2]:.3f} and "
                    f"{spreads[3]:.3f}, {verdict} {window:.3f} (3% of {periods[clock]:.2f} ns or 0.5 ns, the smaller)")
                if worst_spread > window and model == "window":
                    failures.append(f"port registers of {clock} {worst_spread:.3f} ns from their mean, {model}, "
                                    f"{mode} {corner}")
    except (Failure, StatedError) as error:
        failures.append(str(error))

    # Write the report
    say("")
    if failures:
        for failure in failures:
            say(f"crosstalk: FAIL, {failure}")
    elif missed:
        say(f"crosstalk: HELD, window slack within the stated figures, target missed: {'; '.join(missed)}")
    else:
        say("crosstalk: PASS, window slack positive at every corner and mode")
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
