#!/usr/bin/env python3
# ============================================================================
# merge_views.py     Engine Liberty tables from the slew grid
# ============================================================================
# python3 flow/top/merge_views.py MARGINS OUTPUT SLEW:MODEL...
# MARGINS holds the derated margins of every input pin, clock and grid
# point; each MODEL is a write_timing_model file at the clock transition
# SLEW (ps).

import os
import re
import sys

# The Liberty reader and writer are the tile's
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tile"))
from merge_views import (Group, cell_pins, number_list, read_liberty, set_table,  # noqa: E402
                         table_index, table_lines, table_values, template_group, write_liberty)


def fail(message):
    sys.exit(f"merge_views: {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------


def timing_groups(pin):
    found = {}
    for timing in pin.groups("timing"):
        key = (timing.attribute("related_pin"), timing.attribute("timing_type"))
        if key in found:
            fail(f"pin {pin.args} has two {key[1]} arcs from {key[0]}")
        found[key] = timing
    return found


# Margin lines: clock_slew data_slew related pin setup_rise setup_fall
# hold_rise hold_fall, with - where the pin has no such check
def read_margins(path):
    margins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 8:
                fail(f"{path}:{number}: {len(fields)} fields, 8 expected")
            try:
                clock_slew, data_slew = float(fields[0]), float(fields[1])
                values = [None if value == "-" else float(value) for value in fields[4:8]]
            except ValueError:
                fail(f"{path}:{number}: unreadable number")
            key = (fields[3], fields[2], data_slew, clock_slew)
            if key in margins:
                fail(f"{path}:{number}: {fields[3]} from {fields[2]} given twice at one point")
            margins[key] = values
    if not margins:
        fail(f"{path} holds no margin")
    return margins


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

CHECKS = {"setup_rising": 0, "hold_rising": 2}
TABLE_EDGES = {"rise_constraint": 0, "fall_constraint": 1}
OUTPUTS = ("rising_edge",)
TREES = ("min_clock_tree_path", "max_clock_tree_path")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_views.py MARGINS OUTPUT SLEW:MODEL...")
    margins_path, output_path = sys.argv[1:3]
    models = []
    for argument in sys.argv[3:]:
        slew, path = argument.split(":", 1)
        models.append((float(slew), read_liberty(path)))
    models.sort(key=lambda model: model[0])
    clock_slews = [slew for slew, _ in models]
    margins = read_margins(margins_path)
    data_slews = sorted({key[2] for key in margins})
    if sorted({key[3] for key in margins}) != clock_slews:
        fail("the margins' clock slews differ from the models'")

    library = models[0][1]
    cells = [model.groups("cell") for _, model in models]
    if any(len(found) != 1 for found in cells):
        fail("a model without exactly one cell")
    pins = [cell_pins(found[0]) for found in cells]
    for other in pins[1:]:
        if sorted(other) != sorted(pins[0]):
            fail("the models' pins differ")
    templates = {group.args: group for group in library.groups("lu_table_template")}

    # write_timing_model leaves the cell's area without its semicolon,
    # which stricter Liberty readers refuse
    cell = cells[0][0]
    cell.children = [child.rstrip() + ";" if isinstance(child, str)
                     and re.fullmatch(r"\s*area\s*:\s*[-+.\deE]+\s*", child) else child
                     for child in cell.children]

    # Every arc must be of a kind that is merged below
    for name, pin in pins[0].items():
        for related, kind in timing_groups(pin):
            if kind not in CHECKS and kind not in OUTPUTS and kind not in TREES:
                fail(f"{name} has a {kind} arc from {related}, which is not merged")

    # Setup and hold from the margins of every grid point
    constraint_arcs = 0
    merged = set()
    for name, pin in pins[0].items():
        for (related, kind), timing in timing_groups(pin).items():
            if kind not in CHECKS:
                continue
            column = CHECKS[kind]
            for table in timing.children:
                if not isinstance(table, Group):
                    continue
                edge = TABLE_EDGES.get(table.name)
                if edge is None:
                    fail(f"{name} {kind} has a {table.name} table")
                rows = []
                for data_slew in data_slews:
                    row = []
                    for clock_slew in clock_slews:
                        values = margins.get((name, related, data_slew, clock_slew))
                        if values is None or values[column + edge] is None:
                            fail(f"no {kind} margin for {name} from {related} at data {data_slew:g}, "
                                 f"clock {clock_slew:g} ps")
                        row.append(values[column + edge])
                    rows.append(row)
                indent = len(table.line) - len(table.line.lstrip()) + 2
                set_table(table, "constraint_slews", table_lines(indent, rows, data_slews, clock_slews))
                constraint_arcs += 1
                merged.add((name, related, column + edge))

    # A margin that found no arc is a check the model lost
    for (name, related, _, _), values in margins.items():
        for number, value in enumerate(values):
            if value is not None and (name, related, number) not in merged:
                kind = "setup" if number < 2 else "hold"
                edge = "rise" if number % 2 == 0 else "fall"
                fail(f"{name} has a {kind} margin ({edge}) from {related} but no such arc")

    # Clock-to-output: one row of the load table for each clock transition
    output_arcs = 0
    load_templates = {}
    for name, pin in pins[0].items():
        for (related, kind), timing in timing_groups(pin).items():
            if kind not in OUTPUTS:
                continue
            for table in timing.children:
                if not isinstance(table, Group):
                    continue
                template = templates.get(table.args)
                loads = table_index(table, template)
                rows = []
                for model_pins in pins:
                    other = timing_groups(model_pins[name]).get((related, kind))
                    match = other.groups(table.name) if other is not None else []
                    if len(match) != 1 or table_index(match[0], templates.get(match[0].args)) != loads:
                        fail(f"{name} {table.name} differs between the models")
                    rows.append(table_values(match[0]))
                merged_template = load_templates.setdefault(table.args, f"clock_slew_load_{len(load_templates) + 1}")
                indent = len(table.line) - len(table.line.lstrip()) + 2
                set_table(table, merged_template, table_lines(indent, rows, clock_slews, loads))
            output_arcs += 1

    # Clock tree: one value for each clock transition, both kinds on every
    # clock pin that another arc refers to
    tree_arcs = 0
    trees = set()
    for name, pin in pins[0].items():
        for (related, kind), timing in timing_groups(pin).items():
            if kind not in TREES:
                continue
            for table in timing.children:
                if not isinstance(table, Group):
                    continue
                row = []
                for model_pins in pins:
                    other = timing_groups(model_pins[name]).get((related, kind))
                    match = other.groups(table.name) if other is not None else []
                    if len(match) != 1:
                        fail(f"{name} {kind} differs between the models")
                    row.append(table_values(match[0])[0])
                indent = len(table.line) - len(table.line.lstrip()) + 2
                set_table(table, "clock_tree_slew", table_lines(indent, [row], clock_slews))
            tree_arcs += 1
            trees.add((name, kind))
    clock_pins = {related for pin in pins[0].values() for related, kind in timing_groups(pin)
                  if kind in CHECKS or kind in OUTPUTS}
    for clock_pin in sorted(clock_pins):
        for kind in TREES:
            if (clock_pin, kind) not in trees:
                fail(f"clock pin {clock_pin} has no {kind}")

    # Templates: the load tables' own give way to the merged ones
    places = [number for number, child in enumerate(library.children)
              if isinstance(child, Group) and child.name == "lu_table_template"]
    if not places:
        fail("the models have no table template")
    position = places[-1]
    added = [template_group("constraint_slews", ["constrained_pin_transition", "related_pin_transition"],
                            [data_slews, clock_slews], library),
             template_group("clock_tree_slew", ["input_net_transition"], [clock_slews], library)]
    for old, new in load_templates.items():
        loads = table_index(templates[old], None)
        added.append(template_group(new, ["input_net_transition", "total_output_net_capacitance"],
                                    [clock_slews, loads], library))
    library.children[position + 1:position + 1] = added
    library.children = [child for child in library.children
                        if not (isinstance(child, Group) and child.name == "lu_table_template"
                                and child.args in load_templates)]

    temporary = output_path + ".tmp"
    with open(temporary, "w") as stream:
        write_liberty(library, stream, False)
    os.replace(temporary, output_path)
    print(f"merge_views: {output_path}: {constraint_arcs} setup and hold tables over "
          f"{len(data_slews)} data x {len(clock_slews)} clock transitions, "
          f"{output_arcs} clock-to-output arcs, {tree_arcs} clock tree arcs")


if __name__ == "__main__":
    main()
