Flow run 15: the V1 cuts mended, and DRC over the whole die
===========================================================

Run 15 takes flow run 14's base up to its threshold swaps and adds one stage before the
finish: the via mend of commit c8b8e04 (``flow/via_mend.py``). Run 14's wider DRC draws
had found one ``V1.S.2`` marker at each of two places, both on the ``CLK`` pin of an
``ICGx8DC`` clock gate: the router had landed a VIA12 4 nm off in x and 18 nm off in y
from the cell's own V1 cut under its M2 pin strap, 18.4 nm corner to corner, where the
deck wants 23 nm. The technology LEF gives V1 a single spacing of 18 nm, so the router
keeps to the LEF and not to the deck's corner rule.

How the run was made
--------------------

Both steps ran in one clean checkout of commit c8b8e04 over run 14's build cache:

- ``make finish``: the stamps of every stage up to the threshold swaps were those of run
  14, so make began at the new via-mend stage, then the finish and the GDS
- ``make signoff RECORD=1``: views, both sign-off runs, ECO round 1 (which ends with the
  same mend), the project's own checks, the refresh revision's views and the read-back of
  both, in 3,735 s

Stages up to the threshold swaps are therefore run 14's (``flow_run14.rst``), built from
the same inputs.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
via mend           291       204,789 VIA12 cuts of routed nets held to every V1 cut
                             around them; two too close, both moved; none left
finish             142       fill, final database, netlist and extraction: setup
                             +10.4 ps at SS, hold +2.3 ps at FF, 16,779
                             um\ :sup:`2`, 59%
views              116       both corners, one a session
ECO round 1                  81 threshold swaps as in run 14, setup +10.3 ps at
                             962 ps on the round's own extraction; the mend moved
                             no cut
=================  ========  =====================================================

The two cuts (``build/tess_out/reports/6_6_via_mend.txt``):

==================  ======================  ==========  ==========================================
net                 VIA12 at (um)           move        clock gate whose own V1 it stood beside
==================  ======================  ==========  ==========================================
clknet_leaf_2_clk   (42.021, 54.729)        +20 nm      u_port0.u_index_ram.u_read_gate.u_icg
clock_split_2_net   (171.621, 119.691)      -22 nm      u_front.u_factor_ram3.u_clock_gate.u_icg
==================  ======================  ==========  ==========================================

The first cut moved away from the gate's cut to 30 nm at the corners, since the net's M2
does not reach far enough the other way; the second lines up with it across the track,
18 nm apart, as 127 other cuts of the block already stand. Only the two wires changed:
the DEF of the mended database differs from run 14's in those two lines. ``make
via-mend-bad`` runs the stage on the unmended database with no room to move, and it
failed as it should, naming the first cut.

Sign-off
--------

Both runs ended ``SIGNOFF PASS``: the base with 28 checks passed (``signoff_run15.txt``)
and ECO round 1 with 29 (``signoff_eco_run15.txt``). Every recorded figure came out as
in run 14, so ``signoff.csv`` did not change: setup +10.4 ps at SS, hold +2.3 ps at FF,
ports within 31.8 ps of the mean, register clock slew 39.9 ps at TT, IR drop 1.82% and
1.93%, 65.9 mW for the base; +10.8 ps at 0.962 ns and 67.4 mW for the refresh. The
project's own checks passed as in run 14 (``clocks_run15.txt``); one SRAM clock pin's
capture figure moved by 0.1 ps (``u_front.u_factor_ram3.u_macro/clk``, behind the second
mended net). The layout picture is run 14's, ``final_run14.png``, since a move of 20 nm
does not show at its scale.

``signoff run --release`` on both databases, in the same checkout of c8b8e04, compared
every figure with ``signoff.csv`` and ended ``SIGNOFF PASS tess_out: 29 passed`` and
``SIGNOFF PASS tess_out-eco: 30 passed`` (``signoff_release_run15.txt``).

DRC
---

Sign-off's own draw passed on both revisions (65 of 325 windows). The three further
draws that had found ``V1.S.2`` on run 14's base (seeds 4, 7 and 8, each ``signoff run
--only drc --seed N -j 3``) pass on run 15's.

The whole die was then checked by ``make drc-full``'s commands (``drc_full_run15.txt``):
the flow's deck on 91 flattened tiles of each revision, each with a 1 um halo and every
tap cell within 31 um, judged against the rules that sign-off's draws on the same
database judge. Neither revision has a marker in a judged rule; the 121,878 markers of
each lie in the 17 rules that sign-off does not judge. A first try of the deck over the
whole GDS at once was stopped by the kernel's out-of-memory killer at 11 to 13 GB, a third of the way
through its rules after 70 minutes, and a first version of the tiles counted six ``ACTIVE.LUP.1``
markers in tile cores, because the latch-up rule looks for a tap 30 um away, beyond the
halo; tap cells within 31 um now come into each tile, and the markers went. On a clip of
run 14's layout around (42.04, 54.73) um the same judge fails ``V1.S.2`` at (42.010,
54.711) um, and on the same clip of the mended layout it passes.

The tool row on the clock transition limit was tried again: with the scratch SDCs that
hold clock nets to 20 ps, ``signoff run --only electrical`` passed run 15's base at every
corner, so the row stays and ``make macro-clocks`` stands in.

Not done in this run
--------------------

The global-route stage still holds its 12 ps hold margin (18 ps at SRAM inputs); the
study of its cause is ``hold_correlation_run13.rst``. A change there costs a global and
detailed route of the whole block, about three hours on this machine.
