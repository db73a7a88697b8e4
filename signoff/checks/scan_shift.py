#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models
from netlist import Netlist, written_from
from results import CheckError, figure, run_check

HERE = Path(__file__).resolve().parent
CHAINS = 16

# Clock buffers have no delay here, but each still costs a delta cycle, and the tree balances its
# gated branches with long chains of delay buffers. A flop many buffers deeper than the one that
# feeds its SI would then take the new bit. The flop models get a clock-to-output delay, so every
# clock pin sees the edge before any flop output moves. Hold on these paths is left to STA.
CLOCK_TO_Q = 0.05                            # ns


def trace_chain(chain, netlist, drivers):
    """Scan flops of one chain from scan_out back to scan_in, and the inversions on the way."""
    flops = []
    inversions = 0
    net = netlist.resolve(f"scan_out[{chain}]")
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            raise CheckError(f"chain {chain} stops at net {net}, which has no driver")
        instance, pin = drivers[net]
        cell, pins = netlist.instances[instance]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            inversions += 1
            next_pin = "SI"
        elif re.match(r"(BUF|HB)", cell):
            next_pin = "A"
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            next_pin = "A"
        else:
            raise CheckError(f"chain {chain} runs into {cell} {instance} at net {net}")
        if next_pin not in pins:
            raise CheckError(f"chain {chain} is open at {instance}/{next_pin}")
        net = netlist.resolve(pins[next_pin])
        if len(flops) > len(netlist.instances):
            raise CheckError(f"chain {chain} loops")
    return flops, inversions


def clock_root(flop, netlist, drivers):
    """The port whose clock reaches a flop, through buffers, inverters and clock gates."""
    net = netlist.resolve(netlist.instances[flop][1].get("CLK", ""))
    seen = set()
    while net in drivers:
        if net in seen:
            raise CheckError(f"the clock of {flop} loops")
        seen.add(net)
        instance, pin = drivers[net]
        cell, pins = netlist.instances[instance]
        next_pin = "CLK" if cell.startswith("ICG") else "A"
        if not re.match(r"(BUF|HB|INV|CKINV|ICG)", cell) or next_pin not in pins:
            raise CheckError(f"the clock of {flop} comes from {cell} {instance}")
        net = netlist.resolve(pins[next_pin])
    return net


def main(arguments):
    source = Path(arguments.netlist)
    if not source.is_file():
        raise CheckError(f"missing file {source}")
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    models = kit_models.write_models(build / "models", clock_to_q=CLOCK_TO_Q)
    path = written_from(source, build)
    netlist = Netlist(path)
    drivers = netlist.drivers(kit_models.output_pins(models))

    # CHAINS FROM THE NETLIST
    failures = []
    plusargs = []
    chained = set()
    for chain in range(CHAINS):
        flops, inversions = trace_chain(chain, netlist, drivers)
        if not flops:
            raise CheckError(f"chain {chain} holds no scan flop")
        chained.update(flops)
        figure(f"scan_chain{chain}_flops", len(flops))
        # Both clocks shift together in the bench, so a chain that crosses from one to the other
        # would pass here and fail on silicon.
        roots = sorted({clock_root(flop, netlist, drivers) for flop in flops})
        if len(roots) != 1:
            failures.append(f"chain {chain} holds flops on {' and '.join(roots)}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]
    flops = [name for name, (cell, pins) in netlist.instances.items() if re.match(r"(SDF|DFF)", cell)]
    unchained = [name for name in flops if name not in chained]
    figure("scan_flops", len(chained))
    figure("scan_flops_unchained", len(unchained))

    # SHIFT SIMULATION
    image = build / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image),
               str(HERE / "scan_shift_tb.sv"), str(path)] + [str(model) for model in models]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"Icarus could not compile the netlist, see {build / 'compile.log'}")
    simulated = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True,
                               timeout=arguments.timeout)
    (build / "simulate.log").write_text(simulated.stdout + simulated.stderr)

    results = {}
    for line in simulated.stdout.splitlines():
        if line.startswith("MISMATCH") or line.startswith("ERROR"):
            print(line)
        if match := re.fullmatch(r"CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+)", line):
            results[int(match[1])] = (int(match[3]), int(match[4]))
    for chain in range(CHAINS):
        if chain not in results:
            raise CheckError(f"the simulation gave no result for chain {chain}")
        checked, mismatches = results[chain]
        if checked == 0 or mismatches:
            failures.append(f"chain {chain} shifted {mismatches} of {checked} bits wrong")
    figure("scan_chains_shifted", sum(1 for checked, mismatches in results.values() if checked and not mismatches))
    if unchained:
        failures.append(f"{len(unchained)} flops are on no chain, first {unchained[0]}")
    return failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("netlist", help="gate-level netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("--build", default="build/checks/scan_shift", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    run_check("scan_shift", lambda: main(parser.parse_args()))
