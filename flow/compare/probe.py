import random
import sys

KINDS = ["lt", "le", "gt", "ge"]

# The RTLIL checker of this Yosys rejects compare cells with one signed operand.
SIGNS = [0, 1]

WIDTHS = [(width, width) for width in range(1, 21)] + [
    (1, 4), (4, 1), (3, 8), (8, 3), (5, 6), (6, 5), (7, 12), (12, 7),
    (2, 20), (20, 2), (9, 16), (16, 9), (17, 20), (20, 17)]


def constants(width, rng):
    mask = (1 << width) - 1
    top = 1 << (width - 1)
    values = [0, 1, mask, top, top - 1, top + 1, 0x55555, rng.randrange(1 << width)]
    return sorted(set(value & mask for value in values))


def binary(value, width):
    if isinstance(value, str):
        return "%d'%s" % (width, value)
    return "%d'%s" % (width, format(value, "0%db" % width))


def compare(kind, signed, widths, y_width, output, a_value=None, b_value=None):
    lines = ["  cell $%s \\%s_cell" % (kind, output)]
    lines.append("    parameter \\A_SIGNED %d" % signed)
    lines.append("    parameter \\B_SIGNED %d" % signed)
    lines.append("    parameter \\A_WIDTH %d" % widths[0])
    lines.append("    parameter \\B_WIDTH %d" % widths[1])
    lines.append("    parameter \\Y_WIDTH %d" % y_width)
    lines.append("    connect \\A %s" % ("\\a" if a_value is None else binary(a_value, widths[0])))
    lines.append("    connect \\B %s" % ("\\b" if b_value is None else binary(b_value, widths[1])))
    lines.append("    connect \\Y \\%s" % output)
    lines.append("  end")
    return lines


def module(name, kind, signed, widths, cells):
    lines = ["module \\%s" % name,
             "  wire width %d input 1 \\a" % widths[0],
             "  wire width %d input 2 \\b" % widths[1]]
    body = []
    for port, (output, y_width, operands) in enumerate(cells, 3):
        lines.append("  wire width %d output %d \\%s" % (y_width, port, output))
        body += compare(kind, signed, widths, y_width, output, **operands)
    return "\n".join(lines + body + ["end"]) + "\n"


# GROUPS
# One module per kind, signedness and width pair, with a cell for both operands varying and
# one for every constant on either side.
rng = random.Random(2)
probe = open(sys.argv[1], "w")
script = open(sys.argv[2], "w")
total = 0
for kind in KINDS:
    for signed in SIGNS:
        for widths in WIDTHS:
            name = "%s_%s_a%d_b%d" % (kind, "us"[signed], *widths)
            cells = [("y_vv", 2, {})]
            cells += [("y_ka_%x" % value, 1, {"a_value": value}) for value in constants(widths[0], rng)]
            cells += [("y_kb_%x" % value, 1, {"b_value": value}) for value in constants(widths[1], rng)]
            cells[-1] = (cells[-1][0], 3, cells[-1][2])
            total += len(cells)
            for prefix in ("gold", "gate"):
                probe.write(module(prefix + "_" + name, kind, signed, widths, cells))
            script.write("miter -equiv -flatten -make_outputs gold_%s gate_%s miter_%s\n" % (name, name, name))
            script.write("sat -verify -prove trigger 0 -timeout 120 -show-ports miter_%s\n" % name)

# UNDEFINED CONSTANT BITS
# These must stay compare cells.
for kind in KINDS:
    cells = [("y_ka", 1, {"a_value": "1x01"}), ("y_kb", 1, {"b_value": "10x1"})]
    probe.write(module("open_" + kind, kind, 0, (4, 4), cells))

print("%d %d" % (len(KINDS) * len(SIGNS) * len(WIDTHS), total))
