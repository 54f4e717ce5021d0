#!/usr/bin/env python3
# External timing budgets of routed runs

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pnr_hold import (CELLTYPE, INSTANCE, INTERCONNECT, IOPATH, SDF_KEYWORDS,  # noqa: E402
                      SETUPHOLD, split_pin, unescape)

NEXTPNR = "nextpnr-ecp5 --85k --package CABGA756 --speed 8"

# Assumed figures of the board and the far ends
UNIT_INTERVAL = 1e3 / 560.0
LANE_JITTER = 0.300
LANE_ISI = 0.200
SAMPLING_WINDOW = 0.300
TAP = 0.025
TAPS = 128
EYE_STEPS = (1, 8)
BACKPLANE_CHANGE = (1.0, 6.0)
BX_DUTY = 1.25
BX_INSERTION = (0.0, 1.0)
PAD_SETUP = 0.5
PAD_HOLD = 3.0
FIFO_CHANGE = (1.0, 7.2)
FIFO_SETUP = 8.0
FPGA_CLOCK_TO_PAD = 7.0
RGMII_SKEW = 0.5
RGMII_DELAY = 2.0
RGMII_SETUP = 1.0
RGMII_HOLD = 1.0
MDIO_SETUP = 10.0
MDIO_HOLD = 10.0
MDIO_PHY_DELAY = (0.0, 300.0)
MDIO_BOARD = 20.0

CROSSING = 25.0
USB_PERIOD = 1e3 / 60.0
OSC_PERIOD = 8.0
MDC_HALF = 25 * OSC_PERIOD
MDIO_SAMPLE_LEAD = 2 * OSC_PERIOD

LINKS = {0: "left", 1: "left", 2: "right", 3: "right"}
EDGE_SOURCES = {"left": ("clocks.left_pll", "CLKOP", "clocks.left_divider"),
                "right": ("clocks.right_pll", "CLKOP", "clocks.right_divider"),
                "out": ("clocks.right_pll", "CLKOS", "clocks.out_divider")}
PASS_THROUGH = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
                "ECLKSYNCB": ("ECLKI", "ECLKO"), "ECLKBRIDGECS": ("CLK0", "ECSOUT")}
USB_INPUTS = ["usb_rxf_n", "usb_txe_n"] + [f"usb_data[{bit}]" for bit in range(8)]
USB_OUTPUTS = ["usb_rd_n", "usb_wr_n", "usb_oe_n"] + [f"usb_data[{bit}]" for bit in range(8)]
RGMII_PINS = ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{bit}]" for bit in range(4)]
SEARCH_DEPTH = 8

# The accept stays in the fabric, because its pad also feeds the osc_clk
# accept counter and nextpnr packs an I/O register only as a pad's one load.
BACKPLANE_CAPTURES = {"orbit": "IOLOGIC", "l1a": "TRELLIS_FF"}


class BudgetError(Exception):
    pass


def say(message):
    print(f"io-budget: {message}", flush=True)


def delay(text, line):
    try:
        values = [float(value) / 1000.0 for value in text.split(":")]
    except ValueError:
        raise BudgetError(f"cannot read delay '{text}' in SDF line: {line.strip()}")
    if len(values) != 3:
        raise BudgetError(f"delay '{text}' is not min:typ:max in SDF line: {line.strip()}")
    return min(values), max(values)


def rise_fall(rise, fall, line):
    rise_min, rise_max = delay(rise, line)
    fall_min, fall_max = delay(fall, line)
    return min(rise_min, fall_min), max(rise_max, fall_max)


