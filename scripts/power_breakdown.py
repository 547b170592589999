#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power by figure, unit and register bank
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = [
    "power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "leakage_power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "workload_ns",
    "workload_energy_nj",
]

TOLERANCE = 0.005

LANE_UNITS = ["col_merge", "event_buffer", "hit_encoder", "lane_packer", "SRAM macros"]
SHARED_UNITS = [
    "readout_ctrl",
    "frame_merger",
    "frame_fifo",
    "axi_regs",
    "clock_divider, reset_sync",
    "clock tree buffers",
    "clock gates",
    "others: reset tree",
    "others: scan enable",
    "others: shared logic",
]

# Register bank classes in print order: unit, register name pattern
BANKS = [
    ("end-pointer table", "event_buffer", r"entry_(tag|end|enabled|truncated|discarded)\["),
    ("packer queue", "lane_packer", r"entry_(data|length)\["),
    ("column-port slots", "col_merge", r""),
    ("read registers", "event_buffer", r"read_(addr|map|tot|valid)\b"),
    ("macro write registers", "event_buffer", r"(write|memory)_"),
    ("other buffer registers", "event_buffer", r""),
    ("other packer registers", "lane_packer", r""),
    ("encoder stages", "hit_encoder", r""),
    ("merger field registers", "frame_merger", r"(field|length)\["),
    ("other merger registers", "frame_merger", r""),
    ("frame FIFO entries", "frame_fifo", r"entry\["),
    ("frame port register", "frame_fifo", r"frame_(data|type|valid)\b"),
    ("frame FIFO control", "frame_fifo", r""),
    ("readout request queue", "readout_ctrl", r"queue"),
    ("other readout registers", "readout_ctrl", r""),
    ("AXI registers", "axi_regs", r"(?!counter\[)"),
    ("status counters", "axi_regs", r"counter\["),
    ("reset and divider registers", "clock_divider, reset_sync", r""),
]
CLOCK_TREE = "clock tree"
CLOCK_GATES = "clock gates"
MACROS = "SRAM macros"
UNCLASSIFIED = "unclassified"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
GATE_CELL = re.compile(r"sg13g2_slgcp_")
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
MACRO_CELL = re.compile(r"RM_IHPSG13_")
CLOCK_BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_")

LANE_NAME = re.compile(r"g_lane\[(\d+)\]\.u_lane\.(.*)")
SHARED_PREFIXES = {
    "u_readout_ctrl": "readout_ctrl",
    "u_frame_merger": "frame_merger",
    "u_frame_fifo": "frame_fifo",
    "u_axi_regs": "axi_regs",
    "u_clock_divider": "clock_divider, reset_sync",
    "u_core_reset": "clock_divider, reset_sync",
    "u_axi_reset": "clock_divider, reset_sync",
}


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_figures(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: no report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise BreakdownError(f"{path}: no power check")
    if check.get("status") != "pass":
        raise BreakdownError(f"{path}: power check status {check.get('status')}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: no instance table")
    instances = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power value is not a number")
            if fields[0] in instances:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} listed twice")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9):
                raise BreakdownError(f"{path}:{number}: internal, switching and leakage do not add up")
            instances[fields[0]] = (fields[1], values)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


