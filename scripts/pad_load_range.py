#!/usr/bin/env python3
"""Load range of the kit's bidirectional and tri-state pads: own pad capacitance and the
largest output load that the delay tables into the pad pin reach, for each Liberty corner.

usage: pad_load_range.py LIBERTY... > table.rst
"""
import re
import sys


def blocks(text, keyword):
    """Yield (name, body) of each top-level 'keyword (name) { ... }' group in text."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth, start = 1, match.end()
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            if brace is None:
                raise SystemExit("unbalanced braces after %s %s" % (keyword, match.group(1)))
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield match.group(1), text[start:position - 1]


def number(body, attribute):
    found = re.search(r'\b%s\s*:\s*([0-9.eE+-]+)' % attribute, body)
    return float(found.group(1)) if found else None


def survey(path):
    text = open(path).read()
    templates = {}
    for name, body in blocks(text, 'lu_table_template'):
        variables = dict(re.findall(r'(variable_\d)\s*:\s*(\w+)', body))
        indices = dict((key, [float(v) for v in values.split(',')])
                       for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]+)"', body))
        templates[name] = (variables, indices)
    rows = []
    for cell, body in blocks(text, 'cell'):
        if not re.match(r'sg13g2_IOPad(InOut|TriOut)', cell):
            continue
        pads = [pin_body for pin, pin_body in blocks(body, 'pin') if pin == 'pad']
        if len(pads) != 1:
            raise SystemExit("%s: %s has %d pad pins" % (path, cell, len(pads)))
        pad = pads[0]
        own = number(pad, 'capacitance')
        limit = number(pad, 'max_capacitance')
        largest = None
        for _, timing in blocks(pad, 'timing'):
            for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
                for template, table_body in blocks(timing, kind):
                    variables, indices = templates.get(template, ({}, {}))
                    own_indices = dict((key, [float(v) for v in values.split(',')])
                                       for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]+)"', table_body))
                    indices = dict(indices, **own_indices)
                    for key, variable in variables.items():
                        if variable == 'total_output_net_capacitance':
                            top = max(indices['index_' + key[-1]])
                            largest = top if largest is None else max(largest, top)
        if own is None or largest is None:
            raise SystemExit("%s: %s has no pad capacitance or no load index" % (path, cell))
        rows.append((cell, own, limit, largest))
    if not rows:
        raise SystemExit("%s: no bidirectional or tri-state pad" % path)
    return rows


def main(paths):
    if not paths:
        raise SystemExit(__doc__)
    lines = []
    for path in paths:
        corner = re.sub(r'^.*sg13g2_io_|\.lib$', '', path)
        for cell, own, limit, largest in survey(path):
            need = 10.0 + own
            lines.append((corner, cell, own, limit, largest, need, 'yes' if largest >= need else 'no'))
    header = ('Corner', 'Pad cell', 'Own pF', 'max_capacitance pF', 'Tables end pF', '10 pF + own', 'Covered')
    widths = [max(len(str(row[i] if not isinstance(row[i], float) else '%.3f' % row[i])) for row in lines + [header])
              for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    print(rule)
    print('  '.join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in lines:
        print('  '.join((('%.3f' % v) if isinstance(v, float) else v).ljust(w) for v, w in zip(row, widths)))
    print(rule)


if __name__ == '__main__':
    main(sys.argv[1:])
