"""Simulation models of the ASAP7 cells and SRAMs, written into a build folder from the kit's own files."""

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PHYSICAL_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS = ["R", "L", "SL"]
SRAMS = ["fakeram_256x64", "fakeram7_256x32"]

# Behavioural sequential cells for Verilator, which reads no UDP table.
BEHAVIOURAL = """
module DFFHQNx{drive}_ASAP7_75t_{flavour} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module SDFHx{drive}_ASAP7_75t_{flavour} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""

BEHAVIOURAL_GATE = """
module ICGx{drive}_ASAP7_75t_{flavour} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def strip_timing(text):
    """Drops specify blocks and feeds the timing checks' delayed nets from their ports."""
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.S | re.M)

    def feed(match):
        names = [name.strip() for name in match.group(1).split(",")]
        if not all(re.fullmatch(r"delayed_[A-Za-z0-9]+", name) for name in names):
            return match.group(0)
        return "\twire " + ", ".join(f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

    return re.sub(r"^\s*wire\s+(delayed_[^;]*);", feed, text, flags=re.M)


def flavour_copies(text):
    return "\n".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in FLAVOURS)


def sram_model(name):
    text = (KIT / f"{name}.v").read_text()
    # The kit's model ORs a written word into the old one. A write replaces it.
    fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    if fixed == text:
        raise RuntimeError(f"the write of {name} is not in the expected form")
    return strip_timing(fixed)


def flop_delay(text, clock_to_q):
    """Puts a clock-to-output delay in ns on the output buffer of every flip-flop model."""
    delayed = set()

    def delay(match):
        body = match.group(0)
        name = re.match(r"module\s+(\w+)", body)[1]
        if not re.match(r"(DFF|SDF)", name):
            return body
        body, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({clock_to_q}) (\2, \3);",
                              body, flags=re.M)
        if count == 1:
            delayed.add(name)
        return body

    text = re.sub(r"^module\s.*?^endmodule", delay, text, flags=re.S | re.M)
    if "SDFHx1_ASAP7_75t_R" not in delayed:
        raise RuntimeError("the output buffer of SDFHx1 is not in the expected form")
    return text


def write_models(folder, sequential="kit", clock_to_q=None):
    """Writes the models and returns their files; sequential is 'kit' (UDPs) or 'behavioural'."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name in CELL_FILES + [SEQUENTIAL_FILE]:
        if not (KIT / "stdcell" / name).is_file():
            raise RuntimeError(f"missing kit model {KIT / 'stdcell' / name}")
    cells = "".join(strip_timing((KIT / "stdcell" / name).read_text()) for name in CELL_FILES)
    if sequential == "kit":
        flops = strip_timing((KIT / "stdcell" / SEQUENTIAL_FILE).read_text())
        cells += flop_delay(flops, clock_to_q) if clock_to_q else flops
    else:
        cells += "".join(BEHAVIOURAL.format(drive=drive, flavour="R") for drive in (1, 2, 3, 4))
        cells += "".join(BEHAVIOURAL_GATE.format(drive=drive, flavour="R")
                         for drive in ("1", "2", "2p67DC", "3", "4DC", "4", "5", "5p33DC", "6p67DC", "8DC"))
    cells += "".join(f"module {cell}_ASAP7_75t_R;\nendmodule\n" for cell in PHYSICAL_CELLS)
    cell_file = folder / "asap7_cells.v"
    cell_file.write_text("`timescale 1ns/1ps\n" + flavour_copies(cells))
    files = [cell_file]
    for name in SRAMS:
        path = folder / f"{name}.v"
        path.write_text("`timescale 1ns/1ps\n" + sram_model(name))
        files.append(path)
    return files


def output_pins(files):
    """Module name to the names of its output ports, read from model files."""
    found = {}
    for path in files:
        for body in re.findall(r"^\s*module\s+(.*?)^\s*endmodule", Path(path).read_text(), flags=re.S | re.M):
            name = re.match(r"(\w+)", body)[1]
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", body, flags=re.M):
                declaration = re.sub(r"\breg\b|\[[^\]]*\]", " ", declaration)
                outputs.update(word.strip() for word in declaration.split(",") if word.strip())
            found[name] = outputs
    return found
