"""Whole-die DRC: the flow's KLayout deck over every part of the die, judged rule by rule.

Sign-off's drc runs the flow's deck on a draw of the die's 10 um windows and does not
judge the rules that stock blocks break too. Run over the whole GDS at once, the same
deck took over 12 GB and had not passed a third of its rules after 70 minutes on this
block, so this check cuts the die into tiles instead:

  clip   cuts the GDS into tiles of about 20 um, each with a halo of 1 um of the layout
         around it and every tap cell within 31 um (the latch-up rule looks for a tap
         30 um away), flattened, and lists each tile's core in tiles.json;
  judge  reads the deck's report on every tile and keeps the markers whose centre lies
         in that tile's core, so that each place of the die counts once and the cut
         shapes at a tile's edge, which lie in the halo, count nowhere.

The rules not to judge come from sign-off's own draws on the same database: a rule whose
markers a draw listed (drc/violations.txt) without failing it (no rule/NAME item in
report.json). Every other rule with a marker in any core fails here, with its places. A
rule that no draw met is judged, so the list can only make this check stricter than a
draw.

judge fails, too, when a tile's report is missing or unreadable, when its log does not
end with the deck finishing, when a marker is not in the tile's top cell, when a draw
cannot be read, and when no draw is given.

Usage:
  drc_full.py clip --gds FINAL.gds --out DIR          (with KLayout's Python module)
  drc_full.py judge --tiles DIR DRAW_FOLDER...
"""
import argparse
import collections
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ET

TILE_UM = 20.0
HALO_UM = 1.0
LATCH_UP_UM = 31.0   # the deck's latch-up reach, 30 um, and a margin

failures = []


def fail(message):
    failures.append(message)
    print(f'FAIL {message}')


def clip(gds, out):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns = max(1, math.ceil(die.width() / TILE_UM))
    rows = max(1, math.ceil(die.height() / TILE_UM))
    width, height = die.width() / columns, die.height() / rows
    os.makedirs(out, exist_ok=True)
    tap_names = [c.name for c in layout.each_cell() if c.name.startswith('TAPCELL')]
    if len(tap_names) != 1:
        raise SystemExit(f'{gds}: tap cells {tap_names}, not one')
    tap_name = tap_names[0]
    tap_index = layout.cell(tap_name).cell_index()
    taps = [(inst.dcplx_trans, inst.dbbox()) for inst in top.each_inst() if inst.cell_index == tap_index]
    tiles = []
    for row in range(rows):
        for column in range(columns):
            core = [round(die.left + column * width, 4), round(die.bottom + row * height, 4),
                    round(die.left + (column + 1) * width, 4), round(die.bottom + (row + 1) * height, 4)]
            region = db.DBox(core[0] - HALO_UM, core[1] - HALO_UM, core[2] + HALO_UM, core[3] + HALO_UM) & die
            name = f'tile_{len(tiles)}'
            piece = layout.clip(top.cell_index(), region)
            tile = db.Layout()
            tile.dbu = layout.dbu
            cell = tile.create_cell(top.name)
            cell.copy_tree(layout.cell(piece))
            # Latch-up (ACTIVE.LUP.1) looks for a tap within 30 um, further than the
            # halo reaches, so every tap cell within that distance of the clip that the
            # clip cut or left out comes in whole; a part that the clip kept as well only
            # doubles shapes that the deck merges.
            reach = region.enlarged(db.DVector(LATCH_UP_UM, LATCH_UP_UM))
            wanted = [(trans, box) for trans, box in taps
                      if box.overlaps(reach) and not box.inside(region)]
            if wanted:
                tap = tile.create_cell(tap_name + '_tile')
                tap.copy_tree(layout.cell(tap_index))
                for trans, _ in wanted:
                    cell.insert(db.DCellInstArray(tap.cell_index(), trans))
            cell.flatten(True)
            tile.write(os.path.join(out, name + '.gds'))
            layout.prune_cell(piece, -1)   # with its children that nothing else uses
            tiles.append({'name': name, 'core': core, 'top': top.name})
    with open(os.path.join(out, 'tiles.json'), 'w') as channel:
        json.dump({'gds': gds, 'die': [die.left, die.bottom, die.right, die.top],
                   'tile_um': TILE_UM, 'halo_um': HALO_UM, 'tiles': tiles}, channel, indent=1)
    print(f'{len(tiles)} tiles of {width:.2f} x {height:.2f} um with a halo of {HALO_UM} um in {out}, '
          f'with the {len(taps)} tap cells within {LATCH_UP_UM} um of each')
    return 0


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


