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
detailed route     7,302     14 threads; markers by pass 21,238, 2,580, 1,799,
                             then 8 and 0; 0 after seven passes; peak about 26 GB
extraction         140       1,420 nets renamed; setup -10.5 ps at SS, hold +2.3 ps
                             at FF on the routed extraction
repair             stopped   no port register over 40 ps from the mean (399.8 ps at
                             SS); four clock nets over 68 ps at SS took SLVT drivers
                             (among them ``clknet_2_2_0_clk`` again, and the gated
                             branch ``clknet_0_u_port3.u_vertex_write_gate.gated_clk``);
                             no endpoint under the 2 ps hold floor, so no hold buffer;
                             slew repair added one buffer on one net, so the stage
                             routes every signal net again
=================  ========  =====================================================

The repair stage's second detailed route was stopped after about twenty minutes, at the
end of the working session, so run 13 has no final database, sign-off verdict, ECO round
or DRC draw. The stage databases up to the extraction are kept in the build cache, and
the next ``make`` in that checkout goes on from the repair stage.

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

Global route against the routed extraction
------------------------------------------

The same script on the routed database (``6_3_route_named.odb`` with
``6_3_route.spef``), joined with ``scripts/hold_correlation.py``, gives the change of
each endpoint's slack from the global-route estimate to the extraction, classed as at
global route (all 37,863 endpoints matched):

.. code-block:: text

   Hold slack change at fast, endpoints under 20 ps at global route (ps)
   class         count    mean    worst      p1      p5    <-5   <-10
   functional      780   -0.38   -10.60   -9.32   -3.57     26      3
   scan_shift     2943   -0.53   -10.41   -6.99   -3.40     82      3
   port             38    1.51    -3.25   -3.22   -2.85      0      0
   sram             68    0.43    -7.33   -7.14   -6.17     12      0

   Setup slack change at slow (ps)
   class         count    mean    worst      p1      p5    <-5   <-10
   functional    11310    7.72   -58.45  -14.14   -7.12   1040    224
   scan_shift    11851    3.52   -32.97   -6.28   -1.49    168     36
   port           1305    7.54    -7.59   -4.98   -2.68     13      0
   sram           1356   -0.43   -54.63  -39.40  -22.05    442    251

Over all endpoints the port class (mostly the scan enable's ``SE`` pins, which the flow
times as a live input) lost 5.8 ps of hold on average, but none of those endpoints was
near the margin. Of the endpoints within 20 ps of hold at global route, none lost more
than 10.6 ps, and SRAM inputs no more than 7.3 ps. So the 12 ps margin covered every
loss in this run, and the 6 ps more that SRAM inputs get is not what their measured
spread asks for. The hold floor held after routing (+2.3 ps at FF), so the repair stage
needed no hold buffer. We have not yet found where the estimate and the extraction part
(layer assignment, vias or clock-net parasitics), so the margins are unchanged.

Setup parts more. SRAM inputs lost up to 54.6 ps and 22 ps at the 5th percentile, and
the worst setup slack went from -4.3 ps to -10.5 ps. The macros' pins sit on M4 at the
macro edge, so their nets end in pin-access wiring that the global router's estimate
does not see; this has not been checked against the routes yet.

Clock transition and scan enable on the routed block
----------------------------------------------------

``scripts/macro_clocks.tcl`` and ``scripts/scan_enable.tcl`` ran on the routed extraction
before the repair stage (output in ``clocks_run13_routed.txt``). The worst slew on any
clock pin is 73.4 ps at SS (``clkbuf_4_10__f_u_pipes.g_pipe[1].u_packer.header_clk/A``),
under the 100 ps limit. All 30 SRAM clock pins lie between 32.8 and 37.5 ps, the worst
``u_port2.u_index_ram.u_macro/wclk``, where run 11 had five of them at 233 to 235 ps.
The same run with the limit set to 20 ps failed with 6,312 pins over it, as it should.
The script first read no arrival at the macro clock pins, since the sign-off helper's
arrivals are empty where a pin checks no data; it now takes the timer's own arrivals.

The scan enable reaches its 12,041 loads through five buffers each (the port buffer, the
root and three levels), with 295.9 to 365.8 ps of insertion delay at SS and a worst slew
of 144.6 ps (at a clock gate's ``SE``) in shift mode.

These figures come before the repair stage, which moved four clock drivers to SLVT, and
before sign-off, which has not run on this flow yet.
