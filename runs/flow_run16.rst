Flow run 16: both revisions from an empty build in one make
============================================================

Run 16 is one ``make signoff RECORD=1`` in a clean checkout of commit aafda30 with an
empty ``build/``: every stage from synthesis to GDS, the base's views and sign-off run, ECO
round 1 with its timing summary and sign-off run at 0.962 ns, the project's own checks on
the final netlist, the refresh revision's views and the read-back of both revisions'
views. It took 15,852 s (4.4 hours) at 8 threads (14 in detailed routing) and ended with
exit status 0. No stage's inputs differ from run 15's (commit c8b8e04); the commits
between change documents, records and test-case generators only.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          68        the same netlist as run 13, byte for byte
floorplan, grid    87        the same databases as run 13, byte for byte
placement          610       one flip-flop mirrored otherwise than in run 13 (below)
clock tree         679       5,769 hold cells, setup +11.3 ps and hold +0.4 ps on
                             the estimate, as in run 13
global route       2,871     0 overflow; 9,785 hold cells after the stage's repair
                             (run 13: 9,804); setup -17.1 ps, hold +10.5 ps on the
                             global-route estimate
detailed route     7,073     0 markers after seven passes, one detailed route
extraction,        357       routed setup -34.5 ps and hold +1.2 ps at first; the
repair, swaps                repair stage added no cell (four drivers to their SLVT
                             twins: two clock cells, one leaf driver for hold, one
                             slew driver); 15 threshold swaps, setup +11.7 ps
via mend           179       one VIA12 too close to a clock gate's own V1 cut, on
                             ``clock_split_2_net`` at (171.621, 119.691) um, moved
                             -22 nm as in run 15; none left
finish, views      232       setup +11.7 ps at SS and hold +2.1 ps at FF on the
                             flow's extraction; 16,776 um\ :sup:`2`, 59%
ECO round 1        570       69 threshold swaps from -26.3 ps to +10.5 ps at 962 ps,
                             none added, none moved; the mend moved no cut
=================  ========  =====================================================

The placement of run 13 was not repeated exactly: ``optimize_mirroring`` mirrored 19,929
cells against run 13's 19,930, and one flip-flop
(``u_port1.vertex_write_data[120]_reg``) stands ``N`` where run 13's stood ``FN``; every
stage after it differs from run 13's from there. A second run of the placement stage on
this machine, from run 16's grid database at the same 8 threads, wrote the same DEF as run
16 byte for byte, so the stage repeats on one machine; run 13 was made on an earlier
machine of the same kind, and the cause of the difference was not found. An upstream
change to make ``optimize_mirroring`` deterministic exists (OpenROAD pull request 10573);
whether the installed build holds it was not checked. Runs 17 and 19, later and on one
machine, mirrored 19,930 and 19,929 cells from the same inputs, so the stage does not
always repeat on one machine either (``flow_run19.rst``).

Sign-off
--------

Both runs ended ``SIGNOFF PASS``: the base with 28 checks passed
(``signoff_run16.txt``) and ECO round 1 with 29 (``signoff_eco_run16.txt``). The
figures written to ``signoff.csv``:

================================  ================  ================  ================
figure                            run 15 base       run 16 base       run 16 refresh
================================  ================  ================  ================
setup at SS                       +10.4 ps          +11.7 ps          +10.5 ps (962 ps)
hold (worst corner, FF)           +2.3 ps           +2.1 ps           +2.1 ps
standard-cell area                10,423 um2        10,421 um2        10,421 um2
wire length                       470,563 um        471,038 um        471,038 um
power at the workload, TT         65.92 mW          65.93 mW          67.37 mW
================================  ================  ================  ================

Other sign-off items of run 16: setup +137.0 ps at TT and +195.4 ps at FF (refresh
+122.3 and +179.1), shift mode +5.25 ns; hold +13.6, +8.5 and +2.1 ps at SS, TT and FF in
both revisions; port registers within 35.7 ps of the mean clock arrival at SS (limit 50,
48.1 for the refresh), 23.7 at TT and 17.3 at FF; register clock slew 42.5 ps at TT (limit
60); worst signal slew 293.6 ps at SS (limit 320); IR drop 1.82% on VDD and 1.93% on VSS
(13.5 mV), 1.86% and 1.97% for the refresh; DRC on sign-off's draw of 65 windows: no
marker beyond 28,680 in the 17 stock rules, in both revisions.

The project's own checks passed in the same run (``clocks_run16.txt``): scan shift
through all 16 chains of the final netlist, the four-state reset check, the SLVT share
(2,479 of 70,590 cells, 3.5%), the floorplan targets, clock arrivals over all 11,851
registers, every clock net under the 100 ps clock transition limit (worst 70.1 ps at SS;
SRAM clock pins 32.9 to 37.7 ps, the worst ``u_port2.u_index_ram.u_macro/wclk``), and the
scan enable tree (586 buffers, five deep, 310.1 to 369.8 ps of insertion delay at SS,
worst slew 147.0 ps in shift mode). ``make check-views`` read every view of both
revisions back against its database, and each ``-bad`` target failed as it should.

``signoff run --release`` on both databases, in the same checkout of aafda30, compared
every figure with ``signoff.csv`` and ended ``SIGNOFF PASS tess_out: 29 passed`` and
``SIGNOFF PASS tess_out-eco: 30 passed`` (``signoff_release_run16.txt``).

The tool row on the clock transition limit was tried again on run 16's base (signoff
1.6d, as before): with the scratch SDCs that hold clock nets to 20 ps, ``signoff run
--only electrical`` passed at every corner while the clock nets reach 70.1 ps, so the row
stays and ``make macro-clocks`` stands in.

``make drc-full``'s commands on run 16's base (``drc_full_run16.txt``): no marker in a rule
that sign-off's draw judges, 122,117 markers in the 17 stock rules (run 15: 121,878). The
refresh revision's tiles were still running when this record was written; its result is
not here.

The ECO round's timing summary is ``eco_round1_summary_run16.txt``: 69 threshold swaps,
0.10% of the base's 70,608 cells with a signal pin against the 3% limit, none moved
against 5%. The picture is ``final_run16.png``.

Hold cells
----------

``scripts/hold_cells.tcl`` on run 16's databases: 5,769 hold cells after the clock tree,
9,785 (998.7 um\ :sup:`2`, 9.6% of the standard-cell area) after global route and in the
final database, since the repair stage after routing added none. By class, run 13's
count (``flow_run13.rst``) stands: scan shift ``SI`` paths take two thirds. What the
global-route stage's extra SRAM margin costs is in ``hold_margin_probe.rst``.
