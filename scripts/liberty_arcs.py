#!/usr/bin/env python3
"""Check that a block's timing views time every synchronous input: each input pin that is not a
clock, and not listed as asynchronous, static or unread for the view's cell, has a setup and a hold
arc, and each output has a clock-to-output arc.

usage: liberty_arcs.py INPUT_LIST LIBERTY...
"""
import re
import sys

KINDS = ("asynchronous", "static", "unread")
SETUP = ("setup_rising", "setup_falling")
HOLD = ("hold_rising", "hold_falling")
CLOCKED = ("rising_edge", "falling_edge")


class LibertyError(Exception):
    pass


class Attribute:
    def __init__(self, name, values, start, end, line):
        self.name = name
        self.values = values
        self.start = start
        self.end = end
        self.line = line


class Group(Attribute):
    def __init__(self, name, values, start, line):
        super().__init__(name, values, start, None, line)
        self.children = []

    def groups(self, name):
        return [child for child in self.children if isinstance(child, Group) and child.name == name]

    def attribute(self, name):
        for child in self.children:
            if not isinstance(child, Group) and child.name == name:
                return child.values[0] if child.values else None
        return None


TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|"[^"]*"|[{}():;,]|[^\s{}():;,"\\]+', re.DOTALL)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            yield token, match.start(), match.end(), line
        line += token.count("\n")
        position = match.end()


def parse(path):
    """the file's text and its top-level statements; any statement that is not a simple attribute,
    a complex attribute or a group stops the parse with its line"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"{path}: ends inside a statement")
        token = stream[index]
        if expected is not None and token[0] not in expected:
            raise LibertyError(f"{path}:{token[3]}: '{token[0]}' where {' or '.join(expected)} belongs")
        index += 1
        return token

    def word(token):
        if token[0] in "{}():;,":
            raise LibertyError(f"{path}:{token[3]}: '{token[0]}' where a name or value belongs")
        return token[0][1:-1] if token[0].startswith('"') else token[0]

    def statement():
        token = take()
        name, start, line = word(token), token[1], token[3]
        separator = take((":", "("))
        if separator[0] == ":":
            value = word(take())
            end = take((";",))[2]
            return Attribute(name, [value], start, end, line)
        values = []
        token = take()
        while token[0] != ")":
            values.append(word(token))
            token = take((",", ")"))
            if token[0] == ",":
                token = take()
        after = take((";", "{"))
        if after[0] == ";":
            return Attribute(name, values, start, after[2], line)
        group = Group(name, values, start, line)
        while index < len(stream) and stream[index][0] != "}":
            group.children.append(statement())
        group.end = take(("}",))[2]
        if index < len(stream) and stream[index][0] == ";":
            group.end = take()[2]
        return group

    top = []
    while index < len(stream):
        top.append(statement())
    return text, top


def cell_of(path, top):
    libraries = [node for node in top if isinstance(node, Group) and node.name == "library"]
    if len(libraries) != 1 or len(top) != 1:
        raise LibertyError(f"{path}: not one library group")
    cells = libraries[0].groups("cell")
    if len(cells) != 1 or len(cells[0].values) != 1:
        raise LibertyError(f"{path}: not one cell in the library")
    return libraries[0], cells[0]


def pins(cell):
    """pin groups by name, those inside buses too"""
    found = {}
    for group in cell.groups("pin") + [pin for bus in cell.groups("bus") for pin in bus.groups("pin")]:
        for name in group.values:
            found[name] = group
    return found


def timing_types(pin):
    return [timing.attribute("timing_type") or "combinational" for timing in pin.groups("timing")]


def read_list(path):
    """{level: {port: kind}} from lines 'LEVEL KIND PORT... : REASON', ports as NAME or NAME[LOW:HIGH]"""
    listed = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words, _, reason = line.partition(" : ")
        words = words.split()
        if len(words) < 3 or words[1] not in KINDS or not reason.strip():
            raise LibertyError(f"{path}:{number}: not 'LEVEL KIND PORT... : REASON' with a kind of {', '.join(KINDS)}")
        level, kind = words[:2]
        for port in words[2:]:
            match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?", port)
            if not match:
                raise LibertyError(f"{path}:{number}: '{port}' is not a port or a bus range")
            name, low, high = match.groups()
            if high is None:
                names = [port]
            else:
                low, high = sorted((int(low), int(high)))
                names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            for bit in names:
                if bit in listed.setdefault(level, {}):
                    raise LibertyError(f"{path}:{number}: {bit} is listed twice")
                listed[level][bit] = kind
    if not listed:
        raise LibertyError(f"{path}: lists no port")
    return listed


def check(path, listed):
    text, top = parse(path)
    library, cell = cell_of(path, top)
    level = cell.values[0]
    exempt = listed.get(level, {})
    view_pins = pins(cell)
    name = path.rsplit("/", 1)[-1]
    faults = []

    for port, kind in exempt.items():
        if port not in view_pins:
            faults.append(f"{port} is listed as {kind} but {level} has no such pin")
        elif view_pins[port].attribute("direction") != "input":
            faults.append(f"{port} is listed as {kind} but is not an input")

    counts = dict.fromkeys(("synchronous", "clock") + KINDS, 0)
    outputs = 0
    for port, pin in sorted(view_pins.items()):
        direction = pin.attribute("direction")
        types = timing_types(pin)
        if direction == "input":
            if pin.attribute("clock") == "true":
                counts["clock"] += 1
            elif port in exempt:
                counts[exempt[port]] += 1
            else:
                counts["synchronous"] += 1
                missing = [label for label, kinds in (("setup", SETUP), ("hold", HOLD)) if not set(types) & set(kinds)]
                if missing:
                    faults.append(f"{port} has no {' and no '.join(missing)} arc")
        elif direction == "output":
            outputs += 1
            if not set(types) & set(CLOCKED):
                faults.append(f"output {port} has no clock-to-output arc")
        else:
            faults.append(f"{port} has direction {direction}")

    if not counts["synchronous"] or not counts["clock"] or not outputs:
        faults.append(f"{counts['synchronous']} synchronous inputs, {counts['clock']} clocks and {outputs} outputs")
    if faults:
        print(f"FAIL input_arcs: {name} ({level}) has {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        return False
    others = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts[kind])
    print(f"PASS input_arcs: {name} ({level}) times {counts['synchronous']} synchronous inputs by setup and hold"
          f" and {outputs} outputs from the clock; {counts['clock']} clocks{', ' + others if others else ''}")
    return True


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_arcs.py INPUT_LIST LIBERTY...")
    passed = True
    try:
        listed = read_list(sys.argv[1])
        for path in sys.argv[2:]:
            passed = check(path, listed) and passed
    except LibertyError as error:
        print(f"FAIL input_arcs: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
