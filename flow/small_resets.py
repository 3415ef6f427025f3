"""Move the synchronous resets of small control sets into the D logic of their flip-flops.

Run inside Yosys (yosys -y) between the gate mapping and the flip-flop mapping of synth_ecp5.

The eight flip-flops of an ECP5 logic tile share one clock and one LSR net (nextpnr checks this
in its tile validity check, and the fabric has one LSR selection per tile). A flip-flop whose
synchronous reset is a net that few other flip-flops use therefore needs a tile with no other
flip-flop, or with flip-flops of the same reset. With about 70% of the device's flip-flops in use,
such a tile is often far from the flip-flop's logic, and the static placer's legalization moves
it there: run AE placed the spy's run flop 60 tiles from its decode, and every path through it
took two long routes. A reset moved into the D logic costs a LUT input, and the flip-flop then
shares a tile with any flip-flop of its clock that has no reset.

A group is the flip-flops of one clock (net and edge) and one reset (net and polarity). A group
with fewer flip-flops than a tile holds (LIMIT) has its resets moved. Asynchronous resets are
never moved, and neither is a reset that comes straight from a flip-flop with an asynchronous
set or reset (the kept copies of the trigger reset): abc9 maps such a flip-flop as a box, and
when its output feeds LUTs only, the net loses its names, which flow/replicas.py and the
floorplan read.

The move is proved equal before it is made: the selected flip-flops are cut out of a copy of the
design into a module of their own (submod), the module is copied, the copy is rewritten with
dffunmap -srst-only, and equiv_induct proves the two equal from equal states. The design itself
is then rewritten with the same command on the same cells. A proof that does not close stops the
synthesis.
"""
import collections
import re

from pyosys import libyosys as ys

LIMIT = 8
MARK = "ofu_small_reset"
SYNC_RESET = ("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")


def _id(name):
    return ys.IdString(name)


ASYNC_FLOPS = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSRE?_[NP]{3,4}|ALDFFE?_[NP]{2,3})_$")


def async_outputs(module):
    """The Q nets of flip-flops with an asynchronous set, reset or load."""
    result = set()
    for cell in module.cells_.values():
        kind = cell.type.str()
        if ASYNC_FLOPS.match(kind) and cell.hasPort(_id("\\Q")):
            result.add(ys.log_signal(cell.getPort(_id("\\Q"))))
    return result


def groups(module):
    """Synchronous-reset flip-flops by (clock, clock edge, reset, reset polarity).

    The synthesis runs opt_clean before this, which connects every port to the representative
    name of its net, so equal nets print equal."""
    found = collections.defaultdict(list)
    for cell in module.cells_.values():
        kind = cell.type.str()
        prefix = next((item for item in SYNC_RESET if kind.startswith(item)), None)
        if prefix is None:
            continue
        flags = kind[len(prefix):]
        clock = ys.log_signal(cell.getPort(_id("\\C")))
        reset = ys.log_signal(cell.getPort(_id("\\R")))
        found[(clock, flags[0], reset, flags[1])].append(cell)
    return found


def run(design, top, limit=LIMIT, fault=False):
    """Mark, prove and rewrite; returns (flip-flops moved, groups moved, groups kept)."""
    module = design.module(_id("\\" + top))
    if module is None:
        raise RuntimeError("small_resets: no module %s" % top)
    moved, small, kept = 0, 0, 0
    from_async = async_outputs(module)
    for key, cells in groups(module).items():
        if len(cells) < limit and key[2] not in from_async:
            small += 1
            for cell in cells:
                cell.set_bool_attribute(_id("\\" + MARK), True)
                moved += 1
        else:
            kept += 1
    if moved == 0:
        return moved, small, kept

    # PROOF
    ys.run_pass("copy %s ofu_small_reset_design" % top, design)
    ys.run_pass("submod -name ofu_small_reset_gold ofu_small_reset_design/a:%s" % MARK, design)
    ys.run_pass("copy ofu_small_reset_gold ofu_small_reset_gate", design)
    if fault:
        # For the check's own test: one flip-flop of the rewritten copy resets to the other value.
        gate = design.module(_id("\\ofu_small_reset_gate"))
        for cell in gate.cells_.values():
            kind = cell.type.str()
            prefix = next((item for item in SYNC_RESET if kind.startswith(item)), None)
            if prefix is not None:
                flags = kind[len(prefix):]
                flipped = flags[:2] + ("1" if flags[2] == "0" else "0") + flags[3:]
                cell.type = _id(prefix + flipped)
                break
    ys.run_pass("dffunmap -srst-only ofu_small_reset_gate", design)
    ys.run_pass("equiv_make ofu_small_reset_gold ofu_small_reset_gate ofu_small_reset_equiv", design)
    ys.run_pass("equiv_simple ofu_small_reset_equiv", design)
    ys.run_pass("equiv_induct ofu_small_reset_equiv", design)
    ys.run_pass("equiv_status -assert ofu_small_reset_equiv", design)
    ys.run_pass("delete ofu_small_reset_design ofu_small_reset_gold ofu_small_reset_gate "
                "ofu_small_reset_equiv", design)

    # REWRITE
    ys.run_pass("dffunmap -srst-only %s/a:%s" % (top, MARK), design)
    return moved, small, kept
