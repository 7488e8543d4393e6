"""Read a level's stated figures of the crosstalk window and the glitch noise (scripts/stated_figures.txt)"""
import os

WINDOW = ("window_slow_setup", "window_slow_hold", "window_fast_hold")
NOISE = ("noise_over_slow", "noise_over_fast")


class StatedError(Exception):
    pass


def read_stated(path, top):
    """Return {figure: value} for one level: a float in ns for the window ("target" gives None), an int for noise"""
    if not os.path.exists(path):
        raise StatedError(f"{path} does not exist")
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 3)
            if len(fields) != 4 or fields[1] not in WINDOW + NOISE:
                raise StatedError(f"{path} line {number} cannot be read: {line.strip()}")
            level, figure, value = fields[:3]
            if level != top:
                continue
            if (level, figure) in found:
                raise StatedError(f"{path} line {number} states {figure} of {level} twice")
            try:
                if figure in NOISE:
                    found[figure] = int(value)
                    if found[figure] < 0:
                        raise ValueError
                else:
                    found[figure] = None if value == "target" else float(value)
            except ValueError:
                raise StatedError(f"{path} line {number} cannot be read: {line.strip()}")
    missing = [figure for figure in WINDOW + NOISE if figure not in found]
    if missing:
        raise StatedError(f"{path} states no {', '.join(missing)} of {top}")
    return found