NUMBER_PAIR = re.compile(r'(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)')


def read_tile(path, top, core, last_column, last_row):
    """Markers of one tile's report whose centre lies in its core, by rule."""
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
    items = root.find('items')
    if items is None:
        raise ValueError('no items')
    found = []
    for item in items.iter('item'):
        key = item.find('category').text.strip("'")
        if key not in rules:
            raise ValueError(f'an item names category {key!r}, which the report does not have')
        cell = item.find('cell')
        cell = cell.text if cell is not None else ''
        if cell != top:
            raise ValueError(f'a {rules[key]} marker lies in cell {cell!r}, not in the flat top cell {top}')
        value = item.find('values/value')
        points = [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(value.text if value is not None else '')]
        if not points:
            raise ValueError(f'a {rules[key]} marker has no place: {value.text if value is not None else ""!r}')
        x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
        y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        inside_x = core[0] <= x < core[2] or (last_column and x == core[2])
        inside_y = core[1] <= y < core[3] or (last_row and y == core[3])
        if inside_x and inside_y:
            found.append((rules[key], f'({x:.3f}, {y:.3f})'))
    return found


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


def judge(folder, draws):
    stock = set()
    if not draws:
        fail('no sign-off draw names the rules that it does not judge')
    for draw in draws:
        try:
            listed, failed = read_draw(draw)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            fail(f'{draw}: {error}')
            continue
        stock |= listed
        print(f'{draw}: {len(listed)} rules not judged, {len(failed)} failed'
              + (f' ({", ".join(sorted(failed))})' if failed else ''))

    try:
        with open(os.path.join(folder, 'tiles.json')) as channel:
            plan = json.load(channel)
        tiles = plan['tiles']
    except (OSError, ValueError, KeyError) as error:
        fail(f'{folder}/tiles.json: {error}')
        tiles = []
    print(f'tiles: {len(tiles)}' + (f' of {plan["tile_um"]} um or less with a halo of {plan["halo_um"]} um,'
                                    f' over the die {plan["die"]} of {plan["gds"]}' if tiles else ''))
    right = max((t['core'][2] for t in tiles), default=0)
    upper = max((t['core'][3] for t in tiles), default=0)
    counts = collections.Counter()
    places = collections.defaultdict(list)
    read = 0
    for tile in tiles:
        base = os.path.join(folder, tile['name'])
        try:
            with open(base + '.log') as channel:
                lines = channel.read().strip().splitlines()
            if not lines or not lines[-1].startswith('Total elapsed'):
                fail(f'{base}.log: the deck did not finish')
                continue
            found = read_tile(base + '.lyrdb', tile['top'], tile['core'],
                              tile['core'][2] == right, tile['core'][3] == upper)
        except (OSError, ValueError, ET.ParseError, AttributeError) as error:
            fail(f'{base}: {getattr(error, "strerror", None) or error}')
            continue
        read += 1
        for rule, place in found:
            counts[rule] += 1
            if len(places[rule]) < 5:
                places[rule].append(place)
    print(f'tiles read: {read} of {len(tiles)}')
    print(f'rules not judged, from the draws: {len(stock)}')
    print(f'{"rule":24s} {"markers":>8s}  judged')
    for rule in sorted(counts):
        print(f'{rule:24s} {counts[rule]:8d}  {"no" if rule in stock else "yes"}')
    for rule in sorted(counts):
        if rule not in stock:
            fail(f'rule {rule}: {counts[rule]} markers, at ' + '; '.join(places[rule]) + ' um')
    judged = sum(n for rule, n in counts.items() if rule not in stock)
    print(f'markers: {sum(counts.values())}, in judged rules: {judged}')
    print('DRC FULL FAIL' if failures else 'DRC FULL PASS')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    clip_command = commands.add_parser('clip')
    clip_command.add_argument('--gds', required=True)
    clip_command.add_argument('--out', required=True)
    judge_command = commands.add_parser('judge')
    judge_command.add_argument('--tiles', required=True)
    judge_command.add_argument('draws', nargs='*')
    args = parser.parse_args()
    if args.command == 'clip':
        return clip(args.gds, args.out)
    return judge(args.tiles, args.draws)


if __name__ == '__main__':
    sys.exit(main())
