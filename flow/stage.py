#!/usr/bin/env python3
"""Run one openroad stage again only when its inputs change by content."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, settings):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        with open(path, 'rb') as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b''):
                total.update(chunk)
    for item in settings:
        total.update(item.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--script', required=True)
    parser.add_argument('--input', required=True, help='upstream database')
    parser.add_argument('--output', required=True)
    parser.add_argument('--depends', nargs='*', default=[])
    parser.add_argument('--threads', default='8')
    args = parser.parse_args()

    settings = ['FLOW_VT=' + os.environ.get('FLOW_VT', '')]
    stamp = args.output + '.sha256'
    current = digest([args.script, args.input] + args.depends, settings)
    if os.path.exists(args.output) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f'{args.output} is up to date')
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    build = os.environ.get('FLOW_BUILD') or os.path.dirname(args.output) or '.'
    log = os.path.join(build, 'logs', os.path.splitext(os.path.basename(args.script))[0] + '.log')
    os.makedirs(os.path.dirname(log), exist_ok=True)
    environment = dict(os.environ, FLOW_INPUT=args.input, FLOW_OUTPUT=args.output, FLOW_BUILD=build)
    command = ['openroad', '-no_init', '-no_splash', '-threads', args.threads, '-exit', args.script]
    print(' '.join(command), '>', log, flush=True)
    with open(log, 'w') as handle:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            sys.stdout.write(line)
        status = process.wait()
    if status != 0:
        print(f'{args.script} failed with status {status}, see {log}', file=sys.stderr)
        return status
    if not os.path.exists(args.output):
        print(f'{args.script} wrote no {args.output}', file=sys.stderr)
        return 1
    with open(stamp, 'w') as handle:
        handle.write(current + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
