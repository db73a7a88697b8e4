#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

FANOUT_ROWS = 5


def paragraph(text):
    return textwrap.fill(text, 100).splitlines() + [""]


def read_report(path):
    """Key lines up to the first blank line, then the tables, each a list of split rows."""
    if not path.is_file():
        sys.exit(f"missing report {path}")
    head, body = path.read_text().split("\n\n", 1)
    keys = dict(line.split(": ", 1) for line in head.splitlines())
    tables = [[line.split() for line in block.splitlines()] for block in body.strip().split("\n\n")]
    return keys, tables


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def power_section(reports):
    rows = []
    shares = []
    for corner in ("TT", "SS"):
        keys, tables = read_report(reports / f"power_{corner}.txt")
        for window, logic, registers, clock_tree, cells, leakage, srams, total in tables[0][1:]:
            label = window.replace("_", " ")
            rows.append([corner, label, logic, registers, clock_tree, cells, leakage, srams, total])
        shares.append(f"{keys['idle_share_pct']}% at {corner}")
    header = ["corner", "window", "logic", "registers", "clock tree", "standard cells",
              "of it leakage", "SRAMs (estimate)", "total"]
    text = ["Power", "-----", ""]
    text += paragraph("Power in mW on the workload run of the testbench: full load over two group "
                      "periods in steady state, idle from 200 cycles after the last result to the end "
                      "of the run. The SRAM models are typical only, so the SRAM figures are estimates "
                      "and are given at TT alone. The SRAM model charges its clock pin on every cycle, "
                      "with or without an access, so its idle figure is close to its full-load one.")
    text += list_table(header, rows)
    text += paragraph(f"Idle standard-cell power against full load: {', '.join(shares)} "
                      "(the specification's limit is 15% at SS and at TT).")
    return text


def stage_section(reports):
    keys, tables = read_report(reports / "stage_slack.txt")
    rows = []
    for stage, endpoints, slack, *endpoint in tables[0][1:]:
        if endpoint[0].startswith("("):
            note = re.sub(r"(sel_s\d+_)", r"``\1``", " ".join(endpoint).strip("()"))
            rows.append([stage, endpoints, slack, note])
        else:
            rows.append([stage, endpoints, slack, f"``{endpoint[0]}``"])
    text = ["Stage slack", "-----------", ""]
    text += paragraph(f"Worst setup slack in ps of each selection-pipeline stage at SS in ``func``, "
                      f"with its endpoint. Spread {keys.get('spread_ps', '-')} ps against the "
                      f"specification's {keys.get('spread_limit_ps', '120')} ps. "
                      f"Verdict: {keys['verdict']}.")
    return text + list_table(["stage", "endpoints", "slack", "worst endpoint"], rows)


def fanout_section(reports):
    keys, tables = read_report(reports / "fanout.txt")
    counted = tables[0][1:]
    # The database escapes the brackets of bus names.
    rows = [[count, cell, "``" + name.replace("\\", "") + "``"]
            for count, cell, name in counted[:FANOUT_ROWS]]
    text = ["Fanout", "------", ""]
    text += paragraph(f"Sinks of every register output, counted through buffers and inverters: "
                      f"{int(keys['registers']):,} registers, at most {counted[0][0]} sinks, "
                      f"{keys['over_limit']} over the limit of {keys['limit']}, {keys['excluded']} "
                      f"synchronizer and reset registers left out. Verdict: {keys['verdict']}. "
                      f"The largest {FANOUT_ROWS}:")
    return text + list_table(["sinks", "cell", "register"], rows)


def main():
    parser = argparse.ArgumentParser(description="Short excerpt of the reports of make reports, "
                                                 "as reStructuredText.")
    parser.add_argument("reports", help="folder that make reports writes")
    parser.add_argument("--run", required=True, help="name of the run whose layout was reported")
    parser.add_argument("--out", required=True, help="file to write")
    arguments = parser.parse_args()
    reports = Path(arguments.reports)

    text = ["Report excerpts", "===============", ""]
    text += paragraph(f"This file is written by ``runs/reports_excerpt.py`` from the reports that "
                      f"``make reports`` puts in ``{reports}/``, so it is regenerated rather than "
                      f"edited. Run: {arguments.run}.")
    text += power_section(reports) + stage_section(reports) + fanout_section(reports)
    Path(arguments.out).write_text("\n".join(text).rstrip() + "\n")


if __name__ == "__main__":
    main()
