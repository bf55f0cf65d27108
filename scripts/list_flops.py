#!/usr/bin/env python3
"""Flip-flops of a flat netlist with the value of their Q pin under each asynchronous pin.

usage: list_flops.py LIBERTY NETLIST OUT_FILE

Each line of OUT_FILE reads 'name cell clear_pin set_pin q_clear q_set q_both', with '-'
where the cell has no such pin. Integrated clock gates are counted but not listed.
"""
import re
import sys


def groups(text, keyword):
    """Yield (name, body) of each 'keyword (name) { ... }' group in text."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            if brace is None:
                sys.exit("list_flops: unbalanced braces after %s %s" % (keyword, match.group(1)))
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    found = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, body)
    return found.group(1).strip() if found else None


def active_low_pin(expression, cell):
    """Pin name of an expression such as RESET_B' or !RESET_B, or None."""
    if expression is None:
        return None
    found = re.fullmatch(r"\s*(?:!\s*(\w+)|(\w+)\s*')\s*", expression)
    if not found:
        sys.exit("list_flops: %s: asynchronous pin '%s' is not a single active-low pin" % (cell, expression))
    return found.group(1) or found.group(2)


def sequential_cells(liberty):
    """Map each sequential cell to its entry, or to 'clock_gate' for an integrated clock gate."""
    with open(liberty) as handle:
        text = handle.read()
    cells = {}
    for cell, body in groups(text, 'cell'):
        if 'clock_gating_integrated_cell' in body:
            cells[cell] = 'clock_gate'
            continue
        storage = list(groups(body, 'ff')) or list(groups(body, 'latch'))
        if not storage:
            continue
        variables, group = storage[0]
        true_var, false_var = [name.strip() for name in variables.split(',')]

        # Q, not Q_N: the probe of the testbench watches the pin named Q
        functions = {pin: attribute(pin_body, 'function') for pin, pin_body in groups(body, 'pin')}
        if functions.get('Q') not in (true_var, false_var):
            sys.exit("list_flops: %s: pin Q has function %s" % (cell, functions.get('Q')))
        inverted = functions['Q'] == false_var

        clear_pin = active_low_pin(attribute(group, 'clear'), cell)
        set_pin = active_low_pin(attribute(group, 'preset'), cell)
        both = attribute(group, 'clear_preset_var1')

        def q_of(state):
            if state is None:
                return '-'
            return str(state ^ inverted)

        both_state = {'L': 0, 'H': 1}.get(both) if clear_pin and set_pin else None
        if clear_pin and set_pin and both_state is None:
            sys.exit("list_flops: %s: clear and preset together give '%s'" % (cell, both))
        cells[cell] = (clear_pin or '-', set_pin or '-', q_of(0 if clear_pin else None),
                       q_of(1 if set_pin else None), q_of(both_state))
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    liberty, netlist, out_file = sys.argv[1:]
    cells = sequential_cells(liberty)
    if not cells:
        sys.exit("list_flops: no sequential cell in %s" % liberty)

    instance = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
    flops = []
    clock_gates = 0
    kinds = {}
    with open(netlist) as handle:
        for line in handle:
            found = instance.match(line)
            if not found or found.group(1) not in cells:
                continue
            cell, name = found.groups()
            if cells[cell] == 'clock_gate':
                clock_gates += 1
                continue
            flops.append((name.lstrip('\\'), cell) + cells[cell])
            kinds[cell] = kinds.get(cell, 0) + 1
    if not flops:
        sys.exit("list_flops: no flip-flop found in %s" % netlist)

    with open(out_file, 'w') as handle:
        for flop in flops:
            handle.write(' '.join(flop) + '\n')
    unreset = sum(1 for flop in flops if flop[2] == '-' and flop[3] == '-')
    print("list_flops: %d flops (%s), %d without a reset pin, %d clock gates" % (
        len(flops), ', '.join('%d %s' % (count, cell) for cell, count in sorted(kinds.items())), unreset,
        clock_gates))


if __name__ == '__main__':
    main()
