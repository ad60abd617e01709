#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Workload power by unit and group, and gating savings
# ==============================================================================

import argparse
import json
import math
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "metrics"))

from metriclib import InputError, def_components, read_netlist  # noqa: E402
from unit_attribution import (MACRO_CELL, PHYSICAL_CELL, REGISTER_CELL, UNITS, attribute,  # noqa: E402
                              kit_lef_files, read_lef)

CHECK = "power-breakdown"

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Hold repair names its cells after the step (scripts/metrics/hold.tcl)
HOLD_NAME = re.compile(r"(^|[./])hold[0-9_]")
HOLD_MASTER = re.compile(r"^(BUFx|HB[0-9]|CKBUF)")
GATE_MASTER = re.compile(r"^ICG")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")

# Sign-off figures that the breakdown must give again, in mW
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE_MW = 0.001

# A group whose registers change in fewer cycles than this sets the clock-pin
# power of its register masters.
QUIET_DUTY = 0.01

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

# Actions: patch (the power patch adds the enable), rtl (the RTL has the
# enable, and synthesis gates it without a patch line), keep (left ungated:
# too small or too busy for a gate) and never (excluded by the specification).
# Enables of kind "state" must allow every change the monitor saw; a
# "payload" enable loads only with its valid bit, so it may skip changes.
# A register is (name, stride, first, last): the bits whose index modulo the
# stride lies in first..last; a stride of 0 takes every bit.

ACCESS_BITS = 84


def bits(name, stride=0, first=0, last=0):
    return (name, stride, first, last)


class Group:
    def __init__(self, module, name, action, kind, registers, text, monitored=True):
        self.module, self.name, self.action, self.kind = module, name, action, kind
        self.registers = [register if isinstance(register, tuple) else bits(register) for register in registers]
        self.text, self.monitored = text, monitored


