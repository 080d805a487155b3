#!/usr/bin/env python3
"""Include files that tie the netlist testbenches to the names of a layout's netlist."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(')


def instances(netlist):
    found = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) != 'module':
                found[match.group(2).lstrip('\\')] = match.group(1)
    return found


def escaped(name):
    return '\\' + name + ' '


def write_scan(arguments, cells):
    chains = defaultdict(dict)
    with open(arguments.chains) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f'{arguments.chains}:{number}: expected flop, chain, position')
            name, chain, position = fields[0], int(fields[1]), int(fields[2])
            if position in chains[chain]:
                sys.exit(f'{arguments.chains}:{number}: chain {chain} position {position} given twice')
            chains[chain][position] = name

    count = max(chains) + 1
    lengths = []
    missing = []
    for chain in range(count):
        positions = chains.get(chain, {})
        if sorted(positions) != list(range(len(positions))) or not positions:
            sys.exit(f'{arguments.chains}: chain {chain} has gaps in its positions')
        lengths.append(len(positions))
        missing += [name for name in positions.values() if name not in cells]
    if missing:
        sys.exit(f'{len(missing)} flops of the chain report are not in {arguments.netlist}, such as {missing[0]}')

    with open(arguments.output, 'w') as output:
        output.write(f'localparam int CHAINS = {count};\n')
        output.write(f'localparam int LONGEST = {max(lengths)};\n')
        output.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n\n")
        output.write('wire [LONGEST-1:0] probe [CHAINS];\n\n')
        for chain in range(count):
            for position, name in sorted(chains[chain].items()):
                output.write(f'assign probe[{chain}][{position}] = dut.{escaped(name)}.Q;\n')
    print(f'{arguments.output}: {count} chains, {sum(lengths)} flops, longest {max(lengths)}')


def write_fault(arguments, cells):
    match = re.fullmatch(r'(.+)\.(\w+)\[(\d+)\]', arguments.fault)
    if not match:
        sys.exit(f'fault {arguments.fault}: expected INSTANCE.PIN[BIT]')
    instance, pin, bit = match.groups()
    if instance not in cells:
        sys.exit(f'fault {arguments.fault}: no instance {instance} in {arguments.netlist}')
    with open(arguments.output, 'w') as output:
        output.write(f'`define FAULT_NET dut.{escaped(instance)}.{pin}[{bit}]\n')
        output.write(f'`define FAULT_NAME "{arguments.fault}"\n')
    print(f'{arguments.output}: {pin}[{bit}] of {cells[instance]} {instance}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--output', required=True)
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument('--chains', help='chain report: flop, chain, position from scan_in')
    kind.add_argument('--fault', help='INSTANCE.PIN[BIT]')
    arguments = parser.parse_args()

    cells = instances(arguments.netlist)
    if arguments.chains:
        write_scan(arguments, cells)
    else:
        write_fault(arguments, cells)


if __name__ == '__main__':
    main()
