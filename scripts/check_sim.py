import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
MACROS = ("fakeram_256x64", "fakeram7_256x34")
THRESHOLDS = ("R", "L", "SL")
CLOCK_TO_OUTPUT = "0.01"    # ns, in the flop models


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def rtl_files():
    return [ROOT / name for name in json.load(open(ROOT / "design.json"))["files"]]


def strip_specify(text):
    return re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)


# CELL MODELS
# The kit's models take their delayed_* copies of the inputs from the timing checks, which Icarus does not drive, so
# the specify blocks go and each copy becomes a plain assign. Flop outputs get a small clock-to-output delay, because
# in a zero-delay netlist a flop behind more clock buffers would otherwise take its neighbour's new value.
def cell_module(text):
    header = re.match(r"module\s+\w+\s*(?:\(([^)]*)\))?", text)
    ports = (header.group(1) or "").replace(" ", "").split(",")
    copies = [name for name in re.findall(r"\bdelayed_(\w+)\b", text) if name in ports]
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in dict.fromkeys(copies))
    text = strip_specify(text)
    if "altos_dff" in text:
        text = re.sub(r"\bbuf\s*\(", f"buf #({CLOCK_TO_OUTPUT}) (", text)
    return text.replace("endmodule", assigns + "endmodule")


def cell_models(folder):
    primitives = {}
    modules = {}
    for path in sorted((KIT / "stdcell").glob("asap7sc7p5t_*.v")) + [KIT / "stdcell/empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), cell_module(match.group(0)))
    if len(modules) < 100:
        fail(f"only {len(modules)} cell models found under {KIT / 'stdcell'}")

    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for threshold in THRESHOLDS:
        lines += [text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") for text in modules.values()]
    path = folder / "cells.v"
    path.write_text("\n".join(lines) + "\n")
    return path


# MACRO MODELS
# The kit's fakeram ORs a write into the old row, which keeps the X of a row never written before, so a write here
# replaces the row as the macro does.
def macro_models(folder):
    paths = []
    for name in MACROS:
        text = strip_specify((KIT / f"{name}.v").read_text())
        text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            fail(f"the write of the kit's {name} model has changed")
        paths.append(folder / f"{name}.v")
        paths[-1].write_text(text)
    return paths


# The scan shift takes empty macros, because their outputs play no part there. The models would otherwise clear their
# whole array at every edge at which the shifting registers put an unknown address on their pins.
def macro_stubs(folder):
    paths = []
    for name in MACROS:
        text = (KIT / f"{name}.v").read_text()
        header = re.search(rf"module\s+{name}\s*\(.*?\);", text, re.S).group(0)
        declarations = re.findall(r"^\s*(?:parameter|input|output)\b.*?;", text, re.M)
        paths.append(folder / f"{name}_stub.v")
        paths[-1].write_text("\n".join([header] + declarations + ["endmodule"]) + "\n")
    return paths


# RTL COPY
def rtl_copy(folder, patch=None):
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for source in rtl_files():
        sources.append(folder / source.name)
        sources[-1].write_text(source.read_text())
    if patch:
        result = subprocess.run(["patch", "-p2", "-d", str(folder), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            print(f"{patch} does not apply to the RTL: {result.stderr.strip()}")
            sys.exit(2)
    return sources


# Icarus 13 cannot elaborate parts of the RTL (arrays of structs, variable selects of packed arrays), so it simulates
# the RTL as Yosys writes it after proc. Branches become multiplexers there, and an X select yields X where the RTL's
# if statement would have taken the else branch, so this is the stricter form for an X check.
def rtl_verilog(folder, patch=None):
    sources = rtl_copy(folder, patch)
    libraries = KIT.parent / "lib/NLDM"
    blackboxes = [libraries / f"{name}.lib" for name in MACROS] + [libraries / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
    output = folder / "rtl.v"
    script = (f"read_liberty -lib {' '.join(map(str, blackboxes))}; "
              f"read_slang {' '.join(map(str, sources))} --top match_slice --keep-hierarchy --ignore-assertions; "
              f"setattr -unset init; proc; bmuxmap; demuxmap; bwmuxmap; opt_clean; write_verilog -noattr {output}")
    run(["yosys", "-q", "-m", "slang", "-p", script], 900, folder / "yosys.log")
    return [output]


# ICARUS
def simulate(folder, top, sources, include=None, defines=(), cwd=None, timeout=3600):
    binary = folder.resolve() / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(binary), "-s", top]
    command += ([f"-I{include}"] if include else []) + [f"-D{define}" for define in defines]
    run(command + [str(path) for path in sources], timeout, folder / "compile.log")
    return run(["vvp", "-n", str(binary)], timeout, folder / "run.log", cwd)


def run(command, timeout, log, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    return result.stdout
