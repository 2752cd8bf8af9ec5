#!/usr/bin/env python3
"""Compare the total capacitance of each clock net between two SPEF files (A0 and B0).

Usage: clock_caps.py A0.spef B0.spef

A clock net is one whose name holds 'clk'. Prints the total over the nets found in both, the
nets of the CSR tree, the core clock's root nets and the extremes. Fails when a file has no
such net, or when the two files do not hold the same clock nets.
"""
import sys


def caps(path):
    names, found = {}, {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*PORTS') or line.startswith('*D_NET'):
                section = None
            if section == 'map':
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            elif line.startswith('*D_NET'):
                parts = line.split()
                if len(parts) < 3:
                    sys.exit(f'clock_caps: unreadable line in {path}: {line.strip()}')
                name = names.get(parts[1], parts[1])
                if 'clk' in name:
                    found[name] = float(parts[2])
    if not found:
        sys.exit(f'clock_caps: no clock net in {path}')
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    a0, b0 = caps(sys.argv[1]), caps(sys.argv[2])
    if set(a0) != set(b0):
        sys.exit(f'clock_caps: {len(set(a0) ^ set(b0))} clock nets are in one file only')
    change = {name: 100 * (b0[name] / a0[name] - 1) for name in a0}
    total_a0, total_b0 = sum(a0.values()), sum(b0.values())
    print(f'clock_caps: {len(a0)} clock nets, total {total_a0:.4f} in A0, {total_b0:.4f} in B0 '
          f'({100 * (total_b0 / total_a0 - 1):+.2f}%)')
    for name in sorted(a0, key=lambda n: change[n]):
        if 'csr' in name or name in ('clk', 'clknet_0_clk', 'clknet_1_0_0_clk', 'clknet_1_1_0_clk'):
            print(f'clock_caps:   {name:32} {a0[name]:.5f} {b0[name]:.5f} {change[name]:+.1f}%')
    ordered = sorted(a0, key=lambda n: change[n])
    for name in ordered[:3] + ordered[-3:]:
        print(f'clock_caps:   extreme {name:24} {a0[name]:.5f} {b0[name]:.5f} {change[name]:+.1f}%')


if __name__ == '__main__':
    main()
