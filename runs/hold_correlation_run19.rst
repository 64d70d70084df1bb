Global-route estimate against the routed extraction, flow run 19
================================================================

The same comparison as for run 18 (``hold_correlation_run18.rst``), on flow run 19's
``6_1_global_route.odb`` with ``estimate_parasitics -global_routing`` and its
``6_3_route_named.odb`` with ``6_3_route.spef``, at 2 threads each, joined by
``scripts/hold_correlation.py --hold-under 20``. All 37,863 endpoints matched (84 change
class in the routed view). Run 19 was built from an empty build with the flow of run 18.

.. code-block:: text

   Hold slack change at fast, endpoints under 20 ps at global route (ps)
   class         count    mean    worst      p1      p5    <-5   <-10
   functional      847   -0.25   -13.20  -10.54   -4.93     43     13
   scan_shift     2907   -0.57   -11.47   -9.39   -3.16     86     15
   port             71    6.65    -5.92   -5.54   -4.93      4      0
   sram            171   -0.42    -7.85   -7.41   -5.94     31      0

   Setup slack change at slow (ps)
   class         count    mean    worst      p1      p5    <-5   <-10
   functional    11451    7.97   -48.42  -12.44   -7.43   1041    215
   scan_shift    11851    3.47   -26.26   -6.42   -1.67    193     40
   port           1164    5.98    -9.07   -7.17   -5.00     58      0
   sram           1356   -1.22   -54.38  -39.50  -23.52    531    328

=====================================  ==========  ==========  ==========
near the margin (under 20 ps)          run 13      run 18      run 19
=====================================  ==========  ==========  ==========
endpoints                              3,829       3,954       3,996
worst loss, every class                10.60 ps    10.95 ps    13.20 ps
worst loss, SRAM inputs                7.33 ps     8.38 ps     7.85 ps
losses over 10 ps                      6           10          28
losses over 12 ps                      0           0           2
routed hold at FF before repair        +2.3 ps     +2.46 ps    -0.18 ps
=====================================  ==========  ==========  ==========

Run 19's spread is wider than the two before it, and two endpoints lost more than the
12 ps margin. The largest losses are on the ``u_front.u_dispatch.write_factor``
registers, whose clocks arrive late behind the tree's balance buffers (at
``write_factor[40]_reg``, 294.6 ps at FF against a mean of 245.8 ps). The worst routed
endpoint, ``u_front.u_dispatch.write_factor[40]_reg/D``, stood at +11.46 ps on the
estimate (the stage's repair had stopped short of the margin, RSZ-0064) and at -0.18 ps
routed. The repair stage on the routed block then gave seven clock drivers their SLVT
twins, for leaves over its 68 ps slew bar, and after that step read hold at +2.89 ps, so
it placed no hold buffer and the block kept one detailed route; sign-off read +2.37 ps at
FF. That outcome came from the clock step, not from the margin.

So the 12 ps margin, sized from runs 13 and 18, did not cover run 19's spread. A margin
of 14 ps would have covered the losses of all three runs. ``scripts/hold_margin_probe.sh``
ran the global-route stage at 14 ps on run 19's clock tree (4 threads): it placed 10,395
hold cells (1,060.9 um\ :sup:`2`, 662 more than the flow's stage), but its repair stopped
short again (RSZ-0064) and left the worst endpoint at +1.96 ps on the estimate, with setup
at -9.9 ps. A larger margin alone therefore does not hold every endpoint above it either;
the probe's database was not routed. The global-route database holds 9,734 hold buffers (run 18: 9,689), by the
class of the endpoints that each drives:

.. code-block:: text

   class                          count   area_um2  share_%
   functional                       509      51.97    0.492
   scan_shift                      6752     689.38    6.533
   port                             585      59.73    0.566
   sram                            1089     111.19    1.054
   functional+port                    1       0.10    0.001
   functional+scan_shift            476      48.60    0.461
   functional+scan_shift+sram        26       2.65    0.025
   functional+sram                   47       4.80    0.045
   scan_shift+sram                  249      25.39    0.241
   all                             9734     993.81    9.418
