#!/usr/bin/env python3
import argparse
import re
import sys


def reserved_tracks(rules_path):
    text = open(rules_path).read()
    match = re.search(r'^set reserved_tracks \{(.*)\}$', text, re.M)
    if not match:
        sys.exit(f'trunk_rule: no reserved_tracks in {rules_path}')
    tracks = {}
    for layer, body in re.findall(r'(\w+) \{([^}]*)\}', match.group(1)):
        words = body.split()
        tracks[layer] = dict(zip(words[0::2], words[1::2]))
    return tracks


def net_statements(def_path):
    statement = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                return
            if not inside:
                continue
            statement.append(line)
            if line.rstrip().endswith(';'):
                yield ' '.join(statement)
                statement = []
    sys.exit(f'trunk_rule: no END NETS in {def_path}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('rules')
    parser.add_argument('--rule', default='clock_trunk')
    args = parser.parse_args()

    tracks = reserved_tracks(args.rules)
    dbu = None
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                dbu = int(match.group(1))
                break
    if dbu is None:
        sys.exit(f'trunk_rule: no UNITS in {args.def_file}')

    # length by layer, kept or written as taper, and where the track lies in its group
    lengths = {}
    nets = 0
    for statement in net_statements(args.def_file):
        if f'+ NONDEFAULTRULE {args.rule}' not in statement:
            continue
        nets += 1
        routed = re.search(r'\+ ROUTED (.*?)(?: \+ |;\s*$)', statement, re.S)
        if not routed:
            sys.exit(f'trunk_rule: net without routing: {statement.split()[1]}')
        for segment in re.split(r'\bNEW\b', routed.group(1)):
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            if layer not in tracks or 'RECT' in words:
                continue
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment)
            if len(points) < 2:
                if len(points) == 1 and re.search(r'\)\s*\S+\s*$', segment):
                    continue
                sys.exit(f'trunk_rule: unparsed segment of {statement.split()[1]}: {segment.strip()}')
            rule = tracks[layer]
            pitch = round(float(rule['pitch']) * dbu)
            offset = round(float(rule['offset']) * dbu)
            period = int(rule['period'])
            index = int(rule['index'])
            x = y = None
            for px, py in points:
                nx = x if px == '*' else int(px)
                ny = y if py == '*' else int(py)
                if x is not None and (nx, ny) != (x, y):
                    across = ny if rule['direction'] == 'horizontal' else nx
                    if (across - offset) % pitch:
                        place = 'off track'
                    else:
                        position = (across - offset) // pitch % period
                        beside = {(index - 1) % period, (index + 1) % period}
                        place = 'beside a reserved track' if position in beside else 'between free tracks'
                    key = (layer, place, 'TAPER' not in words)
                    lengths[key] = lengths.get(key, 0) + abs(nx - x) + abs(ny - y)
                x, y = nx, ny
    if not nets:
        sys.exit(f'trunk_rule: no net with the rule {args.rule} in {args.def_file}')

    total = sum(lengths.values())
    kept = sum(value for key, value in lengths.items() if key[2])
    print(f'trunk rule {args.rule} on {nets} nets of {args.def_file}')
    print(f'{"layer":6} {"track":24} {"kept (um)":>10} {"taper (um)":>11}')
    for layer in tracks:
        for place in ('between free tracks', 'beside a reserved track', 'off track'):
            on = lengths.get((layer, place, True), 0) / dbu
            off = lengths.get((layer, place, False), 0) / dbu
            if on or off:
                print(f'{layer:6} {place:24} {on:10.1f} {off:11.1f}')
    print(f'kept on {kept / dbu:.1f} of {total / dbu:.1f} um ({100 * kept / total:.1f}%)')


if __name__ == '__main__':
    main()
