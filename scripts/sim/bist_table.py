# ============================================================================
# bist_table.py: result table and verdict of a BIST record run
# ============================================================================
"""Read the log of bist_record_tb, write its result table and print one
verdict line, BIST PASS or BIST FAIL. With --faulty the run passes only if
the host read a failure for exactly that SRAM."""

import argparse
import re
import sys

# Instance, macro, ports, words and fail bit of the BIST register
# (Chitinar-DPD Interface, section 8).
SRAMS = [
    ("u_raw_ram",   "RM_IHPSG13_2P_256x32_c2_bm_bist", "AB", 256, 8),
    ("u_bkg_ram",   "RM_IHPSG13_2P_256x32_c2_bm_bist", "AB", 256, 9),
    ("u_acc_ram",   "RM_IHPSG13_1P_256x64_c2_bm_bist", "A",  256, 10),
    ("u_dots_ram0", "RM_IHPSG13_1P_256x48_c2_bm_bist", "A",  256, 11),
    ("u_dots_ram1", "RM_IHPSG13_1P_256x48_c2_bm_bist", "A",  256, 12),
    ("u_xtab_ram",  "RM_IHPSG13_1P_512x16_c2_bm_bist", "A",  512, 13),
    ("u_ytab_ram",  "RM_IHPSG13_1P_512x16_c2_bm_bist", "A",  512, 14),
]

BIST_DONE = 0
BIST_PASS = 1
BIST_BUSY = 2

# March C- touches each word ten times: five reads and five writes.
MARCH_READS = 5
MARCH_WRITES = 5

PORT_LINE = re.compile(
    r"^BIST PORT (\S+) macro (\S+) port (\w) words (\d+) enable (\d+) reads (\d+) writes (\d+) "
    r"unknown (\d+) span (\d+) per_address (\d+) (\d+)\s*$")
HOST_LINE = re.compile(r"^BIST HOST start_to_done (\d+) cycles polls (\d+)\s*$")
REGISTER_LINE = re.compile(r"^BIST REGISTER 0x([0-9a-fA-F]{8})\s*$")


def instance_of(path):
    for name, *_ in SRAMS:
        if f".{name}." in path:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--faulty", choices=[name for name, *_ in SRAMS])
    options = parser.parse_args()

    problems = []
    ports = {}
    host = None
    register = None
    bench_done = False

    with open(options.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BIST PORT"):
                match = PORT_LINE.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                    continue
                name = instance_of(match.group(1))
                key = (name, match.group(3))
                if name is None or key in ports:
                    problems.append(f"unexpected or repeated port: {line}")
                    continue
                ports[key] = {
                    "macro": match.group(2),
                    "words": int(match.group(4)),
                    "enable": int(match.group(5)),
                    "reads": int(match.group(6)),
                    "writes": int(match.group(7)),
                    "unknown": int(match.group(8)),
                    "span": int(match.group(9)),
                    "fewest": int(match.group(10)),
                    "most": int(match.group(11)),
                }
            elif line.startswith("BIST HOST"):
                match = HOST_LINE.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                else:
                    host = (int(match.group(1)), int(match.group(2)))
            elif line.startswith("BIST REGISTER"):
                match = REGISTER_LINE.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                else:
                    register = int(match.group(1), 16)
            elif line.startswith("BIST BENCH FAIL"):
                problems.append(line)
            elif line.startswith("BIST BENCH DONE"):
                bench_done = True

    if not bench_done:
        problems.append("the bench did not finish its sequence")
    if register is None:
        problems.append("no BIST register read in the log")
        register = 0
    if host is None:
        problems.append("no host timing in the log")
        host = (0, 0)

    # operations at the macro pins
    rows = []
    for name, macro, port_list, words, fail_bit in SRAMS:
        failed = (register >> fail_bit) & 1
        for port in port_list:
            seen = ports.get((name, port))
            if seen is None:
                problems.append(f"{name} port {port}: no BIST operations reported")
                continue
            if seen["macro"] != macro or seen["words"] != words:
                problems.append(f"{name} port {port}: macro {seen['macro']} of {seen['words']} words")
            if seen["reads"] != MARCH_READS * words or seen["writes"] != MARCH_WRITES * words:
                problems.append(f"{name} port {port}: {seen['reads']} reads and {seen['writes']} writes, "
                                f"expected {MARCH_READS * words} each")
            if seen["fewest"] != MARCH_READS + MARCH_WRITES or seen["most"] != MARCH_READS + MARCH_WRITES:
                problems.append(f"{name} port {port}: {seen['fewest']} to {seen['most']} operations a word")
            if seen["unknown"]:
                problems.append(f"{name} port {port}: {seen['unknown']} cycles with unknown controls")
            rows.append((name, macro, port, words, seen, fail_bit, failed))

    # what the host read
    expected_fails = {options.faulty} if options.faulty else set()
    read_fails = {name for name, *_, bit in SRAMS if (register >> bit) & 1}
    fail_mask = sum(1 << bit for *_, bit in SRAMS)
    if not (register >> BIST_DONE) & 1:
        problems.append(f"BIST register 0x{register:08x} without DONE")
    if (register >> BIST_BUSY) & 1:
        problems.append(f"BIST register 0x{register:08x} still BUSY")
    if ((register >> BIST_PASS) & 1) != (not read_fails):
        problems.append(f"BIST register 0x{register:08x}: PASS does not match the fail bits")
    if register & ~(fail_mask | 0x7):
        problems.append(f"BIST register 0x{register:08x} has bits outside its fields")
    if read_fails != expected_fails:
        problems.append(f"host read failures of {sorted(read_fails) or 'none'}, "
                        f"expected {sorted(expected_fails) or 'none'}")

    with open(options.table, "w") as table:
        table.write(f"Netlist: {options.netlist}\n")
        table.write(f"Command: {options.command}\n")
        table.write(f"BIST register read by the host: 0x{register:08x}\n")
        table.write(f"Start to DONE read: {host[0]} cycles, {host[1]} polls\n")
        enables = sorted({row[4]["enable"] for row in rows})
        table.write(f"BIST_EN high at the macros: {', '.join(str(cycles) for cycles in enables)} cycles\n\n")
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["SRAM", "Macro", "Port", "Words", "Algorithm", "Operations", "Cycles", "Fail bit", "Result"]
        table.write("   * - " + "\n     - ".join(header) + "\n")
        for name, macro, port, words, seen, fail_bit, failed in rows:
            cells = [f"``{name}``", macro, port, str(words), "March C-",
                     f"{seen['reads'] + seen['writes']:,}", f"{seen['span']:,}",
                     f"{fail_bit} = {failed}", "fail" if failed else "pass"]
            table.write("   * - " + "\n     - ".join(cells) + "\n")

    with open(options.table) as table:
        sys.stdout.write(table.read())
    for problem in problems:
        print(f"BIST problem: {problem}")
    if problems:
        print(f"BIST FAIL: {len(problems)} problems")
    elif options.faulty:
        print(f"BIST PASS: register 0x{register:08x}, {options.faulty} alone failed, as planted")
    else:
        print(f"BIST PASS: register 0x{register:08x}, all seven SRAMs passed")


if __name__ == "__main__":
    main()
