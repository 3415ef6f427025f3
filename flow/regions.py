# Placement regions of the floorplan, shared by the nextpnr pre-place script (flow/floorplan.py),
# its capacity table, the region check of the synthesized netlist (flow/boundaries.py) and the
# placement pictures (flow/placement_png.py). Coordinates are nextpnr tile coordinates of the LFE5U-85F (x 0 to 126 from
# the left edge, y 0 to 95 from the top edge), rectangles inclusive.
import re

# FABRIC CELLS
# Only these cell types are constrained. IOLOGIC, DELAYF, DCC, PLL and the edge-clock cells are
# placed by the pin and clock constraints.
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
SLICE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCK = ("DP16KD", "MULT18X18D", "ALU54B")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")
FILL_LIMIT = 0.80

# ARRANGEMENTS
# "strips" is the arrangement that the static placer can legalize at this fill (runs/full-size-pnr,
# run N): each engine in a full-height strip over its quarter of the multiplier and block RAM
# columns, widened by MARGIN columns on each side so that neighbouring engines share a band, and
# the timing unit's own cells beside its pads. The cells of the other units are placed freely.
# "units" gives every unit a region of its own (REGIONS below); the static placer's legalization
# did not finish with it, because its analytic placement does not see the regions.
ARRANGEMENT = "strips"
MARGIN = 6
TIMING_BOX = (1, 10, 16, 32)
STRIP_TIMING = re.compile(r"^u_timing\.")

# The strips arrangement also holds each link's lanes beside their pins and leaves the rest of the
# receiver free. The pins of links 0 and 3 lie in rows 71 to 89 and those of links 1 and 2 in rows
# 35 to 44, on the left and right edges. The boxes are in the release since the synthesis moves
# small reset groups into the D logic (flow/small_resets.py): before that, no seed left the strict
# legalization with them within 30 minutes (runs/full-size-pnr, Lane boxes beside the pins).
STRIP_LANES = {"lanes%d" % k: (re.compile(r"^g_link\[%d\]\.u_link_rx\.lanes\[" % k), box)
               for k, box in enumerate([(2, 66, 15, 93), (2, 28, 15, 52), (111, 28, 124, 52), (111, 64, 124, 88)])}
STRIP_EXTRA = ("lanes0", "lanes1", "lanes2", "lanes3")

# REGIONS
# Each region is a list of tile rectangles for its logic (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW)
# and a list for its block RAM and multiplier sites (DP16KD, MULT18X18D, ALU54B). A tile or site
# goes to the first region that names it, so the small regions at the pins are cut out of the
# engine band. The engines hold the multiplier rows (y 10, 34 and 58) and the block RAM rows 22
# and 46 of their quarter of the die, and a few sites of row 70. The other units sit above the
# band (the host port, under its pins) and below it, with block RAM in rows 70 and 82.
REGIONS = [
    ("timing", [(2, 9, 10, 27)], []),
    ("link1", [(2, 28, 13, 52)], []),
    ("link2", [(113, 28, 124, 52)], []),
    ("link3", [(108, 55, 124, 72)], []),
    ("link0", [(2, 73, 15, 93)], []),
    ("host", [(2, 2, 124, 8), (56, 9, 66, 21)], [(58, 22, 64, 22)]),
    ("match", [(38, 59, 86, 72)], []),
    ("engine0", [(2, 9, 31, 72)], [(2, 10, 31, 58), (28, 70, 31, 70)]),
    ("engine1", [(32, 9, 60, 72)], [(32, 10, 60, 58), (33, 70, 40, 70)]),
    ("engine2", [(61, 9, 91, 72)], [(61, 10, 91, 58), (84, 70, 91, 70)]),
    ("engine3", [(92, 9, 124, 72)], [(92, 10, 124, 58), (96, 70, 98, 70)]),
    ("sort", [(16, 73, 40, 93)], [(16, 82, 40, 82)]),
    ("spy", [(41, 73, 54, 93)], [(41, 82, 54, 82), (2, 70, 26, 70), (42, 70, 82, 70)]),
    ("readout", [(55, 73, 77, 93)], [(55, 82, 100, 82)]),
    ("registers", [(78, 73, 100, 93)], []),
    ("trace", [(101, 73, 124, 93)], [(101, 82, 124, 82), (100, 70, 124, 70)]),
]

