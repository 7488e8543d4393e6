# Power bench files from the design description

import json
from pathlib import Path

POWER_BENCH = Path("tb/power_bench.sv")
NAMED_BENCH_TOP = "nizwa_tx_tb"


def power_bench_files(design_file, work):
    # Return the bench's files with the power bench last, and the bench's data folder
    # The power bench instantiates the bench by the name nizwa_tx_tb, which the two-pass bench keeps too.
    design = json.loads(Path(design_file).read_text())
    bench = design["bench"]
    if bench["top"] != NAMED_BENCH_TOP:
        raise ValueError(f"{POWER_BENCH} instantiates {NAMED_BENCH_TOP}, but {design_file} names the bench "
                         f"{bench['top']}")
    files = [Path(name).resolve() for name in bench["files"]]
    return files + [POWER_BENCH.resolve()], bench["data"][0]
