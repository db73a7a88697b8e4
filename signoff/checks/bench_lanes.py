#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models
from results import CheckError, figure, run_check

# The sign-off runs the testbench with the design's default LANES and no parameter override, so the
# 16-lane Gram rate is run here, on a copy of the RTL whose LANES default is 16.
LANES_DEFAULT = re.compile(r"(parameter\s+int\s+LANES\s*=\s*)8\b")


def main(arguments):
    design = json.loads(Path(arguments.design).read_text())
    rtl = Path(arguments.rtl)
    build = Path(arguments.build)
    if build.exists():
        shutil.rmtree(build)
    copy = build / "rtl"
    copy.mkdir(parents=True)

    # RTL AT 16 LANES
    sources = []
    for name in design["files"]:
        source = rtl / Path(name).name
        if not source.is_file():
            raise CheckError(f"missing file {source}")
        text = source.read_text()
        if Path(name).stem == design["top"]:
            text, count = LANES_DEFAULT.subn(rf"\g<1>{arguments.lanes}", text)
            if count != 1:
                raise CheckError(f"no 'parameter int LANES = 8' default in {source}")
        (copy / source.name).write_text(text)
        sources.append(copy / source.name)
    bench = [Path(name) for name in design["bench"]["files"]]
    models = kit_models.write_models(build / "models")

    # COMPILE
    command = ["verilator", "--binary", "-j", str(arguments.threads), "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--top-module", design["bench"]["top"], "--Mdir", str(build / "obj"),
               "-o", "bench", "-Itb", f"-I{copy}"]
    command += [str(path) for path in models + sources + bench]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "%Error" in line]
        raise CheckError(f"Verilator could not build the bench: {errors[0] if errors else compiled.returncode}")

    # SIMULATE
    run = [str(build / "obj" / "bench"), "+test=gram_rate", f"+lanes={arguments.lanes}", "+period_ns=0.941"]
    simulated = subprocess.run(run, capture_output=True, text=True, timeout=600)
    (build / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    # Verilator closes the output with its own statistics lines, which start with '- '.
    lines = [line for line in simulated.stdout.splitlines() if not line.startswith("- ")]
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("COVER gram rate"):
            print(line)
        if match := re.match(r"COVER gram rate at \d+ lanes: (\d+) pairs, worst (\d+) cycles", line):
            figure(f"bench_gram_cycles_{arguments.lanes}_lanes", match[2])
    if not lines or lines[-1].strip() != "BENCH PASS":
        last = lines[-1] if lines else f"no output, exit code {simulated.returncode}"
        return [f"the gram_rate run at {arguments.lanes} lanes did not pass ({last})"]
    return []


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="The testbench's gram_rate run on the RTL at 16 lanes.")
    parser.add_argument("design", help="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to copy")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", default="build/checks/bench_lanes", help="work folder")
    run_check("bench_lanes", lambda: main(parser.parse_args()))
