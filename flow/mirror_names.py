#!/usr/bin/env python3
"""Stops the mirror ECO unless revision B's synthesized registers are revision A's plus the new flops.

A pair of registers that synthesis merges, and keeps under the other name in the other run, is allowed when it
is listed with --merged A_NAME B_NAME.
"""
import argparse
import re
import sys


def registers(path):
    text = open(path).read()
    names = set()
    for match in re.finditer(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(', text, re.M):
        cell_type, name = match.groups()
        if re.match(r'sg13g2_(s?df|dl)', cell_type):
            names.add(name.lstrip('\\'))
    if not names:
        sys.exit(f'MIRROR NAMES FAIL: no registers read from {path}')
    return names


parser = argparse.ArgumentParser()
parser.add_argument('--start', required=True, help="revision A's synthesized netlist")
parser.add_argument('--changed', required=True, help="revision B's synthesized netlist")
parser.add_argument('--new-flops', nargs='+', required=True)
parser.add_argument('--merged', nargs='*', default=[], metavar='NAME',
                    help='pairs A_NAME B_NAME, where [*] stands for each bit of a bus')
arguments = parser.parse_args()

start = registers(arguments.start)
changed = registers(arguments.changed)
if len(arguments.merged) % 2:
    sys.exit('MIRROR NAMES FAIL: --merged takes pairs')
pairs = []
for a_name, b_name in zip(arguments.merged[0::2], arguments.merged[1::2]):
    if '[*]' not in a_name:
        pairs.append((a_name, b_name))
        continue
    pattern = re.compile(re.escape(a_name).replace(re.escape('[*]'), r'\[(\d+)\]') + '$')
    bits = sorted(int(m.group(1)) for m in map(pattern.match, start) if m)
    if not bits:
        sys.exit(f'MIRROR NAMES FAIL: {a_name} matches no register of revision A')
    pairs += [(a_name.replace('[*]', f'[{bit}]'), b_name.replace('[*]', f'[{bit}]')) for bit in bits]
arguments.merged = pairs
only_start = start - changed
only_changed = changed - start
expected_start = {a for a, b in arguments.merged}
expected_changed = set(arguments.new_flops) | {b for a, b in arguments.merged}
status = 0
for name in sorted(only_start - expected_start):
    print(f'FAIL register {name} of revision A is missing from revision B')
    status = 1
for name in sorted(only_changed - expected_changed):
    print(f'FAIL register {name} of revision B is not in revision A and not a new flop')
    status = 1
for name in sorted(expected_changed - only_changed):
    print(f'FAIL listed register {name} is not a revision B register missing from revision A')
    status = 1
for name in sorted(expected_start - only_start):
    print(f'FAIL listed register {name} is not a revision A register missing from revision B')
    status = 1
for a, b in arguments.merged:
    print(f'merged pair: {a} in revision A, {b} in revision B')
if status:
    print(f'MIRROR NAMES FAIL: {len(start)} registers in A, {len(changed)} in B')
    sys.exit(1)
print(f'MIRROR NAMES PASS: {len(start)} registers in A, {len(changed)} in B, {len(arguments.new_flops)} new flops, '
      f'{len(arguments.merged)} merged pairs under the other name')
