#!/usr/bin/env python3
# Clock-domain crossings of a routed design

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
from collections import defaultdict

CROSSING = 25.0
ENGINE_PERIOD = 1000.0 / 120.0
WORD_PERIOD = 1000.0 / 140.0
USB_PERIOD = 1000.0 / 60.0
OSC_PERIOD = 1000.0 / 125.0
SETTLE = 8

# The phase reference rises at slot 1 of BX 2. The nearest phase-A sample
# before it and the nearest phase-B sample after it set the window.
LAUNCH = 2 * CROSSING + ENGINE_PERIOD
WINDOW_EARLY = LAUNCH - 8 * WORD_PERIOD
WINDOW_LATE = WORD_PERIOD / 2 + 8 * WORD_PERIOD - LAUNCH

# Setup and hold of the flop inputs in the speed-8 timing database. Data,
# M and clock-enable inputs have no setup time there.
SETUP = {"LSR": 0.287}
HOLD_M = 0.232

# Backplane inputs, times from the bx_clk edge at its pin. I runs from the pin
# over the DCCA and the primary clock network to a falling-edge register, and
# T_E over the same DCCA and network to the engine PLL, plus the PLL's static
# phase error and the engine_clk skew from its feedback tap. The timing
# database has figures for neither, so each is assumed to lie within 0 to
# 1.0 ns, the range that the specification assumes for T_E.
INSERTION = (0.0, 1.0)
ENGINE_PHASE = (0.0, 1.0)
DUTY = 1.25
CHANGE = (1.0, 6.0)
PAD_SETUP = 0.5

# Toggle: between the slot 1 and slot 2 edges, I + t_co + d - T_E within
# +-(4.17 - 1.25) ns. Marker and accept: read at the end of slot 2, within
# +-(12.5 - 1.25) ns. The arrival that nextpnr reports is t_co + d.
TOGGLE_WINDOW = ENGINE_PERIOD / 2 - DUTY
HANDOFF_WINDOW = CROSSING / 2 - DUTY
LATE_SKEW = INSERTION[1] - ENGINE_PHASE[0]
EARLY_SKEW = INSERTION[0] - ENGINE_PHASE[1]
TOGGLE_BOUND = (-TOGGLE_WINDOW - EARLY_SKEW, TOGGLE_WINDOW - LATE_SKEW)
HANDOFF_BOUND = (-HANDOFF_WINDOW - EARLY_SKEW, HANDOFF_WINDOW - LATE_SKEW)

# Accept pad to its falling-edge register: set-up margin 4.75 ns + I - d_in
PAD_BOUND = CROSSING / 2 - DUTY - CHANGE[1] - PAD_SETUP + INSERTION[0]

# Close of the count of accepts not served against the accept at the
# osc_clk side: the close leaves at slot 2, and the two must reach their
# first flops at least one osc_clk period apart.
CLOSE_EDGE = 2 * ENGINE_PERIOD
CLOSE_BOUND = (OSC_PERIOD + CHANGE[1] - CLOSE_EDGE - ENGINE_PHASE[0],
               CROSSING + CHANGE[0] - CLOSE_EDGE - OSC_PERIOD - ENGINE_PHASE[1])
ACCEPT_PAD = "l1a$tr_io"

# Registers that the orbit marker and the accept reach, as synthesis names
# them, with the copies that keep the counters apart
HANDOFF = (r"(engine_shell\.(orbit_previous|aligned|realignments|slot|bx|count_copy\.held|engine_slot_copy\.held"
           r"|count_strobe|engine_valid|engine_bx|taken_mask|phase_ref_early|phase_ref|read_bx|read_next|read_strobe|reading"
           r"|crc_count\[\]|tag_count\[\])|engine_bx|accept_taken)\.(DI|M|CE|LSR)")

PERIOD = {
    "bx_clk": CROSSING,
    "engine_clk": ENGINE_PERIOD,
    "left_word_clk": WORD_PERIOD,
    "right_word_clk": WORD_PERIOD,
    "out_word_clk": WORD_PERIOD,
    "osc_clk": OSC_PERIOD,
    "usb_clk": USB_PERIOD,
}

CLOCK_SOURCES = {
    "bx_clk$tr_io": "bx_clk",
    "clocks.engine_pll": "engine_clk",
    "clocks.left_divider": "left_word_clk",
    "clocks.right_divider": "right_word_clk",
    "clocks.out_divider": "out_word_clk",
    "osc_clk$tr_io": "osc_clk",
    "usb_clk$tr_io": "usb_clk",
}

# Clock cells passed on the way back from a clock net to its source
CLOCK_INPUTS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI",
                "ECLKBRIDGECS": "CLK0", "CLKDIVF": "CLKI"}

