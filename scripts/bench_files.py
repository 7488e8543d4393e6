# Power bench files from the design description

import json
from pathlib import Path

POWER_BENCH = Path("tb/power_bench.sv")
NAMED_BENCH_TOP = "nizwa_tx_tb"


def power_bench_files(design_file, work):
    # Return the bench's files with the power bench last, and the bench's data folder
    # The power bench instantiates nizwa_tx's bench by name. For another bench top, such as the two-pass
    # derivative's, a copy that names that top is written into the work folder instead.
    design = json.loads(Path(design_file).read_text())
    bench = design["bench"]
    files = [Path(name).resolve() for name in bench["files"]]
    power_bench = POWER_BENCH.resolve()
    if bench["top"] != NAMED_BENCH_TOP:
        text = POWER_BENCH.read_text()
        instance = f"  {NAMED_BENCH_TOP} bench ();"
        if text.count(instance) != 1:
            raise ValueError(f"{POWER_BENCH} holds no single line '{instance.strip()}'")
        power_bench = Path(work) / "power_bench.sv"
        power_bench.write_text(f"// Copy of {POWER_BENCH} for {bench['top']}, written by scripts/bench_files.py\n"
                               + text.replace(instance, f"  {bench['top']} bench ();"))
    return files + [power_bench], bench["data"][0]
