# ============================================================================
# stil_read.py: STIL patterns to per-cycle testbench vectors
# ============================================================================
"""Usage: stil_read.py STIL OUT_PREFIX [--flip PATTERN:SIGNAL:INDEX]

Writes OUT_PREFIX.vec (one line per tester cycle), OUT_PREFIX.cells (the
scan cells of every chain, scan_in first) and OUT_PREFIX.windows (the cycles
of every procedure call; a load_unload call of pattern n loads n and unloads
n - 1)."""

import argparse
import re
import sys

class StilError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens and blocks
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'''\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\}|"[^"]*"|'[^']*'|[{};=:]|[^\s{};=:"']+''', re.S)


def tokens(text):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"cannot read STIL at offset {position}: {text[position:position + 40]!r}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("//") or word.startswith("/*"):
            continue
        if word.startswith("Ann"):
            result.append(("ann", word[word.index("{*") + 2:-2].strip()))
        else:
            result.append(("word", word))
    return result


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def kind(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise StilError(f"file ends where {expected or 'more'} is expected")
        word = self.items[self.position][1]
        if expected is not None and word != expected:
            raise StilError(f"expected {expected!r}, found {word!r} (token {self.position})")
        self.position += 1
        return word

    def name(self):
        return self.take().strip('"')

    def skip_block(self):
        self.take("{")
        depth = 1
        while depth:
            word = self.take()
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1


def expand_data(text):
    """Expand '\\rN ABC' repeats in a data string."""
    text = text.strip()
    parts = re.split(r"\\r(\d+)\s+", text)
    if len(parts) == 1:
        return text.replace(" ", "")
    result = parts[0].replace(" ", "")
    for index in range(1, len(parts), 2):
        count = int(parts[index])
        rest = parts[index + 1].split(None, 1)
        result += rest[0] * count
        if len(rest) > 1:
            result += rest[1].replace(" ", "")
    return result


# ----------------------------------------------------------------------------
# STIL file
# ----------------------------------------------------------------------------

class Stil:
    def __init__(self):
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.exec_bursts = []

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"unknown signal or group {name}")


def parse_statements(parser):
    """Statements of a procedure, macro or pattern block up to its closing brace."""
    statements = []
    parser.take("{")
    label = None
    while parser.peek() != "}":
        if parser.kind() == "ann":
            statements.append(("ann", parser.take()))
            continue
        word = parser.take()
        if parser.peek() == ":" and word.startswith('"'):
            parser.take(":")
            label = word.strip('"')
            statements.append(("label", label))
            continue
        if word == "W":
            statements.append(("W", parser.name()))
            parser.take(";")
        elif word in ("V", "C", "F"):
            statements.append((word, parse_assignments(parser)))
        elif word == "Shift":
            statements.append(("Shift", parse_statements(parser)))
        elif word == "Loop":
            count = int(parser.take())
            statements.append(("Loop", count, parse_statements(parser)))
        elif word in ("Call", "Macro"):
            target = parser.name()
            if parser.peek() == "{":
                parameters = parse_assignments(parser)
            else:
                parser.take(";")
                parameters = []
            statements.append((word, target, parameters))
        else:
            raise StilError(f"unsupported statement {word}")
    parser.take("}")
    return statements


def parse_assignments(parser):
    assignments = []
    parser.take("{")
    while parser.peek() != "}":
        if parser.kind() == "ann":
            parser.take()
            continue
        target = parser.name()
        parser.take("=")
        data = []
        while parser.peek() != ";":
            data.append(parser.take())
        parser.take(";")
        assignments.append((target, expand_data(" ".join(data))))
    parser.take("}")
    return assignments


def parse_waveforms(parser, stil, table):
    parser.take("{")
    while parser.peek() != "}":
        target = parser.name()
        parser.take("{")
        while parser.peek() != "}":
            characters = parser.take()
            parser.take("{")
            events = []
            while parser.peek() != "}":
                time = parser.take().strip("'")
                codes = parser.take()
                parser.take(";")
                match = re.match(r"^([\d.]+)ns$", time)
                if not match:
                    raise StilError(f"unsupported time {time}")
                events.append((float(match.group(1)), codes.split("/")))
            parser.take("}")
            for index, character in enumerate(characters):
                waveform = []
                for time, codes in events:
                    if len(codes) == 1:
                        waveform.append((time, codes[0]))
                    elif len(codes) == len(characters):
                        waveform.append((time, codes[index]))
                    else:
                        raise StilError(f"events {'/'.join(codes)} do not match characters {characters}")
                for signal in stil.members(target):
                    table["waveforms"][(signal, character)] = waveform
        parser.take("}")
    parser.take("}")


