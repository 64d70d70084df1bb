What the global-route SRAM hold margin costs
=============================================

Up to flow run 17, the global-route stage (``flow/route.tcl``) repaired hold to 12 ps of
margin on top of the constraints' 8 ps hold uncertainty, and gave the 30 SRAM clock pins
6 ps more (14 ps of hold uncertainty that only this stage set). The comparison of flow run 13's global-route
estimate with its routed extraction (``hold_correlation_run13.rst``) measured how much
hold each endpoint within 20 ps of the margin lost in detailed routing: at worst 10.6 ps
over all classes (1st percentile 7.5 ps) and 7.3 ps at SRAM inputs. So the 12 ps margin
covers the worst measured loss by 1.4 ps, and the SRAM inputs' spread does not ask for
the 6 ps more that they got.

The probe
---------

``scripts/hold_margin_probe.sh CTS_ODB OUT_DIR SRAM_PS [MARGIN_PS]`` (as of commit c02efdb)
ran the stage's own script with the SRAM clock pins at SRAM_PS and, when given, the
general margin at MARGIN_PS, nothing else changed, at 4 threads. Probe 1 (``... 8``) set the SRAM clock pins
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

The flow after the probes
-------------------------

The flow was first left unchanged, since a change of the global-route stage means a new
global and detailed route before sign-off can judge it. Flow run 18 (commit 7ee4b75,
``flow_run18.rst``) then made probe 1's change in the flow: the stage repairs hold to
12 ps for every class, and the SRAM clock pins get no extra hold uncertainty. On run 17's
clock tree its global-route stage gave probe 1's figures (9,688 hold cells, 988.8
um\ :sup:`2`), and once routed the worst hold at FF was +2.46 ps, above the repair stage's
2 ps floor, so that stage placed no cell; both revisions passed sign-off. Probe 2's
general margin of 11 ps leaves 0.4 ps between the margin and the worst loss of one run's
spread, and was not taken into the flow. The spread above is one run's (run 13),
measured on 3,829 endpoints within 20 ps of the margin; run 17's stages repeated run 13's
figures, so it gives no second spread. Run 18's own spread (``hold_correlation_run18.rst``)
has a worst loss of 10.95 ps near the margin, so probe 2's 11 ps would have covered it
by 0.05 ps.

The script now takes the general margin only, since the stage no longer sets an SRAM
uncertainty; probe 2 was made with it as of commit c02efdb, and probe 1 by the same
substitution before the script was written.
