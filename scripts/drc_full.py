"""Whole-die DRC: the flow's KLayout deck over the full GDS, counted rule by rule.

Sign-off's drc runs the same deck on a draw of the die's 10 um windows and does not judge
the rules that stock blocks break too. This script reads the deck's report on the whole
die and takes the rules not to judge from sign-off's own draws on the same database: a
rule whose markers a draw listed (drc/violations.txt) without failing it (no rule/NAME
item in report.json). Every other rule with a marker anywhere on the die fails here,
with its places. A rule that no draw met is judged, so the list can only make this check
stricter than a draw. The deck runs hierarchically, so a marker inside a cell counts once
for the cell, not once for each placement, and its place is in the cell's coordinates.

It fails, too, when the deck's log does not end with the deck finishing, when the report
or a draw cannot be read, or when no draw is given.

Usage: drc_full.py --report R.lyrdb --log L.log DRAW_FOLDER...
"""
import argparse
import collections
import json
import os
import sys
import xml.etree.ElementTree as ET

failures = []


def fail(message):
    failures.append(message)
    print(f'FAIL {message}')


def rule_name(name, description):
    """The deck's rule name: a category's name, or its description where the name is blank.

    Two outputs of the deck give a blank name or the name twice (a missing comma)."""
    text = (name or '').strip().strip("'").strip()
    if not text:
        text = (description or '').strip().strip("'")
    text = text.split(' : ')[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


def read_report(path):
    root = ET.parse(path).getroot()
    rules = {}
    categories = root.find('categories')
    if categories is None:
        raise ValueError('no categories')
    for category in categories.iter('category'):
        name = category.find('name')
        description = category.find('description')
        key = name.text if name is not None else ''
        rules[key.strip("'")] = rule_name(key, description.text if description is not None else '')
    counts = collections.Counter()
    places = collections.defaultdict(list)
    items = root.find('items')
    if items is None:
        raise ValueError('no items')
    for item in items.iter('item'):
        key = item.find('category').text.strip("'")
        if key not in rules:
            raise ValueError(f'an item names category {key!r}, which the report does not have')
        rule = rules[key]
        counts[rule] += 1
        value = item.find('values/value')
        cell = item.find('cell')
        if value is not None and len(places[rule]) < 10:
            places[rule].append(f'{value.text} in {cell.text if cell is not None else "?"}')
    return counts, places


def read_draw(folder):
    """Rules that one draw listed without failing them, and the rules it failed."""
    report = os.path.join(folder, 'report.json')
    violations = os.path.join(folder, 'drc', 'violations.txt')
    with open(report) as channel:
        data = json.load(channel)
    drc = data.get('checks', {}).get('drc')
    if drc is None:
        raise ValueError('no drc check')
    failed = {item['name'][len('rule/'):] for item in drc.get('items', [])
              if item.get('name', '').startswith('rule/') and item.get('status') != 'pass'}
    listed = set()
    with open(violations) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f'{violations} line {number} is not a rule and a box: {line.strip()!r}')
            listed.add(fields[0])
    return listed - failed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('draws', nargs='*')
    args = parser.parse_args()

    try:
        with open(args.log) as channel:
            log = channel.read()
        lines = log.strip().splitlines()
        if not lines or not lines[-1].startswith('Total elapsed'):
            fail(f'{args.log}: the deck did not finish')
    except OSError as error:
        fail(f'{args.log}: {error.strerror}')

    stock = set()
    if not args.draws:
        fail('no sign-off draw names the rules that it does not judge')
    for folder in args.draws:
        try:
            listed, failed = read_draw(folder)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            fail(f'{folder}: {error}')
            continue
        stock |= listed
        print(f'{folder}: {len(listed)} rules not judged, {len(failed)} failed'
              + (f' ({", ".join(sorted(failed))})' if failed else ''))

    try:
        counts, places = read_report(args.report)
    except (OSError, ValueError, ET.ParseError, AttributeError) as error:
        fail(f'{args.report}: {error}')
        counts, places = collections.Counter(), {}

    print(f'rules not judged, from the draws: {len(stock)}')
    print(f'{"rule":24s} {"markers":>8s}  judged')
    for rule in sorted(counts):
        judged = rule not in stock
        print(f'{rule:24s} {counts[rule]:8d}  {"yes" if judged else "no"}')
    for rule in sorted(counts):
        if rule not in stock:
            fail(f'rule {rule}: {counts[rule]} markers over the whole die, first at '
                 + '; '.join(places[rule][:3]))
    judged_markers = sum(n for rule, n in counts.items() if rule not in stock)
    print(f'markers: {sum(counts.values())}, in judged rules: {judged_markers}')
    print('DRC FULL FAIL' if failures else 'DRC FULL PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