LINK_WORD = {"left_word_clk", "right_word_clk"}
DOMAINS = {"engine_clk", "out_word_clk"} | LINK_WORD

# Rows of the specification's "Clock-domain crossings" table. Each names its
# signals as the table does and gives the bound of every endpoint group.
ROWS = [
    {"signals": "lane words", "launch": LINK_WORD, "capture": {"engine_clk"},
     "groups": [(r"engine_shell\.link\[\]\.check\.entries_q\.\w+", ENGINE_PERIOD,
                 "written before slot 1 of BX b + D - 1, taken at its end")]},
    {"signals": "candidates", "launch": {"engine_clk"}, "capture": {"out_word_clk"},
     "groups": [(r"out_link\.u_core\.read_\w+\.\w+", CROSSING, "one crossing from write to read")]},
    {"signals": "phase reference", "launch": {"engine_clk"}, "capture": {"out_word_clk"},
     "groups": [(r"out_link\.u_core\.ref_meta\.\w+", "window", "window of the output phase")]},
    {"signals": "register request", "launch": {"usb_clk"}, "capture": {"engine_clk"},
     "groups": [(r"bus_cdc\.s_(addr|wdata|we)\.\w+", 2 * ENGINE_PERIOD, "held data, two destination cycles"),
                (r"bus_cdc\.(request|pulse)_meta\.\w+", ENGINE_PERIOD, "toggle, one destination cycle")]},
    {"signals": "register request", "launch": {"usb_clk"}, "capture": {"osc_clk"},
     "groups": [(r"osc_bus_cdc\.s_(addr|wdata|we)\.\w+", 2 * OSC_PERIOD, "held data, two destination cycles"),
                (r"osc_bus_cdc\.(request|pulse)_meta\.\w+", OSC_PERIOD, "toggle, one destination cycle")]},
    {"signals": "register answer", "launch": {"engine_clk"}, "capture": {"usb_clk"},
     "groups": [(r"bus_cdc\.m_(rdata|status)\.\w+", 2 * USB_PERIOD, "held data, two destination cycles"),
                (r"bus_cdc\.answer_meta\.\w+", USB_PERIOD, "toggle, one destination cycle")]},
    {"signals": "register answer", "launch": {"osc_clk"}, "capture": {"usb_clk"},
     "groups": [(r"osc_bus_cdc\.m_(rdata|status)\.\w+", 2 * USB_PERIOD, "held data, two destination cycles"),
                (r"osc_bus_cdc\.answer_meta\.\w+", USB_PERIOD, "toggle, one destination cycle")]},
    {"signals": "crossing toggle", "launch": {"bx_clk"}, "capture": {"engine_clk"},
     "groups": [(r"engine_shell\.phase_meta\.(DI|M)", TOGGLE_BOUND,
                 "between the slot 1 and slot 2 edges, less the assumed I - T_E")]},
    {"signals": "orbit marker, level-1 accept", "launch": {"bx_clk"}, "capture": {"engine_clk"},
     "groups": [(HANDOFF, HANDOFF_BOUND, "read only by the edge that ends slot 2, less the assumed I - T_E")]},
    {"signals": "level-1 accept", "pairs": {("pads", "bx_clk")},
     "groups": [(r"l1a_capture\.(DI|M)", PAD_BOUND, "d_in, set-up at the falling edge")]},
    {"signals": "crossing clock watch", "launch": {"bx_clk"}, "capture": {"osc_clk"},
     "groups": [(r"monitor\.bx_meta\.\w+", OSC_PERIOD, "one destination cycle")]},
    {"signals": "link alignment", "launch": LINK_WORD, "capture": {"osc_clk"},
     "groups": [(r"monitor\.aligned_meta\.\w+", OSC_PERIOD, "one destination cycle")]},
    {"signals": "gap record written, count closed, FIFO write pointer", "launch": {"engine_clk"},
     "capture": {"osc_clk"},
     "groups": [(r"monitor\.gap_meta\.\w+", OSC_PERIOD, "one destination cycle"),
                (r"readout\.reader\.visible_meta\.\w+", OSC_PERIOD, "one destination cycle")]},
    {"signals": "close of the count of accepts not served", "launch": {"engine_clk"}, "capture": {"osc_clk"},
     "groups": [(r"readout\.reader\.closed_meta\.(DI|M)", "close", "against the accept's route d_l1a")]},
    {"signals": "internal accept of the accept generator", "launch": {"engine_clk"}, "capture": {"osc_clk"},
     "groups": [(r"readout\.reader\.accept_meta\.\w+", OSC_PERIOD, "one destination cycle")]},
    {"signals": "accept count, FIFO read pointer, loss record", "launch": {"osc_clk"}, "capture": {"engine_clk"},
     "groups": [(r"readout\.builder\.\w+_meta\.\w+", ENGINE_PERIOD, "one destination cycle")]},
    {"signals": "eye-scan settings", "launch": {"engine_clk"}, "capture": LINK_WORD,
     "groups": [(r"link\[\]\.rx\.u_core\.(u_scan\.|eye_)(step|dwell)_meta\.\w+", WORD_PERIOD, "one destination cycle")]},
    {"signals": "output offset L", "launch": {"engine_clk"}, "capture": {"out_word_clk"},
     "groups": [(r"out_link\.u_core\.l_meta\.\w+", WORD_PERIOD, "one destination cycle")]},
    {"signals": "lane status", "launch": LINK_WORD, "capture": {"engine_clk"},
     "groups": [(r"engine_shell\.lane_meta\.\w+", ENGINE_PERIOD, "one destination cycle")]},
    {"signals": "domain status", "launch": DOMAINS | {"osc_clk"}, "capture": {"usb_clk"},
     "groups": [(r"(bridge\.status|(osc_)?bus_cdc\.reset)_meta\.\w+", USB_PERIOD, "one destination cycle")]},
    {"signals": "recovery request", "launch": {"osc_clk"}, "capture": {"engine_clk"},
     "groups": [(r"engine_shell\.recovery_meta\.\w+", ENGINE_PERIOD, "one destination cycle")]},
    {"signals": "reset release", "launch": {"usb_clk", "osc_clk"}, "capture": DOMAINS,
     "groups": [(r"(engine_reset|out_reset|link_reset\[\]\.synchronizer)\.(meta|sync)\.LSR", "period",
                 "one destination cycle"),
                # Synthesis names the engine reset's five final-stage copies
                # after the nets that they drive
                (r"(engine_rst|play_rst|bus_engine_rst|out_link\.u_core\.wr_rst|readout\.builder\.rst)\.LSR",
                 "period", "one destination cycle")]},
    # The displaced image's synthesis names the second flop of this
    # synchronizer after the bus crossing's reset that it drives
    {"signals": "link and output-link resets, for the engine's bus crossing", "launch": LINK_WORD | {"out_word_clk"},
     "capture": {"engine_clk"},
     "groups": [(r"(peripheral_reset\.(meta|sync)|bus_cdc\.s_rst)\.LSR", "period", "one destination cycle")]},
    {"signals": "edge clock controls", "launch": {"osc_clk"}, "capture": {"clock controls"},
     "groups": [(r"clocks\.\w+_(sync|divider)\.(STOP|RST)", SETTLE * OSC_PERIOD, "SETTLE cycles of osc_clk")]},
    {"signals": "reset release", "launch": {"usb_clk"}, "capture": {"osc_clk"},
     "groups": [(r"readout_reset\.(meta|sync)\.LSR", "period", "one destination cycle")]},
    {"signals": "pads", "pairs": {("pads", "usb_clk"), ("pads", "engine_clk"), ("usb_clk", "pads"),
                                  ("pads", "osc_clk"), ("osc_clk", "pads")},
     "groups": [(r".*", None, "external timing budgets, not checked here")]},
]

