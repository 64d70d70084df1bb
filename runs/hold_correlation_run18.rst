Global-route estimate against the routed extraction, flow run 18
================================================================

Flow run 18 was the first run whose global-route stage repaired hold to 12 ps for every
class, with no extra uncertainty on the SRAM clock pins. Its margin was sized from flow
run 13's spread (``hold_correlation_run13.rst``), so we measured run 18's own spread the
same way: ``scripts/hold_correlation.tcl`` on ``6_1_global_route.odb`` with
``estimate_parasitics -global_routing`` and on ``6_3_route_named.odb`` with
``6_3_route.spef``, at 3 threads each, joined by ``scripts/hold_correlation.py`` with
``--hold-under 20``. Both views are timed under the same constraints. All 37,863
endpoints matched, classed as at global route (110 change class in the routed view).

.. code-block:: text

   Hold slack change at fast, endpoints under 20 ps at global route (ps)
   class         count    mean    worst      p1      p5    <-5   <-10
   functional      779   -0.45   -10.75   -9.48   -4.05     26      3
   scan_shift     2948   -0.59   -10.95   -7.76   -3.78     98      7
   port             38    2.57    -2.31   -2.24   -1.96      0      0
   sram            189   -1.11    -8.38   -7.56   -6.98     55      0

   Setup slack change at slow (ps)
   class         count    mean    worst      p1      p5    <-5   <-10
   functional    11309    7.73   -55.08  -14.41   -7.35    897    311
   scan_shift    11851    3.52   -29.84   -6.06   -1.56    176     39
   port           1306    7.96    -8.97   -6.08   -0.88     20      0
   sram           1356   -0.45   -65.45  -43.13  -24.64    433    237

Against run 13
--------------

=====================================  ==========  ==========
near the margin (under 20 ps)          run 13      run 18
=====================================  ==========  ==========
endpoints                              3,829       3,954
worst loss, every class                10.60 ps    10.95 ps
worst loss, SRAM inputs                7.33 ps     8.38 ps
losses over 10 ps                      6           10
routed hold at FF, worst               +2.3 ps     +2.46 ps
=====================================  ==========  ==========

The 12 ps margin covered every loss of run 18 too, by 1.05 ps at the worst endpoint (a
scan shift ``SI`` pin). SRAM inputs now lie nearer the margin (189 endpoints under 20 ps
against 68), since they no longer get 6 ps more, and their worst loss rose to 8.4 ps,
still 3.6 ps inside it. The 11 ps margin of probe 2 (``hold_margin_probe.rst``) would
have left 0.05 ps against this run's worst loss, so it stays out of the flow. The spread
comes from the estimate, which is unchanged: the same cause as in run 13, mostly clock
skew from the clock nets' estimated parasitics. Correcting those nets alone moves the
worst loss only to 10.58 ps (``clock_estimate_probe.rst``).

Hold buffers by class
---------------------

The hold buffers of the global-route database, by the class of the endpoints that each
drives (9,688 ``HB4xp67`` cells and one cell named as a hold buffer whose master is
``BUFx2``), against 10,547 um\ :sup:`2` of standard cells at that stage:

.. code-block:: text

   class                          count   area_um2  share_%
   functional                       472      48.19    0.457
   scan_shift                      6758     689.99    6.542
   port                             621      63.40    0.601
   sram                            1084     110.68    1.049
   functional+port                    4       0.41    0.004
   functional+scan_shift            443      45.23    0.429
   functional+scan_shift+sram        25       2.55    0.024
   functional+sram                   47       4.80    0.045
   scan_shift+sram                  235      23.96    0.227
   all                             9689     989.22    9.379

Scan shift paths still take 70% of them, as in run 13.
