#!/usr/bin/env python3
"""Merge a block's function-mode timing view with the scan pins' arcs of its shift-mode view at the
same corner: on each named pin, the shift view's setup and hold arcs replace the function view's,
and its clock-to-output arcs are taken where the function view has none. Table templates that the
taken arcs use come along under names of their own.

usage: liberty_merge.py FUNCTION_LIBERTY SHIFT_LIBERTY OUTPUT PIN...   (PIN may hold *, as scan_in[*])
"""
import fnmatch
import os
import sys

from liberty_arcs import CLOCKED, HOLD, SETUP, Group, LibertyError, cell_of, parse, pins, timing_types

CHECKS = SETUP + HOLD


def line_span(text, node):
    """the node's text from the start of its line through its line break"""
    start = text.rfind("\n", 0, node.start) + 1
    if text[start:node.start].strip():
        start = node.start
    end = text.find("\n", node.end)
    end = len(text) if end < 0 or text[node.end:end].strip() else end + 1
    return start, end


def merge(function_path, shift_path, patterns):
    function_text, function_top = parse(function_path)
    shift_text, shift_top = parse(shift_path)
    function_library, function_cell = cell_of(function_path, function_top)
    shift_library, shift_cell = cell_of(shift_path, shift_top)
    for label, function_value, shift_value in (
            ("library", function_library.values, shift_library.values),
            ("cell", function_cell.values, shift_cell.values),
            ("nom_voltage", function_library.attribute("nom_voltage"), shift_library.attribute("nom_voltage")),
            ("nom_temperature", function_library.attribute("nom_temperature"), shift_library.attribute("nom_temperature"))):
        if function_value != shift_value:
            raise LibertyError(f"the views differ in {label}: {function_value} and {shift_value}")

    function_pins = pins(function_cell)
    shift_pins = pins(shift_cell)
    templates = {group.values[0]: group for group in shift_library.groups("lu_table_template")}
    edits = []
    used = set()
    taken = {"check": 0, "clock-to-output": 0}
    for pattern in patterns:
        names = sorted(name for name in function_pins if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")))
        if not names:
            raise LibertyError(f"{function_path}: no pin {pattern}")
        for name in names:
            if name not in shift_pins:
                raise LibertyError(f"{shift_path}: no pin {name}")
            target = function_pins[name]
            source = shift_pins[name]
            direction = target.attribute("direction")
            if direction == "input":
                wanted = CHECKS
                for label, kinds in (("setup", SETUP), ("hold", HOLD)):
                    if not set(timing_types(source)) & set(kinds):
                        raise LibertyError(f"{shift_path}: {name} has no {label} arc")
                for timing in target.groups("timing"):
                    if (timing.attribute("timing_type") or "") in CHECKS:
                        edits.append((*line_span(function_text, timing), ""))
                kind = "check"
            elif direction == "output":
                if set(timing_types(target)) & set(CLOCKED):
                    continue
                wanted = CLOCKED
                if not set(timing_types(source)) & set(CLOCKED):
                    raise LibertyError(f"{shift_path}: output {name} has no clock-to-output arc")
                kind = "clock-to-output"
            else:
                raise LibertyError(f"{function_path}: {name} has direction {direction}")
            arcs = []
            for timing in source.groups("timing"):
                if (timing.attribute("timing_type") or "") in wanted:
                    start, end = line_span(shift_text, timing)
                    arcs.append(shift_text[start:end])
                    used.update(table.values[0] for table in timing.children
                                if isinstance(table, Group) and table.values and table.values[0] in templates)
                    taken[kind] += 1
            closing = target.end - 1
            while function_text[closing] != "}":
                closing -= 1
            edits.append((text_line_start(function_text, closing), text_line_start(function_text, closing), "".join(arcs)))

    # the shift view's templates, renamed so that they can't clash with the function view's
    renamed = {name: f"shift_{name}" for name in used}
    declarations = []
    for name in sorted(used):
        start, end = line_span(shift_text, templates[name])
        declarations.append(shift_text[start:end])
    anchors = function_library.groups("lu_table_template")
    if not anchors:
        raise LibertyError(f"{function_path}: no table template")
    after = line_span(function_text, anchors[-1])[1]
    edits.append((after, after, "".join(declarations)))

    merged = []
    position = 0
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        if start < position:
            raise LibertyError("overlapping edits")
        merged.append(function_text[position:start])
        for old, new in renamed.items():
            replacement = replacement.replace(f"({old})", f"({new})")
        merged.append(replacement)
        position = end
    merged.append(function_text[position:])
    return "".join(merged), taken


def text_line_start(text, position):
    start = text.rfind("\n", 0, position) + 1
    return start if not text[start:position].strip() else position


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: liberty_merge.py FUNCTION_LIBERTY SHIFT_LIBERTY OUTPUT PIN...")
    function_path, shift_path, output = sys.argv[1:4]
    try:
        text, taken = merge(function_path, shift_path, sys.argv[4:])
        with open(output + ".new", "w") as handle:
            handle.write(text)
        _, top = parse(output + ".new")
        cell_of(output + ".new", top)
    except LibertyError as error:
        sys.exit(f"liberty_merge: {error}")
    os.replace(output + ".new", output)
    print(f"{output}: {taken['check']} setup and hold arcs and {taken['clock-to-output']} clock-to-output arcs"
          f" from {shift_path}")


if __name__ == "__main__":
    main()
