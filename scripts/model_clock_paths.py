#!/usr/bin/env python3
"""Clock tree paths of the clock pins in Liberty timing models, as the integration notes give them.

usage: model_clock_paths.py LIB [LIB ...]

For each model and each clock pin, prints the smallest value of its min_clock_tree_path arcs and
the largest of its max_clock_tree_path arcs, in ns, over every entry of their tables. Exits with
status 1 when a model has no such arcs, or when a table cannot be read.
"""
import re
import sys


def groups(text, name):
    # (argument, body) of each group 'name (argument) { body }' at any depth
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % name, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            if brace is None:
                raise ValueError('unbalanced braces after %s (%s)' % (name, match.group(1)))
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def table_values(body):
    values = []
    for table in ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint'):
        for _, table_body in groups(body, table):
            found = re.search(r'values\s*\(([^;]*)\)\s*;', table_body, re.S)
            if found is None:
                raise ValueError('%s without values' % table)
            numbers = re.findall(r'-?[0-9.]+(?:[eE][-+]?[0-9]+)?', found.group(1).replace('\\', ' '))
            if not numbers:
                raise ValueError('%s with empty values' % table)
            values += [float(number) for number in numbers]
    return values


def clock_paths(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    paths = {}
    for pin, body in groups(text, 'pin'):
        for _, timing in groups(body, 'timing'):
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', timing)
            if kind is None or kind.group(1) not in ('min_clock_tree_path', 'max_clock_tree_path'):
                continue
            values = table_values(timing)
            if not values:
                raise ValueError('%s: %s arc without a table' % (pin, kind.group(1)))
            entry = paths.setdefault(pin, {})
            side = kind.group(1)[:3]
            pick = min if side == 'min' else max
            entry[side] = pick(values + ([entry[side]] if side in entry else []))
    return paths


def main(arguments):
    if not arguments:
        print(__doc__.strip())
        return 2
    status = 0
    for path in arguments:
        try:
            paths = clock_paths(path)
        except (OSError, ValueError) as error:
            print('FAIL %s: %s' % (path, error))
            status = 1
            continue
        if not paths:
            print('FAIL %s: no clock tree path arcs' % path)
            status = 1
        for pin in sorted(paths):
            entry = paths[pin]
            if set(entry) != {'min', 'max'}:
                print('FAIL %s: pin %s lacks a %s arc' % (path, pin, ({'min', 'max'} - set(entry)).pop()))
                status = 1
                continue
            print('%s  %-10s  %.3f to %.3f ns' % (path, pin, entry['min'], entry['max']))
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
