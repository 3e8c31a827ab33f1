"""ECO 2's nets: the nets that ECO 1 routed again and that couple to the clock tree.

Usage: find.py --released WIRES --eco1 WIRES --eco1-nets FILE --spef SPEF
               --threshold FF --out DIR

WIRES are the files that flow/eco2/wires.tcl writes for release 1.1's final
database and for ECO 1's. A net that ECO 1 routed again is one whose wiring
differs between the two (or that is new); ECO 1's own list of changed nets
(--eco1-nets) must lie within that set, or this stops. Of those, the signal
nets whose coupling to a clock tree net (a net of type CLOCK) in ECO 1's
extraction (--spef) is above --threshold fF are ECO 2's nets.

Writes in DIR: eco1_routed.txt (signal nets that ECO 1 routed again),
clocks.txt (clock tree nets), eco1_coupling.txt (every pair of such a net and
a clock net, with its coupling) and nets.txt (ECO 2's nets, one a line).
"""
import argparse
import os
import subprocess
import sys


def read_wires(path):
    wires = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f'find: unread line in {path}: {line.strip()}')
        wires[fields[0]] = (fields[1], fields[2])
    if not wires:
        sys.exit(f'find: {path} holds no nets')
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True)
    parser.add_argument('--eco1', required=True)
    parser.add_argument('--eco1-nets', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--threshold', type=float, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    released = read_wires(args.released)
    eco1 = read_wires(args.eco1)
    routed = sorted(n for n, (kind, digest) in eco1.items()
                    if digest != 'none' and (n not in released or released[n][1] != digest))
    own = {l.strip() for l in open(args.eco1_nets) if l.strip()}
    outside = sorted(n for n in own if n in eco1 and eco1[n][1] != 'none' and n not in routed)
    if outside:
        sys.exit(f'find: {len(outside)} nets of ECO 1\'s list kept release 1.1\'s wiring, first {outside[:5]}')
    clocks = sorted(n for n, (kind, digest) in eco1.items() if kind == 'CLOCK')
    signal = [n for n in routed if eco1[n][0] != 'CLOCK']
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'eco1_routed.txt'), 'w') as f:
        f.write('\n'.join(signal) + '\n')
    with open(os.path.join(args.out, 'clocks.txt'), 'w') as f:
        f.write('\n'.join(clocks) + '\n')
    table = os.path.join(args.out, 'eco1_coupling.txt')
    here = os.path.dirname(os.path.abspath(__file__))
    result = subprocess.run([sys.executable, os.path.join(here, 'coupling.py'), args.spef,
                             '--nets', os.path.join(args.out, 'eco1_routed.txt'),
                             '--clocks', os.path.join(args.out, 'clocks.txt'), '--out', table],
                            capture_output=True, text=True)
    print(result.stdout, end='')
    if result.returncode != 0:
        print(result.stderr, end='', file=sys.stderr)
        sys.exit(f'find: coupling.py stopped ({result.returncode})')
    picked = {}
    for line in open(table):
        if line.startswith('#'):
            continue
        net, clock, ff = line.split()
        if float(ff) > args.threshold:
            picked.setdefault(net, []).append((clock, float(ff)))
    with open(os.path.join(args.out, 'nets.txt'), 'w') as f:
        f.write(''.join(f'{n}\n' for n in sorted(picked)))
    print(f'find: ECO 1 routed {len(routed)} nets again ({len(routed) - len(signal)} of the clock tree, '
          f'{len(signal)} signal nets; its own list of {len(own)} changed nets lies within them)')
    print(f'find: {len(clocks)} clock tree nets; {len(picked)} signal nets above {args.threshold} fF to one of them')
    for net in sorted(picked, key=lambda n: -max(v for _, v in picked[n])):
        print(f'find: {net}: ' + ', '.join(f'{c} {v:.3f} fF' for c, v in sorted(picked[net], key=lambda p: -p[1])))


if __name__ == '__main__':
    main()
