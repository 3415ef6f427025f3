# usage: nextpnr-ecp5 ... --post-route flow/crossings/dump.py
#        nextpnr-ecp5 ... --json ROUTED_JSON --run flow/crossings/dump.py
# Writes $OFU_CROSSINGS_JSON, or NAME.crossings.json beside the NAME.log given to --log.

import json
import os
import re
import shutil
import sys

sys.path.insert(0, "flow")
from netlist_access import items  # noqa: E402

sys.setrecursionlimit(100000)


# ACCESS TO THE NETLIST
def net_user(net, cell_name, port):
    for user in net.users:
        if user.cell.name == cell_name and user.port == port:
            return user
    raise RuntimeError("crossing dump: %s.%s is not a user of %s" % (cell_name, port, net.name))


def port_net(cell, port):
    info = items(cell.ports).get(port)
    return None if info is None or info.net is None else info.net.name


# The RTL line that made a cell, as file name and line (sync_level.sv:14). It stays with the
# flop when synthesis names the cell after one of the other names of its output net.
def source(cell):
    text = str(items(cell.attrs).get("src", "")).split("|")[0]
    match = re.match(r"(?:.*/)?([^/:]+):(\d+)", text)
    return match.group(1) + ":" + match.group(2) if match else ""


def parameter(cell, name, default=""):
    value = items(cell.params).get(name)
    return default if value is None else str(value).strip()


def number(text):
    text = text.strip()
    if re.fullmatch(r"[01]{9,}", text):
        return int(text, 2)
    if text.startswith("0b"):
        return int(text[2:], 2)
    return int(text or "0")


def ns(delay):
    return round(delay / 1000.0, 3)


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
    path = os.environ.get("OFU_CROSSINGS_JSON")
    if path:
        return path
    log = command_option("--log") or command_option("-l")
    if not log:
        raise RuntimeError("crossing dump: set OFU_CROSSINGS_JSON or run nextpnr with --log")
    return re.sub(r"\.log$", "", log) + ".crossings.json"


# LOGIC DELAYS
# nextpnr gives no cell delays to Python, so the largest pin-to-pin figure of each cell kind is
# read from the installed Project Trellis database of the speed grade in use.
def timing_database():
    root = os.environ.get("TRELLIS_DB")
    if not root:
        ecppack = shutil.which("ecppack")
        if ecppack is None:
            raise RuntimeError("crossing dump: ecppack not found, set TRELLIS_DB")
        root = os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis", "database")
    speed = command_option("--speed") or "6"
    path = os.path.realpath(os.path.join(root, "ECP5", "timing", "speed_" + speed, "cells.json"))
    with open(path) as handle:
        return path, json.load(handle)


def largest_path(database, kind, sources=()):
    largest = 0
    for entry in database[kind]:
        if entry["type"] != "IOPath" or entry["from_pin"] in ("CLK", "WCK"):
            continue
        if sources and not entry["from_pin"].startswith(sources):
            continue
        largest = max(largest, max(entry["rising"] + entry["falling"]))
    if largest == 0:
        raise RuntimeError("crossing dump: no delay for %s in the timing database" % kind)
    return largest


database_path, database = timing_database()
logic_delay = {
    "LOGIC": largest_path(database, "SLOGICB"),
    "CCU2": largest_path(database, "SCCU2C"),
    "DPRAM": largest_path(database, "SDPRAME", ("RAD",)),
    "RAMW": 0,
}


# CELL ROLES
# A cell is a register (inputs captured and outputs launched on a clock pin), combinational
# logic, or a boundary that starts and ends no arc (pads, PLLs, clock buffers).
CLOCK_BUFFERS = ("DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKBRIDGECS")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC", "TRELLIS_IOLOGIC")
RAM_PORT = re.compile(r"^(DO|AD|DI|CE|OCE|WE|CS|RST)([AB])\d*$")


def comb_mode(cell):
    if cell.type == "TRELLIS_RAMW":
        return "RAMW"
    mode = parameter(cell, "MODE", "LOGIC")
    return mode if mode in ("CCU2", "DPRAM", "RAMW_BLOCK") else "LOGIC"


def is_comb(cell):
    if cell.type == "TRELLIS_RAMW":
        return True
    return cell.type == "TRELLIS_COMB" and comb_mode(cell) in ("LOGIC", "CCU2", "DPRAM")


