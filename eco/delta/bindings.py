"""Bindings of dem_lock_delta's ports to the 1.0 database.

Reads the 1.0 synthesis netlist, in which every module of the hierarchy keeps
its ports, to find the registers behind each input and the pins that each
output takes over, and prints one binding a line for the ECO stage.
"""

import re
import sys
from pathlib import Path

DETECTOR = "u_core.u_error_detectors"
PIPELINE = "u_core.u_context_pipeline"
LOOP_FILTERS = "u_core.u_loop_filters"
REGISTERS = "u_registers"
SCHEDULER = "u_core.u_slot_scheduler"
MACRO_4 = "u_core/u_context_ram/g_bank\\[4\\].u_macro"
MACRO_6 = "u_core/u_context_ram/g_bank\\[6\\].u_macro"


# the registers of dem_lock_delta and their names in the patched RTL, which the equivalence checks pair
REGISTER_NAMES = [
    ("track_held", "u_core/u_error_detectors/track_held"),
    ("new_track_count", "u_core/u_error_detectors/new_track_count"),
    ("timing_low", "u_core/u_error_detectors/timing_low"),
    ("track_count", "u_core/u_context_pipeline/detector_track_count"),
    ("shadow_low", "u_core/u_context_pipeline/shadow_low"),
    ("built_held", "u_core/u_context_pipeline/book_built_held"),
    ("shadow_line", "u_core/u_context_pipeline/shadow_line"),
    ("shadow_follows", "u_core/u_context_pipeline/shadow_follows"),
    ("shadow_held", "u_core/u_context_pipeline/shadow_held"),
    ("shadow_high", "u_core/u_context_pipeline/shadow_high"),
    ("shadow_high_next", "u_core/u_context_pipeline/shadow_high_next"),
    ("track_count_next", "u_core/u_context_pipeline/track_count_next"),
    ("integral_shift", "u_core/u_context_pipeline/integral_line"),
]

MASTERS = {}


def parse(path):
    """Cells of each module: {instance path: [(cell, {pin: net})]}."""
    modules = {}
    current = None
    cell = None
    instance = None
    for line in open(path):
        header = re.match(r"module \\?\S+?\$dem\.(\S+)\s*\(", line)
        if header:
            instance = header.group(1)
            current = modules.setdefault(instance, [])
            continue
        if current is None:
            continue
        start = re.match(r"\s+(\w+)\s+(\\\S+|\w+)\s+\($", line)
        if start:
            cell = (start.group(2).lstrip("\\"), {})
            MASTERS.setdefault(instance, {})[cell[0]] = start.group(1)
            current.append(cell)
            continue
        pin = re.match(r"\s+\.(\w+)\((.*)\),?$", line)
        if pin and cell is not None:
            cell[1][pin.group(1)] = pin.group(2).strip()
            continue
        if line.startswith("endmodule"):
            current = None
    return modules


def register(modules, instance, name):
    """The flip-flop of a register bit, by its synthesis name."""
    found = [cell for cell, _ in modules[instance] if cell.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"bindings: {instance} has {len(found)} flip-flops named {name}")
    return f"{instance.replace('.', '/')}/{escape(found[0])}"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def port_loads(modules, instance, port):
    """Every cell pin of a module that reads one of its port bits, through the buffers that synthesis
    put in, since the flow removes those."""
    readers = {}
    for cell, pins in modules[instance]:
        for pin, net in pins.items():
            readers.setdefault(net, []).append((cell, pin))
    masters = {cell: master for cell, master in MASTERS.get(instance, {}).items()}
    loads = []
    pending = [port]
    while pending:
        net = pending.pop()
        for cell, pin in readers.get(net, []):
            if pin in ("Y", "QN", "CON", "SN"):
                continue
            if masters.get(cell, "").startswith("BUF"):
                pending.append(dict(modules_pins(modules, instance, cell))["Y"])
            else:
                loads.append(f"{instance.replace('.', '/')}/{escape(cell)} {pin}")
    if not loads:
        raise SystemExit(f"bindings: nothing in {instance} reads {port}")
    return loads


def modules_pins(modules, instance, cell):
    for name, pins in modules[instance]:
        if name == cell:
            return pins.items()
    raise SystemExit(f"bindings: no cell {cell} in {instance}")


