# Access to the netlist from the nextpnr scripts of the flow (run from the checkout root).
import re

# Source files of the two-flop synchronizers, whose flops flow/crossings/pairs.py places.
SYNCHRONIZERS = ("sync_level.sv", "ofu_reset_sync.sv")


# The maps of the Python API yield key-value pairs and their iterators cannot be iterated
# again, so they are copied into dictionaries.
def items(mapping):
    result = {}
    for entry in mapping:
        result[entry.first] = entry.second
    return result


def source_file(cell):
    text = str(items(cell.attrs).get("src", "")).split("|")[0]
    match = re.match(r"(?:.*/)?([^/:]+):\d+", text)
    return match.group(1) if match else ""
