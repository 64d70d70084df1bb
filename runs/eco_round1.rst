ECO round 1 at 962 ps (not finished)
====================================

Round 1 of the 1.04 GHz revision (``eco/round.tcl``, ``make eco``) started from the base
database of flow run 7 with the parasitics extracted beside it. Figures are from its log;
the round was stopped before its detailed route, so it wrote no database, GDS or summary.

==================================  ============  ==========================
at 962 ps, flow's extraction        start         after threshold swaps
==================================  ============  ==========================
setup WNS at SS                     -21.0 ps      +12.8 ps
setup failing endpoints at SS       8             0
hold WNS at SS                      +12.6 ps      -2.0 ps (3 endpoints)
hold WNS at FF                      +3.0 ps       --
==================================  ============  ==========================

41 threshold swaps (LVT to SLVT, flip-flops among them) met setup with no cell added
and no wire changed. They made three scan paths at SS 2.0 ps short of hold, ending at
``SI`` pins such as ``u_pipes.g_lane[0].u_lane.s2_index[7]_reg/SI``. Hold repair put in
three hold buffers, which took the round to 3 added and 41 resized cells (0.07% of
65,248, against 3%) and 0 moved (against 5%). Three new cells mean a detailed route of
every signal net, as in the repair stage, about 100 minutes on 14 threads, and the round
was stopped there.

The round's swaps do not weigh hold. A round that keeps hold with swaps alone (leaving
out swaps on cells that launch the failing scan paths, or swapping them back) would need
no router at all.
