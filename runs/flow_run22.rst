Flow run 22: the via mend keeps the deck's M1 spacing
====================================================

Run 22 is one ``make signoff RECORD=1`` on flow run 21's build, in the main checkout at
commit 1865c37, which extends the via mend (``flow/via_mend.py``) to the M1 landing pads
of routed VIA12s. Commit 60fa18d, which changes only the interface specification, the
specification and the README, was committed while the ECO round ran, before either
sign-off run started. The via mend's inputs had changed (the script and the kit's cell
layouts that it now reads), so the stamps redid the mend and every stage after it; the
stages before it are run 21's, whose inputs are unchanged in commit 1865c37. It took
2,464 s at 8 threads, with the base's whole-die DRC tiles started beside it once its GDS
was written, and ended with exit status 0.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
via mend           250       one VIA12 moved, -6 nm in x (below); no V1 cut near
                             another; 87,372 of 205,856 pads stick out of the
                             cells' M1
finish, views      175       the same cell area, cell count and SLVT share as run 21
ECO round 1        344       the same 50 threshold swaps as run 21 (its
                             ``changes.txt`` is the same file); the round's via mend
                             moved nothing
sign-off           about     both revisions ``SIGNOFF PASS``
                   1,200
=================  ========  =====================================================

The mend
--------

The mend now draws the die's M1 as the GDS will have it: the kit's cell layouts placed as
the instances are, the supply grid's M1 and every routed VIA12's pad. It runs the deck's
``M1.S.1``, ``M1.S.3`` and ``M1.S.4-5`` lines with KLayout's module on every M1 polygon
within 31 nm of a pad that sticks out of the cells' M1, and moves along its M2 track each
VIA12 whose pad touches a marker, to the nearest place where the cut, its M2 and its M1
keep the stage's existing conditions and its pad touches no marker. On run 21's database
it found one marker, the one that the whole-die DRC had found (``M1.S.4-5`` at (88.19,
88.42) um):

.. code-block:: text

   _43298_ VIA12 (88.209, 88.443) um moved -6 nm in x: its M1 pad touched a M1.S.4-5 marker at (88181, 88406, 88202, 88433) nm
   VIA12 cuts moved: 1; cuts too close or M1 markers still there after the moves: 0

Before the flow run, the flow's deck was run on the M1 of a 4 um window of run 21's GDS
around that place, once as it stands and once with that pad moved by -6 nm: ``M1.S.4-5``
had one marker in the first and none in the second, and the window's other M1 markers,
in ``M1.S.2``, ``M1.W.1`` and ``M1.A.1``, which sign-off does not judge, had the same
counts in both (10, 15 and 19). ``make via-mend-bad``, after the flow run, runs the stage
on run 21's unmended database with no room to move (``MEND_SEARCH_NM=0``). It passed:
the stage failed with ``VIA MEND FAIL: net _43298_: no place within 0 nm along M2 for the
VIA12 at (88209, 88443) (its M1 pad touches a M1.S.4-5 marker at (88181, 88406, 88202,
88433) nm)`` and wrote no database.

The mend does not keep ``M1.S.2`` and ``M1.S.6``, which the kit's cells break by the
thousand and sign-off does not judge. A probe of the same drawing on run 21's mended
database counted 611 ``M1.S.2`` markers that touch a pad sticking out of the cells' M1.

Sign-off
--------

Both runs ended ``SIGNOFF PASS``: the base with 28 checks passed (``signoff_run22.txt``)
and ECO round 1 with 29 (``signoff_eco_run22.txt``). ``record`` wrote the figures to
``signoff.csv``, and the file did not change: every figure is run 21's. Every item of both
reports reads as in run 21 apart from the mutant draw, which used the bench with the
reset trials and caught 27 of 30 (run 21's ``make signoff``: 26 of 30, before the trials).
The project's own checks passed in the same run; the clock arrivals, SRAM clock pins,
scan enable tree, cell counts and floorplan facts are the same files as run 21's.

Whole-die DRC
-------------

The flow's deck over 91 tiles of each revision (``drc_full_run22.txt``; the base in 2,924
s at 4 jobs beside the sign-off runs, the refresh in 1,780 s at 6 jobs) found no marker in
a judged rule in either. Every rule that sign-off does not judge has the same count as in
run 21, 121,920 markers in all.

``signoff run --release`` on both databases, in a clean checkout of commit 60fa18d,
compared every figure with ``signoff.csv`` and ended ``SIGNOFF PASS tess_out: 29 passed``
and ``SIGNOFF PASS tess_out-eco: 30 passed`` (``signoff_release_run22.txt``), one after
the other, beside the refresh's DRC tiles.

The clock transition tool row was tried again on run 22's base: with the clock path limit
lowered to 20 ps in a scratch copy of both SDCs, ``signoff run --only electrical`` still
passed, while ``make macro-clocks`` reads 76.8 ps on the worst clock net.

Commit 4c33d9c restructures the mend (one function for a supply wire's shapes on a
layer, one for drawing the routed vias, moved cuts and pads taken out of their old grid
buckets) without changing its result. ``make build/tess_out/final.def``, ``make eco`` and
``make via-mend-bad`` at that commit, on run 22's build, redid the mend and the stages
after it up to both GDS files: the mend's report and the final DEF of the base and of ECO
round 1 are byte for byte run 22's, the round made the same 50 swaps, and the bad case
still fails on the ``M1.S.4-5`` marker. Sign-off was not run again.