GROUPS = [
    # bank trackers
    Group("bank_tracker", "bank_state", "patch", "state",
          ["bank_open", "close_valid", "close_time", "close_age", "act_age", "epoch_age"],
          "per bank: bank_act or bank_close of any entry, tick_act, tick_close, epoch_tick of its rank and BA"),
    Group("bank_tracker", "held_access", "patch", "payload", ["held"],
          "per pair: hold_next kind is ACCESS_ACT"),
    Group("bank_tracker", "data_stage", "patch", "payload", [bits("data_access", ACCESS_BITS, 0, 81)],
          "per pair: read_access kind is not ACCESS_NONE"),
    Group("bank_tracker", "modify_stage", "patch", "payload", [bits("modify_access", ACCESS_BITS, 0, 81)],
          "per pair: data_access kind is not ACCESS_NONE"),
    Group("bank_tracker", "modify_operand", "patch", "payload",
          ["modify_bank", "modify_hist", "modify_distance", "modify_distance_forward", "modify_forward",
           "modify_bin"],
          "per pair: data_access kind is not ACCESS_NONE"),
    Group("bank_tracker", "write_stage_row", "patch", "payload",
          ["write_word", "write_bank", "write_hist", "write_hist_enable"],
          "per pair: modify_access kind is ACCESS_ACT"),
    Group("bank_tracker", "last_stage_row", "patch", "payload", ["last_word", "last_bank", "last_hist"],
          "per pair: write_valid"),
    Group("bank_tracker", "column_stage", "patch", "payload", ["push_bank", "push_time"],
          "any column_push"),
    Group("bank_tracker", "event_stage", "patch", "payload", ["events"],
          "per entry: entry_bank_event or entry_rank_event"),
    Group("bank_tracker", "column_queue", "rtl", "state", ["queue_bank", "queue_time"],
          "per entry: queue_update or queue_allocate"),
    Group("bank_tracker", "query_bank", "rtl", "state", ["query_pending_bank"], "query_take"),
    Group("bank_tracker", "answer", "rtl", "state", ["answer_data"], "half_first with an answer"),
    Group("bank_tracker", "answer_held", "rtl", "state", ["answer_held_data"], "query_done outside half_first"),
    Group("bank_tracker", "hist_response", "rtl", "state", ["hist_response_data"],
          "a modify_access of kind ACCESS_HIST"),
    Group("bank_tracker", "rank_error", "keep", "state", ["rank_errors"],
          "12 bits: an entry_error or a count still standing"),
    Group("bank_tracker", "column_drops", "keep", "state", ["col_drops"],
          "16 bits: clear or a dropped column time"),
    Group("bank_tracker", "sweep", "rtl", "state", ["sweep_address", "swept"], "macro sweep until swept"),
    Group("bank_tracker", "valid", "keep", None,
          ["held_valid", bits("data_access", ACCESS_BITS, 82, 83), bits("modify_access", ACCESS_BITS, 82, 83),
           "write_valid", "last_valid", "push_valid", "queue_valid", "event_valid", "query_pending",
           "answer_valid", "answer_held", "hist_response_valid"],
          "valid bits of the stages, reloaded every cycle"),

    # rank state
    Group("rank_state", "time_base", "never", None, ["timebase"], "timebase, counts every cycle"),
    Group("rank_state", "act_history", "patch", "state", ["history_time", "history_age"],
          "per rank and subchannel: act_accepted or window_tick"),
    Group("rank_state", "rank_counters", "patch", "state", ["refreshes", "rfms", "epoch"],
          "per rank and subchannel: a refresh, RFM or epoch step"),
    Group("rank_state", "error_counts", "patch", "state", ["errors"],
          "per rank and subchannel: own_errors or bank_errors not zero"),
    Group("rank_state", "own_error_row", "keep", "state", ["own_errors"],
          "3 bits a rank: a refused or window error, or a count standing"),
    Group("rank_state", "snapshot_row", "rtl", "state",
          ["query_subchannel", "query_rank", "snap_known", "snap_refreshes", "snap_rfms", "snap_open"],
          "query_take"),
    Group("rank_state", "snapshot_late_row", "rtl", "state", ["snap_errors", "snap_open_count"], "capture_first"),
    Group("rank_state", "answer", "rtl", "state", ["answer_data"], "half_first with capture_second"),
    Group("rank_state", "flag_bits", "keep", None,
          ["error_flags", "rank_known", "capture_first", "capture_second", "answer_valid"],
          "flags and valid bits"),

    # idle predictor
    Group("idle_predictor", "histogram_row", "patch", "payload", ["histogram", "histogram_sequence"],
          "per subchannel: response_valid"),
    Group("idle_predictor", "sum_row", "patch", "payload", ["prefix", "sum_sequence"],
          "per subchannel: histogram_valid"),
    Group("idle_predictor", "result_row", "patch", "payload", ["result_bin", "result_send", "result_sequence"],
          "per subchannel: sum_valid"),
    Group("idle_predictor", "arrival_row", "patch", "payload", ["arrival"],
          "per event: event_valid of the tracker"),
    Group("idle_predictor", "event_queue", "patch", "state", ["queue"],
          "per entry: a push lands on it or a result names it"),
    Group("idle_predictor", "pending_row", "rtl", "state", ["pending_sequence"], "taken"),
    Group("idle_predictor", "prediction", "rtl", "state", ["pred_data"], "load_output with a candidate"),
    Group("idle_predictor", "drop_count", "keep", "state", ["drops"], "16 bits a subchannel: clear or overflow"),
    Group("idle_predictor", "control_bits", "keep", None,
          ["head", "tail", "request_pointer", "request_bank", "request_valid", "pending_head", "pending_tail",
           "pending_count", "histogram_valid", "sum_valid", "result_valid", "pred_valid", "last_b",
           "arrival_valid", "overflow_held", "request_sequence"],
          "pointers, counts and valid bits"),

    # MR images
    Group("mr_image", "mrw_queue", "patch", "state", ["queue"],
          "per entry: pop at the head, or a valid lane while the entry is valid or next at the tail"),
    Group("mr_image", "mrw_lanes", "patch", "state", ["lanes"], "per lane: lane_next valid or lane valid"),
    Group("mr_image", "active_entry", "patch", "state", ["active"],
          "pop, write_now, or a valid lane while the engine is busy"),
    Group("mr_image", "base_word", "rtl", "state", ["base"], "pop with pop_forward, or ENGINE_READ"),
    Group("mr_image", "last_word_row", "rtl", "state", ["last_address", "last_word"], "write_now"),
    Group("mr_image", "result_word", "rtl", "state", ["result"], "query_stage[2]"),
    Group("mr_image", "overlay_row", "rtl", "state", ["overlay_present", "overlay_value"], "query_read"),
    Group("mr_image", "query_row", "rtl", "state", ["query_address"], "query_capture"),
    Group("mr_image", "answer", "rtl", "state", ["answer_data"], "half_first"),
    Group("mr_image", "drop_count", "keep", "state", ["mrw_drops"], "16 bits: clear or drops"),
    Group("mr_image", "sweep_row", "rtl", "state", ["sweep_address", "sweeping", "swept"], "sweeping"),
    Group("mr_image", "control_bits", "keep", None,
          ["head", "tail", "count", "engine", "query_stage", "last_valid", "result_ready", "answer_valid",
           "drops_held"],
          "pointers, engine state and valid bits"),

    # engine port, on half_clk
    Group("engine_port", "response_word", "patch", "state", ["eng_rsp_data"],
          "reset, STATE_LOCAL, STATE_WAIT with an answer, ERR_RANKS access or the CTRL stop response"),
    Group("engine_port", "prediction_word", "rtl", "state", ["eng_pred_data"], "prediction_load"),
    Group("engine_port", "config_row", "rtl", "state",
          ["pred_enable", "pred_err_stop", "cfg_tfaw", "cfg_raa_dec", "cfg_pred_min", "cfg_rank_pred_len"],
          "write_enable"),
    Group("engine_port", "request_row", "rtl", "state", ["request_opcode_held", "request_fields", "query_data"],
          "request_accept"),
    Group("engine_port", "high_word_row", "rtl", "state", ["slots_a_high", "slots_b_high", "time_high"],
          "register_read"),
    Group("engine_port", "control_bits", "keep", None,
          ["state", "request_ready", "query_valid", "response_valid", "clear_counters", "prediction_valid",
           "pred_take"],
          "state and valid bits"),

    # CA decoders and capture
    Group("ca_decoder", "c2_stage", "never", None, ["c2_first", "c2_last"], "decoder pipeline"),
    Group("ca_decoder", "command_word", "never", None, ["commands"], "decoder pipeline"),
    Group("ca_decoder", "slot_count", "never", None, ["slots"], "decoder pipeline, SLOTS counter"),
    Group("ca_decoder", "carry_row", "never", None, ["carry_pending", "carry_slot", "c2_valid"],
          "decoder pipeline"),
    Group("ca_capture", "capture", "never", None, ["capture_word", "capture_valid"], "CA capture, ca_clk"),
    Group("ca_capture", "fifo", "never", None, ["entries"], "CA FIFO, ca_clk"),
    Group("ca_capture", "taken", "never", None, ["taken_entry", "taken_index"], "CA FIFO read"),
    Group("ca_capture", "output_word", "never", None, ["word", "word_valid"], "CA capture output"),
    Group("ca_capture", "synchronizers", "never", None, ["*"],
          "synchronizers, reset synchronizers, pointers and sync state", monitored=False),

    # clock and reset, top level
    Group("clock_reset", "divider", "never", None, ["*"], "divider, phase and reset synchronizers",
          monitored=False),
    Group("top", "sweep_done", "keep", None, ["sweep_done"], "one bit", monitored=False),
    Group("top", "spare_flops", "never", None, ["spare"], "spare flops of the metal ECO", monitored=False),
    Group("top", "lockup_latches", "never", None, ["lockup"], "scan lockup latches", monitored=False),
]