class Run:
    def __init__(self, netlist_path, sdf_path):
        self.netlist_path, self.sdf_path = netlist_path, sdf_path
        say(f"reading {netlist_path}")
        try:
            with open(netlist_path, "rb") as handle:
                raw = handle.read()
            top = json.loads(raw)["modules"]["top"]
        except (OSError, ValueError, KeyError) as error:
            raise BudgetError(f"cannot read netlist {netlist_path}: {error}")
        self.digest = hashlib.sha256(raw).hexdigest()
        del raw
        self.cells = top["cells"]
        self.net_name = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, name)
        self.read_sdf(sdf_path)

        # Require every cell and connection in the SDF, so a cut SDF cannot pass
        absent = [name for name in self.cells if name not in self.instances]
        if absent:
            raise BudgetError(f"the SDF has no entry for {len(absent)} cells of the netlist, first {absent[0]}")
        missing = [f"{name}.{port}" for name, cell in self.cells.items()
                   for port, bits in cell["connections"].items()
                   if bits and isinstance(bits[0], int) and cell["port_directions"][port] == "input"
                   and (name, port) not in self.interconnect]
        if missing:
            raise BudgetError(f"the SDF has no delay for {len(missing)} connections of the netlist, "
                              f"first {missing[0]}")

    def read_sdf(self, path):
        say(f"reading {path}")
        self.interconnect, self.fanout = {}, defaultdict(list)
        self.arcs, self.checks = defaultdict(list), defaultdict(dict)
        self.instances = set()
        cell, timescale = None, False
        try:
            handle = open(path)
        except OSError as error:
            raise BudgetError(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("(INTERCONNECT"):
                    match = INTERCONNECT.match(line)
                    if not match:
                        raise BudgetError(f"cannot parse SDF line: {stripped}")
                    low, high = rise_fall(match[3], match[4], line)
                    source, sink = split_pin(match[1]), split_pin(match[2])
                    self.interconnect[sink] = (source, low, high)
                    self.fanout[source].append((sink, low, high))
                elif stripped.startswith("(IOPATH"):
                    match = IOPATH.match(line)
                    if not match:
                        raise BudgetError(f"cannot parse SDF line: {stripped}")
                    arc = rise_fall(match[3], match[4], line)
                    self.arcs[cell].append((unescape(match[1]), unescape(match[2]), *arc))
                elif stripped.startswith("(SETUPHOLD"):
                    match = SETUPHOLD.match(line)
                    if not match:
                        raise BudgetError(f"cannot parse SDF line: {stripped}")
                    setup, hold = delay(match[5], line)[1], delay(match[6], line)[1]
                    key = (unescape(match[2]), unescape(match[4]))
                    old = self.checks[cell].get(key, (setup, hold))
                    self.checks[cell][key] = (max(setup, old[0]), max(hold, old[1]))
                elif stripped.startswith("(INSTANCE"):
                    match = INSTANCE.match(line)
                    cell = unescape(match[1]) if match and match[1] else None
                    self.instances.add(cell)
                elif stripped.startswith("(TIMESCALE"):
                    if stripped != "(TIMESCALE 1ps)":
                        raise BudgetError(f"SDF time scale is not 1 ps: {stripped}")
                    timescale = True
                elif stripped and not stripped.startswith(SDF_KEYWORDS) and not CELLTYPE.match(line):
                    raise BudgetError(f"cannot parse SDF line: {stripped}")
        if not timescale:
            raise BudgetError(f"{path} has no TIMESCALE line")
        if not self.interconnect:
            raise BudgetError(f"{path} has no interconnect delays")
        say(f"{len(self.interconnect)} connections, {len(self.cells)} cells")

    def cell(self, name):
        if name not in self.cells:
            raise BudgetError(f"the routed netlist has no cell {name}")
        return self.cells[name]

    def net(self, cell_name, port):
        bits = self.cell(cell_name)["connections"].get(port)
        return self.net_name.get(bits[0]) if bits and isinstance(bits[0], int) else None

    def wire(self, cell_name, port):
        entry = self.interconnect.get((cell_name, port))
        if entry is None:
            raise BudgetError(f"the SDF has no delay into {cell_name}.{port}")
        return entry

    def arc(self, cell_name, source, target):
        for come, go, low, high in self.arcs.get(cell_name, []):
            if (come, go) == (source, target):
                return low, high
        raise BudgetError(f"the SDF has no arc {source} -> {target} in {cell_name}")

    def clock_path(self, cell_name, port):
        # Walk a clock pin back through buffers to its PLL, divider or pad
        low = high = 0.0
        chain = []
        while True:
            (driver, driver_port), wire_low, wire_high = self.wire(cell_name, port)
            low, high = low + wire_low, high + wire_high
            kind = self.cell(driver)["type"]
            if kind not in PASS_THROUGH:
                return {"source": driver, "port": driver_port, "chain": chain, "delay": (low, high)}
            inport, outport = PASS_THROUGH[kind]
            if driver_port != outport:
                raise BudgetError(f"clock of {cell_name}.{port} leaves {driver} by {driver_port}")
            arcs = [arc for arc in self.arcs.get(driver, []) if arc[:2] == (inport, outport)]
            if arcs:
                low, high = low + arcs[0][2], high + arcs[0][3]
            chain.append(f"{driver} ({self.cell(driver)['attributes'].get('NEXTPNR_BEL', '?')})")
            cell_name, port = driver, inport

    def forward(self, start, start_delay=(0.0, 0.0)):
        # Arrivals at every register input and pad reached through LUTs
        reached = {}
        frontier = [(start, start_delay, 0)]
        while frontier:
            pin, (low, high), depth = frontier.pop()
            for sink, wire_low, wire_high in self.fanout.get(pin, []):
                arrival = (low + wire_low, high + wire_high)
                kind = self.cell(sink[0])["type"]
                is_lut = kind == "TRELLIS_COMB" and self.cell(sink[0])["parameters"].get("MODE", "LOGIC") == "LOGIC"
                if is_lut and depth < SEARCH_DEPTH:
                    for come, go, arc_low, arc_high in self.arcs.get(sink[0], []):
                        if come == sink[1]:
                            frontier.append(((sink[0], go), (arrival[0] + arc_low, arrival[1] + arc_high), depth + 1))
                    continue
                old = reached.get(sink, (float("inf"), float("-inf")))
                reached[sink] = (min(old[0], arrival[0]), max(old[1], arrival[1]))
        return reached

    def backward(self, cell_name, port):
        # Registers that drive a pin through LUTs, with clock to pin delays
        sources = {}
        frontier = [((cell_name, port), (0.0, 0.0), 0)]
        while frontier:
            pin, (low, high), depth = frontier.pop()
            (driver, driver_port), wire_low, wire_high = self.wire(*pin)
            low, high = low + wire_low, high + wire_high
            cell = self.cell(driver)
            if cell["type"] == "TRELLIS_FF":
                arc_low, arc_high = self.arc(driver, "CLK", "Q")
                old = sources.get(driver, (float("inf"), float("-inf")))
                sources[driver] = (min(old[0], low + arc_low), max(old[1], high + arc_high))
            elif cell["type"] == "TRELLIS_COMB" and depth < SEARCH_DEPTH:
                inputs = [arc for arc in self.arcs.get(driver, []) if arc[1] == driver_port]
                constant = not any(bits and cell["port_directions"][name] == "input"
                                   for name, bits in cell["connections"].items())
                if not inputs and not constant:
                    raise BudgetError(f"LUT {driver} has no arc to {driver_port}")
                for come, _, arc_low, arc_high in inputs:
                    frontier.append(((driver, come), (low + arc_low, high + arc_high), depth + 1))
            else:
                raise BudgetError(f"{pin[0]}.{pin[1]} is driven by {driver} ({cell['type']}), not a register or LUT")
        if not sources:
            raise BudgetError(f"no register drives {cell_name}.{port}")
        return sources

    def clock_of(self, cell_name):
        # Clock source and edge of a flip-flop or I/O register
        cell = self.cell(cell_name)
        path = self.clock_path(cell_name, "CLK")
        if cell["type"] == "TRELLIS_FF":
            edge = "falling" if cell["parameters"].get("CLKMUX") == "INV" else "rising"
        else:
            edge = None
        return path, edge

    def setup_hold(self, cell_name, port):
        for (data, clock), figures in self.checks.get(cell_name, {}).items():
            if data == port:
                return figures
        raise BudgetError(f"the SDF has no set-up time for {cell_name}.{port}")


def span(values):
    values = list(values)
    if not values:
        raise BudgetError("a figure has no routed path to read")
    return (min(low for low, _ in values), max(high for _, high in values))


def io_cell(run, port, kinds=("IOLOGIC", "SIOLOGIC")):
    name = f"{port}$tr_io$IOL"
    if name not in run.cells:
        return None
    if run.cells[name]["type"] not in kinds:
        raise BudgetError(f"{name} is a {run.cells[name]['type']}")
    return name


def pad(run, port):
    name = f"{port}$tr_io"
    cell = run.cell(name)
    if cell["type"] != "TRELLIS_IO":
        raise BudgetError(f"{name} is not a pad")
    return name


def check_source(run, cell_name, port, expected, problems):
    path = run.clock_path(cell_name, port)
    if (path["source"], path["port"]) != expected:
        problems.append(f"{cell_name}.{port} is clocked from {path['source']}.{path['port']}, "
                        f"expected {expected[0]}.{expected[1]}")
    return path


def edge_lane(run, port, mode, side, problems):
    # Check a lane's I/O logic, its gearing and its edge and word clocks
    cell_name = io_cell(run, port)
    if cell_name is None:
        problems.append(f"{port} has no I/O logic cell")
        return None, None
    setting = run.cells[cell_name]["parameters"].get(mode[0])
    if setting != mode[1]:
        problems.append(f"{port} does not use {mode[1]} ({setting})")
    pll, output, divider = EDGE_SOURCES[side]
    edge = check_source(run, cell_name, "ECLK", (pll, output), problems)
    check_source(run, cell_name, "CLK", (divider, "CDIVX"), problems)
    return cell_name, edge


def input_lanes(run, problems):
    # Read the lanes of the four input links
    figures = {}
    pad_delay, insertion = [], {"left": [], "right": []}
    spread = 0.0
    for link, side in LINKS.items():
        link_insertion = []
        buffers = set()
        for lane in range(8):
            port = f"link{link}_rx[{lane}]"
            cell_name, edge = edge_lane(run, port, ("IDDRXN.MODE", "IDDRX2"), side, problems)
            if cell_name is None:
                continue
            for control in ("MOVE", "LOADN"):
                driver = run.wire(cell_name, control)[0][0]
                if run.cell(driver)["type"] != "TRELLIS_FF":
                    problems.append(f"{port} DELAYF {control} is not driven by the eye scan's register")
            buffers.add(edge["chain"][0])
            link_insertion.append(edge["delay"])
            pad_wire = run.wire(cell_name, "PADDI")
            feed = run.wire(cell_name, "DI")
            pad_delay.append((pad_wire[1] + feed[1], pad_wire[2] + feed[2]))
        if link_insertion:
            insertion[side] += link_insertion
            low, high = span(link_insertion)
            spread = max(spread, high - low)
        figures[f"link {link} edge-clock buffers"] = ", ".join(sorted(buffers))
    if not pad_delay:
        raise BudgetError("no input lane could be read")
    figures["pad to IDDRX2F (ns)"] = span(pad_delay)
    for side in ("left", "right"):
        if insertion[side]:
            figures[f"{side} PLL output to IDDRX2F (ns)"] = span(insertion[side])
    figures["spread of edge-clock arrival in a link (ns)"] = spread
    figures["lanes with IDDRX2F and a scanned DELAYF"] = len(pad_delay)
    if len(pad_delay) != 32:
        problems.append(f"{len(pad_delay)} of 32 input lanes could be read")

    # Derive the eye margin for each eye-scan step
    eye = UNIT_INTERVAL - LANE_JITTER - LANE_ISI - SAMPLING_WINDOW
    figures["eye after jitter, ISI and sampling window (ns)"] = eye
    figures["DELAYF range margin over one bit and one eye (ns)"] = (TAPS - 1) * TAP - UNIT_INTERVAL - eye
    for step in EYE_STEPS:
        error = (step + 1) / 2 * TAP
        figures[f"centring error at EYE_STEP {step} (ns)"] = error
        figures[f"margin each side at EYE_STEP {step} (ns)"] = eye / 2 - error
    return figures


def output_lanes(run, problems):
    # Read the eight output lanes
    launches, buffers = [], set()
    for lane in range(8):
        port = f"out_tx[{lane}]"
        cell_name, edge = edge_lane(run, port, ("ODDRXN.MODE", "ODDRX2"), "out", problems)
        if cell_name is None:
            continue
        parameters = run.cells[cell_name]["parameters"]
        if parameters.get("DELAY.OUTDEL") != "ENABLED" or int(parameters.get("DELAY.DEL_VALUE", "1"), 2) != 0:
            problems.append(f"{port} has no DELAYG at tap 0")
        pad_name = pad(run, port)
        if not run.cell(pad_name)["attributes"].get("NEXTPNR_BEL", "").endswith("PIOA"):
            problems.append(f"{port} is not on the A pad of a true LVDS pair")
        buffers.add(edge["chain"][0])
        to_pad = run.wire(pad_name, "IOLDO")
        launches.append((edge["delay"][0] + to_pad[1], edge["delay"][1] + to_pad[2]))
    if len(launches) != 8:
        problems.append(f"{len(launches)} of 8 output lanes could be read")
        return {}
    low, high = span(launches)
    return {"lanes with ODDRX2F and DELAYG": len(launches),
            "edge-clock buffers": ", ".join(sorted(buffers)),
            "PLL output to pad (ns)": (low, high),
            "lane-to-lane skew (ns)": high - low}


def register_inputs(run, reached):
    # Keep the register data inputs among the pins reached
    found = {}
    for (cell_name, port), arrival in reached.items():
        kind = run.cell(cell_name)["type"]
        if kind == "TRELLIS_FF" and port in ("M", "DI"):
            path, edge = run.clock_of(cell_name)
            setup = run.setup_hold(cell_name, port)[0]
            found[(cell_name, port)] = (arrival, path["source"], edge, setup)
        elif kind in ("IOLOGIC", "SIOLOGIC") and port == "PADDI":
            found[(cell_name, port)] = (arrival, None, None, None)
    return found


def falling_capture(run, cell_name):
    # Tell whether a register takes its pin on the falling edge of bx_ref
    cell = run.cell(cell_name)
    path = run.clock_path(cell_name, "CLK")
    behind_buffer = path["source"] == pad(run, "bx_clk") and any(
        step.startswith("clocks.bx_buffer ") for step in path["chain"])
    if cell["type"] == "IOLOGIC":
        falling = (cell["parameters"].get("FF.INREGMODE") == "FF"
                   and cell["parameters"].get("CLKIMUX") == "INV")
    else:
        falling = cell["type"] == "TRELLIS_FF" and cell["parameters"].get("CLKMUX") == "INV"
    return behind_buffer and falling, path


def backplane(run, problems):
    # Read the capture of the orbit marker and the accept
    figures = {}
    buffer_wire = run.wire("clocks.bx_buffer", "CLKI")
    if buffer_wire[0][0] != pad(run, "bx_clk"):
        problems.append("bx_clk does not reach its DCCA straight from the pad")
    figures["bx_clk pad to DCCA (ns)"] = buffer_wire[2]

    for port, planned in BACKPLANE_CAPTURES.items():
        reached = register_inputs(run, run.forward((pad(run, port), "O")))
        captures, synchronizers, strays = [], [], []
        for (target, target_port), (arrival, source, edge, _) in sorted(reached.items()):
            if source == "osc_clk$tr_io" and port == "l1a":
                synchronizers.append(arrival)
                continue
            taken, path = falling_capture(run, target)
            kind = "IOLOGIC" if source is None else "TRELLIS_FF"
            if not taken or kind != planned:
                strays.append(f"{target} ({kind}) on {path['source']} {edge or ''}".rstrip())
                continue
            captures.append((target, target_port, arrival, path))
        if strays or len(captures) != 1:
            where = "its I/O register" if planned == "IOLOGIC" else "one fabric register"
            problems.append(f"{port} is not taken in {where} on the falling edge of bx_ref; "
                            f"it reaches {', '.join(strays) or 'nothing else'}")
        if port == "l1a":
            if not synchronizers:
                problems.append("l1a reaches no register on osc_clk")
            else:
                figures["l1a pad to osc_clk synchronizer, d_l1a (ns)"] = span(synchronizers)
        if len(captures) != 1:
            continue

        # Take the route to a fabric register as d_in, the register's own set-up and hold included
        target, target_port, arrival, path = captures[0]
        figures[f"DCCA to {port} register clock (ns)"] = path["delay"][1] - buffer_wire[2]
        if planned == "IOLOGIC":
            figures[f"{port} pad to I/O register (ns)"] = arrival[1]
            route = (0.0, 0.0)
        else:
            setup, hold = run.setup_hold(target, target_port)
            figures[f"{port} register"] = f"{target} ({run.cell(target)['attributes'].get('NEXTPNR_BEL', '?')})"
            figures[f"{port} pad to {target_port}, d_in (ns)"] = arrival
            figures[f"{port} register set-up, hold (ns)"] = f"{setup:.3f}, {hold:.3f}"
            route = (arrival[0] - hold, arrival[1] + setup)

        # Derive the margins at the pins, I at its smallest for set-up and largest for hold
        capture = CROSSING / 2
        figures[f"{port} set-up margin (ns)"] = (capture - BX_DUTY + BX_INSERTION[0] - BACKPLANE_CHANGE[1]
                                                 - PAD_SETUP - route[1])
        figures[f"{port} hold margin (ns)"] = (CROSSING + BACKPLANE_CHANGE[0] - capture - BX_DUTY
                                               - BX_INSERTION[1] - PAD_HOLD + route[0])
    return figures


def fifo_register(run, port, settings, clocks, problems):
    # Find a FIFO pin's I/O register with the given settings on usb_clk
    cell_name = io_cell(run, port)
    parameters = run.cells[cell_name]["parameters"] if cell_name else {}
    if any(parameters.get(key) != value for key, value in settings.items()):
        return None
    clocks.append(check_source(run, cell_name, "CLK", (pad(run, "usb_clk"), "O"), problems)["delay"])
    return cell_name


def usb_fifo(run, problems):
    # Read the FIFO pins and their I/O registers
    figures = {}
    clock_pad = pad(run, "usb_clk")
    handoff, to_register, to_pad, clocks = [], [], [], []
    for port in USB_INPUTS:
        cell_name = fifo_register(run, port, {"FF.INREGMODE": "FF", "CLKIMUX": "INV"}, clocks, problems)
        if cell_name is None:
            problems.append(f"{port} is not taken in its I/O register on the falling edge")
            continue
        to_register.append(run.wire(cell_name, "PADDI")[1:])
        clock_to_output = run.arc(cell_name, "CLK", "INFF")
        reached = register_inputs(run, run.forward((cell_name, "INFF"), clock_to_output))
        if not reached:
            problems.append(f"{port} capture reaches no fabric register")
        for (target, _), (arrival, source, edge, setup) in reached.items():
            if source != clock_pad or edge != "rising":
                problems.append(f"{port} capture is taken over by {target} on {source} {edge}")
            handoff.append(arrival[1] + setup)
    for port in USB_OUTPUTS:
        cell_name = fifo_register(run, port, {"OUTREG.OUTREGMODE": "FF", "CLKOMUX": "CLK"}, clocks, problems)
        if cell_name is None:
            problems.append(f"{port} does not leave an I/O register on the rising edge")
            continue
        to_pad.append(run.wire(pad(run, port), "IOLDO")[1:])
    figures["inputs in I/O registers on the falling edge"] = len(to_register)
    figures["outputs in I/O registers on the rising edge"] = len(to_pad)
    if clocks:
        figures["usb_clk pad to I/O register clocks (ns)"] = span(clocks)
    if to_register:
        figures["pad to input register (ns)"] = span(to_register)
    if to_pad:
        figures["output register to pad (ns)"] = span(to_pad)
    if handoff:
        figures["falling-edge capture to fabric register, set-up included (ns)"] = max(handoff)
        figures["hand-off margin to the next rising edge (ns)"] = USB_PERIOD / 2 - max(handoff)

    # Time the data output enable, a fabric register
    enables = []
    for bit in range(8):
        sources = run.backward(pad(run, f"usb_data[{bit}]"), "T")
        enables += list(sources.values())
        for source in sources:
            if run.clock_of(source)[0]["source"] != clock_pad:
                problems.append(f"usb_data[{bit}] output enable comes from {source}, not a usb_clk register")
    figures["output enable, clock to tristate input (ns)"] = span(enables)

    # Derive the margins at the pins from the assumed figures
    capture = USB_PERIOD / 2
    figures["input set-up margin (ns)"] = capture - FIFO_CHANGE[1] - PAD_SETUP
    figures["input hold margin (ns)"] = USB_PERIOD + FIFO_CHANGE[0] - capture - PAD_HOLD
    figures["output set-up margin (ns)"] = USB_PERIOD - FPGA_CLOCK_TO_PAD - FIFO_SETUP
    return figures


def rgmii(run, problems):
    # Read the six transmit pins
    clock_pad = pad(run, "osc_clk")
    launches = []
    for port in RGMII_PINS:
        cell_name = io_cell(run, port, kinds=("SIOLOGIC",))
        parameters = run.cells[cell_name]["parameters"] if cell_name else {}
        if parameters.get("MODE") != "IDDRX1_ODDRX1" or parameters.get("CLKOMUX") != "CLK":
            problems.append(f"{port} does not leave an ODDRX1F in its I/O cell")
            continue
        path = check_source(run, cell_name, "CLK", (clock_pad, "O"), problems)
        to_pad = run.wire(pad(run, port), "IOLDO")
        launches.append((path["delay"][0] + to_pad[1], path["delay"][1] + to_pad[2]))
    cell_name = io_cell(run, "rgmii_txc", kinds=("SIOLOGIC",))
    constants = ("$PACKER_VCC_NET", "$PACKER_GND_NET")
    if cell_name and (run.net(cell_name, "TXDATA0"), run.net(cell_name, "TXDATA1")) != constants:
        problems.append("rgmii_txc is not the ODDRX1F with D0 = 1 and D1 = 0")
    if len(launches) != len(RGMII_PINS):
        problems.append(f"{len(launches)} of {len(RGMII_PINS)} RGMII pins could be read")
        return {}
    low, high = span(launches)
    half = OSC_PERIOD / 2
    return {"pins in ODDRX1F on osc_clk": len(launches),
            "osc_clk pad to RGMII pads (ns)": (low, high),
            "skew between the six pins (ns)": high - low,
            "set-up margin at the PHY (ns)": RGMII_DELAY - RGMII_SKEW - RGMII_SETUP,
            "hold margin at the PHY (ns)": half - RGMII_DELAY - RGMII_SKEW - RGMII_HOLD}


def mdio(run, problems):
    # Time MDC and MDIO from their registers to the pads and back
    figures = {}
    clock_pad = pad(run, "osc_clk")
    paths = {}
    for name, port, pin in (("MDC", "mdc", "I"), ("MDIO out", "mdio", "I"), ("MDIO enable", "mdio", "T")):
        sources = run.backward(pad(run, port), pin)
        for source in sources:
            path, edge = run.clock_of(source)
            if path["source"] != clock_pad or edge != "rising":
                problems.append(f"{name} comes from {source} on {path['source']} {edge}")
        paths[name] = span(sources.values())
        figures[f"{name}, clock to pad (ns)"] = paths[name]
    reached = register_inputs(run, run.forward((pad(run, "mdio"), "O")))
    samples = [(arrival[0], arrival[1] + setup) for (_, _), (arrival, source, _, setup) in reached.items()
               if source == clock_pad]
    if not samples:
        problems.append("the MDIO pad reaches no register on osc_clk")
        return figures
    pad_to_sample = span(samples)
    figures["MDIO pad to synchronizer, set-up included (ns)"] = pad_to_sample
    hold = max(run.setup_hold(target, target_port)[1] for (target, target_port) in reached)

    # Derive the margins with the routed figures
    mdc, data, enable = paths["MDC"], paths["MDIO out"], paths["MDIO enable"]
    figures["write set-up margin (ns)"] = MDC_HALF + mdc[0] - data[1] - MDIO_BOARD - MDIO_SETUP
    figures["write hold margin (ns)"] = MDC_HALF + data[0] - mdc[1] - MDIO_BOARD - MDIO_HOLD
    # The master releases MDIO after bit 63 at the last edge of the bit's
    # high phase, a cycle before MDC falls, so the last bit is held one
    # cycle less, up to the output enable's change
    figures["write hold margin, bit 63 (ns)"] = MDC_HALF - OSC_PERIOD + enable[0] - mdc[1] - MDIO_BOARD - MDIO_HOLD
    lead = MDIO_SAMPLE_LEAD + mdc[0] + pad_to_sample[0]
    figures["read set-up margin (ns)"] = 2 * MDC_HALF - MDIO_PHY_DELAY[1] - MDIO_BOARD - MDIO_SAMPLE_LEAD \
        - mdc[1] - pad_to_sample[1]
    figures["read hold margin (ns)"] = lead - hold - MDIO_PHY_DELAY[0]
    return figures


INTERFACES = [("Input lanes", input_lanes), ("Output lanes", output_lanes), ("Backplane", backplane),
              ("USB FIFO", usb_fifo), ("RGMII transmit", rgmii), ("MDIO", mdio)]


def sdf_for(run_dir, sdf_dir, write):
    # Find the run's SDF, or write one beside the other SDFs
    own = os.path.join(run_dir, "otf_top.sdf")
    if os.path.exists(own):
        return own
    if sdf_dir is None:
        raise BudgetError(f"{own} does not exist; give --sdf-dir to write one elsewhere")
    label = re.sub(r"[^A-Za-z0-9]+", "-", os.path.abspath(run_dir)).strip("-")
    path = os.path.join(sdf_dir, label, "otf_top.sdf")
    if os.path.exists(path):
        return path
    if not write:
        raise BudgetError(f"no SDF for {run_dir} (looked for {own} and {path}); add --write-sdf")
    if shutil.which(NEXTPNR.split()[0]) is None:
        raise BudgetError(f"{NEXTPNR.split()[0]} is not on the path")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    say(f"writing {path} with nextpnr (about 100 s and 3 GB)")
    command = NEXTPNR.split() + ["--json", os.path.join(run_dir, "routed.json"), "--no-pack", "--no-place",
                                 "--no-route", "--threads", "1", "--sdf", path + ".new",
                                 "--log", os.path.join(os.path.dirname(path), "sdf.log")]
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
        raise BudgetError(f"nextpnr could not write the SDF of {run_dir}")
    os.replace(path + ".new", path)
    return path


def text(value):
    if isinstance(value, tuple):
        return f"{value[0]:.3f} to {value[1]:.3f}"
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="place-and-route folders holding routed.json")
    parser.add_argument("--sdf-dir", help="folder for the SDF of a run that has none beside its netlist")
    parser.add_argument("--write-sdf", action="store_true", help="write a missing SDF with nextpnr")
    parser.add_argument("--markdown", help="write the tables for a run record")
    parser.add_argument("--json", help="write every figure")
    args = parser.parse_args()

    results, failures = {}, []
    for run_dir in args.runs:
        say(f"run {run_dir}")
        try:
            run = Run(os.path.join(run_dir, "routed.json"), sdf_for(run_dir, args.sdf_dir, args.write_sdf))
        except BudgetError as error:
            failures.append(f"{run_dir}: {error}")
            say(f"FAIL {run_dir}: {error}")
            continue
        figures = {"netlist sha256": run.digest[:16]}
        for title, function in INTERFACES:
            problems = []
            try:
                values = function(run, problems)
            except BudgetError as error:
                values, problems = {}, problems + [str(error)]
            for name, value in values.items():
                figures[f"{title}: {name}"] = value
                if "margin" in name and isinstance(value, float) and value < 0:
                    problems.append(f"negative {name}: {value:.3f}")
            for problem in problems:
                failures.append(f"{run_dir}: {title}: {problem}")
                say(f"FAIL {title}: {problem}")
            say(f"{title}: {len(values)} figures, {len(problems)} problems")
        results[run_dir] = figures

    # Print one table an interface, one column a run
    lines = []
    for title, _ in INTERFACES + [("netlist", None)]:
        names = []
        for figures in results.values():
            names += [name for name in figures
                      if name.startswith(f"{title}:") or (title == "netlist" and name == "netlist sha256")]
        names = list(dict.fromkeys(names))
        if not names:
            continue
        lines += [f"### {title}", "", "| Figure | " + " | ".join(results) + " |",
                  "| --- |" + " --- |" * len(results)]
        for name in names:
            cells = [text(figures[name]) if name in figures else "not read" for figures in results.values()]
            lines.append(f"| {name.split(': ', 1)[-1]} | " + " | ".join(cells) + " |")
        lines.append("")
    if failures:
        lines += ["### Failures", ""] + [f"- {failure}" for failure in failures] + [""]
    report = "\n".join(lines)
    print(report, flush=True)
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(report)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"runs": results, "failures": failures}, handle, indent=1)
            handle.write("\n")

    if failures:
        say(f"FAIL {len(failures)} figures or checks could not be read or failed")
        sys.exit(1)
    say("done")


if __name__ == "__main__":
    main()
