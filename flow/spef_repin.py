"""Move pins in a SPEF file from one instance to another.

Each line of the map names an instance pin of the SPEF and the pin that now
stands in its place on the same net: 'old_instance old_pin new_instance
new_pin'. Every reference to the old pin (its net's connection, capacitance
and resistance entries, and coupling capacitances of other nets) is renamed
to the new one, so that the net keeps its extracted wire and the new pin sees
it where the old pin did. The clock pads of the ECO (flow/clock_pad.tcl) take
the place of the pins that they drive.
"""
import argparse
import re
import sys


def unescape(name):
    return name.replace('\\', '')


def escape(name):
    return re.sub(r'([\[\]/:*])', r'\\\1', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--input', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--map', required=True)
    args = parser.parse_args()

    moves = []
    with open(args.map) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f'spef_repin: unparsed map line: {line.rstrip()}')
            moves.append(fields)

    with open(args.input) as handle:
        text = handle.read()
    head, sep, body = text.partition('\n*NAME_MAP\n')
    if not sep:
        sys.exit('spef_repin: no *NAME_MAP in ' + args.input)
    map_text, sep, rest = body.partition('\n\n')
    index = {}
    largest = 0
    for line in map_text.splitlines():
        key, name = line.split(' ', 1)
        number = int(key[1:])
        largest = max(largest, number)
        index[unescape(name)] = number

    added = []
    renames = {}
    for old_inst, old_pin, new_inst, new_pin in moves:
        old = index.get(unescape(old_inst))
        if old is None:
            sys.exit(f'spef_repin: {old_inst} is not in the name map')
        new = index.get(unescape(new_inst))
        if new is None:
            largest += 1
            new = largest
            index[unescape(new_inst)] = new
            added.append(f'*{new} {escape(unescape(new_inst))}')
        renames[f'*{old}:{old_pin}'] = f'*{new}:{new_pin}'

    pattern = re.compile(r'\*\d+:[A-Za-z0-9_]+(?=[\s])')
    count = 0

    def swap(match):
        nonlocal count
        token = match.group(0)
        if token in renames:
            count += 1
            return renames[token]
        return token

    rest = pattern.sub(swap, rest)
    with open(args.output, 'w') as handle:
        handle.write(head + '\n*NAME_MAP\n' + map_text + ('\n' + '\n'.join(added) if added else '') + '\n\n' + rest)
    if count < len(renames):
        sys.exit(f'spef_repin: {len(renames)} pins to move, {count} references found')
    print(f'spef_repin: {len(renames)} pins moved, {count} references renamed')


if __name__ == '__main__':
    main()
