#!/usr/bin/env python3
"""Summary of a heat map's bins, as OpenROAD's gui::dump_heatmap writes them."""

import csv
import sys


def main():
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or 'value (%)' not in rows[0]:
        print(f'{sys.argv[1]}: no bins with a value (%) column', file=sys.stderr)
        return 1
    values = sorted(float(row['value (%)']) for row in rows)
    print(f'# written by scripts/heatmap_summary.py from {sys.argv[1]}')
    count = len(values)
    print(f'bins {count}')
    print(f'median {values[count // 2]:.1f} %')
    print(f'90th percentile {values[int(count * 0.9)]:.1f} %')
    print(f'99th percentile {values[int(count * 0.99)]:.1f} %')
    print(f'worst {values[-1]:.1f} %')
    print(f'bins over 100 % {sum(value > 100.0 for value in values)} ({100.0 * sum(value > 100.0 for value in values) / count:.2f} %)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
