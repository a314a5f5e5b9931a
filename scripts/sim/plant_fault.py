# ============================================================================
# plant_fault.py: stuck-at cell in copies of the SRAM core models
# ============================================================================
"""Copy the kit's behavioural SRAM core models with one cell stuck at a
value in the single instance whose path holds the given name. Every other
instance of the same models behaves as the kit's model."""

import argparse
import re
import sys
from pathlib import Path

ARRAY_DECLARATION = re.compile(r"^\s*reg\s*\[P_DATA_WIDTH-1:0\]\s*(memory|mem_arr)\s*\[")
ARRAY_WRITE = re.compile(r"^(\s*)(memory|mem_arr)\[(\w+)\]\s*<=\s*(.+);\s*$")
CORE_MODULE = re.compile(r"^\s*module\s+(SRAM_[12]P_behavioral_bm_bist)\b", re.M)


def fault_block(instance, bit):
    pattern = f".{instance}."
    return [
        "",
        "// Planted fault, present only in the instance named below",
        "reg [P_DATA_WIDTH-1:0] fault_mask = {P_DATA_WIDTH{1'b0}};",
        "initial begin : plant",
        "    string path;",
        '    path = $sformatf("%m");',
        f"    for (int i = 0; i + {len(pattern)} <= path.len(); i++)",
        f'        if (path.substr(i, i + {len(pattern) - 1}) == "{pattern}")',
        f"            fault_mask[{bit}] = 1'b1;",
        "end",
        "",
    ]


def stuck_write(match, address, value):
    indent, array, index, expression = match.groups()
    selected = f"(({index} == {address}) ? fault_mask : {{P_DATA_WIDTH{{1'b0}}}})"
    if value:
        stored = f"({expression}) | {selected}"
    else:
        stored = f"({expression}) & ~{selected}"
    return f"{indent}{array}[{index}] <= {stored};"


def plant(source, instance, address, bit, value):
    text = source.read_text()
    module = CORE_MODULE.search(text)
    if not module:
        sys.exit(f"plant_fault: no SRAM core module in {source}")

    result = []
    declarations = 0
    writes = 0
    for line in text.splitlines():
        match = ARRAY_WRITE.match(line)
        if match:
            result.append(stuck_write(match, address, value))
            writes += 1
            continue
        result.append(line)
        if ARRAY_DECLARATION.match(line):
            result.extend(fault_block(instance, bit))
            declarations += 1

    # One array and one write per port, or the copy would not hold the fault.
    ports = 2 if module.group(1).startswith("SRAM_2P") else 1
    if declarations != 1 or writes != ports:
        sys.exit(f"plant_fault: {source} has {declarations} arrays and {writes} writes, "
                 f"expected 1 and {ports}")
    return "\n".join(result) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True)
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    options = parser.parse_args()

    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    for model in options.models:
        source = Path(model)
        copy = output / (source.stem + ".sv")
        copy.write_text(plant(source, options.instance, options.address, options.bit, options.value))
        print(f"fault copy {copy}: {options.instance} address {options.address} "
              f"bit {options.bit} stuck at {options.value}")


if __name__ == "__main__":
    main()
