#!/usr/bin/env python3
import re
import sys

USAGE = """usage:
  netlist_sim.py probes CHAINS NETLIST OUT.svh
  netlist_sim.py ports NETLIST OUT.svh
  netlist_sim.py break CHAINS NETLIST OUT.v
  netlist_sim.py swap CHAINS NETLIST OUT.v
  netlist_sim.py unreset NETLIST FLOP OUT.v"""

CELL = re.compile(r'^ (sg13g2_\w+|RM_\w+) (\\\S+ |\w+)\s*\((.*?)\);', re.M | re.S)


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            if line.strip():
                chain, name = line.split(None, 1)
                chains.setdefault(int(chain), []).append(name.strip().replace('\\', ''))
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f'{path}: chains are not numbered 0 to N-1')
    return [chains[index] for index in range(len(chains))]


def read_flops(text):
    flops = {}
    for match in CELL.finditer(text):
        if match.group(1).startswith('sg13g2_sdf'):
            name = match.group(2).strip().lstrip('\\')
            flops[name] = match
    return flops


def escaped(name):
    return '\\' + name + ' ' if re.search(r'[^\w]', name) else name


def probes(chains_path, netlist_path, out_path):
    chains = read_chains(chains_path)
    text = open(netlist_path).read()
    flops = read_flops(text)
    plain = [match.group(2).strip() for match in CELL.finditer(text) if match.group(1).startswith('sg13g2_df')]
    for name in plain[:10]:
        print(f'FAIL flop {name} has no scan input')
    listed = [name for chain in chains for name in chain]
    missing = [name for name in listed if name not in flops]
    # spare flip-flops stand outside the chains by plan, with their scan pins tied low
    spares = {name for name in flops if re.fullmatch(r'spare_[a-z]+_\d+_flop_\d+', name)}
    unlisted = sorted(set(flops) - set(listed) - spares)
    for name in missing[:10]:
        print(f'FAIL chain list names {name}, which the netlist lacks')
    for name in unlisted[:10]:
        print(f'FAIL flop {name} is on no chain')
    if plain or missing or unlisted or len(set(listed)) != len(listed):
        sys.exit(1)

    lengths = [len(chain) for chain in chains]
    longest = max(lengths)
    with open(out_path, 'w') as out:
        out.write(f'localparam int CHAINS = {len(chains)};\n')
        out.write(f'localparam int LONGEST = {longest};\n')
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write('logic flop_q [CHAINS][LONGEST];\n')
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                out.write(f'assign flop_q[{index}][{position}] = dut.{escaped(name)}.Q;\n')
        out.write('string flop_name [CHAINS][LONGEST];\ninitial begin\n')
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                out.write(f'  flop_name[{index}][{position}] = "{name}";\n')
        out.write('end\n')
    for index, length in enumerate(lengths):
        print(f'scan chain {index}: {length} flops')


def ports(netlist_path, out_path):
    text = open(netlist_path).read()
    widths = {}
    for match in re.finditer(r'^ (?:input|output) \[(\d+):0\] (\w+);', text, re.M):
        widths[match.group(2)] = int(match.group(1)) + 1
    with open(out_path, 'w') as out:
        out.write(f"localparam int HIT_BITS = {widths['hit_data']};\n")
        out.write(f"localparam int SCAN_BITS = {widths['scan_in']};\n")


def pin_replaced(match, pin, value):
    body, count = re.subn(r'\.' + pin + r'\([^()]*\)', f'.{pin}({value})', match.group(0))
    if count != 1:
        sys.exit(f'{match.group(2)}: no single {pin} pin')
    return body


def break_chain(chains_path, netlist_path, out_path):
    chains = read_chains(chains_path)
    text = open(netlist_path).read()
    name = chains[0][len(chains[0]) // 2]
    match = read_flops(text)[name]
    text = text[:match.start()] + pin_replaced(match, 'SCD', '') + text[match.end():]
    open(out_path, 'w').write(text)
    print(f'scan input of {name} (chain 0, flop {len(chains[0]) // 2}) left open')


def swap(chains_path, netlist_path, out_path):
    chains = read_chains(chains_path)
    text = open(netlist_path).read()
    position = len(chains[1]) // 3
    first, second = chains[1][position], chains[1][position + 1]
    flops = read_flops(text)
    spans = sorted([(flops[first], second), (flops[second], first)], key=lambda item: item[0].start())
    pieces = []
    end = 0
    for match, name in spans:
        pieces.append(text[end:match.start(2)])
        pieces.append(escaped(name))
        end = match.end(2)
    pieces.append(text[end:])
    open(out_path, 'w').write(''.join(pieces))
    print(f'flops {position} and {position + 1} of chain 1 exchanged: {first}, {second}')


def unreset(netlist_path, name, out_path):
    text = open(netlist_path).read()
    found = [flop for flop in read_flops(text) if re.fullmatch(re.escape(name) + r'(\$.*)?', flop)]
    if len(found) != 1:
        sys.exit(f'{len(found)} flops named {name}')
    name = found[0]
    match = read_flops(text)[name]
    text = text[:match.start()] + pin_replaced(match, 'RESET_B', "1'b1") + text[match.end():]
    open(out_path, 'w').write(text)
    print(f'reset of {name} tied inactive')


if __name__ == '__main__':
    steps = {'probes': probes, 'ports': ports, 'break': break_chain, 'swap': swap, 'unreset': unreset}
    if len(sys.argv) < 2 or sys.argv[1] not in steps:
        sys.exit(USAGE)
    steps[sys.argv[1]](*sys.argv[2:])