def parse_stil(text):
    parser = Parser(tokens(text))
    stil = Stil()
    parser.take("STIL")
    parser.take()
    parser.take(";")
    while parser.peek() is not None:
        if parser.kind() == "ann":
            parser.take()
            continue
        block = parser.take()
        if block == "Header":
            parser.skip_block()
        elif block == "Signals":
            parser.take("{")
            while parser.peek() != "}":
                name = parser.name()
                direction = parser.take()
                if direction not in ("In", "Out"):
                    raise StilError(f"signal {name} has direction {direction}")
                stil.signals[name] = direction
                stil.order.append(name)
                if parser.peek() == "{":
                    parser.skip_block()
                else:
                    parser.take(";")
            parser.take("}")
        elif block == "SignalGroups":
            parser.take("{")
            while parser.peek() != "}":
                name = parser.name()
                parser.take("=")
                expression = parser.take()
                parser.take(";")
                members = [item.strip().strip('"') for item in expression.strip("'").split("+")]
                for member in members:
                    if member not in stil.signals:
                        raise StilError(f"group {name} names unknown signal {member}")
                stil.groups[name] = members
            parser.take("}")
        elif block == "Timing":
            parser.take("{")
            while parser.peek() != "}":
                parser.take("WaveformTable")
                name = parser.name()
                table = {"period": None, "waveforms": {}}
                parser.take("{")
                while parser.peek() != "}":
                    word = parser.take()
                    if word == "Period":
                        period = parser.take().strip("'")
                        parser.take(";")
                        table["period"] = float(re.match(r"^([\d.]+)ns$", period).group(1))
                    elif word == "Waveforms":
                        parse_waveforms(parser, stil, table)
                    else:
                        raise StilError(f"unsupported WaveformTable item {word}")
                parser.take("}")
                stil.tables[name] = table
            parser.take("}")
        elif block == "ScanStructures":
            parser.take("{")
            while parser.peek() != "}":
                parser.take("ScanChain")
                name = parser.name()
                chain = {"length": None, "in": None, "out": None, "cells": []}
                parser.take("{")
                while parser.peek() != "}":
                    word = parser.take()
                    if word == "ScanLength":
                        chain["length"] = int(parser.take())
                    elif word == "ScanIn":
                        chain["in"] = parser.name()
                    elif word == "ScanOut":
                        chain["out"] = parser.name()
                    elif word == "ScanInversion":
                        if parser.take() != "0":
                            raise StilError(f"chain {name} is inverted, which the testbench does not model")
                    elif word == "ScanCells":
                        while parser.peek() != ";":
                            chain["cells"].append(parser.name())
                    else:
                        raise StilError(f"unsupported ScanChain item {word}")
                    parser.take(";")
                parser.take("}")
                if chain["length"] != len(chain["cells"]):
                    raise StilError(f"chain {name} has length {chain['length']} and {len(chain['cells'])} cells")
                stil.chains[name] = chain
            parser.take("}")
        elif block in ("Procedures", "MacroDefs"):
            target = stil.procedures if block == "Procedures" else stil.macros
            parser.take("{")
            while parser.peek() != "}":
                name = parser.name()
                target[name] = parse_statements(parser)
            parser.take("}")
        elif block == "PatternBurst":
            name = parser.name()
            parser.take("{")
            parser.take("PatList")
            parser.take("{")
            lists = []
            while parser.peek() != "}":
                lists.append(parser.name())
                parser.take(";")
            parser.take("}")
            parser.take("}")
            stil.bursts[name] = lists
        elif block == "PatternExec":
            parser.take("{")
            while parser.peek() != "}":
                word = parser.take()
                if word == "PatternBurst":
                    stil.exec_bursts.append(parser.name())
                    parser.take(";")
                else:
                    raise StilError(f"unsupported PatternExec item {word}")
            parser.take("}")
        elif block == "Pattern":
            name = parser.name()
            stil.patterns[name] = parse_statements(parser)
        else:
            raise StilError(f"unsupported block {block}")
    return stil


# ----------------------------------------------------------------------------
# Expansion to cycles
# ----------------------------------------------------------------------------

