Flow run 12: clock and scan enable fixes, stopped at global route
=================================================================

Run 12 is ``make signoff RECORD=1`` in a clean checkout of commit e624236 with an empty
``build/``. Against run 11 it sizes each SRAM wrapper's clock gate to ``ICGx8DC`` and
places it beside its macro's clock pin, holds every clock net to 100 ps in both modes'
constraints, upsizes clock drivers in the tree stage until their loads see at most 70 ps
on its estimate, and builds the scan enable as a placed buffer tree.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          87        as run 11
placement          747       30 macro clock gates sized and placed; scan enable tree
                             of four levels, 585 buffers over 12,041 loads, root at
                             (125.7, 50.9) um; setup -21.1 ps (the ``test_mode``
                             paths, as in run 11), hold -14.2 ps
clock tree         725       register arrivals 439 to 488 ps at SS after balancing
                             (run 11: 422 to 469); clock transition pass 1 read
                             75.0 ps and upsized one driver, pass 2 read 68.6 ps;
                             5,803 hold buffers; setup +12.3 ps, hold -0.9 ps;
                             16,291 um\ :sup:`2`, 58% utilization
=================  ========  =====================================================

The machine of this run is about three times slower than that of run 11 (placement 747 s
against 264 s).

Why it was stopped
------------------

While the run was in global route, the new clock check (``scripts/macro_clocks.tcl``)
was tried on a development copy of the same tree stage. It listed the input of the
tree's root buffer ``clkbuf_0_clk`` at 174 ps at SS with the tree stage's own wire
estimate (M5), over the 100 ps limit. The tree's transition pass had not seen it, since it
only sizes nets that a cell drives, and this net is driven by the ``clk`` pin. The root
buffer stands near the middle of the die (119.9, 65.3 um), so the 120 um wire from the pin
hangs on the pin's driver (``BUFx2`` in the constraints). A ``BUFx16f`` inserted beside
the pin brought the root's input to 74 ps on the same estimate and the register arrivals
down by about 37 ps. That buffer is in the tree stage since commit aed7821, and run 12 was
stopped so that the next full run has it from the start.
