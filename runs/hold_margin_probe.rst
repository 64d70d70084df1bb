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

``scripts/hold_margin_probe.sh CTS_ODB OUT_DIR SRAM_PS [MARGIN_PS]`` runs the stage's own
script with the SRAM clock pins at SRAM_PS and, when given, the general margin at
MARGIN_PS, nothing else changed, at 4 threads. Probe 1 (``... 8``) set the SRAM clock pins
to 8 ps, the constraints' figure, on the clock-tree database of flow run 13 (the one that
runs 14 and 15 build on). Probe 2 (``... 8 11``) also set the general margin to 11 ps,
0.4 ps above the worst measured loss, on the clock-tree database of flow run 17, which
holds the same hold cells, instances and slack as run 13's and whose own global-route
stage ended with run 13's figures (9,804 hold cells, 75,293 instances, setup -4.27 ps).
``scripts/hold_cells.tcl`` counts the hold cells (``HB*``) of a database. Probe 1 was
run with the same substitution as the script's, before the script was written; the
script's copy of the stage is the same file byte for byte. Probe 2 was run by the script. Only the global-route stage was
run: neither probe's database was routed, so their routed hold is not known.

============================================  ============  ============  ============
global-route stage, run 13's clock tree       flow          probe 1       probe 2
============================================  ============  ============  ============
general hold margin                           12 ps         12 ps         11 ps
hold uncertainty on the SRAM clock pins       14 ps         8 ps          8 ps
endpoints under the margin before repair      4,141         4,007         3,611
hold TNS before repair (ps)                   -218.9        -183.7        -183.7
hold cells after the clock-tree stage         5,769         5,769         5,769
hold cells after the stage                    9,804         9,688         9,320
hold cell area after the stage (um2)          1,000.6       988.8         951.2
instances after the stage                     75,293        75,177        74,809
setup WNS on the estimate after the stage     -4.27 ps      -1.18 ps      -1.45 ps
============================================  ============  ============  ============

The SRAM inputs' extra 6 ps costs 116 hold cells (11.8 um2, 1.2% of the hold cells, about
0.1% of the standard-cell area) and about 3 ps of setup on the estimate. Sizing both
margins to the measured spread (probe 2) takes 484 hold cells (49.4 um2, 4.9% of the hold
cells, about 0.5% of the standard-cell area) out of the stage. The hold cells
come mostly from elsewhere: 5,769 of the 9,804 are placed by the clock-tree stage (5 ps
margin), and scan shift ``SI`` paths take 6,748 of the 9,804 (``flow_run13.rst``).

Not changed
-----------

The flow keeps both margins. A change of the global-route stage means a new global and
detailed route of the block (about three hours, or two on the machine of run 17) before a
sign-off run can judge it, and the routed hold of the probes, which would show whether
the repair stage after routing still adds no cell, was not measured. Probe 2 leaves
0.4 ps between its margin and the worst loss of one run's spread, too little to take
without a routed run. The spread above is one run's (run 13), measured on 3,829
endpoints within 20 ps of the margin; run 17 repeated run 13's stages, so it gives no
second spread.
