What the global-route SRAM hold margin costs
=============================================

The global-route stage (``flow/route.tcl``) repairs hold to 12 ps of margin on top of the
constraints' 8 ps hold uncertainty, and gives the 30 SRAM clock pins 6 ps more (14 ps of
hold uncertainty that only this stage sets). The comparison of flow run 13's global-route
estimate with its routed extraction (``hold_correlation_run13.rst``) measured how much
hold each endpoint within 20 ps of the margin lost in detailed routing: at worst 10.6 ps
over all classes (1st percentile 7.5 ps) and 7.3 ps at SRAM inputs. So the 12 ps margin
covers the worst measured loss by 1.4 ps, and the SRAM inputs' spread does not ask for
the 6 ps more that they get.

The probe
---------

``scripts/hold_margin_probe.sh CTS_ODB OUT_DIR 8`` runs the stage's own script with the
SRAM clock pins at 8 ps, the constraints' figure, and nothing else changed, from the
clock-tree database of flow run 13 (the one that runs 14 and 15 build on), at 4 threads.
``scripts/hold_cells.tcl`` counts the hold cells (``HB*``) of a database. The probe was
run with the same substitution as the script's, before the script was written; the
script's copy of the stage is the same file byte for byte. Only the global-route stage was
run: the probe's database was not routed, so its routed hold is not known.

============================================  ================  ================
global-route stage, run 13's clock tree       flow (14 ps)      probe (8 ps)
============================================  ================  ================
endpoints under the margin before repair      4,141             4,007
hold TNS before repair (ps)                   -218.9            -183.7
hold cells after the clock-tree stage         5,769             5,769
hold cells after the stage                    9,804             9,688
hold cell area after the stage (um2)          1,000.6           988.8
instances after the stage                     75,293            75,177
setup WNS on the estimate after the stage     -4.27 ps          -1.18 ps
============================================  ================  ================

The SRAM inputs' extra 6 ps costs 116 hold cells (11.8 um2, 1.2% of the hold cells, about
0.1% of the standard-cell area) and about 3 ps of setup on the estimate. The hold cells
come mostly from elsewhere: 5,769 of the 9,804 are placed by the clock-tree stage (5 ps
margin), and scan shift ``SI`` paths take 6,748 of the 9,804 (``flow_run13.rst``). A
general margin of 11 ps would still cover the worst measured loss (10.6 ps); it was not
probed.

Not changed
-----------

The flow keeps both margins. A change of the global-route stage means a new global and
detailed route of the block (about three hours on this machine) before a sign-off run
can judge it, and the routed hold of the probe, which would show whether the repair
stage after routing still adds no cell, was not measured. The spread above is one run's
(run 13), measured on 3,829 endpoints within 20 ps of the margin.
