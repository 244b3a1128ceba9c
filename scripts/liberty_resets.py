#!/usr/bin/env python3
# ============================================================================
# liberty_resets.py : timing groups removed from the reset pins
# ============================================================================

import argparse
import os
import re
import sys
import tempfile

RESETS = ("rst_ch_n", "rst_fab_n")

TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"/\\]|/(?!\*)|\\(?!\r?\n))+)
""", re.S | re.X)


class Malformed(Exception):
    pass


class Group:
    def __init__(self, kind, names, start):
        self.kind, self.names, self.start = kind, names, start
        self.end = None
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

def tokens(text):
    found, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Malformed(f"line {line}: unterminated comment or string, or stray character")
        if match.lastgroup not in ("space", "comment"):
            found.append((match[0], match.start(), match.end()))
        position = match.end()
    return found


def parse(text):
    """The one library group of a Liberty file, with the offsets of every
    group."""
    items = tokens(text)
    position = 0

    def peek():
        if position >= len(items):
            raise Malformed("the file ends inside a statement")
        return items[position][0]

    def take(expected=None):
        nonlocal position
        word = peek()
        if expected is not None and word != expected:
            line = text.count("\n", 0, items[position][1]) + 1
            raise Malformed(f"line {line}: '{expected}' expected, found '{word}'")
        position += 1
        return items[position - 1]

    def statement(parent):
        key, start, _ = take()
        if key in "(){}:;,":
            line = text.count("\n", 0, start) + 1
            raise Malformed(f"line {line}: a name expected, found '{key}'")
        if peek() == ":":
            take(":")
            value = []
            while peek() != ";":
                value.append(take()[0])
            take(";")
            parent.attributes[key] = " ".join(value).strip('"')
            return
        take("(")
        arguments = []
        while peek() != ")":
            word = take()[0]
            if word != ",":
                arguments.append(word.strip('"'))
        take(")")
        if peek() != "{":
            take(";")
            return
        take("{")
        group = Group(key, arguments, start)
        while peek() != "}":
            statement(group)
        group.end = take("}")[2]
        parent.groups.append(group)

    top = Group("file", [], 0)
    while position < len(items):
        statement(top)
    libraries = top.find("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise Malformed("not exactly one library group")
    return libraries[0]


# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

def reset_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise Malformed(f"{len(cells)} cells, not one")
    pins = cells[0].find("pin")
    found = {}
    for name in RESETS:
        matches = [pin for pin in pins if name in pin.names]
        if len(matches) != 1:
            raise Malformed(f"pin {name} appears {len(matches)} times in cell {cells[0].names[0]}")
        if matches[0].attributes.get("direction") != "input":
            raise Malformed(f"pin {name} is not an input")
        found[name] = matches[0]

    # An arc of another pin related to a reset would still time the reset.
    # Such a model is left alone and reported, not edited further.
    pending = [group for group in cells[0].groups if group not in found.values()]
    while pending:
        group = pending.pop()
        pending += [inner for inner in group.groups if inner.kind != "timing"]
        for timing in group.find("timing"):
            related = sorted(set(timing.attributes.get("related_pin", "").split()) & set(RESETS))
            if related:
                raise Malformed(f"{group.kind} {', '.join(group.names)} has an arc related to {', '.join(related)}")
    return found


def whole_lines(text, start, end):
    """The span widened to its whole lines when nothing else is on them."""
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[line_start:start].strip() or text[end:line_end].strip():
        return start, end
    return line_start, line_end


def strip_resets(path):
    with open(path, "rb") as handle:
        text = handle.read().decode("latin-1")
    pins = reset_pins(parse(text))

    spans, removed = [], []
    for name, pin in pins.items():
        arcs = []
        for timing in pin.find("timing"):
            spans.append(whole_lines(text, timing.start, timing.end))
            arcs.append(f"{timing.attributes.get('timing_type', 'combinational')} "
                        f"to {timing.attributes.get('related_pin', 'no pin')}")
        if arcs:
            removed.append(f"{name} lost {len(arcs)} timing group{'s' if len(arcs) > 1 else ''} "
                           f"({', '.join(arcs)})")
    if not spans:
        return "no timing group on rst_ch_n or rst_fab_n, unchanged"

    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]

    # The result is read back before it replaces the file.
    after = reset_pins(parse(text))
    if any(pin.find("timing") for pin in after.values()):
        raise Malformed("a timing group is left on a reset pin after the edit")

    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".resets_")
    try:
        with os.fdopen(handle, "wb") as output:
            output.write(text.encode("latin-1"))
        os.chmod(temporary, os.stat(path).st_mode & 0o7777)
        os.replace(temporary, path)
    except BaseException:
        os.unlink(temporary)
        raise
    return "; ".join(removed)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Remove the timing groups of rst_ch_n and rst_fab_n from Liberty models in place.")
    parser.add_argument("files", nargs="+", metavar="LIBERTY")
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        try:
            print(f"{path}: {strip_resets(path)}")
        except (Malformed, OSError) as error:
            print(f"{path}: not changed, {error}", file=sys.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