def clock_pin(cell, port):
    if cell.type == "TRELLIS_FF":
        return None if port == "CLK" else "CLK"

    if cell.type == "TRELLIS_COMB" and comb_mode(cell) == "DPRAM":
        return "WCK" if port in ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WD0", "WD1", "WRE", "F") else None

    if cell.type == "DP16KD":
        match = RAM_PORT.match(port)
        if match is None:
            return None
        # In the 36-bit pseudo dual-port mode both data buses go with one port each, the inputs
        # with the write port A and the outputs with the read port B.
        if number(parameter(cell, "DATA_WIDTH_A", "18")) == 36 and match.group(1) in ("DI", "DO"):
            return "CLKA" if match.group(1) == "DI" else "CLKB"
        return "CLK" + match.group(2)

    if cell.type in IO_LOGIC:
        return None if port in ("CLK", "ECLK", "PADDI", "DI", "INDD", "IOLDO", "IOLTO") else "CLK"

    if cell.type in ("MULT18X18D", "ALU54B"):
        ports = items(cell.ports)
        for name in ("CLK0", "CLK1", "CLK2", "CLK3"):
            if name in ports and ports[name].net is not None and not ports[name].net.name.startswith("$PACKER"):
                return None if port.startswith("CLK") else name
    return None


def comb_inputs(cell):
    result = []
    for port, info in items(cell.ports).items():
        if info.net is None or str(info.type) != "PortType.PORT_IN":
            continue
        if comb_mode(cell) == "DPRAM" and port not in ("A", "B", "C", "D"):
            continue
        result.append((port, info.net))
    return result


# CLOCK DOMAINS
# A clock is named after the net in front of its global buffer, so a flop on $glbnet$clk_sys
# and a DP16KD on clk_sys share one domain. Both edges of one clock are one domain.
def clock_name(net):
    for _ in range(8):
        driver = net.driver.cell
        if driver is None or driver.type not in CLOCK_BUFFERS:
            break
        ports = items(driver.ports)
        source = ports.get("CLKI") or ports.get("CLK0") or ports.get("ECLKI")
        if source is None or source.net is None:
            break
        net = source.net
    return net.name


def clock_of(cell, pin):
    info = items(cell.ports).get(pin)
    return None if info is None or info.net is None else clock_name(info.net)


def launch_of(net):
    driver = net.driver
    if driver.cell is None:
        return None
    pin = clock_pin(driver.cell, driver.port)
    if pin is None:
        return None
    clock = clock_of(driver.cell, pin)
    return None if clock is None else (clock, driver.cell, driver.port)


# PASS 1, DOMAINS IN THE FAN-IN OF EVERY NET
domain_cache = {}


def domains(net):
    if net.name in domain_cache:
        return domain_cache[net.name]
    domain_cache[net.name] = frozenset()
    found = set()
    launch = launch_of(net)
    if launch is not None:
        found.add(launch[0])
    driver = net.driver.cell
    if driver is not None and is_comb(driver):
        for port, source in comb_inputs(driver):
            found |= domains(source)
    domain_cache[net.name] = frozenset(found)
    return domain_cache[net.name]


# PASS 2, WORST ARRIVAL FROM EVERY LAUNCH OUTSIDE THE CAPTURING DOMAIN
# Only cones that contain a foreign launch are expanded, so the large single-domain cones of
# the trigger path cost one set lookup each.
arrival_cache = {}


def arrivals(net, home):
    key = (net.name, home)
    if key in arrival_cache:
        return arrival_cache[key]
    arrival_cache[key] = {}
    result = {}

    launch = launch_of(net)
    if launch is not None and launch[0] != home:
        result[(launch[1].name, launch[2])] = (0, 0, 0, (), launch)

    driver = net.driver.cell
    if driver is not None and is_comb(driver):
        cell_delay = logic_delay[comb_mode(driver)]
        for port, source in comb_inputs(driver):
            if not (domains(source) - {home}):
                continue
            route = ctx.getNetinfoRouteDelay(source, net_user(source, driver.name, port))
            for origin, (delay, logic, routed, hops, launch_info) in arrivals(source, home).items():
                candidate = (delay + route + cell_delay, logic + 1, routed + route,
                             hops + ((source.name, route),), launch_info)
                if origin not in result or candidate[0] > result[origin][0]:
                    result[origin] = candidate

    arrival_cache[key] = result
    return result


