"""Coupling capacitance between net pairs, read from a SPEF.

Generated files: none. Usage:
  coupling.py SPEF --nets FILE --clocks FILE [--threshold FF] [--out FILE]

For every net named in --nets (one name a line), sums the coupling
capacitance of the SPEF's *CAP entries between that net and each net named in
--clocks, and writes one line a pair: net, clock net, coupling in fF, sorted
by coupling. A capacitor written in both nets' D_NETs counts once. A node is given to a net by its D_NET (its own internal nodes)
or by the *CONN entry that lists the pin. With --threshold, prints the pairs
above it and exits 1 if there are any. Exits 2 on a line it cannot read, a
net of --nets or --clocks that the SPEF does not hold, or a node that belongs
to no net.
"""
import argparse
import collections
import re
import sys


def plain(name):
    """A name without the escapes that the database and the SPEF place differently."""
    return name.replace('\\', '')


def stop(message):
    print(f'coupling: {message}', file=sys.stderr)
    sys.exit(2)


def read_spef(path):
    names = {}
    pin_net = {}
    couplings = []  # (net, node, value)
    nets = set()
    section = None
    net = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*D_NET'):
                fields = line.split()
                net = fields[1]
                nets.add(net)
                section = 'net'
                continue
            if line.startswith('*CONN'):
                section = 'conn'
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*RES'):
                section = 'res'
                continue
            if line.startswith('*END'):
                section = None
                net = None
                continue
            if line.startswith('*') and section == 'map' and re.match(r'^\*\d+\s', line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if section == 'conn':
                fields = line.split()
                if fields[0] in ('*I', '*P'):
                    pin_net[fields[1]] = net
                    continue
                stop(f'{path}:{number}: unread *CONN line: {line}')
            if section == 'cap':
                fields = line.split()
                if len(fields) == 3:
                    continue
                if len(fields) == 4:
                    try:
                        couplings.append((net, fields[1], fields[2], float(fields[3]), number))
                    except ValueError:
                        stop(f'{path}:{number}: unread *CAP line: {line}')
                    continue
                stop(f'{path}:{number}: unread *CAP line: {line}')
    return names, pin_net, couplings, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('spef')
    parser.add_argument('--nets', required=True)
    parser.add_argument('--clocks', required=True)
    parser.add_argument('--threshold', type=float)
    parser.add_argument('--out')
    args = parser.parse_args()

    names, pin_net, couplings, spef_nets = read_spef(args.spef)
    key_of = {plain(v): k for k, v in names.items()}

    def net_of(node, number):
        if node in pin_net:
            return pin_net[node]
        base = node.rsplit(':', 1)[0]
        if base in spef_nets:
            return base
        stop(f'line {number}: node {node} belongs to no net')

    def keys(path):
        wanted = [l.strip() for l in open(path) if l.strip() and not l.startswith('#')]
        missing = [n for n in wanted if plain(n) not in key_of or key_of[plain(n)] not in spef_nets]
        if missing:
            stop(f'{len(missing)} nets of {path} not in the SPEF, first {missing[:5]}')
        return {key_of[plain(n)]: n for n in wanted}

    nets = keys(args.nets)
    clocks = keys(args.clocks)
    # A coupling capacitor is written in the D_NET of each of its two nets;
    # it counts once, by its pair of nodes.
    capacitors = {}
    for net, a, b, value, number in couplings:
        capacitors[tuple(sorted((a, b)))] = (value, number)
    pairs = collections.defaultdict(float)
    for (a, b), (value, number) in capacitors.items():
        one, two = net_of(a, number), net_of(b, number)
        if one == two:
            continue
        for x, y in ((one, two), (two, one)):
            if x in nets and y in clocks:
                pairs[(x, y)] += value
    rows = sorted(((v * 1000.0, nets[x], clocks[y]) for (x, y), v in pairs.items()), reverse=True)
    lines = [f'{net} {clock} {ff:.4f}' for ff, net, clock in rows]
    if args.out:
        with open(args.out, 'w') as f:
            f.write('# net, clock net, coupling in fF (flow/eco2/coupling.py)\n')
            f.write('\n'.join(lines) + ('\n' if lines else ''))
    print(f'coupling: {len(nets)} nets, {len(clocks)} clock nets, {len(rows)} pairs with coupling')
    if args.threshold is not None:
        above = [r for r in rows if r[0] > args.threshold]
        for ff, net, clock in above:
            print(f'above {args.threshold} fF: {net} to {clock}: {ff:.4f} fF')
        print(f'coupling: {len(above)} pairs above {args.threshold} fF')
        sys.exit(1 if above else 0)


if __name__ == '__main__':
    main()
