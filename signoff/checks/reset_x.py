#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models
from results import CheckError, figure, run_check

HERE = Path(__file__).resolve().parent
OUTPUTS = ["ch_ready", "chain_in_credit", "chain_out_valid", "chain_out_last",
           "res_valid", "res_last", "res_empty", "ring_out"]


def main(arguments):
    design = json.loads(Path(arguments.design).read_text())
    sources = [Path(name) for name in design["files"]]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing file {source}")
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    models = kit_models.write_models(build / "models")

    # COMPILE
    image = build / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image)]
    command += [str(path) for path in sources + models + [HERE / "reset_x_tb.sv"]]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if re.search(r"\berror\b", line, re.I) and not re.search(r"\d+ error\(s\)", line)]
    if compiled.returncode != 0:
        for line in errors[:60]:
            print(line)
        figure("icarus_errors", len(errors))
        first = errors[0] if errors else f"exit code {compiled.returncode}"
        return [f"Icarus could not compile the RTL ({len(errors)} errors, first {first})"]

    # SIMULATE
    simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    (build / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    unknown = {}
    result = None
    for line in simulated.stdout.splitlines():
        if match := re.match(r"UNKNOWN (\w+) (\S+) at ([0-9.]+) ns$", line):
            unknown[match[1]] = (match[2], match[3])
            print(line)
        elif match := re.match(r"RESULT compute_samples (\d+) ring_samples (\d+) unknown_samples (\d+)$", line):
            result = [int(value) for value in match.groups()]
    if simulated.returncode != 0 or result is None:
        raise CheckError(f"the simulation ended without its result line (exit code {simulated.returncode})")

    compute_samples, ring_samples, unknown_samples = result
    figure("reset_x_compute_samples", compute_samples)
    figure("reset_x_ring_samples", ring_samples)
    figure("reset_x_unknown_outputs", len(unknown))
    if compute_samples == 0 or ring_samples == 0:
        return ["no output was sampled after the resets"]
    if unknown:
        first = ", ".join(f"{name} at {time} ns" for name, (value, time) in unknown.items())
        return [f"unknown after the resets: {first}"]
    return []


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL through both resets.")
    parser.add_argument("design", help="design.json")
    parser.add_argument("--build", default="build/checks/reset_x", help="work folder")
    run_check("reset_x", lambda: main(parser.parse_args()))
