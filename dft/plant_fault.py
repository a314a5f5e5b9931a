# ============================================================================
# plant_fault.py: netlist copy with one cell pin stuck
# ============================================================================
"""Usage: plant_fault.py NETLIST INSTANCE PIN VALUE OUT.v

An input pin is connected to the constant instead of its net. An output pin
is left open and its net is tied to the constant, so that every sink of the
net sees the fault."""

import argparse
import re
import sys

# Output pins of the kit's logic cells
DEFAULT_OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}


class PlantError(Exception):
    pass


def find_cell(text, instance):
    """Start and end (the closing semicolon) of the instance's statement."""
    for written in (f"\\{instance} ", instance):
        pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(written) + r"\s*\(", re.M)
        matches = list(pattern.finditer(text))
        if len(matches) > 1:
            raise PlantError(f"instance {instance} appears {len(matches)} times")
        if matches:
            return matches[0].start(), text.index(";", matches[0].end()), matches[0].group(1)
    raise PlantError(f"no instance {instance}")


def plant(text, instance, pin, value, direction):
    start, end, celltype = find_cell(text, instance)
    statement = text[start:end]
    connection = re.compile(r"\.(" + re.escape(pin) + r")\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    matches = list(connection.finditer(statement))
    # An output that the netlist leaves out drives nothing, so its fault
    # changes no net and the copy is the netlist itself.
    if not matches and direction == "output":
        return text, "none"
    if len(matches) != 1:
        raise PlantError(f"{instance} ({celltype}) has {len(matches)} connections of pin {pin}")
    net = (matches[0].group(2) or "").strip()
    if not net:
        raise PlantError(f"{instance} pin {pin} is unconnected")
    constant = f"1'b{value}"

    if direction == "input":
        changed = statement[:matches[0].start()] + f".{pin}({constant})" + statement[matches[0].end():]
        return text[:start] + changed + text[end:], net

    changed = statement[:matches[0].start()] + f".{pin}()" + statement[matches[0].end():]
    text = text[:start] + changed + text[end:]
    closing = text.rindex("endmodule")
    escaped = net + " " if net.startswith("\\") else net
    return text[:closing] + f" assign {escaped} = {constant};\n" + text[closing:], net


def output_pins(circuit):
    """Output pin of every cell type, from the circuit file's lib records."""
    pins = {}
    with open(circuit) as source:
        for line in source:
            if line.startswith("lib "):
                fields = line.split()
                pins[fields[1]] = fields[3].split("=", 1)[1]
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("value", choices=("0", "1"))
    parser.add_argument("output")
    parser.add_argument("--circuit", help="circuit file whose lib records give the output pins")
    options = parser.parse_args()

    try:
        text = open(options.netlist).read()
        _, _, celltype = find_cell(text, options.instance)
        if options.circuit:
            outputs = output_pins(options.circuit)
            if celltype not in outputs:
                raise PlantError(f"{celltype} has no lib record in {options.circuit}")
            is_output = options.pin == outputs[celltype]
        else:
            is_output = options.pin in DEFAULT_OUTPUTS
        direction = "output" if is_output else "input"
        planted, net = plant(text, options.instance, options.pin, options.value, direction)
        with open(options.output, "w") as copy:
            copy.write(planted)
    except (PlantError, OSError) as error:
        print(f"PLANT FAIL: {error}")
        sys.exit(1)
    print(f"PLANT {options.instance}/{options.pin} ({direction}, net {net}) stuck at {options.value}: "
          f"{options.output}")


if __name__ == "__main__":
    main()
