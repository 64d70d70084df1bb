Flow run 21: the core reset change from an empty build
======================================================

Run 21 is one ``make signoff RECORD=1`` in a clean checkout of commit 69d94df with an
empty ``build/``, on a new machine of the same kind as that of runs 17 to 20. Against run
20 it changes the RTL (commit 3a38dfe: ``patch_ready`` closes from the ``rst_n`` pin, and
``tess_reset_tree`` gives the early reset) and moves ``read_layout`` into
``flow/setup.tcl`` (commit 69d94df), so every stage ran again. It took 14,346 s (4.0
hours) at 8 threads (14 in detailed routing), with a second detailed route of every
signal net and, during the first, other jobs beside it. It ended with exit status 0.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          39        55,214 cells by sign-off's count (run 19: 55,187)
floorplan, grid    63
placement          335
clock tree         329       6,383 hold cells (run 19: 5,769), setup +4.72 ps and
                             hold +0.57 ps on the estimate
global route       1,913     0 overflow; 10,497 hold cells (1,071.3 um\ :sup:`2`)
                             and 75,790 instances after the stage's repair, setup
                             -10.80 ps and hold +0.48 ps on the estimate; hold
                             repair stopped short of the 12 ps margin (RSZ-0064)
detailed route     3,991     0 markers
extraction         111       routed setup +1.92 ps, hold -5.70 ps at FF
repair             4,918     six clock leaf drivers and three slew drivers to their
                             SLVT twins, then three hold buffers, so every signal
                             net (68,091) was routed again: 0 markers
swaps              88        none needed: setup +15.69 ps, hold +2.67 ps
via mend           71        no cut moved, the first run of the stage to move none
finish, views      106       10,463.5 um\ :sup:`2` of cells, 59.6%; 71,114 cells,
                             2,572 SLVT (3.6%)
ECO round 1        --        50 threshold swaps from -22.3 ps to +10.0 ps at 962
                             ps, none added, none moved (0.07% of 71,132)
=================  ========  =====================================================

Global route and the second detailed route
------------------------------------------

The global-route stage's hold repair left ``u_front.u_dispatch.write_factor[17]_reg/D``
at +0.48 ps on its estimate, against a margin of 12 ps, though setup at that endpoint
read +92.6 ps at SS, so room for delay was there. Its capture clock arrives at 319.1 ps at
FF, behind the gated branch of ``u_dispatch.u_write_gate`` and two ``clock_balance``
buffers, while the launching ``u_scan`` registers see 247.4 ps. These are the registers
that lost the most in run 19's spread (``hold_correlation_run19.rst``). Routed, the
endpoint read -5.72 ps and ``write_factor[15]`` -3.78 ps. The repair stage moved the six
``clock_balance`` drivers of those leaves to SLVT, which left three endpoints under its
2 ps floor, and placed three hold buffers. The flow then routes every signal net again,
which took 81 minutes here, and both revisions signed off after it.

Sign-off
--------

Both runs ended ``SIGNOFF PASS``: the base with 28 checks passed (``signoff_run21.txt``)
and ECO round 1 with 29 (``signoff_eco_run21.txt``); ``record`` wrote the figures to
``signoff.csv`` and compared none. The ECO round's timing summary is
``eco_round1_summary_run21.txt``.

================================  ================  ================  ================
figure                            run 19 base       run 21 base       run 21 refresh
================================  ================  ================  ================
setup at SS                       +10.6 ps          +15.7 ps          +9.1 ps (962 ps)
hold at SS, TT, FF                +3.7, +6.2, +2.4  +19.7, +13.7,     same as the base
                                                    +2.7 ps
standard-cell area                10,417 um2        10,464 um2        10,464 um2
wire length                       471,945 um        479,319 um        479,319 um
power at the workload, TT         65.94 mW          65.56 mW          66.99 mW
================================  ================  ================  ================

Other sign-off items of run 21: setup +131.7 ps at TT and +188.3 ps at FF (refresh
+118.8 and +172.6), shift mode +5.25 ns (refresh +5.26); port registers within 29.8 ps
of the mean clock arrival at SS (limit 50, 48.1 for the refresh), 20.7 at TT and 19.1 at
FF; register clock slew 47.6 ps at TT (limit 60, at ``write_factor[14]_reg``, behind the
SLVT leaf drivers); worst signal slew 297.8 ps at SS (limit 320); IR drop 1.82% on VDD
and 1.93% on VSS (13.5 mV), 1.97% at worst for the refresh; DRC on sign-off's draw of 65
windows: no marker beyond 28,786 in the 17 stock rules, in both revisions. The ``rtl``
check left 46 of 38,648 compare points to random cycles, all lane multiplier products.

The sign-off run inside ``make signoff`` used the checkout's bench of commit 69d94df,
before the reset trials were added, and its mutant draw left mutant 20 (``reset_early``
stuck at 0 in ``tess_slot_ctrl``) as a survivor. ``signoff run --release`` on both
databases, in a checkout of commit a3ab8aa (the bench with the trials and the figures that
run 21 wrote), caught it, compared every figure with ``signoff.csv`` and ended ``SIGNOFF
PASS tess_out: 29 passed`` and ``SIGNOFF PASS tess_out-eco: 30 passed``
(``signoff_release_run21.txt``). The base's first release run was killed by the kernel
for want of memory beside the DRC tiles and the refresh's run, and was run again.

The project's own checks passed in the same run (``clocks_run21.txt``): scan shift
through all 16 chains of the final netlist, the four-state reset check, the SLVT share,
the floorplan targets, clock arrivals over all 11,851 registers, every clock net under
the 100 ps clock transition limit (worst 76.8 ps at SS; SRAM clock pins up to 37.1 ps,
``u_port3.u_vertex_ram_hi.u_macro/wclk``), and the scan enable tree (586 buffers, five
deep, 304.7 to 376.3 ps of insertion delay at SS, worst slew 179.4 ps in shift mode).
``make check-views`` read every view of both revisions back against its database, and
each ``-bad`` target failed as it should.

Whole-die DRC
-------------

The flow's deck over 91 tiles of each revision (``drc_full_run21.txt``, 2,298 and 2,489 s
at 6 jobs) found one marker in a judged rule, the same in both: ``M1.S.4-5`` (31 nm between M1 edges of 24 nm or less)
at (88.19, 88.42) um, inside ``AO31x2`` cell ``_85815_``. The detailed router's ``VIA12``
landing pad there, (88.200, 88.432) to (88.218, 88.454), sits in the notch of one of the
cell's M1 pin shapes. Sign-off's draw did not cover that window, so its DRC passed. No
earlier run had a marker in this rule. The via mend stage handles only V1 spacing, and no
mend for this case was written or run, so both revisions carry one judged DRC marker.
