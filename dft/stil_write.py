# ============================================================================
# stil_write.py: scan patterns to IEEE 1450 STIL
# ============================================================================
"""Usage: stil_write.py PATTERNS CIRCUIT PROTOCOL OUT.stil"""

import json
import sys
from pathlib import Path

TABLE = "tester_cycle"


class PatternError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_circuit(path):
    """Top, port directions, and each chain's ends and flop names from scan_in."""
    top = None
    ports = {}
    names = {}
    chains = {}
    with open(path) as circuit:
        for line in circuit:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "circuit":
                top = fields[1]
            elif fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif fields[0] == "cell":
                names[int(fields[1])] = fields[2]
            elif fields[0] == "chain":
                chains[int(fields[1])] = (fields[2], fields[3], [int(cell) for cell in fields[4:]])
    if top is None or not chains:
        raise PatternError(f"{path} holds no circuit line or no chains")
    ordered = []
    for number in range(len(chains)):
        if number not in chains:
            raise PatternError(f"{path} has no chain {number}")
        scan_in, scan_out, cells = chains[number]
        ordered.append({"in": scan_in, "out": scan_out, "cells": [names[cell] for cell in cells]})
    return top, ports, ordered


def read_patterns(path, chains, free, outputs):
    lengths = [len(chain["cells"]) for chain in chains]
    patterns = []
    current = None
    with open(path) as source:
        header = source.readline().split()
        if len(header) < 5 or header[0] != "patterns":
            raise PatternError(f"{path}: no patterns header")
        fields = dict(item.split("=", 1) for item in header[2:])
        if fields.get("chains") != str(len(chains)) or fields.get("lengths") != ",".join(map(str, lengths)):
            raise PatternError(f"{path}: chains {fields.get('chains')} lengths {fields.get('lengths')} "
                               f"differ from the circuit's {len(chains)} and {lengths}")
        for number, line in enumerate(source, 2):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "pattern":
                if current is not None or len(words) != 3 or words[2] not in ("chain", "capture", "reset"):
                    raise PatternError(f"{path}:{number}: bad pattern line")
                if int(words[1]) != len(patterns):
                    raise PatternError(f"{path}:{number}: pattern {words[1]} out of order")
                current = {"kind": words[2], "load": {}, "unload": {}, "pi": {}, "po": {}}
            elif current is None:
                raise PatternError(f"{path}:{number}: {keyword} outside a pattern")
            elif keyword in ("load", "unload"):
                chain, bits = int(words[1]), words[2]
                allowed = "01" if keyword == "load" else "01X"
                if chain >= len(chains) or len(bits) != lengths[chain] or set(bits) - set(allowed):
                    raise PatternError(f"{path}:{number}: bad {keyword} of chain {chain}")
                current[keyword][chain] = bits
            elif keyword in ("pi", "po"):
                for item in words[1:]:
                    port, value = item.split("=")
                    known = free if keyword == "pi" else outputs
                    if port not in known or value not in ("01" if keyword == "pi" else "01X"):
                        raise PatternError(f"{path}:{number}: bad {keyword} value {item}")
                    current[keyword][port] = value
            elif keyword == "end":
                for side in ("load", "unload"):
                    if len(current[side]) != len(chains):
                        raise PatternError(f"{path}:{number}: pattern {len(patterns)} lacks a {side}")
                if current["kind"] == "capture" and set(current["pi"]) != set(free):
                    raise PatternError(f"{path}:{number}: pattern {len(patterns)} sets pi "
                                       f"{sorted(current['pi'])}, not every free input")
                if current["kind"] != "capture" and (current["pi"] or current["po"]):
                    raise PatternError(f"{path}:{number}: {current['kind']} pattern with pi or po")
                if current["kind"] == "chain" and current["load"] != current["unload"]:
                    raise PatternError(f"{path}:{number}: chain pattern unload differs from its load")
                patterns.append(current)
                current = None
            else:
                raise PatternError(f"{path}:{number}: unknown line {keyword}")
    if current is not None:
        raise PatternError(f"{path}: last pattern has no end")
    if not patterns or patterns[0]["kind"] != "chain":
        raise PatternError(f"{path}: the first pattern must be the chain test")
    return patterns


# ----------------------------------------------------------------------------
# Scan data in shift order
# ----------------------------------------------------------------------------
# Loads start with the bit for the flop nearest scan_out, unloads with the
# first strobe. A shorter chain gets padding zeros ahead of its load and
# masked strobes behind its unload, so every chain shifts the longest length.

def shift_load(bits, longest):
    return "0" * (longest - len(bits)) + bits[::-1]


