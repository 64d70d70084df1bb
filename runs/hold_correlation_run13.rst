Global-route estimate against the routed extraction, flow run 13
================================================================

The global-route stage repairs hold with a 12 ps margin (18 ps at SRAM inputs) on top of
the 8 ps hold uncertainty, because routed hold once came out 10 ps below its estimate.
We compared the two parasitic views of flow run 13 endpoint by endpoint to find where
they part: ``6_1_global_route.odb`` with ``estimate_parasitics -global_routing`` after the
kit's ``setRC.tcl``, and ``6_3_route_named.odb`` with its own extraction
(``6_3_route.spef``). Both are timed under the same constraints, so every change is the
parasitics'.

``scripts/hold_correlation.tcl`` and ``.py`` give each endpoint's slack in both views by
class, and ``scripts/parasitics_correlation.tcl`` splits the change of the 40 endpoints
in each set below into clock skew, data cell delay, data wire delay and the check itself
(hold time and pessimism removal), and fits each layer's capacitance and resistance per
micron to the routed length. The five parts add up to the slack change within 0.01 ps,
and the same fit on the estimate gives back ``setRC.tcl``'s capacitance within 1.5%.

Where the slack goes
--------------------

Mean of 40 paths in ps, negative where slack is lost.

=====================================  ======  ===========  =========  =========  =====
set                                    change  clock skew   data cell  data wire  check
=====================================  ======  ===========  =========  =========  =====
hold at FF, under 20 ps at global      -8.86   -5.68        -1.92      -0.08      -1.16
route (the ones that cost buffers)
hold at FF, 40 largest losses          -16.25  -1.35        -6.23      -7.97      -0.69
setup at SS, 40 largest losses         -40.78  -16.90       -3.46      -17.51     -3.03
=====================================  ======  ===========  =========  =========  =====

Near the margin two thirds of the loss is clock skew. The routed clock reaches every
sink earlier than the estimate says (registers 22.5 ps at FF on average, 14.8 to 30.9 ps;
SRAM clock pins 24.8 ps; clock gates 20.9 ps), and launch branches gain more than capture
branches. Of that skew, 2.5 ps sits on the 332 trunk nets with the tree's non-default rule
and 3.7 ps on the other clock nets on M4 to M7. Most of the 40 largest hold losses are
scan enable pins far from any margin, where the estimate's wire is slow (the root's
413 um net to ``scan_enable_3_5``: 38.6 ps estimated, 29.3 ps routed).

Which layer
-----------

========  ======================  ======================
layer     estimate C / R          extraction C / R
========  ======================  ======================
M2        0.185 / 46.2            0.164 / 29.8
M3        0.154 / 36.3            0.158 / 31.3
M4        0.189 / 20.3            0.183 / 18.0
M5        0.172 / 19.3            0.165 / 19.0
M6        0.176 / 11.9            0.186 / 11.9
M7        0.147 / 12.5            0.177 / 12.5
========  ======================  ======================

(fF/um and ohm/um). The extraction's resistance equals the kit's extraction rules; the
estimate's ``setRC.tcl`` gives M2 55%, M3 16% and M4 13% more. Vias are not the cause
(17.4 to 17.8 ohm on V1 to V3 extracted, 17.2 in the estimate and in
``flow/cut_resistance.tcl``), nor is length (routed signal wire 2.0% longer than the
guides, clock wire 0.4%), although 18% of the M2 guide length was routed on M4. The trunk
nets with the non-default rule extract 31% below the estimate at the same length (1.39 to
0.95 pF, coupling 28.5% of their capacitance against 56% for signals), since the estimate
has no per-net figure for double spacing. On the setup side, the wires that slowed most
are long parallel runs (about 104 um on M4 or M6, 80 to 90% coupling), 19 fF estimated
and 26 to 30 fF extracted.

Correction tried on the estimate
--------------------------------

``set_layer_rc`` on M2 to M7 at the extraction's figures, vias unchanged, and the
global-route view timed again against the same extraction:

===========================================  ==========  =========
hold change at FF, global route to routed    setRC.tcl   corrected
===========================================  ==========  =========
under 20 ps: worst                           -10.6       -9.1
under 20 ps: 1st percentile                  -7.5        -6.2
SRAM inputs under 20 ps: worst               -7.3        -6.8
all endpoints: 1st percentile                -12.9       -7.7
all endpoints: mean                          -2.18       -0.43
register clock arrival error                 -22.5       -14.7
setup at SS, worst loss                      -58.5       -70.9
===========================================  ==========  =========

The layer figures narrow the hold spread but do not close it, and they widen the setup
spread, because the coupled bus wires then look faster still. What is left needs a
per-net figure for the trunk nets and the coupled runs. A later probe corrected the clock
nets only (``clock_estimate_probe.rst``); it took the mean clock error out but not the
worst hold loss. The coupled runs were not tried. Hold repair
was not run with the corrected figures, so the buffer count they would give is unknown.
The flow's margins were left unchanged at first: a change of the global-route stage costs
a new global route and a new first detailed route (about three hours on the machine of
this study), which the release run of that commit did not include. Flow run 18 later took
the SRAM inputs' extra 6 ps out on the strength of this spread (``hold_margin_probe.rst``,
``flow_run18.rst``); the estimate itself is unchanged.
