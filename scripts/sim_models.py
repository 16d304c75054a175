import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Flop outputs are delayed by 10 ps: with zero-delay clock buffers and gates, a flop
# behind more of them would otherwise take the value its driver has just clocked in.
FLOP_OUTPUT_DELAY = "#(0.01)"


def kit_cells(path):
    """Write the kit's cell models, readable by Icarus, to path."""
    text = CELLS.read_text()

    # Icarus rejects the timing blocks, and without them the timing checks' delayed
    # copies of the inputs would float, so the cells read their pins directly
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\n", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);",
                          rf"buf {FLOP_OUTPUT_DELAY} (\1, \2);", text)
    if count == 0:
        raise RuntimeError(f"no flop outputs found in {CELLS}")
    Path(path).write_text(text)


def sram_models(netlist_text):
    """Model files of the SRAM macros that a netlist instantiates."""
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, flags=re.M)))
    files = [SRAM / f"{name}.v" for name in names]
    if names:
        files += [SRAM / core for core in SRAM_CORES]
    return files


def module_ports(netlist_text, module):
    """Direction and width of every port of a module in a netlist, in header order."""
    start = re.search(rf"^module\s+{module}\s*\(", netlist_text, flags=re.M)
    if not start:
        raise RuntimeError(f"module {module} not found")
    end = netlist_text.find("endmodule", start.end())
    body = netlist_text[start.end():end]

    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, flags=re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        raise RuntimeError(f"no ports found on module {module}")
    return ports