MAX_DELAY = re.compile(r"^Info: Max delay (<async>|(?:pos|neg)edge \S+)\s+-> (<async>|(?:pos|neg)edge \S+)\s*: "
                       r"([0-9]+\.[0-9]+) ns$")
SPAN_WIRE = re.compile(r"^[HV]0[0-9][NSEWTBLR][0-9]{4}$")


def fail(message):
    print(f"pnr-crossings: FAIL {message}", flush=True)
    sys.exit(1)


def register_name(cell):
    # Strip the names that packing and mapping append, and the bit indices.
    name = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|\$).*", "", cell)
    return re.sub(r"\[\d+\]", "[]", name)


def read_log(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Take the analysis after routing, not the placement estimate
    done = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not done:
        fail(f"{path} has no 'Routing complete.' line")
    pairs = {}
    for line in lines[done[-1]:]:
        if not line.startswith("Info: Max delay"):
            continue
        match = MAX_DELAY.match(line)
        if not match:
            fail(f"cannot parse log line: {line}")
        pairs[(match[1], match[2])] = float(match[3])
    if not pairs:
        fail(f"{path} has no 'Max delay' lines after routing")
    return pairs


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for section in ("critical_paths", "detailed_net_timings"):
        if section not in report:
            fail(f"{path} has no '{section}' section (nextpnr needs --detailed-timing-report)")
    return report


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                top = json.load(handle)["modules"]["top"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read netlist {path}: {error}")
        self.cells = top["cells"]
        self.name = {}
        self.routing = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.name[bit] = name
            if "ROUTING" in net.get("attributes", {}):
                self.routing[name] = net["attributes"]["ROUTING"]
        self.bit_of = {name: bit for bit, name in self.name.items()}
        self.driver = {}
        self.users = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if not bits or not isinstance(bits[0], int):
                    continue
                if cell["port_directions"][port] == "output":
                    self.driver[bits[0]] = (cell_name, port)
                else:
                    self.users[bits[0]].append((cell_name, port))

    def net(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port)
        return bits[0] if bits and isinstance(bits[0], int) else None

    def port_class(self, cell_name, port):
        # Follow the timing classes that nextpnr-ecp5 gives each cell port
        cell = self.cells[cell_name]
        kind, output = cell["type"], cell["port_directions"][port] == "output"
        if kind == "TRELLIS_FF":
            if port == "CLK":
                return ("clock",)
            return ("register", "CLK") if port in ("DI", "M", "CE", "LSR", "Q") else ("ignore",)
        if kind == "TRELLIS_COMB":
            if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                return ("register", "WCK")
            arcs = {"A": "F OFX FCO", "B": "F OFX FCO", "C": "F OFX FCO", "D": "F OFX FCO",
                    "M": "OFX", "F1": "OFX", "FXA": "OFX", "FXB": "OFX", "FCI": "F FCO"}
            if port in arcs:
                return ("comb", arcs[port].split())
            return ("output",) if port in ("F", "OFX", "FCO") else ("ignore",)
        if kind == "TRELLIS_RAMW":
            return ("output",) if output else ("comb", ["WADO0", "WADO1", "WADO2", "WADO3",
                                                         "WDO0", "WDO1", "WDO2", "WDO3"])
        if kind == "TRELLIS_IO":
            if port == "O":
                return ("start",)
            return ("end",) if port in ("I", "T") else ("ignore",)
        if kind in ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS"):
            if port in ("STOP", "SEL"):
                return ("end",)
            return ("output",) if output else ("comb", [p for p, d in cell["port_directions"].items()
                                                         if d == "output"])
        if kind == "CLKDIVF":
            return ("end",) if port in ("RST", "ALIGNWD") else ("ignore",)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port in ("CLK", "ECLK"):
                return ("clock",)
            if port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
                return ("ignore",)
            return ("register", "CLK")
        if kind == "DP16KD":
            if port in ("CLKA", "CLKB"):
                return ("clock",)
            return ("register", "CLK" + port.rstrip("0123456789")[-1])
        if kind == "EHXPLLL":
            return ("ignore",)
        if kind == "MULT18X18D":
            # The network's multipliers take their inputs from engine_clk
            # registers and register their outputs on CLK0, so every data
            # port is taken as a register port of CLK0
            if port.startswith("CLK"):
                return ("clock",)
            return ("register", "CLK0")
        fail(f"cell type {kind} of {cell_name} has no timing class here")

    def domain(self, cell_name, clock_port):
        cell = self.cells[cell_name]
        bit = self.net(cell_name, clock_port)
        if bit is None:
            return None
        inverted = cell["parameters"].get("CLKMUX", cell["parameters"].get("WCKMUX", "")) == "INV"
        return ("negedge " if inverted else "posedge ") + self.name[bit]

    def launches(self):
        # Carry launch clocks forward through combinational cells
        arrival = defaultdict(set)
        pending = []
        for cell_name, cell in self.cells.items():
            for port in cell["connections"]:
                bit = self.net(cell_name, port)
                if bit is None or cell["port_directions"][port] != "output":
                    continue
                kind = self.port_class(cell_name, port)
                if kind[0] == "register":
                    clock = self.domain(cell_name, kind[1])
                    if clock:
                        arrival[bit].add(clock)
                        pending.append(bit)
                elif kind[0] == "start":
                    arrival[bit].add("<async>")
                    pending.append(bit)
        while pending:
            bit = pending.pop()
            for cell_name, port in self.users.get(bit, ()):
                kind = self.port_class(cell_name, port)
                if kind[0] != "comb":
                    continue
                for output in kind[1]:
                    target = self.net(cell_name, output)
                    if target is None or arrival[bit] <= arrival[target]:
                        continue
                    arrival[target] |= arrival[bit]
                    pending.append(target)
        return arrival

    def clock_source(self, net_name):
        # Walk back through clock buffers, edge clock cells and dividers
        bit = self.bit_of.get(net_name)
        for _ in range(16):
            if bit not in self.driver:
                return None
            cell_name, _ = self.driver[bit]
            kind = self.cells[cell_name]["type"]
            if cell_name in CLOCK_SOURCES:
                return CLOCK_SOURCES[cell_name]
            if kind not in CLOCK_INPUTS:
                return None
            bit = self.net(cell_name, CLOCK_INPUTS[kind])
        return None

    def pll_of(self, net_name):
        bit = self.bit_of.get(net_name)
        for _ in range(16):
            if bit not in self.driver:
                return None
            cell_name, _ = self.driver[bit]
            kind = self.cells[cell_name]["type"]
            if kind == "EHXPLLL":
                return cell_name
            if kind not in CLOCK_INPUTS:
                return None
            bit = self.net(cell_name, CLOCK_INPUTS[kind])
        return None

    def reference_route(self, pll):
        # Trace the routed reference of a PLL back from its CLKI pin
        bel = self.cells[pll]["attributes"].get("NEXTPNR_BEL", "")
        net_name = self.name.get(self.net(pll, "CLKI"))
        if not bel or net_name not in self.routing:
            return None
        fields = self.routing[net_name].split(";")
        driven_by = {fields[i]: fields[i + 1] for i in range(0, len(fields) - 2, 3)}
        wire = "/".join(bel.split("/")[:2]) + "/CLKI_PLL"
        if wire not in driven_by:
            return None
        pips = []
        while driven_by.get(wire):
            pip = driven_by[wire]
            match = re.fullmatch(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)", pip)
            if not match:
                return None
            pips.append(match[8])
            x, y = int(match[1]) + int(match[3]), int(match[2]) + int(match[4])
            wire = f"X0/Y0/{match[5]}" if match[5].startswith("G_") else f"X{x}/Y{y}/{match[5]}"
            if len(pips) > 500:
                return None
        return {"net": net_name, "pips": len(pips), "general": sum(1 for p in pips if SPAN_WIRE.match(p))}


def clock_name(netlist, event, cell_name, side):
    # Name a clock as the specification does, and an asynchronous end by its cell
    if event != "<async>":
        name = netlist.clock_source(event.split(" ", 1)[1])
        if name is None:
            fail(f"clock {event} does not trace to a known source")
        return name
    kind = netlist.cells[cell_name]["type"]
    if kind == "TRELLIS_IO":
        return "pads"
    if side == "capture" and kind in ("ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS"):
        return "clock controls"
    fail(f"asynchronous {side} at {cell_name} ({kind}) has no class")


def find_endpoints(netlist):
    # Find every endpoint whose launch clocks differ from its capture clock
    arrival = netlist.launches()
    endpoints = []
    for cell_name, cell in netlist.cells.items():
        for port in cell["connections"]:
            bit = netlist.net(cell_name, port)
            if bit is None or cell["port_directions"][port] == "output":
                continue
            kind = netlist.port_class(cell_name, port)
            if kind[0] == "register":
                capture = netlist.domain(cell_name, kind[1])
            elif kind[0] == "end":
                capture = "<async>"
            else:
                continue
            launches = arrival.get(bit, set())
            if capture and launches - {capture}:
                endpoints.append((cell_name, port, capture, launches))
    return endpoints


def check_pairs(log_pairs, report, netlist_pairs):
    failures = []
    for pair in sorted(netlist_pairs - set(log_pairs)):
        failures.append(f"pair {pair[0]} -> {pair[1]} found in the netlist but not in the log")
    for pair in sorted(set(log_pairs) - netlist_pairs):
        failures.append(f"pair {pair[0]} -> {pair[1]} in the log but not found in the netlist")
    paths = {(path["from"], path["to"]): path["path"] for path in report["critical_paths"]
             if path.get("from") != path.get("to") or path.get("from") == "<async>"}
    for pair, delay in sorted(log_pairs.items()):
        steps = paths.get(pair)
        if steps is None:
            failures.append(f"report has no critical path for {pair[0]} -> {pair[1]}")
        elif abs(sum(step["delay"] for step in steps) - delay) > 0.011:
            failures.append(f"critical path of {pair[0]} -> {pair[1]} does not add up to the log's {delay:.2f} ns")
    return failures


def read_arrivals(report, endpoints):
    timing = defaultdict(list)
    wanted = {(cell_name, port) for cell_name, port, _, _ in endpoints}
    for net in report["detailed_net_timings"]:
        for end in net.get("endpoints", []):
            key = (end.get("cell"), end.get("port"))
            if key not in wanted:
                continue
            delay = end.get("delay")
            if not isinstance(delay, list) or len(delay) != 2:
                fail(f"endpoint {key[0]}.{key[1]} has no arrival pair")
            timing[key].append((end.get("event"), delay[0], delay[1]))
    return timing


def group_endpoints(netlist, endpoints, timing, log_pairs, failures):
    groups = {}
    for cell_name, port, capture, launches in endpoints:
        entries = timing.get((cell_name, port), [])
        if len(entries) != len(launches) or any(event != capture for event, _, _ in entries):
            failures.append(f"report has {len(entries)} arrivals at {cell_name}.{port} for "
                            f"{len(launches)} launch clocks")
            continue
        name = register_name(cell_name) + "." + port
        setup = SETUP.get(port, 0.0)
        to_clock = clock_name(netlist, capture, cell_name, "capture")
        for launch in sorted(launches - {capture}):
            start = start_cell(netlist, cell_name, port) if launch == "<async>" else None
            from_clock = clock_name(netlist, launch, start, "launch")

            # An endpoint with several launch clocks has one arrival each,
            # without their names. Take the latest, but no later than the
            # log's figure for this clock pair, which covers every endpoint.
            early, late = min(e[1] for e in entries), max(e[2] for e in entries)
            exact = len(entries) == 1
            if not exact:
                late = min(late, log_pairs.get((launch, capture), late + setup) - setup)

            row, pattern, bound, basis = match_row(from_clock, to_clock, name)
            if row is None:
                failures.append(f"no row of the crossings table for {from_clock} -> {to_clock} at {name}")
                continue
            group = groups.setdefault((launch, capture, row["signals"], pattern), {
                "from": from_clock, "to": to_clock, "launch": launch, "capture": capture,
                "signals": row["signals"], "basis": basis, "registers": defaultdict(int), "exact": True,
                "bound": PERIOD[to_clock] if bound == "period" else bound,
                "late": 0.0, "setup": 0.0, "early": early, "worst": name})
            group["registers"][name] += 1
            group["exact"] = group["exact"] and exact
            group["early"] = min(group["early"], early)
            if late + setup >= group["late"] + group["setup"]:
                group["late"], group["setup"], group["worst"] = late, setup, name
    return groups


def check_groups(groups, log_pairs, failures):
    lines = ["| From | To | Max delay (log, ns) | Row | Endpoints | Registers | Latest arrival + setup (ns) "
             "| Bound (ns) | Result |", "| --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for group in sorted(groups.values(), key=lambda g: (g["from"], g["to"], g["signals"], -g["late"])):
        count = sum(group["registers"].values())
        registers = ", ".join(f"`{name}` ({n})" for name, n in sorted(group["registers"].items()))
        latest = group["late"] + group["setup"]
        mark = "" if group["exact"] else " (upper bound)"
        if group["bound"] is None:
            result, bound_text = "not checked here", "-"
        elif group["bound"] == "window":
            result, bound_text = "see below", f"{HOLD_M - WINDOW_EARLY:.2f} to {WINDOW_LATE:.2f}"
        elif group["bound"] == "close":
            result, bound_text = "see below", f"{CLOSE_BOUND[0]:.2f} to {CLOSE_BOUND[1]:.2f} against d_l1a"
        elif isinstance(group["bound"], tuple):
            # Check both sides, the early one with the hold time of M
            low, high = group["bound"]
            result = "ok" if group["early"] - HOLD_M > low and latest < high else "FAIL"
            bound_text = f"{low:.2f} to {high:.2f}"
            if result == "FAIL":
                failures.append(f"{group['signals']}: {group['worst']} arrives {group['early']:.2f} to "
                                f"{latest:.2f} ns after its edge, set-up included, bound {bound_text} ns "
                                f"({group['basis']})")
        else:
            result = "ok" if latest <= group["bound"] else "FAIL"
            bound_text = f"{group['bound']:.2f}"
            if result == "FAIL":
                failures.append(f"{group['signals']}: {group['worst']} arrives at {latest:.2f} ns, "
                                f"bound {group['bound']:.2f} ns ({group['basis']})")
        lines.append(f"| {group['from']} | {group['to']} | {log_pairs.get((group['launch'], group['capture']), 0.0):.2f} "
                     f"| {group['signals']} | {count} | {registers} | {latest:.2f}{mark} "
                     f"| {bound_text} | {result} |")
    return lines


def check_close(netlist, groups, sdf, failures):
    # Take d_close from the report and d_l1a from the SDF, because the
    # accept's first osc_clk flop is also reached from the accept generator
    # and the report does not say which arrival is the pad's
    close_groups = [g for g in groups.values() if g["bound"] == "close"]
    if len(close_groups) != 1:
        failures.append(f"{len(close_groups)} groups for the close of the count of accepts not served, expected one")
        return []
    close = close_groups[0]
    if not close["exact"]:
        failures.append("the close's first flop is reached from more than one clock")
        return []
    if not sdf:
        failures.append("no SDF given, so d_l1a and the close bound cannot be checked")
        return []
    print(f"pnr-crossings: reading {sdf} for the accept's route", flush=True)
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from io_budget import BudgetError, Run
    try:
        run = Run(netlist.path, sdf)
        reached = run.forward((ACCEPT_PAD, "O"))
    except BudgetError as error:
        failures.append(f"cannot read d_l1a: {error}")
        return []
    arrivals = []
    for (cell_name, port), arrival in sorted(reached.items()):
        kind = netlist.cells[cell_name]["type"]
        if kind != "TRELLIS_FF" or port not in ("DI", "M"):
            continue
        clock = netlist.domain(cell_name, "CLK")
        if clock and netlist.clock_source(clock.split(" ", 1)[1]) == "osc_clk":
            arrivals.append(arrival)
    if not arrivals:
        failures.append(f"{ACCEPT_PAD} reaches no flip-flop on osc_clk")
        return []
    l1a_early, l1a_late = min(a[0] for a in arrivals), max(a[1] for a in arrivals)

    low, high = close["early"] - l1a_late, close["late"] - l1a_early
    lines = [f"Close of the count of accepts not served: d_close {close['early']:.2f} to {close['late']:.2f} ns, "
             f"d_l1a {l1a_early:.2f} to {l1a_late:.2f} ns ({len(arrivals)} flip-flops), so d_close - d_l1a "
             f"is {low:.2f} to {high:.2f} ns against {CLOSE_BOUND[0]:.2f} to {CLOSE_BOUND[1]:.2f} ns."]
    if low < CLOSE_BOUND[0] or high > CLOSE_BOUND[1]:
        failures.append(f"close of the count of accepts not served: d_close - d_l1a is {low:.2f} to {high:.2f} ns, "
                        f"outside {CLOSE_BOUND[0]:.2f} to {CLOSE_BOUND[1]:.2f} ns")
    return lines


def check_phase(netlist, groups, route_delays, failures):
    lines = []
    plls = {}
    window_groups = [g for g in groups.values() if g["bound"] == "window"]
    if not window_groups:
        failures.append("no phase-reference endpoint found")
    for group in window_groups:
        early, late = group["early"], group["late"]
        lines.append(f"Phase reference: routed arrival {early:.2f} to {late:.2f} ns after the launching edge, "
                     f"window {HOLD_M - WINDOW_EARLY:.2f} to {WINDOW_LATE:.2f} ns, so the sampling clock may "
                     f"arrive up to {early + WINDOW_EARLY - HOLD_M:.2f} ns later or "
                     f"{WINDOW_LATE - group['setup'] - late:.2f} ns earlier than the launching clock.")
        if early <= HOLD_M - WINDOW_EARLY or late >= WINDOW_LATE - group["setup"]:
            failures.append(f"phase reference arrives at {early:.2f} to {late:.2f} ns, outside its window")
        plls[group["from"]] = netlist.pll_of(group["launch"].split(" ", 1)[1])
        plls[group["to"]] = netlist.pll_of(group["capture"].split(" ", 1)[1])

    # Both PLLs must take their reference on clock routing, or their skew is
    # outside nextpnr's analysis.
    for clock, pll in sorted(plls.items()):
        route = netlist.reference_route(pll) if pll else None
        if route is None:
            failures.append(f"cannot trace the reference route of the PLL of {clock}")
            continue
        lines.append(f"Reference of `{pll}` ({clock}): net `{route['net']}`, {route['pips']} pips, "
                     f"{route['general']} on general routing.")
        if route["general"]:
            failures.append(f"phase reference: the reference of {pll} ({clock}) runs through {route['general']} "
                            f"general-routing pips, whose delay shifts {clock} against the other PLL "
                            f"outside nextpnr's clock analysis")

    # Sum nextpnr's own pip delays along every reference on request
    if route_delays:
        print("pnr-crossings: summing pip delays of the PLL references in nextpnr", flush=True)
        delays = reference_delays(route_delays, netlist.path)
        for pll, figures in sorted(delays.items()):
            lines.append(f"Reference route of `{pll}` in nextpnr's delay model: {figures['pips']} pips, "
                         f"{figures['delay']:.3f} ns.")
        launch_pll, capture_pll = plls.get("engine_clk"), plls.get("out_word_clk")
        if launch_pll in delays and capture_pll in delays:
            lag = delays[capture_pll]["delay"] - delays[launch_pll]["delay"]
            lines.append(f"The reference of `{capture_pll}` arrives {lag:.2f} ns after that of `{launch_pll}`, "
                         f"so out_word_clk lags engine_clk by that much before the edge clock, divider and "
                         f"static phase terms, which the model leaves out.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--report", required=True, help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", help="SDF of the routed netlist, for the accept's route to osc_clk")
    parser.add_argument("--markdown", help="write the table of crossings for a run record")
    parser.add_argument("--route-delays", metavar="NEXTPNR",
                        help="also sum nextpnr's pip delays along each PLL reference, with this command "
                             "(for example 'nextpnr-ecp5 --85k --package CABGA756 --speed 8')")
    args = parser.parse_args()

    print(f"pnr-crossings: reading {args.log}", flush=True)
    log_pairs = read_log(args.log)
    print(f"pnr-crossings: reading {args.report}", flush=True)
    report = read_report(args.report)
    print(f"pnr-crossings: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)

    # Match the crossings of the netlist with the pairs that nextpnr reports
    print("pnr-crossings: tracing launch clocks through the netlist", flush=True)
    endpoints = find_endpoints(netlist)
    netlist_pairs = {(launch, capture) for _, _, capture, launches in endpoints
                     for launch in launches if launch != capture}
    failures = check_pairs(log_pairs, report, netlist_pairs)
    print(f"pnr-crossings: {len(log_pairs)} clock pairs in the log, {len(netlist_pairs)} in the netlist, "
          f"{len(endpoints)} endpoints with a foreign launch clock", flush=True)

    # Check every endpoint group against the bound of its row
    timing = read_arrivals(report, endpoints)
    groups = group_endpoints(netlist, endpoints, timing, log_pairs, failures)
    lines = check_groups(groups, log_pairs, failures)
    lines.append("")
    lines += check_close(netlist, groups, args.sdf, failures)
    lines += check_phase(netlist, groups, args.route_delays, failures)

    text = "\n".join(lines)
    print(text, flush=True)
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(text + "\n")
    for message in failures:
        print(f"pnr-crossings: FAIL {message}", flush=True)
    if failures:
        sys.exit(1)
    print("pnr-crossings: done", flush=True)


def start_cell(netlist, cell_name, port):
    # Find a pad that starts an asynchronous path into this endpoint
    seen, pending = set(), [netlist.net(cell_name, port)]
    while pending:
        bit = pending.pop()
        if bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        driver, driver_port = netlist.driver[bit]
        kind = netlist.port_class(driver, driver_port)
        if kind[0] == "start":
            return driver
        for input_port in netlist.cells[driver]["connections"]:
            input_kind = netlist.port_class(driver, input_port)
            if input_kind[0] == "comb" and driver_port in input_kind[1]:
                pending.append(netlist.net(driver, input_port))
    fail(f"no asynchronous start point found for {cell_name}.{port}")


def match_row(from_clock, to_clock, name):
    for row in ROWS:
        pairs = row.get("pairs") or {(a, b) for a in row["launch"] for b in row["capture"]}
        if (from_clock, to_clock) not in pairs:
            continue
        for pattern, bound, basis in row["groups"]:
            if re.fullmatch(pattern, name):
                return row, pattern, bound, basis
    return None, None, None, None


def reference_delays(command, netlist):
    with tempfile.TemporaryDirectory() as folder:
        result = os.path.join(folder, "delays.json")
        run = shlex.split(command) + ["--json", netlist, "--run", os.path.abspath(__file__),
                                      "--log", os.path.join(folder, "nextpnr.log")]
        status = subprocess.run(run, env=dict(os.environ, PNR_CROSSINGS_DELAYS=result),
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if status.returncode != 0 or not os.path.exists(result):
            fail(f"nextpnr could not sum the reference delays (exit {status.returncode})")
        with open(result) as handle:
            return json.load(handle)


def sum_reference_delays(context, path):
    # Runs inside nextpnr, which keeps the routed pips and their delay model
    delays = {}
    for name, cell in context.cells:
        if cell.type != "EHXPLLL":
            continue
        net = cell.ports["CLKI"].net
        wire = context.getBelPinWire(cell.bel, "CLKI")
        total, count = 0.0, 0
        while net.wires[wire].pip is not None:
            pip = net.wires[wire].pip
            total += context.getDelayNS(context.getPipDelay(pip).maxDelay())
            count += 1
            wire = context.getPipSrcWire(pip)
        delays[name] = {"pips": count, "delay": total}
    with open(path, "w") as handle:
        json.dump(delays, handle)


if "ctx" in globals():
    sum_reference_delays(ctx, os.environ["PNR_CROSSINGS_DELAYS"])  # noqa: F821
elif __name__ == "__main__":
    main()