class Expander:
    def __init__(self, stil, flip):
        self.stil = stil
        self.state = {}
        self.table = None
        self.cycles = []
        self.loads = 0
        self.flip = flip
        self.flipped = False
        self.scan_outputs = {chain["out"] for chain in stil.chains.values()}
        self.windows = []

    def emit(self, context):
        missing = [name for name in self.stil.order if name not in self.state]
        if missing:
            raise StilError(f"cycle {len(self.cycles)} leaves {missing} without a value")
        if self.table is None:
            raise StilError("a vector comes before any W statement")
        self.cycles.append((dict(self.state), context))

    def assign(self, assignments, parameters, cursors, context):
        for target, data in assignments:
            members = self.stil.members(target)
            if len(data) != len(members):
                raise StilError(f"{target} gets {len(data)} values for {len(members)} signals")
            for index, (signal, character) in enumerate(zip(members, data)):
                if character == "#":
                    source = target if target in parameters else signal
                    if source not in parameters:
                        raise StilError(f"# for {signal} with no parameter")
                    cursor = cursors.get(source, 0)
                    if cursor >= len(parameters[source]):
                        raise StilError(f"parameter {source} runs out of data")
                    character = parameters[source][cursor]
                    cursors[source] = cursor + 1
                    if signal in self.scan_outputs:
                        context["strobe_index"] = cursor
                    if self.flip and not self.flipped and signal == self.flip[1] \
                            and context.get("unload_of") == self.flip[0] and cursor == self.flip[2]:
                        if character not in "LH":
                            raise StilError(f"--flip {self.flip} hits a masked strobe")
                        character = "H" if character == "L" else "L"
                        self.flipped = True
                self.state[signal] = character

    def run(self, statements, parameters, cursors, context):
        for statement in statements:
            kind = statement[0]
            if kind in ("ann", "label"):
                continue
            if kind == "W":
                if statement[1] not in self.stil.tables:
                    raise StilError(f"unknown WaveformTable {statement[1]}")
                self.table = statement[1]
            elif kind in ("C", "F"):
                self.assign(statement[1], parameters, cursors, context)
            elif kind == "V":
                cycle_context = dict(context)
                cycle_context.pop("strobe_index", None)
                self.assign(statement[1], parameters, cursors, cycle_context)
                self.emit(cycle_context)
            elif kind == "Loop":
                for _ in range(statement[1]):
                    self.run(statement[2], parameters, cursors, context)
            elif kind == "Shift":
                used = set()
                for inner in statement[1]:
                    if inner[0] == "V":
                        for target, data in inner[1]:
                            if "#" in data:
                                used.update([target] if target in parameters else self.stil.members(target))
                used &= set(parameters)
                if not used:
                    raise StilError("Shift block with no parameter data")
                while any(cursors.get(name, 0) < len(parameters[name]) for name in used):
                    if not all(cursors.get(name, 0) < len(parameters[name]) for name in used):
                        raise StilError(f"Shift parameters {sorted(used)} differ in length")
                    self.run(statement[1], parameters, cursors, context)
            elif kind in ("Call", "Macro"):
                library = self.stil.procedures if kind == "Call" else self.stil.macros
                if statement[1] not in library:
                    raise StilError(f"{kind} of unknown {statement[1]}")
                passed = dict(statement[2])
                inner_context = dict(context)
                inner_context["procedure"] = statement[1]
                if kind == "Call" and statement[1] == "load_unload":
                    inner_context["unload_of"] = self.loads - 1
                    inner_context["pattern"] = self.loads
                    self.loads += 1
                else:
                    inner_context["unload_of"] = self.loads - 1
                    inner_context["pattern"] = self.loads - 1
                inner_cursors = {}
                first = len(self.cycles)
                self.run(library[statement[1]], passed, inner_cursors, inner_context)
                self.windows.append((statement[1], inner_context["pattern"], first, len(self.cycles) - 1))
                left = [name for name, data in passed.items() if inner_cursors.get(name, 0) != len(data)]
                if left:
                    raise StilError(f"{statement[1]} leaves data of {left} unused")
            else:
                raise StilError(f"unsupported statement {kind}")