# The second flop of a synchronizer is found among the direct register loads of the first.
def onward(cell, clock):
    q = items(cell.ports).get("Q")
    if cell.type != "TRELLIS_FF" or q is None or q.net is None:
        return []
    result = []
    for user in q.net.users:
        if user.cell.type != "TRELLIS_FF" or user.port not in ("DI", "M"):
            continue
        if clock_of(user.cell, "CLK") != clock:
            continue
        result.append({"cell": user.cell.name, "port": user.port, "source": source(user.cell),
                       "delay_ns": ns(ctx.getNetinfoRouteDelay(q.net, user))})
    result.sort(key=lambda entry: -entry["delay_ns"])
    return result[:16]


# ARCS AND DUAL-CLOCK MEMORIES
arcs = []
clocks = {}
memories = []

for name, cell in ctx.cells:
    for port, info in items(cell.ports).items():
        if info.net is None or str(info.type) != "PortType.PORT_IN":
            continue
        pin = clock_pin(cell, port)
        clock = None if pin is None else clock_of(cell, pin)
        if clock is None:
            continue
        clocks[clock] = clocks.get(clock, 0) + 1
        if not (domains(info.net) - {clock}):
            continue

        route = ctx.getNetinfoRouteDelay(info.net, net_user(info.net, cell.name, port))
        for delay, logic, routed, hops, launch in arrivals(info.net, clock).values():
            launch_clock, launch_cell, launch_port = launch
            arcs.append({
                "launch": {"cell": launch_cell.name, "port": launch_port, "clock": launch_clock,
                           "type": launch_cell.type, "source": source(launch_cell),
                           "net": port_net(launch_cell, launch_port)},
                "capture": {"cell": cell.name, "port": port, "clock": clock, "type": cell.type,
                            "source": source(cell), "net": info.net.name},
                "delay_ns": ns(delay + route),
                "route_ns": ns(routed + route),
                "logic_ns": ns(delay - routed),
                "logic_cells": logic,
                "nets": [[net_name, ns(net_delay)] for net_name, net_delay in hops + ((info.net.name, route),)],
                "onward": onward(cell, clock),
            })

    # A dual-clock block RAM crosses inside the block, so it has no arc and is listed by itself.
    if cell.type == "DP16KD":
        port_clocks = {pin: clock_of(cell, pin) for pin in ("CLKA", "CLKB")}
        if len({c for c in port_clocks.values() if c is not None}) > 1:
            memories.append({"cell": cell.name, "type": cell.type, "clocks": port_clocks})


# RGMII RECEIVE
# The RXC insertion delay is what the router gives for the net from the pad to the global
# buffer and for the global net on to the IOLOGIC clock pin. The data delay is the net from
# the pad to the IOLOGIC, and the input delay taps are passed on for the check to convert.
def rgmii_receive():
    inputs = []
    for name, cell in ctx.cells:
        if cell.type not in IO_LOGIC or not re.search(r"rgmii_(rxd|rx_ctl)", name):
            continue
        ports = items(cell.ports)
        pad = ports.get("PADDI")
        if pad is None or pad.net is None or "IDDRX1" not in parameter(cell, "MODE"):
            continue

        clock_net = ports["CLK"].net
        tree = ctx.getNetinfoRouteDelay(clock_net, net_user(clock_net, name, "CLK"))
        feed = 0
        driver = clock_net.driver.cell
        if driver is not None and driver.type in CLOCK_BUFFERS:
            feed_net = items(driver.ports)["CLKI"].net
            feed = ctx.getNetinfoRouteDelay(feed_net, net_user(feed_net, driver.name, "CLKI"))

        inputs.append({
            "cell": name,
            "pad_net": pad.net.name,
            "pad_route_ns": ns(ctx.getNetinfoRouteDelay(pad.net, net_user(pad.net, name, "PADDI"))),
            "delay_taps": number(parameter(cell, "DELAY.DEL_VALUE", "0")),
            "clock": clock_name(clock_net),
            "clock_feed_ns": ns(feed),
            "clock_tree_ns": ns(tree),
            "clock_insertion_ns": ns(feed + tree),
        })
    return inputs


result = {
    "format": 1,
    "timing_database": database_path,
    "logic_delay_ns": {kind: ns(delay) for kind, delay in logic_delay.items()},
    "clocks": clocks,
    "arcs": arcs,
    "memories": memories,
    "rgmii_receive": rgmii_receive(),
}

path = output_path()
with open(path, "w") as handle:
    json.dump(result, handle, indent=1, sort_keys=True)
print("crossing dump: %d arcs, %d dual-clock memories, %d RGMII inputs written to %s"
      % (len(arcs), len(memories), len(result["rgmii_receive"]), path))
