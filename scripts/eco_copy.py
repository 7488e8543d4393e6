#!/usr/bin/env python3
# Design file of a patched copy

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"eco copy: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the design file and RTL list of a patched source copy.")
    parser.add_argument("--design", default="design.json", help="the checkout's design file")
    parser.add_argument("--copy", required=True, help="folder of the copy, from the checkout's root")
    parser.add_argument("--folders", nargs="+", required=True, help="folders that the copy holds")
    parser.add_argument("--list", default="rtl/files.f", help="the checkout's RTL list")
    parser.add_argument("--bench-plusarg", action="append", default=[], help="added to every bench run")
    parser.add_argument("--output", required=True, help="design file to write")
    parser.add_argument("--files", required=True, help="RTL list to write")
    options = parser.parse_args()

    copy = Path(options.copy)
    folders = [folder.rstrip("/") for folder in options.folders]

    # Map a path of the checkout into the copy
    def moved(path):
        if any(path == folder or path.startswith(folder + "/") for folder in folders):
            target = copy / path
            if not target.exists():
                fail(f"{path} is not in the copy")
            return str(target)
        return path

    design = json.loads(Path(options.design).read_text())
    changed = 0

    # Rewrite the design's sources and the bench's files and data
    for holder, key in ((design, "files"), (design, "inc"), (design["bench"], "files"), (design["bench"], "inc"),
                        (design["bench"], "data")):
        paths = holder.get(key) or []
        holder[key] = [moved(path) for path in paths]
        changed += sum(1 for old, new in zip(paths, holder[key]) if old != new)
    for key in ("spec", "model"):
        if design.get(key):
            new = moved(design[key])
            changed += new != design[key]
            design[key] = new

    # Point every run at the copy's data
    if options.bench_plusarg:
        design["bench"]["plusargs"] = [" ".join([run] + options.bench_plusarg) for run in design["bench"]["plusargs"]]
    if changed == 0:
        fail(f"no path of {options.design} lies in {', '.join(folders)}")

    Path(options.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco copy: wrote {options.output}, {changed} paths moved into {copy}")

    # Write the RTL list with paths from the checkout's root
    lines = []
    for line in Path(options.list).read_text().splitlines():
        path = line.split("//")[0].split("#")[0].strip()
        if path:
            lines.append(moved(path))
    if not lines:
        fail(f"{options.list} names no file")
    Path(options.files).write_text("\n".join(lines) + "\n")
    print(f"eco copy: wrote {options.files}, {len(lines)} files")


if __name__ == "__main__":
    main()
