# usage: nextpnr-ecp5 ... --json ROUTED_JSON [--lpf LPF] --run flow/timing/endpoints.py
# Writes $OFU_ENDPOINTS_TXT, or NAME.endpoints.txt beside the NAME.log given to --log.

import json
import os
import re
import shutil
import sys
import time

sys.path.insert(0, "flow")
from netlist_access import items  # noqa: E402

start = time.time()


def fail(message):
    raise RuntimeError("endpoint report: " + message)


# ACCESS TO THE NETLIST
def command_option(name):
    try:
        with open("/proc/self/cmdline", "rb") as handle:
            words = handle.read().decode(errors="replace").split("\0")
    except OSError:
        return None
    for index, word in enumerate(words):
        if word == name and index + 1 < len(words):
            return words[index + 1]
        if word.startswith(name + "="):
            return word.split("=", 1)[1]
    return None


def output_path():
    path = os.environ.get("OFU_ENDPOINTS_TXT")
    if path:
        return path
    log = command_option("--log") or command_option("-l")
    if not log:
        fail("set OFU_ENDPOINTS_TXT or run nextpnr with --log")
    return re.sub(r"\.log$", "", log) + ".endpoints.txt"


def ns(delay):
    return delay / 1000.0


def number(text):
    text = str(text).strip()
    if re.fullmatch(r"[01]{9,}", text):
        return int(text, 2)
    return int(text or "0")


# TIMING DATABASE
def timing_database():
    root = os.environ.get("TRELLIS_DB")
    if not root:
        ecppack = shutil.which("ecppack")
        if ecppack is None:
            fail("ecppack not found, set TRELLIS_DB")
        root = os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis", "database")
    speed = command_option("--speed") or "6"
    path = os.path.realpath(os.path.join(root, "ECP5", "timing", "speed_" + speed, "cells.json"))
    if not os.path.isfile(path):
        fail("no timing database at %s" % path)
    with open(path) as handle:
        return path, json.load(handle)


database_path, database = timing_database()
tables = {}


def table(kind):
    if kind not in tables:
        if kind not in database:
            fail("%s is not in the timing database %s" % (kind, database_path))
        entries = {}
        for entry in database[kind]:
            if entry["type"] == "IOPath":
                source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                key = ("path", source, entry["to_pin"])
                value = max(entry["rising"][2], entry["falling"][2])
            elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                key = ("setup", entry["clock"][1], entry["pin"])
                value = entry["setup"][2]
            else:
                continue
            entries[key] = max(value, entries.get(key, value))
        tables[kind] = entries
    return tables[kind]


def path_delay(kind, source, target):
    value = table(kind).get(("path", source, target))
    if value is None:
        fail("no delay from %s to %s of %s in the timing database" % (source, target, kind))
    return value


def setup_time(kind, clock, pin):
    value = table(kind).get(("setup", clock, pin))
    if value is None:
        fail("no setup time of %s against %s of %s in the timing database" % (pin, clock, kind))
    return value


# SLICE ARCS
# The slice figures are split into the two halves of a slice as nextpnr splits them, so the
# upper carry half gets FCI to F1 less FCI to FCO and a free carry-through.
LUT_INPUTS = ("A", "B", "C", "D")
WIDE_ARCS = {(pin, "OFX"): path_delay("SLOGICB", pin + "0", "OFX0") for pin in LUT_INPUTS}
WIDE_ARCS[("M", "OFX")] = path_delay("SLOGICB", "M0", "OFX0")
WIDE_ARCS[("F1", "OFX")] = path_delay("SLOGICB", "A1", "OFX0") - path_delay("SLOGICB", "A1", "F1")
WIDE_ARCS[("FXA", "OFX")] = path_delay("SLOGICB", "FXA", "OFX1")
WIDE_ARCS[("FXB", "OFX")] = path_delay("SLOGICB", "FXB", "OFX1")

