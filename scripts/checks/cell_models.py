# ASAP7 cell models for simulation

import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODEL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SUFFIX = re.compile(r"_ASAP7_75t_(\w+?)\b")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


class ModelError(Exception):
    pass


def flavours_in(paths):
    found = set()
    for path in paths:
        found.update(SUFFIX.findall(Path(path).read_text(errors="replace")))
    return sorted(found)


def write_models(flavours, path):
    # The kit ships only the R flavour, and the cells are logically equal in
    # every flavour, so each module is copied under the other suffixes.
    sources = sorted(MODEL_DIR.glob("asap7sc7p5t_*.v"))
    if not sources or not (MODEL_DIR / "empty.v").is_file():
        raise ModelError(f"no ASAP7 cell models in {MODEL_DIR}")
    sources.append(MODEL_DIR / "empty.v")
    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            name = match.group(1)
            if name in primitives and primitives[name] != match.group(0):
                raise ModelError(f"primitive {name} differs between the kit's model files")
            primitives[name] = match.group(0)
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    if not modules:
        raise ModelError(f"no cell modules found in {MODEL_DIR}")

    # Delay flop and latch outputs by 20 ps
    # The netlist's clock buffers have no delay here, so a flop clocked a few
    # buffers deeper than its neighbour would take the neighbour's new value
    # in the same edge.
    delayed = 0
    for index, module in enumerate(modules):
        if "altos_dff" in module or ("altos_latch" in module and not module.startswith("module ICG")):
            modules[index], count = FLOP_OUTPUT.subn(r"\1buf #(0.02) (\2, \3);", module)
            delayed += count

    # Give the shared primitives once, since several model files repeat them
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for flavour in flavours:
        lines += [module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for module in modules]
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n\n".join(lines) + "\n")
    print(f"Cell models: {len(modules)} cells in flavours {', '.join(flavours)}, {delayed} outputs delayed",
          flush=True)
    return path