def shift_unload(bits, longest):
    strobes = bits[::-1].replace("0", "L").replace("1", "H")
    return strobes + "X" * (longest - len(bits))


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_stil(out, patterns_path, circuit_path, top, protocol, chains, patterns):
    inputs = protocol["inputs"]
    outputs = protocol["outputs"]
    free = protocol["free_in_capture"]
    clock = protocol["clock"]["port"]
    enable = protocol["scan"]["enable"]
    reset = protocol["reset"]["port"]
    held = protocol["held"]
    scan_inputs = [chain["in"] for chain in chains]
    scan_outputs = [chain["out"] for chain in chains]
    longest = max(len(chain["cells"]) for chain in chains)
    data_inputs = [name for name in inputs if name != clock]
    other_outputs = [name for name in outputs if name not in scan_outputs]
    all_x = "X" * len(outputs)
    period = protocol["period_ns"]

    write = out.write
    write("STIL 1.0;\n\n")
    write("Header {\n")
    write(f'    Title "{top} stuck-at scan patterns";\n')
    write(f"    Ann {{* Generated by dft/stil_write.py from {patterns_path} and {circuit_path}. Do not edit. *}}\n")
    write("    Ann {* Scan data are in shift order. A load string starts with the bit for the flop "
          "nearest scan_out, an unload string with the first strobe at scan_out, which shows that flop. *}\n")
    write(f"    Ann {{* Chains shorter than {longest} flops get padding zeros at the start of a load "
          "and masked strobes at the end of an unload. *}\n")
    write("}\n\n")

    # Signals and groups
    write("Signals {\n")
    for name in inputs:
        if name in scan_inputs:
            write(f"    {quoted(name)} In {{ ScanIn; }}\n")
        else:
            write(f"    {quoted(name)} In;\n")
    for name in outputs:
        if name in scan_outputs:
            write(f"    {quoted(name)} Out {{ ScanOut; }}\n")
        else:
            write(f"    {quoted(name)} Out;\n")
    write("}\n\n")
    write("SignalGroups {\n")
    write(f'    "all_inputs"    = {group(inputs)};\n')
    write(f'    "all_outputs"   = {group(outputs)};\n')
    write(f'    "data_inputs"   = {group(data_inputs)};\n')
    write(f'    "free_inputs"   = {group(free)};\n')
    write(f'    "scan_inputs"   = {group(scan_inputs)};\n')
    write(f'    "scan_outputs"  = {group(scan_outputs)};\n')
    write(f'    "other_outputs" = {group(other_outputs)};\n')
    write("}\n\n")

    # Timing
    # Every cycle ends with its own clock edge, so each vector's inputs are
    # taken by that vector's pulse and its strobe sees the state before it.
    fall = protocol["clock"]["fall_ns"]
    rise = protocol["clock"]["rise_ns"]
    change = protocol["input_ns"]
    strobe = protocol["strobe_ns"]
    write("Timing {\n")
    write(f'    WaveformTable "{TABLE}" {{\n')
    write(f"        Period '{period}ns';\n")
    write("        Waveforms {\n")
    write(f"            {quoted(clock)} {{ 1 {{ '0ns' U; }} P {{ '0ns' U; '{fall}ns' D; '{rise}ns' U; }} }}\n")
    write(f"            \"data_inputs\" {{ 01 {{ '{change}ns' D/U; }} }}\n")
    write(f"            \"all_outputs\" {{ LHX {{ '0ns' X; '{strobe}ns' L/H/X; }} }}\n")
    write("        }\n")
    write("    }\n")
    write("}\n\n")

    # Scan structures
    write("ScanStructures {\n")
    for number, chain in enumerate(chains):
        write(f'    ScanChain "chain{number}" {{\n')
        write(f"        ScanLength {len(chain['cells'])};\n")
        write(f"        ScanIn {quoted(chain['in'])};\n")
        write(f"        ScanOut {quoted(chain['out'])};\n")
        write("        ScanInversion 0;\n")
        write("        ScanCells\n")
        for name in chain["cells"]:
            write(f"            {quoted(name)}\n")
        write("        ;\n")
        write("    }\n")
    write("}\n\n")

    # Procedures
    hashes = "#" * len(chains)
    free_hashes = "#" * len(free)
    output_hashes = "#" * len(outputs)
    write("Procedures {\n")
    write('    "load_unload" {\n')
    write(f'        W "{TABLE}";\n')
    write(f'        C {{ {quoted(enable)} = 1; {quoted(reset)} = 1; "other_outputs" = {"X" * len(other_outputs)}; }}\n')
    write(f'        Shift {{ V {{ {quoted(clock)} = P; "scan_inputs" = {hashes}; "scan_outputs" = {hashes}; }} }}\n')
    write("    }\n")
    write('    "capture" {\n')
    write(f'        W "{TABLE}";\n')
    write(f'        V {{ {quoted(clock)} = P; {quoted(enable)} = 0; {quoted(reset)} = 1; '
          f'"free_inputs" = {free_hashes}; "all_outputs" = {output_hashes}; }}\n')
    write("    }\n")
    write('    "reset_capture" {\n')
    write(f'        W "{TABLE}";\n')
    write(f'        V {{ {quoted(clock)} = 1; {quoted(enable)} = 1; {quoted(reset)} = 0; "all_outputs" = {all_x}; }}\n')
    write("    }\n")
    write("}\n\n")

    # Test setup and end
    # The end leaves test mode in reset and clocks the reset synchronizer,
    # whose flops hold the last unload, before rst_n is released.
    setup = "".join("1" if name == clock else str(held.get(name, 1 if name == enable else 0)) for name in inputs)
    ending = " ".join(f"{quoted(name)} = {value};" for name, value in protocol["modes"]["test_end"].items()
                      if isinstance(value, int))
    # The outputs are strobed once at their reset values before rst_n is
    # released, which shows that the end reached the core. pix_led is left
    # out, because its reset level differs between the chip and the LED ECO.
    in_reset = "".join("HL"[protocol["outputs_in_reset"][name] == 0] if name in protocol["outputs_in_reset"] else "X"
                       for name in outputs)
    write("MacroDefs {\n")
    write('    "test_setup" {\n')
    write(f'        W "{TABLE}";\n')
    write(f'        V {{ "all_inputs" = {setup}; "all_outputs" = {all_x}; }}\n')
    write(f'        V {{ {quoted(reset)} = 1; }}\n')
    write("    }\n")
    write('    "test_end" {\n')
    write(f'        W "{TABLE}";\n')
    write(f'        V {{ {quoted(clock)} = 1; {ending} "all_outputs" = {all_x}; }}\n')
    write(f'        Loop {protocol["reset_cycles_at_end"]} {{ V {{ {quoted(clock)} = P; }} }}\n')
    write(f'        V {{ {quoted(clock)} = 1; "all_outputs" = {in_reset}; }}\n')
    write(f'        V {{ {quoted(clock)} = 1; {quoted(reset)} = 1; "all_outputs" = {all_x}; }}\n')
    write("    }\n")
    write("}\n\n")

    write('PatternBurst "scan_burst" {\n')
    write('    PatList { "scan_patterns"; }\n')
    write("}\n\n")
    write("PatternExec {\n")
    write('    PatternBurst "scan_burst";\n')
    write("}\n\n")

    # Patterns
    write('Pattern "scan_patterns" {\n')
    write(f'    W "{TABLE}";\n')
    write('    "setup": Macro "test_setup";\n')
    previous = None
    missing_po = 0
    for number, pattern in enumerate(patterns):
        write(f"    Ann {{* pattern {number} {pattern['kind']}, unload of "
              f"{'none' if previous is None else f'pattern {number - 1}'} *}}\n")
        write(f'    "pattern_{number}": Call "load_unload" {{\n')
        for chain_number, chain in enumerate(chains):
            write(f"        {quoted(chain['in'])} = {shift_load(pattern['load'][chain_number], longest)};\n")
        for chain_number, chain in enumerate(chains):
            if previous is None:
                unload = "X" * longest
            else:
                unload = shift_unload(previous["unload"][chain_number], longest)
            write(f"        {quoted(chain['out'])} = {unload};\n")
        write("    }\n")
        if pattern["kind"] == "capture":
            values = "".join(pattern["pi"][name] for name in free)
            missing_po += sum(name not in pattern["po"] for name in outputs)
            strobes = "".join({"0": "L", "1": "H"}.get(pattern["po"].get(name, "X"), "X") for name in outputs)
            write(f'    Call "capture" {{ "free_inputs" = {values}; "all_outputs" = {strobes}; }}\n')
        elif pattern["kind"] == "reset":
            write('    Call "reset_capture";\n')
        previous = pattern

    # The final unload shifts zeros in.
    write(f"    Ann {{* unload of pattern {len(patterns) - 1} *}}\n")
    write(f'    "unload_{len(patterns) - 1}": Call "load_unload" {{\n')
    for chain in chains:
        write(f"        {quoted(chain['in'])} = {'0' * longest};\n")
    for chain_number, chain in enumerate(chains):
        write(f"        {quoted(chain['out'])} = {shift_unload(previous['unload'][chain_number], longest)};\n")
    write("    }\n")
    write('    "end": Macro "test_end";\n')
    write("}\n")
    return missing_po


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patterns_path, circuit_path, protocol_path, output = sys.argv[1:]
    try:
        protocol = json.loads(Path(protocol_path).read_text())
        top, ports, chains = read_circuit(circuit_path)
        for name in protocol["inputs"] + protocol["outputs"]:
            wanted = "in" if name in protocol["inputs"] else "out"
            if ports.get(name) != wanted:
                raise PatternError(f"port {name} is {ports.get(name)} in the circuit, {wanted} in the protocol")
        patterns = read_patterns(patterns_path, chains, protocol["free_in_capture"], protocol["outputs"])
        with open(output + ".part", "w") as out:
            missing = write_stil(out, patterns_path, circuit_path, top, protocol, chains, patterns)
        Path(output + ".part").rename(output)
    except (PatternError, OSError, ValueError, KeyError) as error:
        print(f"STIL WRITE FAIL: {error}")
        sys.exit(1)
    kinds = {kind: sum(pattern["kind"] == kind for pattern in patterns) for kind in ("chain", "reset", "capture")}
    print(f"STIL WRITE {output}: {len(patterns)} patterns "
          f"({', '.join(f'{count} {kind}' for kind, count in kinds.items())})")
    if missing:
        print(f"STIL WRITE masked {missing} capture strobes of outputs that the patterns give no value for")


if __name__ == "__main__":
    main()