# UNITS
# Cell names are matched after any $techmapNNN\ prefix that the carry-head map leaves. Each
# per-unit copy of a control flop is placed with the unit that it serves, and a timing output whose
# name ends in a region is a copy for that region. Yosys names the flops of LINK_CONTROL's mask
# bit and of matching's pair_valid after the input ports of the receiver and the engine, but they
# belong to the clk_sys registers and to matching. The flop and LUTs of the clk_sys heartbeat take
# the name of the top-level net, but they are the phase measurement's counter.
UNIT_RULES = [
    (r"g_engine\[\d\]\.u_engine\.in_valid_", "match"),
    (r"g_engine\[(\d)\]\.", "engine{0}"),
    (r"g_unit_reset\[(\d)\]\.engine_copy", "engine{0}"),
    (r"u_weight_bank\.g_engine_bank\[(\d)\]", "engine{0}"),
    (r"g_link\[\d\]\.u_link_rx\.mask_force_", "registers"),
    (r"g_link\[(\d)\]\.", "link{0}"),
    (r"g_unit_reset\[(\d)\]\.link_copy", "link{0}"),
    (r"u_timing\.g_read_strobe\[(\d)\]", "link{0}"),
    (r"u_timing\.g_read_bunch\[(\d)\]", "link{0}"),
    (r"u_timing\.phase_out_link", "sort"),
    (r"(u_timing\.)?(phase|bunch_zero|timing_valid|l1_accept|accept|ev_reset|event_reset)_(host|readout|registers|spy|trace)(?![a-z])", "{2}"),
    (r"(u_timing|u_phase_measure|u_rst_measure_sync|rst_measure|link_bunch|phase_failed|phase_passed|path_valid|heartbeat)", "timing"),
    (r"(u_match|match_frame|match_frame_ok|match_bunch|match_in_strobe|match_played|match_strobe|rst_match)", "match"),
    (r"(u_sort|u_out_link|out_bunch|out_timing_valid|sort_strobe|rst_sort)", "sort"),
    (r"(u_readout|readout_in_strobe|power_sys_readout)", "readout"),
    (r"(u_spy\.|spy_in_strobe)", "spy"),
    (r"(u_trace|rst_trace)", "trace"),
    (r"(u_sys_registers|u_setting_sync|u_weight_bank|u_rst_sys_sync|u_rst_sys_copies|rst_sys|power_sys|power_sys_registers|trigger_pll_locked|bank_armed)", "registers"),
    (r"(u_reset_control\.)?trigger_reset_(host|spy|trace)(?![a-z])", "{1}"),
    (r"(u_eth_link|u_host_net|u_transport|u_host_registers|u_reset_control|u_rst_rx_sync|u_mdio_buffer|host_status|host_pll_locked|mdio_in|power_rx|rst_power_rx|rst_rx|receive_link_up)", "host"),
]
_RULES = [(re.compile("^" + pattern), region) for pattern, region in UNIT_RULES]
_TECHMAP = re.compile(r"^\$techmap\d*\\")


def strip_name(cell_name):
    return _TECHMAP.sub("", cell_name.lstrip("\\"))


def region_of(cell_name):
    name = strip_name(cell_name)
    for pattern, region in _RULES:
        match = pattern.match(name)
        if match:
            return region.format(*match.groups())
    return None


def capacity(cells, sites, names):
    """Capacity table lines and the list of errors, from cells and sites by region and type."""
    columns = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
    lines = ["%-10s" % "region" + "".join("%22s" % kind for kind in columns)]
    errors = []
    for name in list(names) + sorted(set(cells) - set(names)):
        row = "%-10s" % name
        for kind in columns:
            used, have = cells.get(name, {}).get(kind, 0), sites.get(name, {}).get(kind, 0)
            share = 100.0 * used / have if have else (0.0 if used == 0 else float("inf"))
            row += "%22s" % ("%d/%d %.0f%%" % (used, have, share))
            limit = FILL_LIMIT * have if kind in LOGIC else have
            if used > limit:
                errors.append("region %s has %d %s cells for %d sites (limit %d)" % (name, used, kind, have, int(limit)))
        for kind in sorted(set(cells.get(name, {})) - set(columns)):
            if cells[name][kind] > sites.get(name, {}).get(kind, 0):
                errors.append("region %s has %d %s cells for %d sites" % (name, cells[name][kind], kind, sites.get(name, {}).get(kind, 0)))
        lines.append(row)
    return lines, errors