MODULE_UNITS = {
    "bank_tracker": ("u_bank_tracker_a", "u_bank_tracker_b"),
    "rank_state": ("u_rank_state",),
    "idle_predictor": ("u_idle_predictor",),
    "mr_image": ("u_mr_image_a", "u_mr_image_b"),
    "engine_port": ("u_engine_port",),
    "ca_decoder": ("u_ca_decoder_a", "u_ca_decoder_b"),
    "ca_capture": ("u_ca_capture_a", "u_ca_capture_b"),
    "clock_reset": ("u_clock_reset",),
    "top": ("top",),
}

ACTION_TEXT = {"patch": "gate, patch", "rtl": "gate, RTL enable", "keep": "not gated", "never": "never gated"}


class BreakdownError(Exception):
    pass


def unparsed(path, number, line):
    return BreakdownError(f"{path} line {number} cannot be parsed: '{line[:100]}'")


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise BreakdownError(f"{path} cannot be read ({error.strerror})")
    if not lines:
        raise BreakdownError(f"{path} is empty")
    return lines


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_power(path):
    """{instance: (master, internal, switching, leakage)} in mW."""
    lines = read_lines(path)
    if lines[0].split("\t") != POWER_HEADER:
        raise BreakdownError(f"{path} line 1 is not the header {' '.join(POWER_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            internal, switching, leakage, total = (1e3 * float(value) for value in fields[2:])
        except ValueError:
            raise unparsed(path, number, line)
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)) \
                or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise unparsed(path, number, line)
        if fields[0] in rows:
            raise BreakdownError(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise BreakdownError(f"{path} cannot be read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path} is not JSON ({error.msg}, line {error.lineno})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path} has no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}, report.get("name", "?")


def read_macro_mw(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise BreakdownError(f"{path} cannot be read ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path} is not TOML ({error})")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise BreakdownError(f"{path} has no [power] macro_mw")
    return {master: float(value) for master, value in macro_mw.items()}


DUTY_LINE = re.compile(r"^power_duty\t(\S+)\t(\d+)\t(\d+)\t(\d+)\t(\d+)\t(\d+|-)\t(\d+|-)$")
MONITOR_PATH = re.compile(r"^\w+\.dut\.(u_\w+)\.u_power_duty\.(\w+)$")


class Duty:
    def __init__(self, elements, width, edges, changed, enabled, missed):
        self.elements, self.width, self.edges = elements, width, edges
        self.changed, self.enabled, self.missed = changed, enabled, missed

    def change(self):
        return self.changed / (self.elements * self.edges)

    def enable(self):
        return None if self.enabled is None else self.enabled / (self.elements * self.edges)


def read_duty(path):
    """{(unit, group): Duty} from the monitor's lines of a bench log."""
    lines = read_lines(path)
    if "BENCH PASS" not in lines:
        raise BreakdownError(f"{path}: the bench run did not end with BENCH PASS")
    duty = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("power_duty"):
            continue
        match = DUTY_LINE.match(line)
        place = MONITOR_PATH.match(match.group(1)) if match else None
        if not place:
            raise unparsed(path, number, line)
        elements, width, edges, changed = (int(value) for value in match.group(2, 3, 4, 5))
        enabled = None if match.group(6) == "-" else int(match.group(6))
        missed = None if match.group(7) == "-" else int(match.group(7))
        if edges < 2 or changed > elements * edges:
            raise unparsed(path, number, line)
        if place.groups() in duty:
            raise BreakdownError(f"{path} line {number}: {'.'.join(place.groups())} is listed twice")
        duty[place.groups()] = Duty(elements, width, edges, changed, enabled, missed)
    if not duty:
        raise BreakdownError(f"{path} has no power_duty line")
    return duty


# Liberty groups of one cell, enough for the internal power of its pins
def liberty_cell(path, cell):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"{path} cannot be read ({error.strerror})")
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not start:
        raise BreakdownError(f"{path} has no cell {cell}")
    depth, position = 1, start.end()
    while depth and position < len(text):
        character = text[position]
        depth += (character == "{") - (character == "}")
        position += 1
    if depth:
        raise BreakdownError(f"{path}: cell {cell} does not end")
    units = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not units:
        raise BreakdownError(f"{path} has no nom_voltage")
    return text[start.end():position], float(units.group(1))


def blocks(text, keyword):
    """(argument, body) of each top-level group named keyword in text."""
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            depth += (text[position] == "{") - (text[position] == "}")
            position += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return found


def table_value(body, kind, slew):
    """Value of a rise_power or fall_power table at an input slew, the first load column."""
    group = blocks(body, kind)
    if not group:
        return 0.0
    table = group[0][1]
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                    re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
    if not index:
        return values[0]
    slews = [float(value) for value in index.group(1).split(",")]
    columns = len(values) // len(slews)
    row = [values[number * columns] for number in range(len(slews))]
    if slew <= slews[0]:
        return row[0]
    for low, high, left, right in zip(slews, slews[1:], row, row[1:]):
        if slew <= high:
            return left + (right - left) * (slew - low) / (high - low)
    return row[-1]


def closed_gate_energy(path, cell, slew):
    """fJ a clock cycle of a clock gate whose enable is low, from VDD alone and from VDD and VSS."""
    body, volts = liberty_cell(path, cell)
    energy = {"VDD": 0.0, "VSS": 0.0}
    capacitance = None
    for pin, pin_body in blocks(body, "pin"):
        if pin == "CLK":
            found = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_body)
            capacitance = float(found.group(1)) if found else None
        for _, power in blocks(pin_body, "internal_power"):
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", power)
            ground = re.search(r"related_pg_pin\s*:\s*(\w+)", power)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", power)
            if not when or not ground or "!ENA" not in when.group(1) or "!SE" not in when.group(1):
                continue
            if pin != "CLK" and (not related or related.group(1) != "CLK"):
                continue
            energy[ground.group(1)] += table_value(power, "rise_power", slew) + table_value(power, "fall_power", slew)
    if capacitance is None or not energy["VDD"]:
        raise BreakdownError(f"{path}: {cell} has no CLK capacitance or no internal power with the enable low")
    pin_charge = capacitance * volts * volts
    return energy["VDD"] + pin_charge, energy["VDD"] + energy["VSS"] + pin_charge, capacitance


# ------------------------------------------------------------------------------
# Classes of cells
# ------------------------------------------------------------------------------

def pin_nets(pins):
    for pin, nets in pins.items():
        if nets is None:
            continue
        for net in nets if isinstance(nets, tuple) else (nets,):
            if not net.startswith("'"):
                yield pin, net


def clock_cells(netlist, masters, clocks):
    """Cells that drive a clock: every cell reached from a clock port through
    logic or a clock gate's CLK pin, stopping at registers and macros."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist.assigns:
        if not right.startswith("'") and root(left) != root(right):
            alias[root(left)] = root(right)

    readers = defaultdict(list)
    outputs = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        master = masters[cell]
        for pin, net in pin_nets(pins):
            direction = master.pins.get(re.sub(r"\[\d+\]$", "", pin))
            if direction == "OUTPUT":
                outputs[name].append(root(net))
            else:
                readers[root(net)].append((name, pin))

    missing = [clock for clock in clocks if clock not in netlist.ports]
    if missing:
        raise BreakdownError(f"the netlist has no clock port {', '.join(missing)}")
    found = set()
    pending = [root(clock) for clock in clocks]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in readers.get(net, ()):
            cell = netlist.instances[name][0]
            if REGISTER_CELL.match(cell) or MACRO_CELL.match(cell):
                continue
            if GATE_MASTER.match(cell) and pin != "CLK":
                continue
            found.add(name)
            for out in outputs[name]:
                if out not in seen:
                    seen.add(out)
                    pending.append(out)
    return found, readers, root


def classify(name, cell, clock):
    if MACRO_CELL.match(cell):
        return "macro"
    if name in clock:
        if GATE_MASTER.match(cell):
            return "clock gate"
        return "clock buffer" if BUFFER_MASTER.match(cell) else "clock other"
    if REGISTER_CELL.match(cell):
        return "register"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if HOLD_NAME.search(name) and HOLD_MASTER.match(cell):
        return "hold"
    return "combinational"


# Sign-off group of each class
SIGNOFF_GROUP = {"clock gate": "clock", "clock buffer": "clock", "clock other": "clock", "register": "sequential",
                 "combinational": "combinational", "hold": "combinational", "physical": "combinational",
                 "macro": "macro"}


# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

REGISTER_NAME = re.compile(r"^([^$]+?)(?:\[(\d+)\])?(?:\$.*)?$")


def register_place(name):
    """(unit, register, bit) of a register instance."""
    if re.match(r"^spare_\d+_flop_[ab]$", name):
        return "top", "spare", 0
    if name.startswith("scan_lockup_"):
        return "top", "lockup", 0
    match = REGISTER_NAME.match(name)
    if not match:
        return None
    path, index = match.group(1), int(match.group(2) or 0)
    unit, _, register = path.partition(".")
    if unit not in MODULE_UNITS and unit not in UNITS:
        return ("top", path, index)
    return unit, register, index


def group_registers(registers):
    """{(unit, group name): [instances]} and the registers of no group; fails on an empty group."""
    by_unit = defaultdict(list)
    for name in registers:
        place = register_place(name)
        if place is None:
            raise BreakdownError(f"register {name} has a name that no group can take")
        by_unit[place[0]].append((name, place[1], place[2]))
    members = {}
    for group in GROUPS:
        for unit in MODULE_UNITS[group.module]:
            taken = []
            remaining = []
            for name, register, index in by_unit.get(unit, ()):
                hit = any((register == base or base == "*")
                          and (not stride or first <= index % stride <= last)
                          for base, stride, first, last in group.registers)
                (taken if hit else remaining).append((name, register, index))
            by_unit[unit] = remaining
            if not taken:
                raise BreakdownError(f"group {unit}.{group.name} matches no register of the netlist "
                                     f"({', '.join(base for base, *_ in group.registers)})")
            members[(unit, group.name)] = [name for name, _, _ in taken]
    left = [name for entries in by_unit.values() for name, _, _ in entries]
    return members, left


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def mw(value):
    return f"{value:.3f}"


def table(say, heading, header, rows, note=None):
    say(heading)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    say(rule)
    for row in [header] + rows:
        say("  ".join(str(value).ljust(width) if not i else str(value).rjust(width)
                      for i, (value, width) in enumerate(zip(row, widths))))
        if row is header:
            say(rule)
    say(rule)
    if note:
        say(note)
    say("")


def run(arguments):
    power = read_power(arguments.power)
    figures, signoff_name = read_figures(arguments.report)
    macro_mw = read_macro_mw(arguments.limits)
    duty = read_duty(arguments.duty)
    gate_low, gate_high, gate_capacitance = closed_gate_energy(arguments.gate_lib, arguments.gate_cell,
                                                               arguments.gate_slew)

    try:
        components = {name.replace("\\", ""): cell for name, cell in def_components(arguments.def_file)}
        masters = read_lef(kit_lef_files(arguments.platform))
        attribution = attribute(arguments.netlist, masters)
        netlist = read_netlist(arguments.netlist)
    except InputError as error:
        raise BreakdownError(str(error))

    if set(power) != set(components):
        only_power = sorted(set(power) - set(components))
        only_def = sorted(set(components) - set(power))
        raise BreakdownError(f"{arguments.power} and {arguments.def_file} differ: {len(only_def)} instances only in "
                             f"the DEF{' (' + only_def[0] + ')' if only_def else ''}, {len(only_power)} only in "
                             f"the power file{' (' + only_power[0] + ')' if only_power else ''}")
    for name, (cell, *_) in power.items():
        if components[name] != cell:
            raise BreakdownError(f"{name} is a {cell} in the power file and a {components[name]} in the DEF")
    logical = {name for name, cell in components.items() if not PHYSICAL_CELL.match(cell)}
    if logical != set(netlist.instances):
        raise BreakdownError(f"{arguments.netlist} names {len(netlist.instances)} cells, the DEF "
                             f"{len(logical)} that are not fill, tap or decap")

    clock, readers, root = clock_cells(netlist, masters, arguments.clock)
    kind = {name: classify(name, cell, clock) for name, (cell, *_) in power.items()}
    for name, (cell, internal, switching, leakage) in power.items():
        if kind[name] == "physical" and internal + switching + leakage != 0:
            raise BreakdownError(f"{name}, a {cell}, draws {internal + switching + leakage:.6f} mW")
    unit_of = {name: attribution.unit.get(name, "top") for name in power}

    copies = defaultdict(int)
    for cell in components.values():
        copies[cell] += 1
    for master in macro_mw:
        if not copies.get(master):
            raise BreakdownError(f"{arguments.limits}: power.macro_mw names {master}, which the layout lacks")
    configured = {name: macro_mw.get(cell, 0.0) for name, cell in components.items() if MACRO_CELL.match(cell)}

    # reconcile with the sign-off
    sums = defaultdict(float)
    for name, (cell, internal, switching, leakage) in power.items():
        group = SIGNOFF_GROUP[kind[name]]
        sums[f"{group}_power_mw"] += internal + switching + leakage + configured.get(name, 0.0)
        sums["internal_power_mw"] += internal
        sums["switching_power_mw"] += switching
        sums["leakage_power_mw"] += leakage
        sums["power_mw"] += internal + switching + leakage + configured.get(name, 0.0)

    lines = []
    say = lines.append
    say(f"Power breakdown of the sign-off run {signoff_name} at the workload, TT")
    say("")
    rows = []
    unreconciled = []
    for figure in FIGURES:
        difference = sums[figure] - figures[figure]
        rows.append([figure, mw(sums[figure]), mw(figures[figure]), f"{difference:+.4f}"])
        if abs(difference) > TOLERANCE_MW:
            unreconciled.append(f"{figure} {sums[figure]:.4f} against {figures[figure]:.4f}")
    table(say, "Reconciliation with the sign-off figures, mW", ["figure", "breakdown", "sign-off", "difference"], rows)

    # by group
    dynamic = defaultdict(float)
    leak = defaultdict(float)
    count = defaultdict(int)
    for name, (cell, internal, switching, leakage) in power.items():
        dynamic[kind[name]] += internal + switching
        leak[kind[name]] += leakage
        count[kind[name]] += 1
    registers = [name for name in power if kind[name] == "register"]
    members, ungrouped = group_registers(registers)
    group_of = {name: key for key, names in members.items() for name in names}

    # clock-pin power of each register master, from the quiet groups
    quiet = defaultdict(list)
    core_edges = max(entry.edges for entry in duty.values())
    for key, names in members.items():
        entry = duty.get(key)
        if entry and entry.edges == core_edges and entry.change() < QUIET_DUTY:
            for name in names:
                quiet[power[name][0]].append(power[name][1])
    every = defaultdict(list)
    for name in registers:
        every[power[name][0]].append(power[name][1])
    pin_power = {}
    pin_source = {}
    for cell, values in every.items():
        if len(quiet.get(cell, ())) >= 5:
            pin_power[cell], pin_source[cell] = statistics.median(quiet[cell]), f"median of {len(quiet[cell])} quiet"
        else:
            ordered = sorted(values)
            pin_power[cell] = ordered[len(ordered) // 10]
            pin_source[cell] = f"10th percentile of {len(values)}"

    # leaf clock share of each register: its driver's dynamic power over the driver's sinks
    clock_driver = {net: other for other in clock for net in clock_outputs(netlist, masters, other, root)}
    leaf_share = {}
    for name in registers:
        net = netlist.instances[name][1].get("CLK")
        driver = clock_driver.get(root(net)) if isinstance(net, str) else None
        leaf_share[name] = 0.0
        if driver:
            leaf_share[name] = (power[driver][1] + power[driver][2]) / len(readers[root(net)])

    rate = {key: duty[key].edges / core_edges if key in duty else 1.0 for key in members}
    # A register of no group (a new one, such as reset_seen_n) loads at every core edge.
    pins_total = sum(pin_power[power[name][0]] * rate.get(group_of.get(name), 1.0) for name in registers)
    register_internal = sum(power[name][1] for name in registers)
    register_switching = sum(power[name][2] for name in registers)
    macro_liberty = sum(power[name][1] + power[name][2] for name in configured)
    total = sums["power_mw"]
    group_rows = [
        ("Register clock pins (estimate)", pins_total, count["register"]),
        ("Registers, rest of internal power", register_internal - pins_total, None),
    ] if not arguments.gated else [
        ("Registers, internal power", register_internal, count["register"]),
    ]
    group_rows += [
        ("Registers, output switching", register_switching, None),
        ("Clock buffers and inverters", dynamic["clock buffer"], count["clock buffer"]),
        ("Clock gates, macro clock gates included", dynamic["clock gate"], count["clock gate"]),
        ("Other clock cells (muxes)", dynamic["clock other"], count["clock other"]),
        ("Combinational", dynamic["combinational"], count["combinational"]),
        ("Hold cells", dynamic["hold"], count["hold"]),
        ("Macros, Liberty energy", macro_liberty, count["macro"]),
        ("Macros, configured power", sum(configured.values()), count["macro"]),
        ("Leakage, every cell and macro", sum(leak.values()), None),
    ]
    rows = [[label, "" if cells is None else f"{cells:,}", mw(value), f"{100 * value / total:.1f}"]
            for label, value, cells in group_rows]
    rows.append(["Total", f"{len(power) - count['physical']:,}", mw(sum(value for _, value, _ in group_rows)),
                 "100.0"])
    table(say, "Power by group, mW (leakage in its own row)", ["group", "cells", "mW", "%"], rows)

    # by unit
    columns = ("register", "clock", "combinational", "hold", "macro")
    per_unit = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage) in power.items():
        column = "clock" if kind[name].startswith("clock") else kind[name]
        if column == "physical":
            continue
        per_unit[unit_of[name]][column] += internal + switching + configured.get(name, 0.0)
        per_unit[unit_of[name]]["leakage"] += leakage
    rows = []
    for unit in UNITS:
        if unit not in per_unit:
            continue
        values = [per_unit[unit][column] for column in columns + ("leakage",)]
        rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
    totals = [sum(per_unit[unit][column] for unit in per_unit) for column in columns + ("leakage",)]
    rows.append(["total"] + [mw(value) for value in totals] + [mw(sum(totals))])
    table(say, "Power by unit, mW (dynamic by group; macros with their configured power)",
          ["unit", "registers", "clock", "combinational", "hold", "macros", "leakage", "total"], rows,
          "Top-level cells are given the unit of the nearest register or macro that they drive "
          "(scripts/unit_attribution.py).")

    # clock-pin power
    period = arguments.period_ns
    rows = [[cell, f"{len(every[cell]):,}", f"{1e3 * pin_power[cell]:.3f}", f"{1e3 * pin_power[cell] * period:.3f}",
             pin_source[cell]] for cell in sorted(every, key=lambda cell: -len(every[cell]))]
    table(say, f"Register clock-pin power by master at {period} ns",
          ["master", "registers", "uW", "fJ/cycle", "from"], rows,
          f"Quiet groups change in fewer than {100 * QUIET_DUTY:.0f} % of core cycles.")

    say(f"Closed clock gate {arguments.gate_cell} at {arguments.gate_slew:.0f} ps clock slew: {gate_low:.2f} fJ a "
        f"cycle from VDD, {gate_high:.2f} fJ from VDD and VSS (CLK pin {gate_capacitance:.3f} fF included)")
    say("")

    # groups, duty and saving
    gate_mw = gate_high * 1e-3 / period
    rows = []
    savings = defaultdict(float)
    by_unit = {unit: {"groups": 0, "gates": 0, "patch": 0.0, "rtl": 0.0} for unit in UNITS}
    enable_faults = []
    for group in GROUPS:
        for unit in MODULE_UNITS[group.module]:
            key = (unit, group.name)
            names = members[key]
            entry = duty.get(key)
            if group.monitored and entry is None:
                raise BreakdownError(f"{arguments.duty} has no line for {unit}.{group.name}")
            change = enable = None
            saving = 0.0
            register_mw = sum(pin_power[power[name][0]] * rate[key] + leaf_share[name] for name in names)
            if entry:
                change, enable = entry.change(), entry.enable()
                if group.kind == "state" and entry.missed:
                    enable_faults.append(f"{unit}.{group.name} changed {entry.missed} times with its enable low")
                if group.kind and enable is None:
                    raise BreakdownError(f"{arguments.duty}: {unit}.{group.name} has no enable count")
                if group.action in ("patch", "rtl"):
                    saving = register_mw * (1 - enable) - entry.elements * gate_mw * rate[key]
                    savings[group.action] += saving
                    by_unit[unit]["groups"] += 1
                    by_unit[unit]["gates"] += entry.elements
                    by_unit[unit][group.action] += saving
            rows.append([f"{unit}.{group.name}", str(len(names)), str(entry.elements) if entry else "-",
                         f"{change:.4f}" if change is not None else "-",
                         f"{enable:.4f}" if enable is not None else "-",
                         mw(register_mw), mw(saving) if group.action in ("patch", "rtl") else "-",
                         ACTION_TEXT[group.action]])
    table(say, "Register groups: change and enable duty, clock power and saving at the workload, mW",
          ["group", "registers", "gates", "change", "enable", "clock mW", "saving", "action"], rows,
          "Clock mW is the clock-pin power of the group's registers and their leaf buffers' share. The saving is "
          "that times (1 - enable duty), less one closed gate a gate every cycle.")
    if enable_faults:
        raise BreakdownError("an enable misses changes: " + "; ".join(enable_faults))

    if ungrouped:
        say(f"note: {len(ungrouped)} registers are in no group and count as not gated, the first {ungrouped[0]}")
    expected = total - savings["patch"] - savings["rtl"]
    say(f"expected saving, power patch: {savings['patch']:.3f} mW; RTL enables: {savings['rtl']:.3f} mW")
    if arguments.gated:
        say("The clock-pin estimate and the expected saving assume ungated registers, so they are left out "
            "for a layout with register clock gates.")
    else:
        say(f"expected power: {expected:.2f} mW against the goal of {arguments.goal:.1f} mW")
    if unreconciled:
        raise BreakdownError("the breakdown does not reconcile: " + "; ".join(unreconciled))
    say(f"PASS {CHECK}: {total:.2f} mW reconciled with {len(FIGURES)} sign-off figures, "
        f"{len(members)} register groups from {len(duty)} duty lines")
    return lines, expected_table(by_unit, signoff_name, period)


def expected_table(by_unit, signoff_name, period):
    """Expected saving by unit, as the gate report reads it: a header with unit
    and saving_mw, one row a unit, comments after #."""
    header = ["unit", "groups", "gates", "patch_mw", "rtl_mw", "saving_mw"]
    rows = [[unit, str(entry["groups"]), str(entry["gates"]), mw(entry["patch"]), mw(entry["rtl"]),
             mw(entry["patch"] + entry["rtl"])] for unit, entry in by_unit.items()]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    aligned = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
               for row in [header] + rows]
    patch = sum(entry["patch"] for entry in by_unit.values())
    rtl = sum(entry["rtl"] for entry in by_unit.values())
    return [
        f"# Expected saving of the register clock gates by unit, mW at the workload and {period} ns,",
        f"# from the sign-off run {signoff_name}. A group's saving goes to the unit that holds it:",
        "# patch_mw from the groups that the power patch gates, rtl_mw from those with an RTL enable.",
        "",
    ] + aligned + [
        "",
        f"# total: {sum(entry['groups'] for entry in by_unit.values())} groups, "
        f"{sum(entry['gates'] for entry in by_unit.values())} gates, patch {patch:.3f} mW, "
        f"RTL {rtl:.3f} mW, saving {patch + rtl:.3f} mW",
    ]


_clock_outputs = {}


def clock_outputs(netlist, masters, name, root):
    if name not in _clock_outputs:
        cell, pins = netlist.instances[name]
        _clock_outputs[name] = {root(net) for pin, net in pin_nets(pins)
                                if masters[cell].pins.get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT"}
    return _clock_outputs[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gate-lib", required=True)
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_L")
    parser.add_argument("--gate-slew", type=float, default=20.0)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--goal", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expected", help="expected saving by unit to write")
    parser.add_argument("--gated", action="store_true",
                        help="the layout has register clock gates: the register clock pins are not split out")
    parser.add_argument("--heading", default="# Generated by scripts/power_breakdown.py",
                        help="comment line that opens the expected saving")
    arguments = parser.parse_args()
    try:
        lines, expected = run(arguments)
    except BreakdownError as error:
        print(f"FAIL {CHECK}: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.expected:
        with open(arguments.expected, "w") as handle:
            handle.write("\n".join([arguments.heading] + expected) + "\n")
    print("\n".join(lines))
    if arguments.expected:
        print(f"{CHECK}: expected saving by unit in {arguments.expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
