#!/usr/bin/env python3
"""route_drift.py: how far a new route moved hold slack and slew.

Usage: route_drift.py BEFORE AFTER, two files of route_drift.tcl for the
same mode and corner. Prints the change of hold slack over the endpoints
under 30 ps in both, the endpoints that lost more than 5 ps, and the
ratio of slew over the pins above 200 ps in both.
"""
import sys


def read(path):
    hold, slew = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            kind, name, value = line.split()
            (hold if kind == 'hold' else slew)[name] = float(value)
    if not hold or not slew:
        sys.exit(f'route_drift: {path} holds no hold or no slew lines')
    return hold, slew


def quantile(values, q):
    return values[min(len(values) - 1, int(len(values) * q))]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    hold_a, slew_a = read(sys.argv[1])
    hold_b, slew_b = read(sys.argv[2])
    common = sorted(set(hold_a) & set(hold_b))
    delta = sorted(hold_b[k] - hold_a[k] for k in common)
    print(f'hold: {len(common)} endpoints under 30 ps in both')
    print('  change (ps): min %.1f, 1st percentile %.1f, 5th %.1f, median %.1f' % (
        delta[0], quantile(delta, 0.01), quantile(delta, 0.05), quantile(delta, 0.5)))
    lost = sorted((hold_b[k] - hold_a[k], k) for k in common if hold_b[k] - hold_a[k] < -5)
    print(f'  {len(lost)} endpoints lost more than 5 ps:')
    for change, name in lost:
        print('    %-64s %7.1f -> %7.1f (%+.1f)' % (name, hold_a[name], hold_b[name], change))
    pins = sorted(set(slew_a) & set(slew_b))
    ratio = sorted(slew_b[p] / slew_a[p] for p in pins)
    print(f'slew: {len(pins)} pins over 200 ps in both')
    print('  ratio after/before: median %.2f, 90th percentile %.2f, 99th %.2f, max %.2f' % (
        quantile(ratio, 0.5), quantile(ratio, 0.9), quantile(ratio, 0.99), ratio[-1]))
    over = sorted((v, p) for p, v in slew_b.items() if v > 320)
    print(f'  {len(over)} pins over 320 ps after:')
    for value, pin in reversed(over):
        before = slew_a.get(pin)
        print('    %-64s %s -> %.1f' % (pin, 'under 200' if before is None else '%.1f' % before, value))


if __name__ == '__main__':
    main()
