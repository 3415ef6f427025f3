#!/usr/bin/env python3
"""Check that the replicated control flops of ofu_top survive synthesis as separate flops.

usage: flow/replicas.py NETLIST.json

The top level copies the trigger reset once per unit and the last power-on stage of clk_sys once
for the clk_sys registers and once for the readout, and the strobes of matching (in and out) and
of the link read point have a flop per consumer unit, so that no single flop drives a net across
the die. Each link receiver keeps copies of its write strobe and lock flag for its alignment
buffer and of its relock decision for its lock state, and the sort keeps copies of the select of
its merger's second operand. Yosys merges flops with equal inputs unless the process that makes
them is kept, and it then drives every copy's name from the one flop that is left. This reads the
synthesized netlist and fails unless every copy below is driven by a flip-flop of its own. A name
that is missing, a bit without a driver or a bit driven by anything but a TRELLIS_FF fails too.
"""
import json
import sys

# GROUPS OF COPIES
# Each entry is (net name, bit); within a group every bit must have its own driving flop.
GROUPS = {
    "trigger reset per unit": [("rst_link", k) for k in range(4)]
    + [("rst_engine", k) for k in range(4)]
    + [("rst_match", 0), ("rst_sort", 0), ("rst_trace", 0)],
    "clk_sys power-on per unit": [("power_sys_registers", 0), ("power_sys_readout", 0)],
    "match output strobe per engine and sort": [("match_strobe_unit", k) for k in range(5)],
    "link read strobe per link": [("read_strobe_link", k) for k in range(4)],
    "match input strobe for matching and readout": [("match_in_strobe", 0), ("readout_in_strobe", 0)],
    "tick phase bit 0 and its output-link copy": [("phase", 0), ("phase_out_link", 0)],
    "tick phase bit 1 and its output-link copy": [("phase", 1), ("phase_out_link", 1)],
}
for bit in range(12):
    GROUPS["read bunch bit %d and its link copies" % bit] = [("read_bunch", bit)] + [
        ("read_bunch_link", 12 * link + bit) for link in range(4)]
for link in range(4):
    prefix = "g_link[%d].u_link_rx." % link
    GROUPS["link %d write strobe and its buffer copy" % link] = [(prefix + "write_now", 0), (prefix + "write_entry", 0)]
    GROUPS["link %d lock flag and its buffer copy" % link] = [(prefix + "locked", 0), (prefix + "buffer_open", 0)]
    GROUPS["link %d relock decision and its lock-state copy" % link] = [(prefix + "error_relock", 0),
                                                                    (prefix + "error_relock_state", 0)]
GROUPS["sort merger select and its copies"] = [("u_sort.match_delay", 10)] + [    # match_delay[11]
    ("u_sort.second_key_select", k) for k in range(4)] + [("u_sort.second_record_select", k) for k in range(4)]
GROUPS["network layer idle flag and its accept copy"] = [("u_host_net.u_transmit.idle", 0),
                                                        ("u_host_net.u_transmit.idle_accept", 0)]
GROUPS["network layer reply_started and its accept copy"] = [("u_host_net.u_transmit.reply_started", 0),
                                                            ("u_host_net.u_transmit.reply_started_accept", 0)]
GROUPS["readout sender offer and its framer copy"] = [("u_host_net.u_sender.packet_offered", 0),
                                                     ("u_host_net.u_sender.packet_offered_framer", 0)]
GROUPS["readout sender enable drop and its framer copy"] = [("u_host_net.u_sender.enable_dropped", 0),
                                                           ("u_host_net.u_sender.enable_dropped_framer", 0)]

FLOP_TYPES = {"TRELLIS_FF"}


def drivers(module):
    result = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    result.setdefault(bit, []).append((name, cell["type"]))
    return result


def check(netlist):
    module = netlist["modules"].get("ofu_top")
    if module is None:
        return ["module ofu_top not in the netlist"]
    names = module["netnames"]
    driven_by = drivers(module)
    errors = []
    for group, members in GROUPS.items():
        seen = {}
        for net, index in members:
            label = "%s[%d]" % (net, index)
            if net not in names:
                errors.append("%s: %s not in the netlist" % (group, net))
                continue
            bits = names[net]["bits"]
            if index >= len(bits):
                errors.append("%s: %s has only %d bits" % (group, label, len(bits)))
                continue
            bit = bits[index]
            if not isinstance(bit, int):
                errors.append("%s: %s is the constant %s" % (group, label, bit))
                continue
            cells = driven_by.get(bit, [])
            if len(cells) != 1:
                errors.append("%s: %s has %d drivers" % (group, label, len(cells)))
                continue
            cell, kind = cells[0]
            if kind not in FLOP_TYPES:
                errors.append("%s: %s is driven by %s, a %s" % (group, label, cell, kind))
                continue
            if cell in seen:
                errors.append("%s: %s and %s share the flop %s" % (group, seen[cell], label, cell))
                continue
            seen[cell] = label
        print("replicas: %s, %d of %d copies on flops of their own" % (group, len(seen), len(members)))
    return errors


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flow/replicas.py NETLIST.json")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    errors = check(netlist)
    for error in errors:
        print("replicas: " + error, file=sys.stderr)
    if errors:
        sys.exit(1)
    print("replicas: PASS")


if __name__ == "__main__":
    main()
