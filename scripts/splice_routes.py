#!/usr/bin/env python3
"""Puts the routing of the touched nets, as routed alone on a copy of the layout, into the patched DEF. Every
other line of the patched DEF is kept as it is, so the wires of the untouched nets stay those of the start."""
import argparse
import re
import sys


def unescape(name):
    return name.replace('\\', '')


def nets_section(text):
    start = text.index('\nNETS ')
    body = text.index('\n', start + 1) + 1
    end = text.index('\nEND NETS', body)
    return body, end


def entries(text):
    body, end = nets_section(text)
    found = {}
    for match in re.finditer(r'^    - (\S+).*?;\n', text[body:end + 1], re.M | re.S):
        found[unescape(match.group(1))] = (body + match.start(), body + match.end(), match.group(0))
    return found


def vias(text):
    start = text.find('\nVIAS ')
    if start < 0:
        return {}
    end = text.index('\nEND VIAS', start)
    return {match.group(1): match.group(0) for match in re.finditer(r'^    - (\S+) .*?;\n', text[start:end + 1],
                                                                     re.M | re.S)}


def pins(entry):
    head = entry.split('+ ROUTED')[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--touched', required=True)
    parser.add_argument('--drc', required=True, help="the router's violations on the copy")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    touched = open(args.touched).read().split()
    faults = []

    # The copy's held clock wires are widened by their rule's extra spacing, which breaks some rules between held
    # nets that the real layout keeps. A violation that names a touched net is the router's own, and stops the splice.
    held_only = 0
    with open(args.drc) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith('violation type:') or words[0] == 'bbox':
                continue
            if words[0] != 'srcs:':
                faults.append(f'cannot read the line "{line.strip()}" of {args.drc}')
                continue
            nets = [word[4:] for word in words[1:] if word.startswith('net:')]
            named = sorted(set(nets) & set(touched))
            if named:
                faults.append(f'the router leaves a violation on {" ".join(named)} ({line.strip()})')
            else:
                held_only += 1
    patched_entries = entries(patched)
    routed_entries = entries(routed)
    spliced = []
    for name in touched:
        if name not in patched_entries or name not in routed_entries:
            faults.append(f'{name} is missing from the patched or the routed DEF')
            continue
        old = patched_entries[name][2]
        new = routed_entries[name][2]
        if '+ ROUTED' in old:
            faults.append(f'{name} still has wires in the patched DEF')
        if '+ ROUTED' not in new:
            faults.append(f'{name} has no wires in the routed DEF')
        if pins(old) != pins(new):
            faults.append(f'{name} has other pins in the routed DEF')
        spliced.append((patched_entries[name][0], patched_entries[name][1], new))

    # vias that the router made and the patched DEF lacks
    known = vias(patched)
    made = vias(routed)
    needed = set()
    for _, _, entry in spliced:
        for via in re.findall(r'\) (\S+)\s*(?:\n|;)', entry):
            if via in made and via not in known:
                needed.add(via)
            elif via in made and made[via] != known.get(via):
                faults.append(f'via {via} differs between the patched and the routed DEF')
    if faults:
        for fault in faults:
            print(f'splice-routes: {fault}', file=sys.stderr)
        sys.exit(1)

    text = patched
    for start, end, entry in sorted(spliced, reverse=True):
        text = text[:start] + entry + text[end:]
    if needed:
        header = re.search(r'\nVIAS (\d+) ;\n', text)
        count = int(header.group(1)) + len(needed)
        insert = header.end()
        text = (text[:header.start()] + f'\nVIAS {count} ;\n' + ''.join(made[via] for via in sorted(needed))
                + text[insert:])
    with open(args.out, 'w') as handle:
        handle.write(text)
    print(f'splice-routes: {len(spliced)} nets routed into {args.out}, {len(needed)} vias added, '
          f'{held_only} violations of the copy between held nets alone')


if __name__ == '__main__':
    main()
