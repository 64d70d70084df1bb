Flow run 20: routed stages read their extraction before the constraints
=======================================================================

Commit d2fd189 changes how the stages after routing read a database. The extraction
stage, the repair stage, the threshold swaps and the finish stage now read the routed
parasitics first and the constraints after them (``flow/routed_design.tcl``), since the
register that the port budgets are set against is chosen when the constraints are read.
Read before the parasitics, the choice rested on timing without wires, and flow run 19's
finish stage read hold at FF as -7.40 ps on ``batch0_ready`` to
``u_port0.u_skid.entry2[128]_reg/D``, a path that sign-off read at +2.37 ps
(``flow_run19.rst``).

Run 20 is one ``make signoff RECORD=1`` in a clean checkout of commit d2fd189 whose
``build/`` held flow run 19's databases, copied with their stamps. The stages up to
detailed routing have the same inputs in both commits, so make began at the extraction
stage, the first one that the commit changes, and went on through both sign-off runs,
ECO round 1, the project's own checks and the views of both revisions. Run 19 had made
those earlier stages from an empty build on the same machine.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
extraction         87        routed setup -17.6 ps and hold -0.18 ps at FF, as in
                             run 19 (that endpoint is register to register)
repair             103       the same seven clock drivers to their SLVT twins, hold
                             +2.89 ps after them, no cell added
swaps              76        hold +2.61 ps at FF on reading (run 19: -7.40 ps); the
                             same eight threshold swaps, setup +10.57 ps
via mend           114       the same two VIA12 cuts moved
finish, views      175       final report: hold +2.61 ps at FF, setup +10.57 ps at SS
=================  ========  =====================================================

The final DEF and netlist are byte for byte those of run 19, and the final SPEF differs
from run 19's only in its date line, so the block is the same; the flow's own reports now
agree with sign-off on port paths to within 0.24 ps, which is what loading both corners
at once leaves.

Sign-off
--------

Both runs ended ``SIGNOFF PASS``, the base with 28 checks passed (``signoff_run20.txt``)
and ECO round 1 with 29 (``signoff_eco_run20.txt``), and ``record`` wrote a
``signoff.csv`` equal to run 19's byte for byte: setup +10.6 ps at SS and hold +2.4 ps at
FF for the base, +10.0 ps and +2.4 ps at 0.962 ns after the same 89 threshold swaps. The
project's clock, macro-clock and scan enable reports are those of run 19, line for line.
The run took 2,342 s from the extraction stage to the end. After it, in the same
checkout, ``signoff run --release`` on both databases compared every figure with that
``signoff.csv`` and ended ``SIGNOFF PASS`` with 29 and 30 checks passed
(``signoff_release_run20.txt``). The whole-die DRC was not run again, since the layout is
run 19's (``drc_full_run19.txt``).

Run 20 began at the extraction stage, so it is not a build from an empty ``build/``; the
stages before it are run 19's, made from an empty build on the same machine from the same
inputs.
