Clock-only correction of the global-route estimate, flow run 18
===============================================================

Near the global-route margin most of the hold lost in detailed routing is clock skew
(``hold_correlation_run13.rst``): the estimate makes every clock sink about 22 ps late,
the tree's trunk nets with the non-default rule extract 31% below their estimated
capacitance, and the kit's ``setRC.tcl`` gives M2 to M4 more resistance than extraction.
Run 13's layer correction on every net narrowed the hold spread a little and widened the
setup spread. This probe corrects the clock nets only, with run 13's figures, and tests
the result on flow run 18's databases, so run 18 is not used to fit anything.

``scripts/clock_estimate_probe.sh`` writes the kit's estimate of
``6_1_global_route.odb`` (``estimate_parasitics -global_routing -spef_file``) and a
second estimate with ``set_layer_rc`` at run 13's extracted figures for M2 to M7 (vias
unchanged). ``scripts/clock_estimate_probe.py merge`` then takes the 3,599 clock nets
(signal type ``CLOCK``) from the second file and every other net from the first, and
scales the 332 non-default-rule nets' capacitance by 0.95/1.39 (run 13's ratio, against
the kit's estimate). ``scripts/hold_correlation.tcl`` times the merged SPEF on the
global-route database, and ``scripts/hold_correlation.py --hold-under 20`` compares it
with the routed extraction's table (``hold_correlation_run18.rst``). Two sessions of two
threads, about 4 minutes.

Two things had to be mended on the way:

- The database has 1,420 nets named like an instance, which the SPEF reader annotates
  only in part (STA-1652). The probe renames them in memory with the ``_net`` suffix of
  ``flow/route_extract.tcl``, and stops if a SPEF net is missing from the database.
- The SPEF that ``estimate_parasitics -spef_file`` writes leaves out the capacitance on
  pin nodes, although each net's total counts it (reported upstream as "estimate_parasitics
  -spef_file: is the missing \*CAP on pin nodes intended?", still open): 7.2 pF
  over the block, which moved hold by up to 4.7 ps when read back. The merge puts each
  net's missing capacitance back on its pin nodes, and the kit's estimate written and
  read back this way must time within 0.25 ps of the estimate in memory at every
  endpoint, or the probe fails. It did, within 0.15 ps of hold and 0.19 ps of setup.

Results
-------

Hold change at FF from the estimate to the routed extraction, endpoints under 20 ps on
each estimate (ps):

=============  ===============================  ===============================
class          kit estimate                     clock nets corrected
               (count, worst, p1, <-5, <-10)    (count, worst, p1, <-5, <-10)
=============  ===============================  ===============================
functional     779, -10.75, -9.48, 26, 3        650, -8.02, -6.71, 33, 0
scan_shift     2,948, -10.95, -7.76, 98, 7      2,877, -9.36, -7.24, 73, 0
port           38, -2.31, -2.24, 0, 0           15, -4.38, -4.38, 0, 0
sram           189, -8.38, -7.56, 55, 0         195, -10.58, -6.12, 8, 1
=============  ===============================  ===============================

=========================================  ============  ====================
                                           kit estimate  clock nets corrected
=========================================  ============  ====================
register clock arrival error at FF, mean   22.39 ps      2.82 ps
the same, sigma over 11,851 registers      2.86 ps       2.37 ps
SRAM clock pins, mean error                25.14 ps      6.62 ps
setup change at SS, worst functional       -55.08 ps     -55.40 ps
setup change at SS, worst SRAM input       -65.45 ps     -60.60 ps
=========================================  ============  ====================

The correction takes the mean clock error out, and the tail thins (endpoints losing more
than 5 ps fall from 179 to 114, more than 10 ps from 10 to 1), but the worst loss, which
sizes the margin, moves only from 10.95 to 10.58 ps. It is now an SRAM input
(``u_front.u_offset_ram1.u_macro/ce_in``: 13.01 ps on the kit's estimate, 16.61 ps
corrected, 6.03 ps routed), since the SRAM clock pins stay 6.6 ps late. What sets the
margin is the spread of the clock error from sink to sink, which a per-class figure
cannot remove. Unlike run 13's correction on every net, this one leaves the setup spread
where it was, because the coupled signal buses keep the kit's figures. Scaling the
layer estimate's capacitance on the rule nets instead, or not scaling it, gave worst
losses of 10.53 and 10.38 ps.

So the clock-only correction does not support a smaller margin, and the flow keeps the
kit's estimate and the 12 ps margin. Hold repair was not run on the corrected estimate,
so its buffer count is unknown; on run 18's repaired database it puts 97 endpoints under
12 ps (10 on the kit's), so the stage would repair more at the same margin. The coupled
bus wires behind the setup spread were not corrected, and only run 18 was tested.

Each of these bad inputs was seen to stop the probe with its own message: a SPEF cut
mid-line, a SPEF cut at a line end (no ``*END``), a stray line in a SPEF, slow and fast
SPEFs that differ, a load taken off a net (partly annotated), a net renamed to a name
that the database lacks, and a missing endpoint table.
