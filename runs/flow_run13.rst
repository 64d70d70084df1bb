Flow run 13: clock transition, clock pin buffer and scan enable tree
=====================================================================

Run 13 is ``make signoff RECORD=1`` in a clean checkout of commit aed7821 whose
``build/`` was an empty cache folder. Against run 11 it sizes each SRAM wrapper's clock
gate to ``ICGx8DC`` and places it beside its macro's clock pin, holds every clock net to
100 ps in both modes' constraints, upsizes clock drivers in the tree stage until their
loads see at most 70 ps on its estimate, drives the trunk from a ``BUFx16f`` beside the
``clk`` pin, and builds the scan enable as a placed buffer tree. Run 12 was the same flow
without the pin buffer, stopped at global route (``flow_run12.rst``). Times are wall-clock
seconds from ``logs/times.txt``, on a machine about three times slower than that of run
11.

Stages
------

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          84        55,205 cells, 11,851 flops, as run 11
placement          649       30 macro clock gates sized and placed; scan enable tree
                             of four levels (512 ``BUFx4``, 64 ``BUFx8``, 8
                             ``BUFx12``, one ``BUFx16f`` root at (125.7, 50.9) um),
                             585 buffers over 12,041 loads; setup -21.1 ps on the
                             ``test_mode`` paths only, as in run 11; 14,851
                             um\ :sup:`2`, 53%
clock tree         541       register arrivals 402 to 450 ps at SS after balancing
                             (run 11: 422 to 469); the transition pass read 75.0 ps
                             and upsized one driver, then 73.8 ps at the root
                             buffer's input, which the ``BUFx16f`` drives; 5,769
                             hold buffers; setup +11.3 ps, hold +0.4 ps; 16,293
                             um\ :sup:`2`, 58%
global route       2,990     no overflow; 768 tie-high and 48 tie-low cells; the
                             fanout cap buffered 330 nets with 497 buffers; hold
                             repair at its 12 ps margin left no endpoint under it and
                             took the hold buffers from 5,769 to 9,804; setup
                             -4.3 ps, hold +2.5 ps on global-route parasitics
detailed route     --        14 threads; 21,238 markers after the first pass
=================  ========  =====================================================

Hold buffers by class
---------------------

``scripts/hold_correlation.tcl`` on the global-route database counts every hold buffer by
the class of the endpoints it serves (a buffer serving two classes is counted under
both names):

=================================  =======  =================
class                              buffers  area (um\ :sup:`2`)
=================================  =======  =================
scan shift (``SI``)                6,748    689.0
SRAM inputs                        1,168    119.3
ports                              621      63.4
functional                         472      48.2
functional and scan shift          443      45.2
scan shift and SRAM                270      27.5
functional and SRAM                52       5.3
functional, scan shift and SRAM    27       2.8
functional and port                4        0.4
total                              9,805    1,001.1
=================================  =======  =================

The 9,805 instances named by hold repair are 9,804 hold cells (``HB4xp67``) and one
``BUFx2``.

The total is 9.5% of the 10,559 um\ :sup:`2` of standard cells at that stage. Scan
shift paths, from one flop's output straight to the next flop's scan input, take
two thirds of them. Those paths have almost no delay of their own, so every picosecond
by which the capturing flop's clock arrives after the launching flop's must be made up
by buffers. That is where the hold margin costs most, and where chain order by clock
arrival, rather than by location alone, would save most.
