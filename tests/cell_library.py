import os
import re
import shutil
import subprocess
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PROJECT_MODELS = [REPOSITORY / "models" / "fakeregfile_128x64.v", REPOSITORY / "models" / "ICGx1_ASAP7_75t_R.v"]
THRESHOLDS = ("_R", "_L", "_SL")


class LibraryError(Exception):
    pass


class Cell:
    def __init__(self, name, text, source):
        self.name = name
        self.text = text
        self.source = source
        self.inputs = []
        self.outputs = []
        body = re.sub(r"//[^\n]*", "", text)
        for direction, names in re.findall(r"\b(input|output)\b(.*?)(?=;|\)\s*;|\binput\b|\boutput\b)", body, re.S):
            names = re.sub(r"\b(?:wire|reg)\b|\[[^\]]*\]", " ", names)
            for port in filter(None, (n.strip() for n in names.split(","))):
                if not re.fullmatch(r"[A-Za-z_]\w*", port):
                    raise LibraryError(f"{source}: cannot read port '{port}' of {name}")
                (self.inputs if direction == "input" else self.outputs).append(port)

        # plain buffers and inverters, which a scan chain may pass through
        function = body.split("specify")[0]
        gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+|assign|always)\b([^;]*);", function, re.M)
        self.kind = None
        if self.inputs == ["A"] and self.outputs == ["Y"] and len(gates) == 1:
            gate, arguments = gates[0]
            if re.fullmatch(r"\s*\(\s*Y\s*,\s*A\s*\)\s*", arguments) and gate in ("buf", "not"):
                self.kind = "buffer" if gate == "buf" else "inverter"
        self.sequential = bool(re.search(r"\baltos_(dff|latch)", function)) and "GCLK" not in self.outputs
        self.scan_flop = self.sequential and "SI" in self.inputs and "SE" in self.inputs and "QN" in self.outputs
        self.clock_gate = "GCLK" in self.outputs

    def delayed(self, delay):
        # zero-delay gates with an ideal clock tree race at every flop, so flop and latch outputs lag the edge
        text = self.text
        for port in self.outputs:
            text, count = re.subn(rf"^(\s*)(buf|not)\s*\(\s*{port}\s*,", rf"\1\2 #({delay}) ({port},", text, flags=re.M)
            if count != 1:
                raise LibraryError(f"cannot add an output delay to {self.name} pin {port}")
        return Cell(self.name, text, self.source)

    def renamed(self, name):
        text = re.sub(rf"\bmodule\s+{re.escape(self.name)}\b", f"module {name}", self.text, count=1)
        return Cell(name, text, self.source)


def check_simulator():
    # Icarus 12 leaves the delayed nets of the kit's timing checks undriven, so every kit flop stays X
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise LibraryError(f"{tool} not on PATH")
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)\.(\d+)", banner)
    if not match or int(match.group(1)) < 13:
        raise LibraryError(f"Icarus Verilog 13 or later needed, found '{banner.splitlines()[0] if banner else 'nothing'}'")
    return f"Icarus Verilog {match.group(1)}.{match.group(2)}"


def flow_home():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not folder.is_dir():
        raise LibraryError(f"no ASAP7 cell models at {folder}")
    return folder


def load():
    cells = {}
    primitives = {}
    # dff.v is the kit's two-state stand-in for Verilator and would hide the UDP flops
    sources = sorted(p for p in flow_home().glob("*.v") if p.name != "dff.v")
    if not any(p.name.startswith("asap7sc7p5t_SEQ") for p in sources):
        raise LibraryError("the kit's sequential cell models are missing")
    for path in sources + PROJECT_MODELS:
        if not path.is_file():
            raise LibraryError(f"missing model file {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            name = match.group(1)
            if name in cells and path not in PROJECT_MODELS:
                raise LibraryError(f"{name} is defined twice in the kit models")
            # the project's own models replace the kit's
            cells[name] = Cell(name, match.group(0), path)
    return cells, primitives


def lookup(cells, name):
    if name in cells:
        return cells[name]
    for suffix in THRESHOLDS[1:]:
        if name.endswith(suffix):
            base = name[: -len(suffix)] + "_R"
            if base in cells:
                return cells[base].renamed(name)
    return None


def write(cell_types, path, clock_to_q=0.05):
    """Write every model the netlist needs to path and return the cells by name."""
    cells, primitives = load()
    chosen = {}
    missing = []
    for name in sorted(cell_types):
        cell = lookup(cells, name)
        if cell is None:
            missing.append(name)
        else:
            chosen[name] = cell
    if missing:
        raise LibraryError("no model for " + ", ".join(missing))

    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as out:
        out.write("// generated by tests/cell_library.py from the ASAP7 kit models and models/, renamed per threshold\n")
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for cell in chosen.values():
            if cell.sequential and cell.source not in PROJECT_MODELS:
                cell = cell.delayed(clock_to_q)
            out.write("`celldefine\n" + cell.text + "\n`endcelldefine\n\n")
    return chosen