COMB_ARCS = {"LOGIC": dict(WIDE_ARCS), "CARRY0": {}, "CARRY1": {}, "DPRAM0": dict(WIDE_ARCS), "DPRAM1": dict(WIDE_ARCS)}
for pin in LUT_INPUTS:
    COMB_ARCS["LOGIC"][(pin, "F")] = path_delay("SLOGICB", pin + "0", "F0")
    for half in "01":
        COMB_ARCS["CARRY" + half][(pin, "F")] = path_delay("SCCU2C", pin + half, "F" + half)
        COMB_ARCS["CARRY" + half][(pin, "FCO")] = path_delay("SCCU2C", pin + half, "FCO")
COMB_ARCS["CARRY0"][("FCI", "F")] = path_delay("SCCU2C", "FCI", "F0")
COMB_ARCS["CARRY0"][("FCI", "FCO")] = path_delay("SCCU2C", "FCI", "FCO")
COMB_ARCS["CARRY1"][("FCI", "F")] = path_delay("SCCU2C", "FCI", "F1") - path_delay("SCCU2C", "FCI", "FCO")
COMB_ARCS["CARRY1"][("FCI", "FCO")] = 0

# LUT RAM read address, with the pin order that nextpnr's packer uses
READ_ADDRESS = {"D": "RAD0", "B": "RAD1", "C": "RAD2", "A": "RAD3"}
for pin, address in READ_ADDRESS.items():
    for half in "01":
        COMB_ARCS["DPRAM" + half][(pin, "F")] = path_delay("SDPRAME", address, "F" + half)

RAMW_ARCS = {}
for (kind, source, target), value in table("SRAMWB").items():
    if kind == "path":
        RAMW_ARCS[(source, target)] = value
if not RAMW_ARCS:
    fail("SRAMWB has no paths in the timing database")

DPRAM_WRITE = {"WAD0": "WAD0", "WAD1": "WAD1", "WAD2": "WAD2", "WAD3": "WAD3", "WD": "WD0", "WRE": "WRE"}

# nextpnr's own fixed figures for the I/O registers, which the database gives only for a few modes
IO_CLOCK_TO_OUT = 500
IO_SETUP = 100
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
IO_IGNORED = ("CLK", "ECLK", "PADDI", "DI", "INDD", "IOLDO", "IOLTO", "IOLDOI", "IOLDOD")

# Pads, PLLs and the clock network start and end no timed path.
BOUNDARY = ("TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF",
            "TRELLIS_ECLKBUF")
CLOCK_BUFFERS = ("DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKBRIDGECS")
MULT_IGNORED = ("SOURCEA", "SOURCEB")


# NETLIST COPY
cells = {}
for name, cell in ctx.cells:
    ports = {}
    for port, info in items(cell.ports).items():
        if info.net is not None:
            ports[port] = (info.net.name, str(info.type) == "PortType.PORT_IN")
    if cell.bel is None:
        fail("cell %s is not placed; load a routed design" % name)
    location = ctx.getBelLocation(cell.bel)
    params = {key: str(value).strip() for key, value in items(cell.params).items()}
    cells[name] = {"type": cell.type, "ports": ports, "params": params,
                   "location": (location.x, location.y, location.z)}

nets = {}
unrouted = []
route_total = 0
route_count = 0
route_zero = 0
for name, net in ctx.nets:
    driver = (net.driver.cell.name, net.driver.port) if net.driver.cell is not None else None
    users = {}
    for user in net.users:
        users[(user.cell.name, user.port)] = ctx.getNetinfoRouteDelay(net, user)
    wired = False
    for wire in net.wires:
        wired = True
        break
    if driver is not None and users and not wired:
        unrouted.append(name)
    nets[name] = {"driver": driver, "users": users}
    for delay in users.values():
        route_total += delay
        route_count += 1
        route_zero += delay == 0

