Flow run 19: release 1.3 from an empty build
============================================

Run 19 is one ``make signoff RECORD=1`` in a clean checkout of commit 973d27f with an
empty ``build/``, on the machine of runs 17 and 18. Its flow is that of run 18 (commit
7ee4b75: the global-route hold margin sized from the measured spread); the commits
between change records, documents and a probe script that no stage reads. It took 8,583
s (2.4 hours) at 8 threads (14 in detailed routing), the last 40 minutes beside other
jobs, and ended with exit status 0.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          51        55,187 cells by sign-off's count, as in runs 16 to 18
floorplan, grid    58
placement          399       ``optimize_mirroring`` mirrored 19,929 cells (run 17
                             on this machine, from the same inputs: 19,930); the
                             placed DEFs differ in three cells' orientation only
clock tree         420       5,769 hold cells, setup +11.3 ps and hold +0.4 ps on
                             the estimate, as in run 17
global route       1,839     0 overflow; 9,733 hold cells (993.3 um\ :sup:`2`) and
                             75,226 instances after the stage's repair, setup
                             -19.2 ps and hold +11.3 ps on the estimate (run 18:
                             9,688, 75,177, -1.18 ps)
detailed route     3,234     0 markers, one detailed route
extraction,        280       routed setup -17.6 ps and hold -0.18 ps at FF at first;
repair, swaps                the repair stage added no cell (seven clock drivers to
                             their SLVT twins, for leaves over 68 ps at SS), and
                             eight threshold swaps gave setup +10.6 ps
via mend           130       two VIA12 cuts moved, +20 nm on ``clknet_leaf_2_clk``
                             and -22 nm on ``clock_split_2_net``, as in runs 15, 17
                             and 18; none left
finish, views      206       16,773 um\ :sup:`2`, 59%; 70,547 cells, 2,474 SLVT
                             (3.5%)
ECO round 1        339       89 threshold swaps from -27.4 ps to +10.0 ps at 962
                             ps, none added, none moved (0.13% of 70,565)
=================  ========  =====================================================

Three mirrored cells were enough to change the global route's repair: setup on the
estimate ended at -19.2 ps against run 18's -1.18 ps, with 45 more hold cells. Routing
and the swap stage made up the difference, and the recorded figures lie within 1.3 ps of
setup and 0.1 ps of hold of run 18's.

Sign-off
--------

Both runs ended ``SIGNOFF PASS``: the base with 28 checks passed (``signoff_run19.txt``)
and ECO round 1 with 29 (``signoff_eco_run19.txt``); ``record`` wrote the figures to
``signoff.csv`` and compared none. The ECO round's timing summary is
``eco_round1_summary_run19.txt``.

================================  ================  ================  ================
figure                            run 18 base       run 19 base       run 19 refresh
================================  ================  ================  ================
setup at SS                       +11.8 ps          +10.6 ps          +10.0 ps (962 ps)
hold (worst corner, FF)           +2.5 ps           +2.4 ps           +2.4 ps
standard-cell area                10,412 um2        10,417 um2        10,417 um2
wire length                       470,207 um        471,945 um        471,945 um
power at the workload, TT         65.92 mW          65.94 mW          67.39 mW
================================  ================  ================  ================

Other sign-off items of run 19: setup +141.9 ps at TT and +199.7 ps at FF (refresh
+128.4 and +183.8), shift mode +5.24 ns (refresh +5.26); hold +3.7, +6.2 and +2.4 ps at
SS, TT and FF in both revisions; port registers within 31.7 ps of the mean clock arrival
at SS (limit 50, 48.1 for the refresh), 21.6 at TT and 16.2 at FF; register clock slew
39.8 ps at TT (limit 60); worst signal slew 286.9 ps at SS (limit 320); IR drop 1.82% on
VDD and 1.93% on VSS (13.5 mV), 1.86% and 1.97% for the refresh; DRC on sign-off's draw
of 65 windows: no marker beyond 28,701 in the 17 stock rules, in both revisions. The
``rtl`` check left 47 of 38,648 compare points to random cycles (46 in runs 16 to 18),
all of them lane multiplier products.

The project's own checks passed in the same run (``clocks_run19.txt``): scan shift
through all 16 chains of the final netlist, the four-state reset check, the SLVT share
(2,474 of 70,547 cells, 3.5%), the floorplan targets, clock arrivals over all 11,851
registers, every clock net under the 100 ps clock transition limit (worst 71.6 ps at SS;
SRAM clock pins 32.9 to 37.5 ps, the worst ``u_port2.u_index_ram.u_macro/wclk``), and the
scan enable tree (586 buffers, five deep, 305.3 to 364.8 ps of insertion delay at SS,
worst slew 142.3 ps in shift mode). ``make check-views`` read every view of both
revisions back against its database, and each ``-bad`` target failed as it should.

After the run, in the same checkout: ``signoff run --release`` on both databases compared
every figure with the ``signoff.csv`` that the run wrote and ended ``SIGNOFF PASS`` with 29
and 30 checks passed (``signoff_release_run19.txt``), and the whole-die DRC with
``make drc-full``'s commands found no marker in a judged rule in either revision (122,036
in the 17 stock rules, ``drc_full_run19.txt``). ``signoff run --only electrical`` on the
base with the clock transition limit lowered to 20 ps in a scratch copy of both SDCs
passed again at every corner, although clock nets reach 71.6 ps at SS, so the row
``clock_path_limit`` stays. The measured spread of the run's global-route estimate is in
``hold_correlation_run19.rst``.

The flow's hold against sign-off's
----------------------------------

The flow's own final report (``7_final_hold.rpt``) reads hold at FF as -7.40 ps, on
``batch0_ready`` to ``u_port0.u_skid.entry2[128]_reg/D``, where sign-off reads +2.37 ps
on the same path. The port budgets are set against the register nearest the mean clock
arrival (``at_mean_arrival``), and that register is chosen when the constraints are read.
The flow's stages read the constraints with the database (``read_design`` in
``flow/setup.tcl``), before the routed parasitics, so the choice rests on timing without
wires. The finish stage took
``u_pipes.g_pipe[0].u_walker.g_row[0].u_row.index[0]_reg/CLK``, whose clock reaches it at
218.5 ps at FF; sign-off, with its extraction loaded, took
``u_port2.g_slot[0].triangles[3]_reg/CLK`` at 228.2 ps. A session that reads the same
final database and SPEF first and the constraints after them read the path at +2.61 ps
(reference ``u_port3.u_prefetch.g_entry[3].word_b[55]_reg/CLK``); the 0.24 ps left
against sign-off comes from loading both corners at once, where sign-off loads one. The
ECO round reads its parasitics before its constraints, and its own session read hold at
FF as +2.6 ps.

The repair stage, which also read the constraints before its parasitics, judged hold at
+2.89 ps after its seven clock swaps, close to sign-off's figure by chance; the swap stage
got -7.40 ps. In run 18 the flow's stages and sign-off read the same worst hold (+2.46
ps). Here the flow's figure was 9.8 ps more pessimistic than sign-off's; nothing bounds
the difference in the other direction, and sign-off's figure is the one that counts.
Reading the parasitics before the constraints in the stages after routing removes most
of it; that change was made after this run (commit d2fd189, ``flow_run20.rst``).
