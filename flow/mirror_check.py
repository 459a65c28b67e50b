#!/usr/bin/env python3
"""Compares the registers that the mirror ECO touches with the patched RTL's synthesis, by simulation of both
netlists on the same random register states and inputs.

A register is compared when its D logic holds a cell that the ECO added, or, in the synthesis, one of the new
flops or a changed IDCODE bit. The TAP state is one-hot, so its flops take one-hot values. --probe first makes
the faulty edit of the plan's review (every load of the issued turn[1] moved to turn[1] xor mirror, the page
column left alone) and expects the comparison to fail.
"""
import argparse
import random
import re
import sys

SEQUENTIAL = re.compile(r'^sg13g2_(s?df|dl|s?lgcp|IOPad)|^RM_|^bondpad')


def read_liberty(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            depth += {'{': 1, '}': -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, end = 1, pin.end()
            while depth:
                depth += {'{': 1, '}': -1}.get(body[end], 0)
                end += 1
            pin_body = body[pin.end():end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == 'output' and function:
                outputs[pin.group(1)] = function.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
        functions[match.group(1)] = outputs
    return functions


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.functions = functions
        body = text[text.index(';', text.index('module ')):]
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
            cell_type, name, pins = match.groups()
            if cell_type in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                continue
            name = name.lstrip('\\').replace('\\', '')
            connections = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', pins):
                connections[pin.group(1)] = pin.group(2).strip().lstrip('\\').replace('\\', '')
            self.cells[name] = [cell_type, connections]
        if not self.cells:
            sys.exit(f'mirror check: no cells read from {path}')
        self.index()

    def index(self):
        self.driver = {}
        for name, (cell_type, connections) in self.cells.items():
            for pin, net in connections.items():
                if net and (pin in self.functions.get(cell_type, {}) or pin in ('Q', 'Q_N')
                            or (SEQUENTIAL.match(cell_type) and pin not in ('D', 'SCD', 'SCE', 'CLK', 'RESET_B'))):
                    self.driver[net] = (name, pin)

    def combinational(self, name):
        cell_type = self.cells[name][0]
        return not SEQUENTIAL.match(cell_type) and cell_type in self.functions

    def source_key(self, net):
        """The name under which a net that no gate drives is shared between the two netlists."""
        if net not in self.driver:
            return 'net ' + net
        name, pin = self.driver[net]
        return f'{name}/{pin}'

    def cone_cells(self, net):
        cells, stack, seen = set(), [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver and self.combinational(self.driver[net][0]):
                name = self.driver[net][0]
                cells.add(name)
                cell_type, connections = self.cells[name]
                stack += [n for p, n in connections.items() if p not in self.functions[cell_type] and n]
        return cells

    def evaluate(self, net, values, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return values['mask']
        if net in self.driver and self.combinational(self.driver[net][0]):
            name, pin = self.driver[net]
            cell_type, connections = self.cells[name]
            expression = self.functions[cell_type][pin]
            if expression in ('0', '1'):
                memo[net] = values['mask'] if expression == '1' else 0
                return memo[net]
            inputs = {p: self.evaluate(connections[p], values, memo)
                      for p in set(re.findall(r'[A-Za-z_]\w*', expression))}
            result = eval(expression, {}, inputs) & values['mask']
        else:
            result = values['source'](self.source_key(net))
        memo[net] = result
        return result


def data_net(netlist, register):
    return netlist.cells[register][1]['D']


def make_probe(edited, original_names):
    """The review's faulty edit: the page column XORs are taken out and the issued turn[1] itself is mirrored."""
    mirror_issue = None
    for name, (cell_type, connections) in list(edited.cells.items()):
        if name.startswith('mirror_column'):
            mirror_issue = connections['B']
            edited.cells[name] = ['sg13g2_buf_1', {'A': connections['A'], 'X': connections['X']}]
    if mirror_issue is None:
        sys.exit('mirror check: the probe found no page column XOR')
    edited.index()
    # The issued turn[1] is the first gate after the queue entries' turn[1] bits whose value is theirs, selected by
    # queue_issue, or its inverse.
    width = 256
    mask = (1 << width) - 1
    rng = random.Random(7)
    sources = {}
    values = {'mask': mask, 'source': lambda key: sources.setdefault(key, rng.getrandbits(width))}
    memo = {}
    entries = [edited.evaluate(edited.cells[f'u_core.u_xpose.queue_tile[{i}][21]_reg'][1]['Q'], values, memo)
               for i in range(4)]
    select = [edited.evaluate(edited.cells[f'u_core.u_xpose.queue_issue[{i}]_reg'][1]['Q'], values, memo)
              for i in range(2)]
    issued = 0
    for entry in range(4):
        hit = mask
        for bit in range(2):
            hit &= select[bit] if (entry >> bit) & 1 else ~select[bit] & mask
        issued |= hit & entries[entry]
    for name, (cell_type, connections) in sorted(edited.cells.items()):
        if not edited.combinational(name) or name.startswith('mirror'):
            continue
        for pin, net in connections.items():
            if pin in edited.functions[cell_type]:
                value = edited.evaluate(net, values, memo)
                if value in (issued, issued ^ mask):
                    edited.cells[name][1][pin] = net + '_probe'
                    edited.cells['probe_xor'] = ['sg13g2_xor2_1', {'A': net + '_probe', 'B': mirror_issue, 'X': net}]
                    edited.index()
                    print(f'mirror check: probe mirrors the issued turn[1] at {net}, driven by {name}')
                    return
    sys.exit('mirror check: the probe found no issued turn[1]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='revision A final netlist')
    parser.add_argument('--edited', required=True, help='netlist after the ECO edits')
    parser.add_argument('--reference', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--new-flops', required=True, nargs='+')
    parser.add_argument('--vectors', type=int, default=16384)
    parser.add_argument('--probe', action='store_true')
    arguments = parser.parse_args()

    functions = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, functions)
    edited = Netlist(arguments.edited, functions)
    reference = Netlist(arguments.reference, functions)
    if arguments.probe:
        make_probe(edited, set(start.cells))

    # REGISTERS TO COMPARE
    added = {name for name in edited.cells if name not in start.cells}
    registers = set()
    for name, (cell_type, connections) in edited.cells.items():
        if 'D' in connections and SEQUENTIAL.match(cell_type) and edited.cone_cells(connections['D']) & added:
            registers.add(name)
    new_sources = {f'{flop}/Q' for flop in arguments.new_flops}
    for name, (cell_type, connections) in reference.cells.items():
        if 'D' in connections and SEQUENTIAL.match(cell_type):
            cone = reference.cone_cells(connections['D'])
            keys = set()
            for cell in cone:
                for pin, net in reference.cells[cell][1].items():
                    if pin not in functions[reference.cells[cell][0]]:
                        keys.add(reference.source_key(net))
            if keys & new_sources or name in arguments.new_flops:
                registers.add(name)
    registers |= {'u_core.u_tap.data_shift[28]_reg', 'u_core.u_tap.data_shift[29]_reg'}
    missing = sorted(r for r in registers if r not in edited.cells or r not in reference.cells)
    if missing:
        print(f'MIRROR CHECK FAIL: registers missing from one netlist: {missing}')
        return 1
    for flop in arguments.new_flops:
        if flop not in registers:
            print(f'MIRROR CHECK FAIL: new flop {flop} is not compared')
            return 1

    # SIMULATION
    width = 1024
    mask = (1 << width) - 1
    rng = random.Random(1)
    failures = {}
    for round_index in range(max(1, arguments.vectors // width)):
        sources = {}
        one_hot = [rng.randrange(16) for _ in range(width)]
        def source(key):
            if key not in sources:
                match = re.match(r'u_core\.u_tap\.state\[(\d+)\]_reg/Q$', key)
                if match:
                    # The reset state sits in a flop that resets to zero, so state[0] is held inverted.
                    state = int(match.group(1))
                    sources[key] = sum(1 << i for i, value in enumerate(one_hot) if value == state)
                    if state == 0:
                        sources[key] ^= mask
                else:
                    sources[key] = rng.getrandbits(width)
            return sources[key]
        values = {'mask': mask, 'source': source}
        edited_memo, reference_memo = {}, {}
        for register in sorted(registers):
            got = edited.evaluate(data_net(edited, register), values, edited_memo)
            want = reference.evaluate(data_net(reference, register), values, reference_memo)
            if got != want:
                failures[register] = failures.get(register, 0) + bin(got ^ want).count('1')

    compared = len(registers)
    vectors = max(1, arguments.vectors // width) * width
    if failures:
        for register, count in sorted(failures.items()):
            print(f'FAIL {register}: D differs from the synthesis in {count} of {vectors} states')
        print(f'MIRROR CHECK FAIL: {len(failures)} of {compared} registers differ')
        return 1
    print(f'MIRROR CHECK PASS: {compared} registers ({len(added)} added cells), {vectors} random states, '
          'every D the same as in the synthesis of the patched RTL')
    return 0


if __name__ == '__main__':
    sys.exit(main())
