Flow run 17: release 1.2's commit from an empty build on another machine
=========================================================================

Run 17 is one ``make signoff`` (without ``RECORD=1``, so that sign-off compares each run's
figures with ``runs/signoff.csv``, which holds flow run 16's) in a clean checkout of
commit 0b02f5e with an empty ``build/``, on a machine of the same kind as run 16's but not
the same one. No stage's inputs differ from run 16's (commit aafda30); the commits between
change documents and records only. It took 8,027 s (2.2 hours) at 8 threads (14 in
detailed routing) and ended with exit status 0. This machine is faster: detailed routing
took 2,983 s against run 16's 7,073.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          43        55,187 cells by sign-off's count, as in run 16
floorplan, grid    55
placement          390       ``optimize_mirroring`` mirrored 19,930 cells, as in run
                             13 (run 16: 19,929)
clock tree         406       5,769 hold cells, setup +11.3 ps and hold +0.4 ps on
                             the estimate, as in runs 13 and 16
global route       1,829     0 overflow; 9,804 hold cells and 75,293 instances
                             after the stage's repair, setup -4.27 ps and hold
                             +2.50 ps on the estimate: run 13's figures
detailed route     2,983     0 markers, one detailed route
extraction,        250       routed setup -11.6 ps and hold +2.7 ps at first; the
repair, swaps                repair stage added no cell (five drivers to their SLVT
                             twins: four clock cells, one slew driver); 19
                             threshold swaps, setup +11.45 ps
via mend           104       two VIA12 cuts too close to a clock gate's own V1 cut
                             moved, +20 nm on ``clknet_leaf_2_clk`` and -22 nm on
                             ``clock_split_2_net``, as in run 15; none left
finish, views      153       setup +11.45 ps at SS and hold +2.67 ps at FF on the
                             flow's extraction; 16,779 um\ :sup:`2`, 59%
ECO round 1        399       68 threshold swaps from -22.9 ps to +10.9 ps at 962 ps,
                             none added, none moved
=================  ========  =====================================================

The stages to global route gave run 13's figures, as the placement's mirrored count
says; the routed figures are close to run 15's (16,779 um\ :sup:`2`, two cuts mended),
but not equal to them, and no database of run 13 or 15 was at hand to compare byte for
byte.

Sign-off
--------

Both runs ended ``SIGNOFF PASS``: the base with 29 checks passed
(``signoff_run17.txt``) and ECO round 1 with 30 (``signoff_eco_run17.txt``). In both,
``record`` compared the run's figures with run 16's and passed 19 of 19 items: sign-off's
record tolerance is 2% of each figure and 2% of the period for a slack.

================================  ================  ================  ================
figure                            run 16 base       run 17 base       run 17 refresh
================================  ================  ================  ================
setup at SS                       +11.7 ps          +9.0 ps           +10.8 ps (962 ps)
hold (worst corner, FF)           +2.1 ps           +2.7 ps           +2.7 ps
standard-cell area                10,421 um2        10,423 um2        10,423 um2
wire length                       471,038 um        470,632 um        470,632 um
power at the workload, TT         65.93 mW          65.92 mW          67.37 mW
================================  ================  ================  ================

Sign-off's worst setup path at SS is the input ``batch3_ready`` to
``batch3_data[115]_reg/D``, 2.4 ps below the flow's own figure for the same database
(+11.45 ps); in run 16 the two were equal. Other sign-off items of run 17: setup +134.6 ps
at TT and +195.2 ps at FF (refresh +123.8 and +179.2), shift mode +5.24 ns; hold +14.3,
+9.2 and +2.7 ps at SS, TT and FF in both revisions; port registers within 31.5 ps of the
mean clock arrival at SS (limit 50, 48.1 for the refresh), 20.7 at TT and 14.7 at FF;
register clock slew 39.3 ps at TT (limit 60); worst signal slew 306.1 ps at SS (limit
320); IR drop 1.82% on VDD and 1.93% on VSS, 1.86% and 1.97% for the refresh; DRC on
sign-off's draw of 65 windows: no marker beyond 28,492 in the 17 stock rules.

The project's own checks passed in the same run (``clocks_run17.txt``): scan shift
through all 16 chains of the final netlist, the four-state reset check, the SLVT share
(2,483 of 70,614 cells, 3.5%), the floorplan targets, clock arrivals over all 11,851
registers, every clock net under the 100 ps clock transition limit (worst 70.5 ps at SS;
SRAM clock pins 32.8 to 37.6 ps, the worst ``u_port2.u_index_ram.u_macro/wclk``), and the
scan enable tree (586 buffers, five deep, 297.8 to 362.7 ps of insertion delay at SS,
worst slew 139.6 ps in shift mode). ``make check-views`` read every view of both
revisions back against its database, and each ``-bad`` target failed as it should.

What it shows
-------------

A clean checkout of release 1.2's commit, built from nothing on another machine, signs
off both revisions and repeats the committed record within sign-off's tolerance. It
does not repeat run 16's layout: of three machines of this kind, two (runs 13 and 17)
mirrored 19,930 cells in placement and one (run 16) 19,929, and every figure after
placement follows from that. Setup at SS moved by -2.7 ps against run 16 (the tolerance
is 20 ps) and hold by +0.6 ps.