def main(path, bindings, sources_file):
    modules = parse(path)
    lines = []
    sources = []

    def read(port, instance, name, pin="QN"):
        lines.append(f"{port} pin {register(modules, instance, name)} {pin}")

    def drive(port, pins, source=None):
        for entry in pins:
            lines.append(f"{port} drive {entry}")
            if source:
                sources.append(f"{entry} {source}")

    # detector
    read("detector_clk", DETECTOR, "locked_held", "CLK")
    read("evaluate_n", DETECTOR, "pipe_valid[4]")
    read("valid_n", DETECTOR, "valid")
    for bit in range(11):
        read(f"error_value_n[{bit}]", DETECTOR, f"error_value[{bit}]")
        read(f"amplitude_value_n[{bit}]", DETECTOR, f"amplitude_value[{bit}]")
    read("locked_held_n", DETECTOR, "locked_held")
    for bit in range(10):
        read(f"timer_held_n[{bit}]", DETECTOR, f"timer_held[{bit}]")
        drive(f"timer_next[{bit}]", [f"{register(modules, DETECTOR, f'new_lock_timer[{bit}]')} D"])
    drive("locked_next", [f"{register(modules, DETECTOR, 'new_locked')} D"])
    for bit in range(1, 6):
        read(f"timing_d[{bit}]", DETECTOR, f"timing_upper[{bit}]", "D")
        drive(f"timing_upper_d[{bit}]", [f"{register(modules, DETECTOR, f'timing_upper[{bit}]')} D"])
    read("timing_d[0]", DETECTOR, "phase_error[0]", "D")
    drive("timing_low", port_loads(modules, LOOP_FILTERS, "timing_error[0]"), register(modules, DETECTOR, "phase_error[0]"))
    drive("retry_next", [f"{register(modules, DETECTOR, 'retry')} D"])

    # context pipeline. build_at keeps its declared indices, and one flip-flop serves the two cycles
    # of a record stage under the even one: build_at[20] is the build flag of cycle 21 (the first
    # read of macro 6's book word) and build_at[22] that of cycle 22 (the second)
    read("pipeline_clk", PIPELINE, "lock_line[3]", "CLK")
    read("phase_n", SCHEDULER, "phase")
    read("build_first_n", PIPELINE, "build_at[20]")
    read("build_second_n", PIPELINE, "build_at[22]")
    for bit in range(7):
        read(f"lock_count_n[{bit}]", PIPELINE, f"detector_lock_count[{bit}]")
    read("locked_read_n", PIPELINE, "detector_locked")
    for bit in range(4):
        read(f"lock_line_n[{bit}]", PIPELINE, f"lock_line[{bit}]")
    for bit in range(20):
        read(f"loop_position_n[{bit}]", LOOP_FILTERS, f"new_timing_fraction[{bit}]")
    for bit in range(9):
        read(f"loop_position_n[{20 + bit}]", LOOP_FILTERS, f"new_timing_base[{bit}]")
    for bit in range(16):
        read(f"loop_rate_n[{bit}]", LOOP_FILTERS, f"new_timing_rate[{bit}]")
    read("retry_n", DETECTOR, "retry")
    for bit in range(22):
        lines.append(f"book_high_read[{bit}] pin {MACRO_6} rdata_out[{24 + bit}]")
        if bit < 8:
            lines.append(f"book_write_old[{bit}] pin {MACRO_6} wdata_in[{24 + bit}]")
        lines.append(f"book_write[{bit}] drive {MACRO_6} wdata_in[{24 + bit}]")
    for bit in range(29):
        lines.append(f"timing_write_old[{bit}] pin {MACRO_4} wdata_in[{bit}]")
        lines.append(f"timing_write[{bit}] drive {MACRO_4} wdata_in[{bit}]")
    for bit in range(16):
        loads = port_loads(modules, REGISTERS, f"probe_phase[{16 + bit}]")
        first = loads[0].split()
        lines.append(f"probe_phase_old[{bit}] pin {first[0]} {first[1]}")
        drive(f"probe_phase[{bit}]", loads, register(modules, LOOP_FILTERS, f"new_timing_fraction[{4 + bit}]"))

    # loop filter inputs
    for bit in range(4):
        lines.append(f"integral_field[{bit}] net cfg_loop_gain\\[{12 + bit}\\]")
        drive(f"integral_shift[{bit}]", port_loads(modules, LOOP_FILTERS, f"loop_gain[{12 + bit}]"),
              register(modules, REGISTERS, f"cfg_loop_gain[{12 + bit}]"))
    drive("proportional_on", port_loads(modules, LOOP_FILTERS, "lock_count[4]"), register(modules, PIPELINE, "lock_line[0]"))
    # each register of the delta takes the name of its register in the patched RTL
    for delta_name, rtl_name in REGISTER_NAMES:
        lines.append(f"{delta_name} register {rtl_name}")
    Path(bindings).write_text("\n".join(lines) + "\n")
    Path(sources_file).write_text("\n".join(sources) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
