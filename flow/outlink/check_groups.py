import argparse
import collections
import itertools
import random

POLY = 0x1021
MESSAGE_BITS = 140
PAYLOAD_BITS = 128
PARTS = 3
PART_BITS = (PAYLOAD_BITS + PARTS - 1) // PARTS


def crc_step(crc, bit):
    feedback = ((crc >> 15) & 1) ^ bit
    crc = (crc << 1) & 0xFFFF
    return crc ^ POLY if feedback else crc


def column(index):
    crc = 0
    for i in range(MESSAGE_BITS - 1, -1, -1):
        crc = crc_step(crc, int(i == index))
    return crc


# The four bits shared by the most check-word bits become a group and are taken out of
# those bits, until no four bits are shared by two. Ties go by a seeded shuffle.
def part_groups(rows, generator):
    rows = [set(row) for row in rows]
    groups = []
    while True:
        count = collections.Counter()
        for row in rows:
            count.update(itertools.combinations(sorted(row), 4))
        candidates = [item for item in count.items() if item[1] >= 2]
        if not candidates:
            return groups
        generator.shuffle(candidates)
        group = max(candidates, key=lambda item: item[1])[0]
        groups.append(group)
        for row in rows:
            if row.issuperset(group):
                row.difference_update(group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=3)
    seed = parser.parse_args().seed

    columns = [column(i) for i in range(PAYLOAD_BITS)]
    generator = random.Random(seed)
    groups = []
    for part in range(PARTS):
        bits = range(part * PART_BITS, min(PAYLOAD_BITS, (part + 1) * PART_BITS))
        rows = [[i for i in bits if columns[i] >> b & 1] for b in range(16)]
        groups += part_groups(rows, generator)

    # Printed as the GROUPS and GROUP_LIST lines of rtl/outlink/ofu_out_link.sv.
    fields = []
    for group in reversed(groups):
        fields += ["7'd%d" % bit for bit in reversed(group)]
    print("  localparam int GROUPS = %d;" % len(groups))
    print("  localparam logic [7*4*GROUPS-1:0] GROUP_LIST = {")
    for line in range(0, len(fields), 12):
        end = "," if line + 12 < len(fields) else ""
        print("    " + ", ".join(fields[line:line + 12]) + end)
    print("  };")


if __name__ == "__main__":
    main()
