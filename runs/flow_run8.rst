Flow run 8: first run from an empty build (stopped)
===================================================

Run 8 was the first ``make signoff`` on a clean checkout with an empty ``build/``, on the
flow scripts of commit 58a011c (global-route repair with 20% slew and capacitance
margins, a 10 ps hold margin, the hold cells freed only for hold repair, the SLVT twin
for the driver of any clock leaf over 68 ps at SS). The RTL and synthesis were those of
run 7, and synthesis gave the same netlist. Figures are from the run's logs and the
stage reports that it wrote; times are wall-clock seconds from ``logs/times.txt``.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          56        same netlist as run 7 (55,007 cells, 11,859 flops)
floorplan and PDN  72
placement          635
clock tree         533       5,511 hold buffers; setup +18.4 ps, hold +0.3 ps
global route       1,698     no overflow; 18 slew and 903 hold buffers in repair;
                             setup +4.55 ps, hold +4.85 ps
detailed route     5,820     12 threads; markers by pass 14,333, 2,107, 1,235, 38,
                             4, 4, 0; peak 25.4 GB
extraction         102       873 nets renamed; setup +9.58 ps, hold -1.35 ps
=================  ========  =====================================================

The repair stage on the extracted block gave the SLVT twin to five clock cells (the tree
of the late port register ``bank_a[167]`` and the leaves ``delaynet_61_clk`` and
``clock_balance4623_net``), and added 6 slew and 12 hold buffers, changing 36 nets.

Routing only those 36 nets again did not converge: the router's markers were 1,454,
1,457 and 1,290 after three passes, with 525 M1 and 752 M2 spacing markers in each. The
stage was changed to route every signal net again whenever any net changed (commit
0da41ea), and restarted from the extracted database. That full reroute had reached its
third pass (markers 23,057, 3,286, 2,636) when the machine that ran it was replaced, and
the run ended there with no sign-off. Its build was lost with the machine.

Run 9 starts again from an empty build, with the RTL and synthesis fix for the ``rtl``
check (``runs/rtl_check.rst``) merged.