if unrouted:
    fail("%d nets are not routed (%s ...), so their delays would be estimates; load a routed design"
         % (len(unrouted), ", ".join(sorted(unrouted)[:5])))


# CLOCK DOMAINS
# A clock is named after the net in front of its global buffer, so a flop on $glbnet$clk_sys
# and a DP16KD on clk_sys share one domain.
def clock_name(net_name):
    for _ in range(8):
        driver = nets[net_name]["driver"]
        if driver is None or cells[driver[0]]["type"] not in CLOCK_BUFFERS:
            break
        ports = cells[driver[0]]["ports"]
        source = ports.get("CLKI") or ports.get("CLK0") or ports.get("ECLKI")
        if source is None:
            break
        net_name = source[0]
    return net_name


def clock_of(cell, pin):
    port = cell["ports"].get(pin)
    return None if port is None else clock_name(port[0])


# CELL TIMING
# Every connected pin gets one of: clock, launch (clock-to-out), capture (setup), comb (arcs
# to outputs), ignored. A pin that fits none stops the run.
def comb_kind(cell):
    mode = cell["params"].get("MODE", "LOGIC")
    half = str((cell["location"][2] >> 2) % 2)
    if mode == "CCU2":
        return "CARRY" + half
    if mode == "DPRAM":
        return "DPRAM" + half
    if mode in ("LOGIC", "RAMW_BLOCK"):
        return "LOGIC"
    fail("TRELLIS_COMB mode %s is not timed" % mode)


def ram_clock(cell, port):
    letter = re.sub(r"\d+$", "", port)[-1]
    if letter not in "AB":
        fail("DP16KD pin %s is not timed" % port)
    half_clock = "CLK" + letter
    # In the 36-bit pseudo dual-port mode the read port B owns the outputs and the read
    # controls, everything else goes with the write port A (as nextpnr assigns them).
    if number(cell["params"].get("DATA_WIDTH_A", "18")) == 36:
        is_output = not cell["ports"][port][1]
        read = port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port)
        return half_clock, "CLKB" if is_output or read else "CLKA"
    return half_clock, half_clock


