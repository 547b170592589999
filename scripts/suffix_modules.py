#!/usr/bin/env python3
# ============================================================================
# suffix_modules.py  Copy of SystemVerilog files with renamed modules
# ============================================================================

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<open_comment>/\*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<open_string>")
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d[\w']*|'[sS]?[bBoOdDhH]?[\w?]*)
  | (?P<symbol>[(){}\[\]#;:,.=@<>!~&|^+\-*/%?$])
""", re.S | re.X)

# Directives that change nothing the renaming depends on
HARMLESS_DIRECTIVES = {"`timescale", "`default_nettype", "`resetall", "`celldefine", "`endcelldefine"}

# Other global names would clash between the two copies just as modules do
UNSUPPORTED_UNITS = {"package", "interface", "program", "primitive", "config", "checker", "class"}

PAIRS = {")": "(", "]": "[", "}": "{"}


class ParseError(Exception):
    pass


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ParseError(f"{path}:{line_of(text, position)}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        if kind == "open_comment":
            raise ParseError(f"{path}:{line_of(text, position)}: comment never closed")
        if kind == "open_string":
            raise ParseError(f"{path}:{line_of(text, position)}: string never closed")
        tokens.append((kind, match.group(), match.start()))
        position = match.end()
    return tokens


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def significant(tokens):
    return [index for index, token in enumerate(tokens) if token[0] not in ("space", "comment")]


# ----------------------------------------------------------------------------
# Structure of one file
# ----------------------------------------------------------------------------

def check_structure(path, text, tokens, order):
    stack = []
    in_module = None
    declared = []
    for place, index in enumerate(order):
        kind, value, start = tokens[index]
        where = f"{path}:{line_of(text, start)}"
        if kind == "directive" and value not in HARMLESS_DIRECTIVES:
            raise ParseError(f"{where}: directive {value} cannot be followed")
        if kind == "symbol" and value in "([{":
            stack.append((value, where))
        elif kind == "symbol" and value in ")]}":
            if not stack or stack[-1][0] != PAIRS[value]:
                raise ParseError(f"{where}: unbalanced {value!r}")
            stack.pop()
        if kind != "name":
            continue
        if value in UNSUPPORTED_UNITS and in_module is None:
            raise ParseError(f"{where}: {value} declarations are not renamed")
        if value in ("module", "macromodule"):
            if in_module is not None:
                raise ParseError(f"{where}: module inside module {in_module}")
            following = [tokens[i] for i in order[place + 1:place + 3]]
            if following and following[0][1] in ("automatic", "static"):
                following = following[1:]
            if not following or following[0][0] not in ("name", "escaped"):
                raise ParseError(f"{where}: module without a name")
            in_module = following[0][1]
            declared.append(in_module)
        elif value == "endmodule":
            if in_module is None:
                raise ParseError(f"{where}: endmodule without module")
            in_module = None
    if stack:
        raise ParseError(f"{stack[-1][1]}: {stack[-1][0]!r} never closed")
    if in_module is not None:
        raise ParseError(f"{path}: module {in_module} has no endmodule")
    if not declared:
        raise ParseError(f"{path}: no module found")
    return declared


# ----------------------------------------------------------------------------
# Renaming
# ----------------------------------------------------------------------------

def skip_group(tokens, order, place):
    """Place after the group that opens at place"""
    depth = 0
    while place < len(order):
        value = tokens[order[place]][1]
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
            if depth == 0:
                return place + 1
        place += 1
    return place


def is_instantiation(tokens, order, place):
    """A name followed by a parameter list or by an instance name and its ports"""
    following = place + 1
    if following >= len(order):
        return False
    kind, value, _ = tokens[order[following]]
    if value == "#":
        return True
    if kind not in ("name", "escaped"):
        return False
    following += 1
    while following < len(order) and tokens[order[following]][1] == "[":
        following = skip_group(tokens, order, following)
    return following < len(order) and tokens[order[following]][1] == "("


def rename(path, text, tokens, order, names, suffix):
    replaced = {}
    renamed = 0
    for place, index in enumerate(order):
        kind, value, start = tokens[index]
        if kind != "name" or value not in names:
            continue
        previous = tokens[order[place - 1]][1] if place > 0 else ""
        if previous in ("module", "macromodule", "automatic", "static"):
            replaced[index] = value + suffix
            renamed += 1
        elif is_instantiation(tokens, order, place):
            replaced[index] = value + suffix
            renamed += 1
        elif previous != ".":
            raise ParseError(f"{path}:{line_of(text, start)}: {value} is used other than as a module")
    return "".join(replaced.get(index, token[1]) for index, token in enumerate(tokens)), renamed


def main():
    parser = argparse.ArgumentParser(description="Copy SystemVerilog files with every module renamed")
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if not re.fullmatch(r"\w+", arguments.suffix):
        sys.exit(f"suffix_modules: suffix {arguments.suffix!r} is not an identifier part")

    parsed = []
    names = set()
    try:
        for path in arguments.files:
            with open(path) as stream:
                text = stream.read()
            tokens = tokenize(path, text)
            order = significant(tokens)
            declared = check_structure(path, text, tokens, order)
            clash = names.intersection(declared)
            if clash:
                raise ParseError(f"{path}: module {sorted(clash)[0]} declared twice")
            names.update(declared)
            parsed.append((path, text, tokens, order))

        os.makedirs(arguments.out, exist_ok=True)
        total = 0
        for path, text, tokens, order in parsed:
            output, renamed = rename(path, text, tokens, order, names, arguments.suffix)
            total += renamed
            with open(os.path.join(arguments.out, os.path.basename(path)), "w") as stream:
                stream.write(output)
    except (OSError, ParseError) as problem:
        sys.exit(f"suffix_modules: FAIL {problem}")
    print(f"suffix_modules: {len(names)} modules in {len(parsed)} files, {total} names renamed "
          f"with {arguments.suffix} into {arguments.out}")


if __name__ == "__main__":
    main()