def read_netlist(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: no netlist")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, re.S)
    if header is None or "endmodule" not in text:
        raise BreakdownError(f"{path}: no module")
    body = text[header.end():text.rindex("endmodule")]
    cells = {}
    pins = {}
    inputs = set()
    instance_pattern = re.compile(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\Z", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("wire", "output", "inout", "supply0", "supply1"):
            continue
        if keyword == "input":
            inputs.update(expand_input(statement))
            continue
        match = instance_pattern.match(statement)
        if match is None:
            raise BreakdownError(f"{path}: statement not understood: {statement[:80]}")
        instance = match.group(2).lstrip("\\")
        cells[instance] = match.group(1)
        pins[instance] = []
        for pin, expression in connection.findall(match.group(3)):
            if expression.startswith("{"):
                nets = [item.strip() for item in expression[1:-1].split(",")]
            else:
                nets = [expression.strip()]
            for net in nets:
                if net and not re.match(r"\d+'", net):
                    pins[instance].append((pin, net.lstrip("\\")))
    return cells, pins, inputs


def expand_input(statement):
    match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\Z", statement)
    if match is None:
        raise BreakdownError(f"input declaration not understood: {statement}")
    name = match.group(3).lstrip("\\")
    if match.group(1) is None:
        return {name}
    high, low = int(match.group(1)), int(match.group(2))
    return {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, cells, pins, inputs):
        self.cells = cells
        self.pins = pins
        self.inputs = inputs
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, connections in pins.items():
            for pin, net in connections:
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise BreakdownError(f"net {net} has two drivers, {self.driver[net]} and {instance}")
                    self.driver[net] = instance
                else:
                    self.loads[net].append((instance, pin))

    def output_nets(self, instance):
        return [net for pin, net in self.pins[instance] if pin in OUTPUT_PINS]

    def input_nets(self, instance, only=None):
        return [net for pin, net in self.pins[instance]
                if pin not in OUTPUT_PINS and (only is None or pin in only)]

    def clock_network(self):
        """Buffers and inverters on the clock path of every register, gate and macro."""
        found = set()
        pending = [net for instance in self.cells for pin, net in self.pins[instance] if pin in CLOCK_PINS]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            cell = self.cells[driver]
            if GATE_CELL.match(cell):
                pending.extend(self.input_nets(driver, only={"CLK"}))
            elif CLOCK_BUFFER_CELL.match(cell):
                found.add(driver)
                pending.extend(self.input_nets(driver))
        return found


def is_endpoint(cell):
    return bool(REGISTER_CELL.match(cell) or MACRO_CELL.match(cell) or GATE_CELL.match(cell))


def forward_labels(netlist, endpoint_label, port_label):
    """Labels of the endpoints that each combinational cell's fan-out reaches."""
    labels = {}
    for start in netlist.cells:
        if start in labels or is_endpoint(netlist.cells[start]):
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in labels:
                continue
            loads = [load for net in netlist.output_nets(instance) for load in netlist.loads.get(net, [])]
            if not expanded:
                active.add(instance)
                stack.append((instance, True))
                for load, _ in loads:
                    if load not in labels and load not in active and not is_endpoint(netlist.cells[load]):
                        stack.append((load, False))
                continue
            found = set()
            for load, pin in loads:
                if is_endpoint(netlist.cells[load]):
                    found.add(endpoint_label(load, pin))
                else:
                    found |= labels.get(load, set())
            for net in netlist.output_nets(instance):
                if net not in netlist.loads:
                    found.add(port_label(net))
            labels[instance] = frozenset(found)
            active.discard(instance)
    return labels


def backward_labels(netlist, instance, start_label):
    """Labels of the registers, macros and ports that feed a combinational cell."""
    found = set()
    pending = list(netlist.input_nets(instance))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            if net in netlist.inputs:
                found.add(start_label(None, net))
            continue
        cell = netlist.cells[driver]
        if is_endpoint(cell):
            found.add(start_label(driver, None))
        elif not re.match(r"sg13g2_tie", cell):
            pending.extend(netlist.input_nets(driver))
    found.discard(None)
    return found


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def unit_of_name(name):
    """(lane or None, unit, register name) from a hierarchical instance name."""
    lane = LANE_NAME.match(name)
    if lane:
        rest = lane.group(2)
        if ".u_sram_" in rest:
            return int(lane.group(1)), "SRAM macros", ""
        for unit in LANE_UNITS:
            prefix = f"u_{unit}."
            if rest.startswith(prefix):
                return int(lane.group(1)), unit, rest[len(prefix):]
        return int(lane.group(1)), None, rest
    head, _, rest = name.partition(".")
    if head in SHARED_PREFIXES:
        return None, SHARED_PREFIXES[head], rest
    return None, None, name


def unit_of_port(net):
    port = re.match(r"col(\d+)_", net)
    if port:
        return (int(port.group(1)) // 2, "col_merge")
    if net.startswith("frame_"):
        return (None, "frame_fifo")
    if net.startswith("rdo_"):
        return (None, "readout_ctrl")
    if net.startswith("s_axi_") or net == "axi_clk_en":
        return (None, "axi_regs")
    return (None, "others: shared logic")


def bank_of_register(name):
    lane, unit, register = unit_of_name(name)
    if unit is None:
        return None
    for bank, bank_unit, pattern in BANKS:
        if bank_unit == unit and re.match(pattern, register):
            return bank
    return None


def classify(instances, netlist):
    clock_buffers = netlist.clock_network()

    def endpoint_unit(instance, pin):
        if pin == "RESET_B":
            return (None, "others: reset tree")
        if pin == "SCE":
            return (None, "others: scan enable")
        lane, unit, _ = unit_of_name(instance)
        if unit == "SRAM macros":
            unit = "event_buffer"
        if GATE_CELL.match(netlist.cells[instance]) and unit is None:
            return (None, "clock gates")
        return (lane, unit or "others: shared logic")

    def endpoint_bank(instance, pin):
        cell = netlist.cells[instance]
        if pin in ("RESET_B", "SCE") or MACRO_CELL.match(cell):
            return UNCLASSIFIED
        if GATE_CELL.match(cell):
            return CLOCK_GATES
        return bank_of_register(instance) or UNCLASSIFIED

    def start_unit(instance, port):
        if port is not None:
            if port in ("clk", "rst_n", "s_axi_aresetn", "test_mode", "scan_en") or port.startswith("scan_in"):
                return None
            return unit_of_port(port)
        lane, unit, _ = unit_of_name(instance)
        if unit == "SRAM macros":
            unit = "event_buffer"
        return (lane, unit) if unit else None

    units = forward_labels(netlist, endpoint_unit, unit_of_port)
    banks = forward_labels(netlist, endpoint_bank, lambda net: UNCLASSIFIED)

    unit_rows = {}
    bank_rows = {}
    for name, (cell, values) in instances.items():
        if GATE_CELL.match(cell):
            unit_rows[name] = (None, "clock gates")
            bank_rows[name] = (CLOCK_GATES, "gate")
            continue
        if name in clock_buffers or (name not in netlist.cells and name.startswith("clkbuf_")):
            unit_rows[name] = (None, "clock tree buffers")
            bank_rows[name] = (CLOCK_TREE, "buffer")
            continue
        lane, unit, _ = unit_of_name(name)
        if REGISTER_CELL.match(cell):
            unit_rows[name] = (lane, unit or "others: shared logic")
            bank = bank_of_register(name)
            bank_rows[name] = (bank or UNCLASSIFIED, "register")
            continue
        if MACRO_CELL.match(cell):
            unit_rows[name] = (lane, "SRAM macros")
            bank_rows[name] = (MACROS, "macro")
            continue
        if name not in netlist.cells:
            if values[3] != 0.0:
                raise BreakdownError(f"instance {name} ({cell}) takes power but is not in the netlist")
            unit_rows[name] = (lane, unit or "others: shared logic")
            bank_rows[name] = (UNCLASSIFIED, "physical")
            continue

        # Logic goes to the one unit that its fan-out reaches, else to the one
        # unit that feeds it
        reached = units.get(name, frozenset())
        if unit is not None:
            unit_rows[name] = (lane, unit)
        elif len(reached) == 1:
            unit_rows[name] = next(iter(reached))
        else:
            feeding = backward_labels(netlist, name, start_unit)
            if len(feeding) == 1:
                unit_rows[name] = next(iter(feeding))
            elif reached and all(label[1] == "others: reset tree" for label in reached):
                unit_rows[name] = (None, "others: reset tree")
            elif reached and all(label[1] == "others: scan enable" for label in reached):
                unit_rows[name] = (None, "others: scan enable")
            else:
                unit_rows[name] = (None, "others: shared logic")
        reached = banks.get(name, frozenset())
        bank = next(iter(reached)) if len(reached) == 1 else UNCLASSIFIED
        bank_rows[name] = (bank, "logic")
    return unit_rows, bank_rows


# ----------------------------------------------------------------------------
# Checks and tables
# ----------------------------------------------------------------------------

def agree(measured, stated):
    return abs(measured - stated) <= max(TOLERANCE * abs(stated), 0.0005)


def power_groups(instances, unit_rows):
    groups = dict.fromkeys(["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"], 0.0)
    for name, (cell, values) in instances.items():
        unit = unit_rows[name][1]
        if MACRO_CELL.match(cell):
            groups["macro_power_mw"] += values[3] * 1e3
        elif unit in ("clock tree buffers", "clock gates"):
            groups["clock_power_mw"] += values[3] * 1e3
        elif REGISTER_CELL.match(cell):
            groups["sequential_power_mw"] += values[3] * 1e3
        else:
            groups["combinational_power_mw"] += values[3] * 1e3
    return groups


def check_sums(figures, instances, unit_rows):
    problems = []
    columns = [("internal_power_mw", 0), ("switching_power_mw", 1), ("leakage_power_mw", 2), ("power_mw", 3)]
    for figure, column in columns:
        total = sum(values[column] for _, values in instances.values()) * 1e3
        if not agree(total, figures[figure]):
            problems.append(f"instances add up to {total:.3f} mW of {figure}, the report gives {figures[figure]:.3f}")
    groups = power_groups(instances, unit_rows)
    for figure, total in groups.items():
        if not agree(total, figures[figure]):
            problems.append(f"the classified instances give {total:.3f} mW of {figure}, the report gives {figures[figure]:.3f}")
    energy = figures["power_mw"] * figures["workload_ns"] * 1e-3
    if not agree(energy, figures["workload_energy_nj"]):
        problems.append(f"power over workload_ns gives {energy:.1f} nJ, the report gives {figures['workload_energy_nj']:.1f}")
    return problems


def print_figures(figures):
    print("Figures")
    for name in FIGURES + ["pad_power_mw"]:
        if name in figures:
            print(f"  {name:<26} {figures[name]:>12.3f}")
    print()


def print_units(instances, unit_rows, bank_rows, total):
    power = defaultdict(float)
    count = defaultdict(int)
    for name, (cell, values) in instances.items():
        lane, unit = unit_rows[name]
        power[(lane, unit)] += values[3] * 1e3
        count[(lane, unit)] += bank_rows[name][1] != "physical"
    lanes = sorted({lane for lane, _ in power if lane is not None})
    print("Power by unit, mW")
    heading = "".join(f"{'lane ' + str(lane):>10}" for lane in lanes)
    print(f"  {'unit':<28}{heading}{'cells':>9}{'total':>10}{'share':>8}")
    table_total = 0.0
    table_cells = 0
    for unit in LANE_UNITS + SHARED_UNITS:
        row = sum(value for (lane, name), value in power.items() if name == unit)
        cells = sum(value for (lane, name), value in count.items() if name == unit)
        if unit in LANE_UNITS:
            lane_columns = "".join(f"{power.get((lane, unit), 0.0):>10.3f}" for lane in lanes)
        else:
            lane_columns = " " * (10 * len(lanes))
        print(f"  {unit:<28}{lane_columns}{cells:>9}{row:>10.3f}{100 * row / total:>7.1f}%")
        table_total += row
        table_cells += cells
    print(f"  {'total':<28}{' ' * (10 * len(lanes))}{table_cells:>9}{table_total:>10.3f}")
    physical = len(instances) - table_cells
    print(f"  {physical} fill and other cells without power are not in the netlist and not counted")
    print()
    return table_total


def print_banks(instances, bank_rows, total):
    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(lambda: defaultdict(int))
    for name, (cell, values) in instances.items():
        bank, kind = bank_rows[name]
        if kind == "physical":
            kind = "logic"
        else:
            count[bank][kind] += 1
        if kind == "register" and "$_DFFE_" in name:
            count[bank]["hold"] += 1
        power[bank][kind] += values[3] * 1e3
    print("Power by register bank, mW")
    print(f"  {'bank':<30}{'cells':>8}{'held':>7}{'mW':>9}{'logic':>8}{'mW':>9}{'total':>10}{'share':>8}")
    table_total = 0.0
    names = [bank for bank, _, _ in BANKS] + [CLOCK_TREE, CLOCK_GATES, MACROS, UNCLASSIFIED]
    for bank in names:
        own = ("register", "gate", "buffer", "macro")
        registers = sum(count[bank][kind] for kind in own)
        register_power = sum(power[bank][kind] for kind in own)
        row = register_power + power[bank]["logic"]
        table_total += row
        print(f"  {bank:<30}{registers:>8}{count[bank]['hold']:>7}{register_power:>9.3f}{count[bank]['logic']:>8}"
              f"{power[bank]['logic']:>9.3f}{row:>10.3f}{100 * row / total:>7.1f}%")
    print(f"  {'total':<30}{'':>8}{'':>7}{'':>9}{'':>8}{'':>9}{table_total:>10.3f}")
    print("  Held registers have a load enable, so they recirculate through a hold multiplexer.")
    print("  Logic is every cell whose whole fan-out ends in the bank, such as its hold multiplexers.")
    print("  The clock tree counts its buffers and inverters, and the clock gates their enable logic.")
    print()
    return table_total


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by figure, unit and register bank")
    parser.add_argument("run", type=Path, help="output folder of a sign-off power run")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--instances", type=Path)
    parser.add_argument("--netlist", type=Path)
    arguments = parser.parse_args()
    report = arguments.report or arguments.run / "report.json"
    table = arguments.instances or arguments.run / "power" / "instances.tsv"
    verilog = arguments.netlist or arguments.run / "layout" / "final.v"

    try:
        figures = read_figures(report)
        instances = read_instances(table)
        netlist = Netlist(*read_netlist(verilog))
        unit_rows, bank_rows = classify(instances, netlist)
        problems = check_sums(figures, instances, unit_rows)
        if problems:
            raise BreakdownError("; ".join(problems))

        print(f"Run {arguments.run}")
        print()
        print_figures(figures)
        total = figures["power_mw"]
        unit_total = print_units(instances, unit_rows, bank_rows, total)
        bank_total = print_banks(instances, bank_rows, total)
        for name, value in (("unit", unit_total), ("bank", bank_total)):
            if not agree(value, total):
                raise BreakdownError(f"the {name} table adds up to {value:.3f} mW, the report gives {total:.3f}")
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