def check_timing(stil, table_name, clock, inputs, outputs):
    """The testbench applies one fixed cycle; every waveform must fit it."""
    table = stil.tables[table_name]
    waveforms = table["waveforms"]
    pulse = waveforms.get((clock, "P"))
    high = waveforms.get((clock, "1"))
    if not pulse or [code for _, code in pulse][-2:] != ["D", "U"] or pulse[0][1] != "U" or pulse[0][0] != 0:
        raise StilError(f"clock {clock} needs a pulse P that starts high, falls and rises again: {pulse}")
    if high != [(0.0, "U")]:
        raise StilError(f"clock {clock} needs a waveform 1 that holds it high from 0 ns: {high}")
    fall, rise = pulse[-2][0], pulse[-1][0]
    changes = set()
    for signal in inputs:
        if signal == clock:
            continue
        for character, code in (("0", "D"), ("1", "U")):
            waveform = waveforms.get((signal, character))
            if not waveform or len(waveform) != 1 or waveform[0][1] != code:
                raise StilError(f"input {signal} has waveform {waveform} for {character}")
            changes.add(waveform[0][0])
    strobes = set()
    for signal in outputs:
        for character in "LHX":
            waveform = waveforms.get((signal, character))
            if not waveform:
                raise StilError(f"output {signal} has no waveform {character}")
            strobes.update(time for time, code in waveform if code in "LH")
    if len(changes) != 1 or len(strobes) != 1:
        raise StilError(f"inputs change at {sorted(changes)} and outputs are strobed at {sorted(strobes)}; "
                        f"one time each is needed")
    change, strobe = changes.pop(), strobes.pop()
    if not change < fall < rise <= table["period"] or not change <= strobe < table["period"]:
        raise StilError(f"cycle of {table['period']} ns with inputs at {change}, clock low from {fall} to {rise} "
                        f"and strobe at {strobe} does not fit the testbench")
    return table["period"], change, strobe, fall, rise


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("prefix")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--flip", help="invert one expected unload bit: PATTERN:SCAN_OUT:INDEX")
    parser.add_argument("--mask", default="", help="patterns whose strobes are all masked, comma-separated")
    options = parser.parse_args()

    flip = None
    if options.flip:
        pattern, signal, index = options.flip.split(":")
        flip = (int(pattern), signal, int(index))

    try:
        stil = parse_stil(open(options.stil).read())
        inputs = [name for name in stil.order if stil.signals[name] == "In"]
        outputs = [name for name in stil.order if stil.signals[name] == "Out"]
        if options.clock not in inputs:
            raise StilError(f"no clock input {options.clock}")
        if not stil.exec_bursts:
            raise StilError("no PatternExec")

        expander = Expander(stil, flip)
        for burst in stil.exec_bursts:
            for pattern in stil.bursts[burst]:
                expander.run(stil.patterns[pattern], {}, {}, {"pattern": -1, "unload_of": -1})
        if flip and not expander.flipped:
            raise StilError(f"--flip {options.flip} matched no strobe")

        tables = {table for table in [expander.table] if table}
        if len(stil.tables) != 1 or not tables:
            raise StilError(f"{len(stil.tables)} WaveformTables; the testbench applies exactly one")
        timing = check_timing(stil, tables.pop(), options.clock, inputs, outputs)

        chains = list(stil.chains.values())
        out_index = {name: position for position, name in enumerate(outputs)}
        with open(options.prefix + ".cells", "w") as cells:
            for number, chain in enumerate(chains):
                for position, name in enumerate(chain["cells"]):
                    cells.write(f"{number} {position} {name}\n")

        masked = {int(number) for number in options.mask.split(",") if number}
        masked_strobes = 0
        with open(options.prefix + ".windows", "w") as windows:
            windows.write("procedure pattern first_cycle last_cycle\n")
            for name, pattern, first, last in expander.windows:
                windows.write(f"{name} {pattern} {first} {last}\n")

        strobes = 0
        with open(options.prefix + ".vec", "w") as vectors:
            vectors.write("timing {:g} {:g} {:g} {:g} {:g}\n".format(*timing))
            vectors.write(f"inputs {len(inputs)} {' '.join(inputs)}\n")
            vectors.write(f"outputs {len(outputs)} {' '.join(outputs)}\n")
            for number, chain in enumerate(chains):
                vectors.write(f"chain {number} {out_index[chain['out']]} {chain['length']}\n")
            vectors.write(f"cycles {len(expander.cycles)}\n")
            for state, context in expander.cycles:
                driven = "".join(state[name] for name in inputs)
                expected = "".join(state[name] for name in outputs)
                if set(driven) - set("01P") or set(expected) - set("LHX"):
                    raise StilError(f"cycle with drive {driven} and strobe {expected} outside 0/1/P and L/H/X")
                if any(state[name] == "P" for name in inputs if name != options.clock) \
                        or state[options.clock] not in "1P":
                    raise StilError("a pulse on an input other than the clock, or a clock held low")
                if context.get("procedure") == "load_unload":
                    owner = context["unload_of"]
                else:
                    owner = context["pattern"]
                if owner in masked:
                    masked_strobes += len(expected) - expected.count("X")
                    expected = "X" * len(expected)
                strobes += len(expected) - expected.count("X")
                vectors.write(f"{driven} {expected} {owner} {context.get('strobe_index', -1)}\n")
    except (StilError, OSError, KeyError, ValueError) as error:
        print(f"STIL READ FAIL: {error}")
        sys.exit(1)
    print(f"STIL READ {options.stil}: {len(expander.cycles)} cycles, {expander.loads} loads, "
          f"{strobes} strobes, {len(chains)} chains")
    if masked:
        print(f"STIL READ masked every strobe of patterns {sorted(masked)}: {masked_strobes} strobes")


if __name__ == "__main__":
    main()
