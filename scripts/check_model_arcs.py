#!/usr/bin/env python3
# ============================================================================
# check_model_arcs.py  No input-to-output arc in a block model
# ============================================================================

import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)

# Arcs that carry an input change to an output without a clock edge
COMBINATIONAL = {"combinational", "combinational_rise", "combinational_fall",
                 "three_state_enable", "three_state_disable",
                 "three_state_enable_rise", "three_state_enable_fall",
                 "three_state_disable_rise", "three_state_disable_fall"}


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith(("/*", "//", "\\"))):
            yield word, line
        line += word.count("\n")
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise SyntaxError("unexpected end of file")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise SyntaxError(f"line {line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def statement(parent):
        name, line = take()
        word, _ = take()
        if word == ":":
            values = []
            while stream[index][0] != ";":
                values.append(unquote(take()[0]))
            take(";")
            parent.attributes[name] = " ".join(values)
            return
        if word != "(":
            raise SyntaxError(f"line {line}: expected ':' or '(' after {name!r}")
        args = []
        while stream[index][0] != ")":
            word, _ = take()
            if word != ",":
                args.append(unquote(word))
        take(")")
        if stream[index][0] == "{":
            take("{")
            group = Group(name, args, line)
            while stream[index][0] != "}":
                statement(group)
            take("}")
            parent.children.append(group)
        else:
            if stream[index][0] == ";":
                take(";")
            parent.attributes.setdefault(name, " ".join(args))

    top = Group("file", [], 0)
    while index < len(stream):
        statement(top)
    return top


def directions(cell):
    found = {}
    for group in cell.children:
        if group.kind in ("pin", "bus", "bundle"):
            for name in group.args:
                found[name] = group.attributes.get("direction", "")
            for member in group.children:
                if member.kind == "pin":
                    for name in member.args:
                        found[name] = member.attributes.get("direction", found[group.args[0]])
    return found


def base_name(name):
    return re.sub(r"\[[^\]]*\]$", "", name)


def arcs(cell, pin_directions):
    faults = []
    for group in cell.children:
        if group.kind not in ("pin", "bus", "bundle"):
            continue
        for holder in [group] + [member for member in group.children if member.kind == "pin"]:
            name = holder.args[0]
            if pin_directions.get(name, pin_directions.get(base_name(name))) not in ("output", "inout"):
                continue
            for timing in holder.children:
                if timing.kind != "timing":
                    continue
                timing_type = timing.attributes.get("timing_type", "combinational")
                if timing_type not in COMBINATIONAL:
                    continue
                for related in timing.attributes.get("related_pin", "").split():
                    direction = pin_directions.get(related, pin_directions.get(base_name(related)))
                    if direction in ("input", "inout"):
                        faults.append((related, name, timing_type, timing.line))
    return faults


def main():
    if len(sys.argv) != 2:
        print("usage: check_model_arcs.py MODEL.lib")
        return 2
    path = sys.argv[1]
    try:
        with open(path) as file:
            library = parse(file.read())
    except (OSError, SyntaxError) as error:
        print(f"CHECK MODEL ARCS FAIL: {path}: {error}")
        return 1

    cells = [group for lib in library.children if lib.kind == "library"
             for group in lib.children if group.kind == "cell"]
    if not cells:
        print(f"CHECK MODEL ARCS FAIL: {path}: no cell found")
        return 1

    faults = 0
    for cell in cells:
        pin_directions = directions(cell)
        outputs = sum(1 for direction in pin_directions.values() if direction == "output")
        print(f"cell {cell.args[0]}: {len(pin_directions)} pins, {outputs} outputs")
        for related, output, timing_type, line in arcs(cell, pin_directions):
            print(f"FAIL {cell.args[0]}: {timing_type} arc from {related} to {output} (line {line})")
            faults += 1

    if faults:
        print(f"CHECK MODEL ARCS FAIL: {faults} arcs from an input to an output in {path}")
        return 1
    print(f"CHECK MODEL ARCS PASS: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