def mult_table(cell):
    params = cell["params"]
    inputs = [params.get(name, "NONE") != "NONE" for name in ("REG_INPUTA_CLK", "REG_INPUTB_CLK")]
    output = params.get("REG_OUTPUT_CLK", "NONE") != "NONE"
    pipeline = params.get("REG_PIPELINE_CLK", "NONE") != "NONE"
    if inputs[0] != inputs[1] or (pipeline and (inputs[0] or output)):
        fail("MULT18X18D register set %s is not timed" % ", ".join(
            "%s=%s" % (name, params.get(name, "NONE"))
            for name in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")))
    if inputs[0] and output:
        return "MULT18X18D:REGS=ALL"
    if inputs[0]:
        return "MULT18X18D:REGS=INPUT"
    if output:
        return "MULT18X18D:REGS=OUTPUT"
    if pipeline:
        return "MULT18X18D:REGS=PIPELINE"
    return "MULT18X18D:REGS=NONE"


def mult_group(port):
    for prefix, group in (("SIGNEDA", "SIGNEDA"), ("SIGNEDB", "SIGNEDB"), ("CE", "CE0"), ("RST", "RST0"),
                          ("A", "A"), ("B", "B"), ("P", "P")):
        if port.startswith(prefix) and (len(prefix) > 1 or port[1:].isdigit()):
            return group
    fail("MULT18X18D pin %s is not timed" % port)


def pin_timing(name, cell, port):
    kind = cell["type"]
    is_input = cell["ports"][port][1]

    if kind == "TRELLIS_FF":
        edge = "fall" if cell["params"].get("CLKMUX") == "INV" else "rise"
        if port == "CLK":
            return ("clock",)
        if port == "Q":
            return ("launch", clock_of(cell, "CLK"), edge, path_delay("SLOGICB", "CLK", "Q0"))
        if port in ("DI", "M", "CE", "LSR"):
            pin = {"DI": "DI0", "M": "M0"}.get(port, port)
            return ("capture", clock_of(cell, "CLK"), edge, setup_time("SLOGICB", "CLK", pin))

    elif kind == "TRELLIS_COMB":
        comb = comb_kind(cell)
        if port == "WCK" and comb.startswith("DPRAM"):
            return ("clock",)
        if port in DPRAM_WRITE and comb.startswith("DPRAM"):
            return ("capture", clock_of(cell, "WCK"), "rise", setup_time("SDPRAME", "WCK", DPRAM_WRITE[port]))
        if is_input:
            arcs = [(target, delay) for (source, target), delay in COMB_ARCS[comb].items() if source == port]
            if arcs:
                return ("comb", arcs)
        elif port in ("F", "FCO", "OFX"):
            # LUT RAM data follows a write after the write clock, so F also launches on WCK.
            if comb.startswith("DPRAM") and port == "F" and "WCK" in cell["ports"]:
                return ("output", ("launch", clock_of(cell, "WCK"), "rise",
                                   path_delay("SDPRAME", "WCK", "F" + comb[-1])))
            return ("output",)

    elif kind == "TRELLIS_RAMW":
        if is_input:
            arcs = [(target, delay) for (source, target), delay in RAMW_ARCS.items() if source == port]
            if arcs:
                return ("comb", arcs)
        elif any(target == port for _, target in RAMW_ARCS):
            return ("output",)

    elif kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return ("clock",)
        half_clock, clock_port = ram_clock(cell, port)
        mux = cell["params"].get(clock_port + "MUX", clock_port)
        edge = "fall" if mux == "INV" else "rise"
        regmode = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (cell["params"].get("REGMODE_A", "NOREG"),
                                                        cell["params"].get("REGMODE_B", "NOREG"))
        if is_input:
            return ("capture", clock_of(cell, clock_port), edge, setup_time(regmode, half_clock, port))
        return ("launch", clock_of(cell, clock_port), edge, path_delay(regmode, half_clock, port))

    elif kind == "MULT18X18D":
        if port.startswith("CLK"):
            return ("clock",)
        if port in MULT_IGNORED:
            return ("ignored",)
        timing = mult_table(cell)
        group = mult_group(port)
        if timing.endswith("NONE"):
            if is_input:
                return ("comb", [(target, path_delay(timing, group, "P"))
                                 for target in cell["ports"] if re.fullmatch(r"P\d+", target)])
            return ("output",)
        # nextpnr times every register of the block against CLK0
        if "CLK0" not in cell["ports"]:
            fail("clocked MULT18X18D %s has no CLK0" % name)
        if is_input:
            return ("capture", clock_of(cell, "CLK0"), "rise", setup_time(timing, "CLK0", group))
        return ("launch", clock_of(cell, "CLK0"), "rise", path_delay(timing, "CLK0", group))

    elif kind in IO_LOGIC:
        if port in ("CLK", "ECLK"):
            return ("clock",)
        if port in IO_IGNORED:
            return ("ignored",)
        if is_input:
            return ("capture", clock_of(cell, "CLK"), "rise", IO_SETUP)
        return ("launch", clock_of(cell, "CLK"), "rise", IO_CLOCK_TO_OUT)

    elif kind in BOUNDARY:
        return ("ignored",)

    else:
        return None

    fail("pin %s of %s (%s) is not timed" % (port, cell["type"], name))


pins = {}
unknown = {}
for name, cell in cells.items():
    for port in cell["ports"]:
        timing = pin_timing(name, cell, port)
        if timing is None:
            unknown.setdefault(cell["type"], []).append(name)
            break
        pins[(name, port)] = timing
if unknown:
    fail("cell types not timed: " + "; ".join("%s (%d, e.g. %s)" % (kind, len(names), names[0])
                                                for kind, names in sorted(unknown.items())))


# ARRIVALS
# Arrivals are kept per net, at the driver pin, for every launching clock and edge; each
# entry keeps the arc it came through so the worst path can be traced back.
def fan_in(net_name):
    driver = nets[net_name]["driver"]
    if driver is None:
        return [], None
    cell_name, port = driver
    timing = pins[(cell_name, port)]
    launch = None
    if timing[0] == "launch":
        launch = timing
    elif timing[0] == "output" and len(timing) > 1:
        launch = timing[1]
    if timing[0] != "output":
        return [], launch

    sources = []
    cell = cells[cell_name]
    for input_port, (source, is_input) in cell["ports"].items():
        if not is_input:
            continue
        input_timing = pins[(cell_name, input_port)]
        if input_timing[0] != "comb":
            continue
        for target, delay in input_timing[1]:
            if target == port:
                route = nets[source]["users"][(cell_name, input_port)]
                sources.append((source, input_port, route, delay))
    return sources, launch


arrivals = {}
expanded = {}
parent = {}
loops = []


def settle(root):
    stack = [root]
    while stack:
        net_name = stack[-1]
        if net_name in arrivals:
            stack.pop()
            continue
        if net_name not in expanded:
            expanded[net_name] = fan_in(net_name)
            sources = expanded[net_name][0]
            waiting = False
            for source, _, _, _ in sources:
                if source in arrivals:
                    continue
                if source in expanded:
                    cycle = [source]
                    cursor = net_name
                    while cursor != source and cursor in parent and len(cycle) < 200:
                        cycle.append(cursor)
                        cursor = parent[cursor]
                    loops.append(cycle)
                    continue
                parent[source] = net_name
                stack.append(source)
                waiting = True
            if waiting:
                continue

        sources, launch = expanded.pop(net_name)
        result = {}
        if launch is not None:
            _, clock, edge, delay = launch
            result[(clock, edge)] = (delay, None)
        driver_cell = nets[net_name]["driver"][0] if nets[net_name]["driver"] else None
        for source, input_port, route, delay in sources:
            for key, (time_at, _) in arrivals.get(source, {}).items():
                candidate = time_at + route + delay
                if key not in result or candidate > result[key][0]:
                    result[key] = (candidate, (source, driver_cell, input_port, route, delay))
        arrivals[net_name] = result
        stack.pop()


# ENDPOINTS
def periods():
    result = {"clk_sys": (8.333, "built-in"), "clk_host": (8.0, "built-in"), "rgmii_rxc": (8.0, "built-in")}
    lpf = command_option("--lpf")
    if lpf:
        with open(lpf) as handle:
            for line in handle:
                match = re.match(r"\s*FREQUENCY\s+(?:PORT|NET)\s+\"?([^\"\s;]+)\"?\s+([\d.]+)\s*MHZ", line, re.I)
                if match:
                    result[match.group(1)] = (1000.0 / float(match.group(2)), "LPF " + os.path.basename(lpf))
                match = re.match(r"\s*PERIOD\s+(?:PORT|NET)\s+\"?([^\"\s;]+)\"?\s+([\d.]+)\s*NS", line, re.I)
                if match:
                    result[match.group(1)] = (float(match.group(2)), "LPF " + os.path.basename(lpf))
    for entry in filter(None, os.environ.get("OFU_CLOCK_PERIODS", "").split(",")):
        clock, _, value = entry.partition("=")
        try:
            result[clock.strip()] = (float(value), "OFU_CLOCK_PERIODS")
        except ValueError:
            fail("OFU_CLOCK_PERIODS entry %r is not CLOCK=NS" % entry)
    return result


def period_of(clock, known):
    for name in (clock, clock.split("$")[0]):
        if name in known:
            return known[name]
    return None


known_periods = periods()
endpoints = {}
missing_periods = set()

for (name, port), timing in pins.items():
    if timing[0] != "capture":
        continue
    _, clock, edge, setup = timing
    if clock is None:
        continue
    net_name = cells[name]["ports"][port][0]
    settle(net_name)
    route = nets[net_name]["users"][(name, port)]
    worst = None
    for (launch_clock, launch_edge), (time_at, _) in arrivals[net_name].items():
        if launch_clock != clock:
            continue
        period = period_of(clock, known_periods)
        if period is None:
            missing_periods.add(clock)
            continue
        required = period[0] * 1000 if launch_edge == edge else period[0] * 500
        total = time_at + route + setup
        entry = (required - total, total, required, name, port, net_name, route, setup, (launch_clock, launch_edge))
        if worst is None or entry[0] < worst[0]:
            worst = entry
    if worst is not None:
        endpoints.setdefault(clock, []).append(worst)

if missing_periods:
    fail("no period for clock %s; give one in OFU_CLOCK_PERIODS (CLOCK=NS,...)" % ", ".join(sorted(missing_periods)))


# REPORT
def unit_of(name):
    name = re.sub(r"^\$[^\\]*\\", "", name)
    if name.startswith("$"):
        return "(top level)"
    parts = name.split(".")
    if len(parts) < 2:
        return "(top level)"
    # sub-instances (u_*) get their own row, generate blocks and memories stay with their unit
    if len(parts) >= 3 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def register_name(name):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    return re.sub(r"(\[\d+\]|\.\d+|_\d+)+$", "", name)


def trace(entry):
    _, total, _, name, port, net_name, route, setup, key = entry
    steps = []
    cursor = net_name
    hop_route = route
    sink = (name, port)
    while True:
        time_at, back = arrivals[cursor][key]
        steps.append(("net", cursor, hop_route, sink))
        if back is None:
            driver = nets[cursor]["driver"]
            steps.append(("launch", driver[0], driver[1], time_at))
            break
        source, cell_name, input_port, source_route, delay = back
        steps.append(("cell", cell_name, input_port + ">" + nets[cursor]["driver"][1], delay))
        sink = (cell_name, input_port)
        cursor = source
        hop_route = source_route
    steps.reverse()
    return steps


def place(name):
    x, y, _ = cells[name]["location"]
    return "(%d,%d)" % (x, y)


lines = []
out = lines.append
out("Endpoint timing of the routed design, every clock domain, paths within one domain")
out("")
out("Timing database: " + database_path)
out("Route delays: nextpnr getNetinfoRouteDelay of the loaded routing, %d pins, mean %.3f ns, %d at zero"
    % (route_count, ns(route_total) / max(route_count, 1), route_zero))
out("Arrival: clock-to-out + route + cell delays + setup, against the period (half of it between edges).")
out("Periods: built-in clk_sys 8.333, clk_host 8.0 and rgmii_rxc 8.0 ns, replaced by the FREQUENCY and")
out("PERIOD lines of the --lpf file and then by $OFU_CLOCK_PERIODS. nextpnr derives the PLL outputs'")
out("constraints while packing and does not hand them to Python, so clk_sys and clk_host are built-in")
out("unless set in $OFU_CLOCK_PERIODS.")
out("")
out("Cell delays and their approximations:")
out("- LUT, carry, LUT RAM and RAMW arcs per pin pair from SLOGICB, SCCU2C, SDPRAME and SRAMWB, worst corner")
out("  of rising and falling. The carry halves are split as nextpnr splits them, so the upper half")
out("  gets FCI>F1 minus FCI>FCO and a free FCI>FCO (approximation).")
out("- LUT RAM output F also launches on WCK (SDPRAME WCK>F), which nextpnr does not time.")
out("- Flip-flop clock-to-out SLOGICB CLK>Q0 and setup of DI0, M0, CE, LSR.")
out("- DP16KD clock-to-out and setup from the REGMODE table of each block; the WRITEMODE tables are")
out("  not used (approximation).")
out("- MULT18X18D from the REGS table of its register set, every register against CLK0.")
out("- IOLOGIC and SIOLOGIC use nextpnr's fixed 0.5 ns clock-to-out and 0.1 ns setup (approximation).")
out("- Clock skew, clock uncertainty and hold are not included.")
out("")
out("CLOCKS")
out("%-28s %8s  %-22s %9s %9s %10s %8s" % ("clock", "period", "period from", "endpoints", "failing",
                                           "worst ns", "slack"))
for clock in sorted(endpoints):
    entries = endpoints[clock]
    period, origin = period_of(clock, known_periods)
    failing = sum(1 for entry in entries if entry[0] < 0)
    worst = min(entries)
    out("%-28s %8.3f  %-22s %9d %9d %10.3f %8.3f" % (clock, period, origin, len(entries), failing,
                                                     ns(worst[1]), ns(worst[0])))
out("")
out("Endpoints are counted when they have a path from their own clock; cross-clock paths are")
out("left to the crossing check.")
out("")

if loops:
    out("COMBINATIONAL LOOPS")
    out("%d loops were cut at the arc that closes them; arrivals through them are not complete." % len(loops))
    out("Each line lists the nets of one loop, from the net that closes it back to itself.")
    for cycle in loops[:20]:
        out("  " + " > ".join(cycle[:12] + [cycle[0]]) + (" ..." if len(cycle) > 12 else ""))
    out("")

for clock in sorted(endpoints):
    entries = sorted(endpoints[clock])
    period, _ = period_of(clock, known_periods)
    out("UNITS OF %s (period %.3f ns)" % (clock, period))
    units = {}
    for entry in entries:
        unit = units.setdefault(unit_of(entry[3]), [0, 0, entry])
        unit[0] += 1
        unit[1] += entry[0] < 0
    out("%-40s %9s %9s %10s %8s" % ("unit", "endpoints", "failing", "worst ns", "slack"))
    for unit, (count, failing, worst) in sorted(units.items(), key=lambda item: (-item[1][1], item[1][2][0])):
        out("%-40s %9d %9d %10.3f %8.3f" % (unit, count, failing, ns(worst[1]), ns(worst[0])))
    out("")

    out("WORST PATHS OF %s" % clock)
    seen = set()
    rank = 0
    for entry in entries:
        steps = trace(entry)
        launch = steps[0]
        key = (register_name(launch[1]), register_name(entry[3]))
        if key in seen:
            continue
        seen.add(key)
        rank += 1
        route = sum(step[2] for step in steps if step[0] == "net")
        logic = entry[1] - route
        out("%3d  %.3f ns  slack %.3f  logic %.3f  route %.3f  %s > %s.%s" % (
            rank, ns(entry[1]), ns(entry[0]), ns(logic), ns(route), launch[1], entry[3], entry[4]))
        out("       launch  %-7.3f %s.%s %s" % (ns(launch[3]), launch[1], launch[2], place(launch[1])))
        for step in steps[1:]:
            if step[0] == "net":
                out("       net     %-7.3f %s > %s.%s %s" % (ns(step[2]), step[1], step[3][0], step[3][1],
                                                          place(step[3][0])))
            else:
                out("       cell    %-7.3f %s %s %s" % (ns(step[3]), step[1], step[2], place(step[1])))
        out("       setup   %-7.3f %s.%s %s" % (ns(entry[7]), entry[3], entry[4], place(entry[3])))
        if rank == 40:
            break
    out("")

path = output_path()
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")

summary = ", ".join("%s %d failing, worst %.3f ns" % (clock, sum(1 for e in entries if e[0] < 0), ns(min(entries)[1]))
                    for clock, entries in sorted(endpoints.items()))
print("endpoint report: %s; %d loops; %.0f s; written to %s" % (summary, len(loops), time.time() - start, path))
