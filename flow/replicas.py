#!/usr/bin/env python3
"""Check that the replicated control flops of ofu_top survive synthesis as separate flops.

usage: flow/replicas.py NETLIST.json

The top level copies the trigger reset once per unit, and the timing unit, the output link, the
readout, the spy, the trace capture's copy and the timing unit's copies at each link take copies
of the trigger reset's synchronizer output of their own. The last power-on stage of clk_sys is
copied for the clk_sys registers and for the readout, and the strobes of matching (in and out) and
of the link read point have a flop per consumer unit. The frames, frame_ok flags and bunch given to
the spy and the readout have a copy for each. Each link receiver keeps copies of its write strobe,
lock flag and CRC result for its alignment buffer and of its running flag for its read side, and the
sort keeps copies of the select of its merger's second operand. The timing unit gives the tick
phase, its strobes and timing_valid a copy per region of loads and each link a copy of the read
bunch of the next load, and the weight bank gives each engine a copy of the active bank. The
network layer's framer and readout sender keep their own copies of the idle flag, the reply flag and
the offer flags.

Yosys merges flops with equal inputs unless the process that makes them is kept, and it then
drives every copy's name from the one flop that is left. This reads the synthesized netlist and
fails unless every copy below is driven by a flip-flop of its own, and unless the loads of each
copy lie in at most one placement region besides the copy's own (flow/regions.py), so that no
copy serves two regions. A name that is missing, a bit without a driver, a bit driven by anything
but a TRELLIS_FF and a copy or load that no region claims fail too. A copy in LISTED_MISSES that
serves several regions is reported as a listed miss, and one that no longer does is reported as
passing. Their loads depend on how synthesis names its LUTs, so a listed miss can come and go
between netlists of the same RTL.
"""
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from boundaries import PLACED_ELSEWHERE  # noqa: E402
from regions import region_of  # noqa: E402

# GROUPS OF COPIES
# Each entry is (net name, bit); within a group every bit must have its own driving flop.
GROUPS = {
    "trigger reset per unit": [("rst_link", k) for k in range(4)]
    + [("rst_engine", k) for k in range(4)]
    + [("rst_match", 0), ("rst_sort", 0), ("rst_trace", 0)],
    "trigger reset synchronizer copy per unit": [
        ("rst_sys_" + unit, 0) for unit in ("timing", "out_link", "readout", "spy", "trace")]
    + [("rst_sys_link", k) for k in range(4)],
    "clk_host trigger reset level per gating unit": [
        ("trigger_reset", 0), ("trigger_reset_spy", 0), ("trigger_reset_trace", 0), ("trigger_reset_host", 0)],
    "clk_sys power-on per unit": [("power_sys_registers", 0), ("power_sys_readout", 0)],
    "match output strobe per engine and sort": [("match_strobe_unit", k) for k in range(5)],
    "link read strobe per link": [("read_strobe_link", k) for k in range(4)],
    "sampling tick and its link copies": [("u_timing.sample_tick", 0)] + [
        ("u_timing.g_read_strobe[%d].sample_copy" % k, 0) for k in range(4)],
    "match input strobe for matching and readout": [("match_in_strobe", 0), ("readout_in_strobe_ahead", 0)],
    "accept per region": [("accept", 0), ("accept_registers", 0), ("accept_trace", 0)],
    "event-counter reset per region": [("event_reset", 0), ("event_reset_registers", 0), ("event_reset_trace", 0)],
    "bunch zero per region": [("bunch_zero", 0), ("bunch_reset", 0), ("bunch_zero_spy", 0), ("bunch_zero_trace", 0)],
    "timing valid per region": [("timing_valid", 0)] + [
        ("timing_valid_" + region, 0) for region in ("host", "readout", "registers", "trace")],
    "active bank per engine": [("active_bank", 0)] + [("active_bank_engine", k) for k in range(4)],
}
for bit in range(2):
    GROUPS["tick phase bit %d and its region copies" % bit] = [
        (name, bit) for name in ("phase", "phase_out_link", "phase_registers", "phase_trace")]
for bit in range(12):
    GROUPS["read bunch bit %d and its link copies" % bit] = [("read_bunch", bit)] + [
        ("read_bunch_link", 12 * link + bit) for link in range(4)]
    GROUPS["read bunch ahead bit %d, link copies" % bit] = [
        ("u_timing.g_read_bunch[%d].g_bit[%d].ahead_copy" % (link, bit), 0) for link in range(4)]
for link in range(4):
    GROUPS["link %d frame copies for the spy and the readout" % link] = [
        (name, 84 * link + bit) for name in ("match_frame_spy", "match_frame_readout") for bit in range(84)]
