#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models
from netlist import written_from
from results import CheckError, figure, run_check

HERE = Path(__file__).resolve().parent
PERIOD_NS = 0.941


def main(arguments):
    source = Path(arguments.netlist)
    bench = Path("tb/sus_node_tb.sv")
    for path in (source, bench):
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    models = kit_models.write_models(build / "models", sequential="behavioural")
    netlist = written_from(source, build)

    # BUILD
    # Verilator leaves out names that begin with an underscore unless told, and most netlist
    # nets have such names.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(arguments.threads),
               "--top-module", "power_trace_top", "-Mdir", str(build / "obj"), "-o", "power_trace"]
    command += [str(path) for path in [netlist] + models + [bench, HERE / "power_trace_top.sv"]]
    built = subprocess.run(command, capture_output=True, text=True)
    (build / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        errors = [line for line in built.stderr.splitlines() if line.startswith("%Error")]
        first = errors[0] if errors else f"see {build / 'build.log'}"
        raise CheckError(f"Verilator could not build the bench on {netlist}: {first}")

    # WINDOWS
    binary = build / "obj" / "power_trace"
    failures = []
    for window in ("steady", "idle"):
        vcd = build / f"{window}.vcd"
        vcd.unlink(missing_ok=True)
        run = subprocess.run([str(binary), "+test=workload", f"+power_window={window}", f"+vcd={vcd}",
                              f"+period_ns={PERIOD_NS}"], capture_output=True, text=True,
                             timeout=arguments.timeout)
        (build / f"{window}.log").write_text(run.stdout + run.stderr)
        times = dict(re.findall(rf"^POWER_WINDOW {window} (start|end) ([0-9.]+) ns$", run.stdout, re.M))
        errors = re.findall(r"^(POWER_WINDOW ERROR.*|BENCH FAIL.*)$", run.stdout, re.M)
        if errors or set(times) != {"start", "end"} or not vcd.is_file():
            first = errors[0] if errors else f"see {build / (window + '.log')}"
            failures.append(f"no {window} window: {first}")
            continue
        figure(f"power_{window}_from_ns", times["start"])
        figure(f"power_{window}_to_ns", times["end"])
        print(f"activity {vcd}")
    return failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Activity of the workload run on a netlist, in a steady "
                                                 "and an idle window.")
    parser.add_argument("netlist", help="gate-level netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("--build", default="build/checks/power",
                        help="work folder, which receives steady.vcd and idle.vcd")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each run in seconds")
    run_check("power_trace", lambda: main(parser.parse_args()))
