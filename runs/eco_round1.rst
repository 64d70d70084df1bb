ECO round 1 at 962 ps
=====================

Round 1 of the 1.04 GHz revision (``eco/round.tcl``, ``make eco``) was tried twice on
the base database of flow run 7, with the parasitics extracted beside it. Figures are
from the round's log and summary, and from a sign-off run of the second trial
(``signoff run signoff/tess_out_eco.toml -D round=round1``).

First trial: swaps that break hold
----------------------------------

41 threshold swaps (LVT to SLVT, flip-flops among them) took setup at SS from -21.0 to
+12.8 ps with no cell added and no wire changed. The SLVT flip-flops then launched three
scan paths 2.0 ps short of hold at SS, ending at ``SI`` pins such as
``u_pipes.g_lane[0].u_lane.s2_index[7]_reg/SI``. Hold repair put in three hold buffers,
and three new cells mean a detailed route of every signal net (about 100 minutes on 14
threads). The round was stopped there.

Second trial: hold-aware swaps, made on a fresh copy
----------------------------------------------------

The round now undoes each swap on a path with under 1 ps of hold at either corner, holds
that cell, and runs setup repair again. Pass 1 made 41 swaps and undid 3; pass 2 made
21 more elsewhere and broke no hold path.

A second fault showed up once no hold buffer was needed. The resizer calls the global
router back on each swap, which drops the wires of the swapped cells' nets (179 nets),
and repair without the router's incremental mode crashed in that callback
(``grt::GlobalRouter::addDirtyNet``, signal 11). So the round now only lists its swaps
when it has nothing else, and ``eco/round_apply.tcl`` makes them on a fresh copy of the
start database, where no router runs; ``eco/round_summary.tcl`` then extracts the round
and writes its summary. The whole round took about 10 minutes.

=================================  ==========  ===========  =====================
at 962 ps                          start       first trial  second trial
=================================  ==========  ===========  =====================
setup WNS at SS (flow)             -21.0 ps    +12.8 ps     +12.8 ps
setup failing endpoints at SS      8           0            0
hold WNS at SS (flow)              +12.6 ps    -2.0 ps      +10.9 ps
hold WNS at FF (flow)              +3.0 ps     --           +2.1 ps
threshold swaps                    --          41           59 (10 of them flops)
cells added, moved                 --          3, 0         0, 0
nets routed again                  --          all          0
=================================  ==========  ===========  =====================

The sign-off run on the second trial's database agreed with the flow: setup +12.8 ps
and hold +2.1 ps over both modes and all corners, with ``frozen``, ``equiv``, ``drc``,
``lvs``, ``routing``, ``electrical``, ``gatesim``, bench, coverage and mutants passing.
It failed ``clocks`` on the base's two clock pins at 61.4 ps at TT (carried over from
run 7), ``rtl`` as on the base (``runs/rtl_check.rst``), and ``power`` and ``ir``,
because the workload ran at 1.00 ns against the revision's 0.962 ns. The ECO
configuration now passes that period to the workload run. ``record`` failed because the
ECO configuration had never been run with ``--record``.

This trial was made on run 7's base. The committed round runs on whatever base the
flow gives, and its record for that base is kept with the run that made it.
