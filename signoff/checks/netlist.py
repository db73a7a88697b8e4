"""A reader for the flat gate-level netlists that OpenROAD and Yosys write."""

import re
import subprocess
from pathlib import Path

IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|[^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def net_name(text):
    """The plain name of a net: an escaped name loses its backslash, a bit select its blanks."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.instances = {}
        self.aliases = {}
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words or words[0] in KEYWORDS:
                continue
            if words[0] == "assign":
                match = re.fullmatch(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|\S+)\s*", statement, re.S)
                if not match:
                    raise ValueError(f"unparsed assignment in {path}: {' '.join(statement.split())[:120]}")
                self.aliases[net_name(match[1])] = net_name(match[2])
                continue
            match = re.fullmatch(r"(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement in {path}: {' '.join(statement.split())[:120]}")
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match[3]) if net.strip()}
            self.instances[net_name(match[2])] = (match[1], pins)

    @staticmethod
    def statements(text):
        # Escaped names end at white space and may hold a semicolon, so the text is split by hand.
        statement = []
        index = 0
        while index < len(text):
            character = text[index]
            if character == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                statement.append(text[index:end])
                index = end
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            index += 1

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def drivers(self, outputs):
        """Net to (instance, pin) of its driver, with outputs giving each cell's output pins."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()) or re.sub(r"\[\d+\]$", "", pin) in outputs.get(cell, ()):
                    found[net] = (name, pin)
        return found


def written_from(path, folder):
    """The netlist itself, or one that openroad writes from a database into folder."""
    path = Path(path)
    if path.suffix != ".odb":
        return path
    written = Path(folder) / f"{path.stem}.v"
    script = Path(folder) / "write_netlist.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{written}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not written.is_file():
        raise RuntimeError(f"openroad could not write the netlist of {path}")
    return written