GROUPS["frame_ok and bunch copies for the spy and the readout"] = [
    (name, bit) for name in ("match_frame_ok_spy", "match_frame_ok_readout") for bit in range(4)] + [
    (name, bit) for name in ("match_bunch_spy", "match_bunch_readout") for bit in range(12)]
for link in range(4):
    prefix = "g_link[%d].u_link_rx." % link
    GROUPS["link %d write strobe and its buffer and tag copies" % link] = [
        (prefix + "write_now", 0), (prefix + "write_entry", 0), (prefix + "write_tag", 0)]
    GROUPS["link %d lock flag and its buffer and tag copies" % link] = [
        (prefix + "locked", 0), (prefix + "buffer_open", 0), (prefix + "tag_open", 0)]
    for lane in range(7):
        GROUPS["link %d lane %d sync flag and its tag copy" % (link, lane)] = [
            (prefix + "lanes[%d].lane.word_sync" % lane, 0), (prefix + "lanes[%d].lane.word_sync_tag" % lane, 0)]
    GROUPS["link %d running flag and its read copy" % link] = [(prefix + "running", 0), (prefix + "running_read", 0)]
    GROUPS["link %d CRC result and its buffer copy" % link] = [(prefix + "crc_checked", 0), (prefix + "crc_buffer", 0)]
GROUPS["sort merger select and its copies"] = [("u_sort.match_delay", 10)] + [    # match_delay[11]
    ("u_sort.second_key_select", k) for k in range(4)] + [("u_sort.second_record_select", k) for k in range(4)]
GROUPS["network layer idle flag and its accept copy"] = [("u_host_net.u_transmit.idle", 0),
                                                        ("u_host_net.u_transmit.idle_accept", 0)]
GROUPS["network layer reply_started and its accept copy"] = [("u_host_net.u_transmit.reply_started", 0),
                                                            ("u_host_net.u_transmit.reply_started_accept", 0)]
GROUPS["readout gap flag and its status copy"] = [("u_readout.gap_pending", 0), ("u_readout.gap_pending_status", 0)]
GROUPS["readout sender offer and its framer copy"] = [("u_host_net.u_sender.packet_offered", 0),
                                                     ("u_host_net.u_sender.packet_offered_framer", 0)]
GROUPS["readout sender enable drop and its framer copy"] = [("u_host_net.u_sender.enable_dropped", 0),
                                                           ("u_host_net.u_sender.enable_dropped_framer", 0)]

# LISTED MISSES
# Copies known to serve several regions, each with its cause.
LISTED_MISSES = {}
for link in range(4):
    LISTED_MISSES["g_link[%d].u_link_rx.locked[0]" % link] = "the lock flag is read by the registers and the trace taps"

FLOP_TYPES = {"TRELLIS_FF"}


def connections(module):
    """Driving cells of every bit, and its load cells that the floorplan places."""
    drivers, loads = {}, {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            output = cell.get("port_directions", {}).get(port) == "output"
            if not output and cell["type"] in PLACED_ELSEWHERE:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    (drivers if output else loads).setdefault(bit, []).append((name, cell["type"]))
    return drivers, loads


def served_regions(cell, bit, loads):
    """The copy's own region, the other regions that its loads lie in, and the unclaimed loads."""
    home = region_of(cell)
    regions = {region_of(load) for load, _ in loads.get(bit, [])}
    unclaimed = sorted(load for load, _ in loads.get(bit, []) if region_of(load) is None)
    return home, sorted(regions - {home, None}), unclaimed


def check(netlist, groups=None, misses=None):
    groups = GROUPS if groups is None else groups
    misses = LISTED_MISSES if misses is None else misses
    module = netlist["modules"].get("ofu_top")
    if module is None:
        return ["module ofu_top not in the netlist"]
    names = module["netnames"]
    driven_by, loads = connections(module)
    errors = []
    for group, members in groups.items():
        seen = {}
        apart = 0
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

            # REGIONS OF THE LOADS
            home, others, unclaimed = served_regions(cell, bit, loads)
            if home is None:
                errors.append("%s: %s is driven by %s, which no region claims" % (group, label, cell))
            elif unclaimed:
                errors.append("%s: %s loads %s, which no region claims" % (group, label, unclaimed[0]))
            elif len(others) > 1 and label in misses:
                print("replicas: listed miss: %s from %s (%s) serves %s, %s"
                      % (label, cell, home, ", ".join(others), misses[label]))
            elif len(others) > 1:
                errors.append("%s: %s from %s (%s) serves %s" % (group, label, cell, home, ", ".join(others)))
            else:
                if label in misses:
                    print("replicas: listed miss passes: %s serves %s only" % (label, ", ".join([home] + others)))
                apart += 1
        print("replicas: %s, %d of %d copies on flops of their own, %d serving one region besides their own"
              % (group, len(seen), len(members), apart))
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
