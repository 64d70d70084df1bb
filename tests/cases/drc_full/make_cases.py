"""Writes the hand-written cases of 'make drc-full-bad' into a folder.

draw stands for a sign-off draw that lists rule M1.S.2 without failing it. sound has two
tiles of 5 um: markers of M1.S.2 in the first tile's core (the category with a blank
name, as the flow's deck writes it) and one V1.S.2 marker in its halo, beyond the core,
so the judge must pass it. bad has a V1.S.2 marker in the first tile's core, a second
tile whose log stops before the deck's last line and a third tile with no files; with
the draw folder no_draw, which is not written, that run must fail on all four. The
texts are written by hand here; none comes from a layout or sign-off run.

Usage: python3 tests/cases/drc_full/make_cases.py OUT_FOLDER
"""
import os
import sys

# path under the folder: text
FILES = {
    'bad/tile_0.log': '"output" in: deck:1\nWriting report database: tile.lyrdb ..\nTotal elapsed: 1.000s  Memory: 100.00M\n',
    'bad/tile_0.lyrdb': '<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <description>Hand-written case for scripts/drc_full.py</description>\n <original-file/>\n <generator/>\n <top-cell>tiny</top-cell>\n <tags>\n </tags>\n <categories>\n  <category>\n   <name>\'  \'</name>\n   <description>\'M1.S.2 : Min. spacing between two M1 edges, when one edge is &gt; 36 nm : 25nm\'</description>\n   <categories>\n   </categories>\n  </category>\n  <category>\n   <name>\'V1.S.2\'</name>\n   <description>\'V1.S.2 : Min. corner-to-corner spacing between two V1 instances : 23nm\'</description>\n   <categories>\n   </categories>\n  </category>\n </categories>\n <cells>\n  <cell>\n   <name>tiny</name>\n   <variant/>\n   <references>\n   </references>\n  </cell>\n </cells>\n <items>\n  <item>\n   <tags/>\n   <category>\'  \'</category>\n   <cell>tiny</cell>\n   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <values>\n    <value>polygon: (1.0,1.0;1.0,1.02;1.02,1.02;1.02,1.0)</value>\n   </values>\n  </item>\n  <item>\n   <tags/>\n   <category>\'V1.S.2\'</category>\n   <cell>tiny</cell>\n   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <values>\n    <value>edge-pair: (2.008,2.697;2.008,2.715)|(2.012,2.72;2.012,2.738)</value>\n   </values>\n  </item>\n </items>\n</report-database>\n',
    'bad/tile_1.log': '"output" in: deck:1\n"space" in: deck:2\n',
    'bad/tile_1.lyrdb': '<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <description>Hand-written case for scripts/drc_full.py</description>\n <original-file/>\n <generator/>\n <top-cell>tiny</top-cell>\n <tags>\n </tags>\n <categories>\n  <category>\n   <name>\'  \'</name>\n   <description>\'M1.S.2 : Min. spacing between two M1 edges, when one edge is &gt; 36 nm : 25nm\'</description>\n   <categories>\n   </categories>\n  </category>\n  <category>\n   <name>\'V1.S.2\'</name>\n   <description>\'V1.S.2 : Min. corner-to-corner spacing between two V1 instances : 23nm\'</description>\n   <categories>\n   </categories>\n  </category>\n </categories>\n <cells>\n  <cell>\n   <name>tiny</name>\n   <variant/>\n   <references>\n   </references>\n  </cell>\n </cells>\n <items>\n </items>\n</report-database>\n',
    'bad/tiles.json': '{\n "gds": "hand-written",\n "die": [\n  0,\n  0,\n  15,\n  5\n ],\n "tile_um": 5.0,\n "halo_um": 1.0,\n "tiles": [\n  {\n   "name": "tile_0",\n   "core": [\n    0.0,\n    0,\n    5.0,\n    5.0\n   ],\n   "top": "tiny"\n  },\n  {\n   "name": "tile_1",\n   "core": [\n    5.0,\n    0,\n    10.0,\n    5.0\n   ],\n   "top": "tiny"\n  },\n  {\n   "name": "tile_2",\n   "core": [\n    10.0,\n    0,\n    15.0,\n    5.0\n   ],\n   "top": "tiny"\n  }\n ]\n}',
    'draw/drc/violations.txt': 'M1.S.2 1.0 1.0 1.02 1.02\nM1.S.2 3.0 1.0 3.02 1.02\n',
    'draw/report.json': '{"checks": {"drc": {"status": "pass", "items": [\n  {"name": "gds/wires", "status": "pass", "text": "hand-written case"},\n  {"name": "deck", "status": "pass", "text": "hand-written case"}]}}}\n',
    'sound/tile_0.log': '"output" in: deck:1\nWriting report database: tile.lyrdb ..\nTotal elapsed: 1.000s  Memory: 100.00M\n',
    'sound/tile_0.lyrdb': '<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <description>Hand-written case for scripts/drc_full.py</description>\n <original-file/>\n <generator/>\n <top-cell>tiny</top-cell>\n <tags>\n </tags>\n <categories>\n  <category>\n   <name>\'  \'</name>\n   <description>\'M1.S.2 : Min. spacing between two M1 edges, when one edge is &gt; 36 nm : 25nm\'</description>\n   <categories>\n   </categories>\n  </category>\n  <category>\n   <name>\'V1.S.2\'</name>\n   <description>\'V1.S.2 : Min. corner-to-corner spacing between two V1 instances : 23nm\'</description>\n   <categories>\n   </categories>\n  </category>\n </categories>\n <cells>\n  <cell>\n   <name>tiny</name>\n   <variant/>\n   <references>\n   </references>\n  </cell>\n </cells>\n <items>\n  <item>\n   <tags/>\n   <category>\'  \'</category>\n   <cell>tiny</cell>\n   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <values>\n    <value>polygon: (1.0,1.0;1.0,1.02;1.02,1.02;1.02,1.0)</value>\n   </values>\n  </item>\n  <item>\n   <tags/>\n   <category>\'  \'</category>\n   <cell>tiny</cell>\n   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <values>\n    <value>polygon: (1.0,1.0;1.0,1.02;1.02,1.02;1.02,1.0)</value>\n   </values>\n  </item>\n  <item>\n   <tags/>\n   <category>\'V1.S.2\'</category>\n   <cell>tiny</cell>\n   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <values>\n    <value>edge-pair: (5.308,2.697;5.308,2.715)|(5.312,2.72;5.312,2.738)</value>\n   </values>\n  </item>\n </items>\n</report-database>\n',
    'sound/tile_1.log': '"output" in: deck:1\nWriting report database: tile.lyrdb ..\nTotal elapsed: 1.000s  Memory: 100.00M\n',
    'sound/tile_1.lyrdb': '<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <description>Hand-written case for scripts/drc_full.py</description>\n <original-file/>\n <generator/>\n <top-cell>tiny</top-cell>\n <tags>\n </tags>\n <categories>\n  <category>\n   <name>\'  \'</name>\n   <description>\'M1.S.2 : Min. spacing between two M1 edges, when one edge is &gt; 36 nm : 25nm\'</description>\n   <categories>\n   </categories>\n  </category>\n  <category>\n   <name>\'V1.S.2\'</name>\n   <description>\'V1.S.2 : Min. corner-to-corner spacing between two V1 instances : 23nm\'</description>\n   <categories>\n   </categories>\n  </category>\n </categories>\n <cells>\n  <cell>\n   <name>tiny</name>\n   <variant/>\n   <references>\n   </references>\n  </cell>\n </cells>\n <items>\n </items>\n</report-database>\n',
    'sound/tiles.json': '{\n "gds": "hand-written",\n "die": [\n  0,\n  0,\n  10,\n  5\n ],\n "tile_um": 5.0,\n "halo_um": 1.0,\n "tiles": [\n  {\n   "name": "tile_0",\n   "core": [\n    0.0,\n    0,\n    5.0,\n    5.0\n   ],\n   "top": "tiny"\n  },\n  {\n   "name": "tile_1",\n   "core": [\n    5.0,\n    0,\n    10.0,\n    5.0\n   ],\n   "top": "tiny"\n  }\n ]\n}',
}


def main():
    root = sys.argv[1]
    for path, text in FILES.items():
        target = os.path.join(root, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, 'w') as channel:
            channel.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
