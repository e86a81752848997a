"""Sum the core clock's sinks written by scripts/clock_sinks.tcl.

Prints the sinks by the structure above them (a gate and the levels below
it, or a register tap and the levels below it), a histogram of their slow
arrival in 10 ps bins, and the count within a window.
"""
import argparse
import collections
import statistics
import sys


def structure(path):
    names = [item.rsplit(':', 1)[0] for item in path]
    masters = [item.rsplit(':', 1)[1] for item in path]
    gates = [i for i, master in enumerate(masters) if master.startswith('ICG')]
    taps = [name for name in names if name.startswith(('clock_tap_', 'clock_gates_'))]
    kind = 'tap' if taps and taps[0].startswith('clock_tap_') else ('gate' if taps else 'other')
    if gates:
        return f'{kind}/icg+{len(path) - gates[0] - 1}'
    if taps:
        return f'{kind}/+{len(path) - names.index(taps[0]) - 1}'
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sinks')
    parser.add_argument('--window', nargs=2, type=float, metavar=('FROM', 'TO'))
    args = parser.parse_args()
    groups = collections.defaultdict(list)
    slow = []
    with open(args.sinks) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 4:
                sys.exit(f'{args.sinks}:{number}: unparsed line')
            time = float(fields[1])
            slow.append(time)
            groups[structure(fields[4:])].append(time)
    if not slow:
        sys.exit(f'{args.sinks}: no sinks')
    print(f'{"class":<14} {"n":>6} {"min":>7} {"mean":>7} {"max":>7}')
    for key in sorted(groups):
        values = groups[key]
        print(f'{key:<14} {len(values):>6} {min(values):>7.1f} {statistics.mean(values):>7.1f} {max(values):>7.1f}')
    bins = collections.Counter(int(time // 10) * 10 for time in slow)
    print('slow arrival, 10 ps bins:', ' '.join(f'{key}:{bins[key]}' for key in sorted(bins)))
    if args.window:
        low, high = args.window
        inside = sum(1 for time in slow if low <= time < high)
        print(f'{inside} of {len(slow)} sinks from {low:g} to {high:g} ps')


if __name__ == '__main__':
    main()
