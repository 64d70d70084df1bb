Flow run 18: the global-route hold margin sized from the measured spread
=========================================================================

Commit 7ee4b75 changes one stage, global route: hold is repaired to the 12 ps margin for
every class, and the SRAM clock pins no longer get 6 ps more hold uncertainty at that
stage. Flow run 13's comparison of this stage's estimate with the routed extraction
(``hold_correlation_run13.rst``) measured the worst loss at 10.6 ps over all endpoints
within 20 ps of the margin and 7.3 ps at SRAM inputs, so the SRAM inputs' extra 6 ps was
not what their spread asks for (``hold_margin_probe.rst``, probe 1).

Run 18 is one ``make signoff RECORD=1`` in a clean checkout of commit 7ee4b75 whose
``build/`` held flow run 17's databases up to the clock tree (synthesis, floorplan, grid,
placement, clock tree), copied with their stamps. Those stages' inputs are the same in
both commits, so make took them as they were and began at global route; run 17 had made
them from an empty build on the same machine. From global route to the end the run took
7,731 s at 8 threads (14 in detailed routing), beside other jobs for part of it, and ended
with exit status 0.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
global route       1,849     0 overflow; 9,688 hold cells (988.8 um\ :sup:`2`) and
                             75,177 instances after the stage's repair, setup
                             -1.18 ps and hold +10.97 ps on the estimate: probe 1's
                             figures (run 17's stage: 9,804, 75,293, -4.27 ps)
detailed route     3,316     0 markers, one detailed route
extraction,        268       routed setup -0.02 ps and hold +2.46 ps at FF; the
repair, swaps                repair stage added no cell and no hold buffer (five
                             drivers to their SLVT twins: four clock cells, one
                             slew driver); three threshold swaps, setup +11.84 ps
via mend           122       two VIA12 cuts moved, +20 nm on ``clknet_leaf_2_clk``
                             and -22 nm on ``clock_split_2_net``, as in runs 15 and
                             17; none left
finish, views      196       setup +11.84 ps at SS and hold +2.46 ps at FF on the
                             flow's extraction; 16,767 um\ :sup:`2`, 59%; 9,688 hold
                             cells in the final database
ECO round 1        439       70 threshold swaps from -26.2 ps to +10.0 ps at 962 ps,
                             none added, none moved
=================  ========  =====================================================

Routed hold at FF is +2.46 ps at worst, above the repair stage's 2 ps floor, so the
stage placed no hold buffer. On the estimate no endpoint was under +10.97 ps, so the
worst routed endpoint lost at least 8.5 ps, inside the 12 ps margin. The block keeps one detailed route with 116
fewer hold cells than run 17 (11.8 um\ :sup:`2`).

Sign-off
--------

Both runs ended ``SIGNOFF PASS``: the base with 28 checks passed (``signoff_run18.txt``)
and ECO round 1 with 29 (``signoff_eco_run18.txt``); ``record`` wrote the figures to
``signoff.csv`` and compared none. The ECO round's timing summary is
``eco_round1_summary_run18.txt``.

================================  ================  ================  ================
figure                            run 17 base       run 18 base       run 18 refresh
================================  ================  ================  ================
setup at SS                       +9.0 ps           +11.8 ps          +10.0 ps (962 ps)
hold (worst corner, FF)           +2.7 ps           +2.5 ps           +2.5 ps
standard-cell area                10,423 um2        10,412 um2        10,412 um2
wire length                       470,632 um        470,207 um        470,207 um
power at the workload, TT         65.92 mW          65.92 mW          67.36 mW
================================  ================  ================  ================

Other sign-off items of run 18: setup +131.8 ps at TT and +194.9 ps at FF (refresh +123.2
and +179.1), shift mode +5.24 ns (refresh +5.26); hold +13.7, +8.2 and +2.5 ps at SS, TT
and FF in both revisions; port registers within 33.1 ps of the mean clock arrival at SS
(limit 50, 48.1 for the refresh), 22.2 at TT and 16.3 at FF; register clock slew 40.1 ps
at TT (limit 60); worst signal slew 301.5 ps at SS (limit 320); IR drop 1.82% on VDD and
1.93% on VSS (13.5 mV), 1.86% and 1.97% for the refresh; DRC on sign-off's draw of 65
windows: no marker beyond 28,718 in the 17 stock rules, in both revisions.

The project's own checks passed in the same run (``clocks_run18.txt``): scan shift
through all 16 chains of the final netlist, the four-state reset check, the SLVT share
(2,467 of 70,498 cells, 3.5%), the floorplan targets, clock arrivals over all 11,851
registers, every clock net under the 100 ps clock transition limit (worst 71.8 ps at SS;
SRAM clock pins 32.8 to 37.5 ps, the worst ``u_port2.u_index_ram.u_macro/wclk``), and the
scan enable tree (586 buffers, five deep, 294.5 to 362.2 ps of insertion delay at SS,
worst slew 155.3 ps in shift mode). ``make check-views`` read every view of both
revisions back against its database, and each ``-bad`` target failed as it should.

After the run, in the same checkout: ``signoff run --release`` on both databases compared
every figure with the ``signoff.csv`` that the run wrote and ended ``SIGNOFF PASS`` with 29
and 30 checks passed (``signoff_release_run18.txt``), and the whole-die DRC with
``make drc-full``'s commands found no marker in a judged rule in either revision (121,987
in the 17 stock rules, ``drc_full_run18.txt``).

What it does not show
---------------------

Run 18 is not a build from an empty ``build/`` of its own: its first five stages are run
17's. A checkout of commit 7ee4b75 built from nothing on this machine would make those
stages again from the same inputs; on this machine run 17's stages to global route gave
run 13's figures, but across machines the placement has not always repeated
(``flow_run17.rst``). The margin was sized from run 13's spread. Run 18's own spread, measured
afterwards endpoint by endpoint (``hold_correlation_run18.rst``), has a worst loss of
10.95 ps near the margin, inside the 12 ps.
