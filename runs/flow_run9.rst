Flow run 9: the register fix, from an empty build
=================================================

Run 9 is ``make signoff RECORD=1`` on a clean checkout with an empty ``build/``, started
on commit a48efe6: the RTL and synthesis of the register fix (``runs/rtl_check.rst``),
and the detailed router on 14 threads. The repair stage was changed while the run was in
its first detailed route (below), and the run went on from that stage on commit f8a5e97.
Figures are from the run's logs and stage reports; times are wall-clock seconds from
``logs/times.txt``, on a machine that ran each stage 1.2 to 1.5 times slower than that of
runs 7 and 8.

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          84        55,205 cells, 11,851 flops (run 7: 55,007 and 11,859)
floorplan          23
power grid         77
placement          758       setup -21.1 ps, only on paths from ``test_mode`` to the
                             gated scan outputs, which the stages after it exclude
                             from setup (``test_mode`` is static)
clock tree         739       5,482 hold buffers; setup +7.4 ps, hold +0.1 ps
global route       2,488     no overflow; 768 tie-high and 48 tie-low cells, one
                             for each load; 16 slew buffers; 861 hold buffers for 3,081
                             endpoints under the 10 ps margin; setup +1.4 ps,
                             hold -0.2 ps on global-route parasitics
detailed route     8,279     14 threads; markers by pass 21,002, 2,643, 1,733, 37,
                             4, 4, 0; peak 26.4 GB; 454,214 um of signal wire
extraction         168       973 nets renamed; setup +10.9 ps, hold -3.5 ps
=================  ========  =====================================================

Repair on the routed block
--------------------------

The repair stage read the extracted block and found no port register more than 40 ps
after the mean clock arrival (410.8 ps at SS). Four clock leaves had register pins over
68 ps of slew at SS, and their drivers took their SLVT twins: the leaves of the two
packers' ``patch_clk`` trees (``BUFx12``) and two balancing leaves (``BUFx4``). Slew
repair added 3 buffers and hold repair 13, for 13 endpoints under its 4 ps margin, the
worst -3.5 ps at ``u_front.u_offset_ram1.u_macro/ce_in``. That changed 31 nets.

The stage first routed every one of the block's 65,323 signal nets again, as in run 7.
Its first pass ran at the speed of the first detailed route, which had taken 138
minutes, so the stage was stopped and changed: the router now first takes the changed
nets and every signal net whose global-route guides cross a box 1 um around a new,
moved or resized cell, with the other wires kept, and routes every net again only if
that leaves markers. In run 9 that was 1,232 nets around the 16 new cells.

That partial reroute failed in the same way as those of runs 7 and 8. The router's first
pass showed 1,277 markers by 30% of the die, and at half of the die it stopped on
DRT-1231: the SE pin of ``u_pipes.g_pipe[0].u_packer.patch_sequence_number[11]_reg`` had
no access point. The stage's retry destroyed the wires of that flop's five nets and
started again, and the same 1,277 markers came back at 30% of the first pass; the run was
stopped there.

The cause was then read off the databases. ``drt::check_drc`` on the first detailed
route's own database (``6_route.odb``, which the router had finished with 0 markers) and
on the extraction stage's copy of it found the same 739 markers in both: 495 end-of-line
keep-out, 133 metal spacing, 52 corner spacing, 48 end-of-line spacing and 11 minimum
width, 400 on M2, 291 on M3, 32 on M4 and 16 on M5, spread over the whole die, each in
the wires of a single net. So the router's result, once written and read back, breaks the
router's own rules in 739 places, and wires that a later run of the router keeps are
wires that it does not repair. A partial reroute therefore starts with markers that it
cannot clear, which is what runs 8 and 9 showed. Routing every signal net again clears
them, since none of those wires is kept (run 7: 0 markers after eight passes). The
repair stage routes every signal net again once more (commit e3de654).

These 739 markers are the router's view. The sign-off DRC of run 7, which reads the
GDS with the kit's deck, found none outside the 18 rules that stock blocks break.

Run 9 was not taken further: with the full reroute the repair stage needs about as long
as the first detailed route (138 minutes on this machine), which did not fit before this
record was written. Its stages up to the extraction are kept in the build cache.

Diagnostic sign-off
-------------------

To see what the rest of the flow and sign-off make of the fixed RTL, a copy of run 9's
build went on with the repair stage's ``repair_design`` and ``repair_timing -hold`` lines
taken out, in a work tree of its own, so that no cell was added and no wire was routed
again; the four clock leaf drivers still took their SLVT twins. Threshold swaps found
nothing to do, and fill, GDS, views and a whole sign-off run followed (``signoff run
signoff/tess_out.toml -j 8``, excerpt in ``runs/signoff_run9_diag.txt``). The edit was
the deletion of the two lines ``repair_design -slew_margin 10 -cap_margin 10`` and
``repair_timing -hold -hold_margin 4 -setup_margin 2 -max_buffer_percent 3`` from
``flow/route_repair.tcl``; it is not committed, and no make target rebuilds this
database. It is not the flow's result and is no release; its figures stand for what the
repair stage does not change.

- ``rtl`` passes: no register's next state differs from the RTL's. The check failed only
  on the pending row that still named it.
- ``clocks`` fails on slew at TT: 16 of 11,851 register clock pins over 60 ps, the worst
  102.6 ps at ``u_pipes.g_pipe[0].u_packer.patch_primitive_offset[11]_reg/CLK``. Its
  leaf, ``clknet_3_5__leaf_u_pipes.g_pipe[0].u_packer.patch_clk``, has 10 sinks spread
  over 34 x 25 um behind a ``BUFx12`` that is already the SLVT twin. Such slew comes
  from the wire, not the driver, so no threshold swap mends it: the tree stage has to
  cluster the sinks of such gated branches more tightly. Port-register skew was 25.6 ps
  and clock skew 92 ps.

  The tree stage's own estimate (``5_cts.odb``, ``set_wire_rc -clock -layer M5``, read
  after this record's sign-off run) put that pin at 45.2 ps at SS, and no register
  clock pin over 72.8 ps. The leaf's driver stands at (146, 94) um beside a dummy load,
  while nine of its ten registers lie 25 to 30 um away at (117-122, 104-110) um, with
  12.4 fF of estimated wire. The routed leaf is far slower than that estimate, so a
  check at the tree stage against the M5 estimate alone would not have caught it; a
  leaf driver placed at its sinks' centroid, or a slew target with margin for routed
  clock wires, are the candidates.
- ``slack`` fails by the repair that was taken out: hold -3.5 ps at FF on 4 endpoints
  (``u_front.u_dispatch.dispatch_slot[0]_reg/QN`` to ``u_front.u_offset_ram1.u_macro/ce_in``),
  and setup -0.09 ps at SS on 2 endpoints (``batch3_ready`` to
  ``u_port3.u_skid.entry2[80]_reg/D``), where the flow's extraction had read +10.9 ps.
- ``record`` fails because run 7's figures are recorded (cell area 10,100 against
  9,834.5 um2, wire 454,214 against 444,410 um).
- Everything else passes: structure, design, equivalence, parasitics, electrical,
  corners, crossings, power grid, LVS, bench, placement, coverage, power (63.7 mW),
  exceptions, constraints, SDC, routing, gate-level simulation, macros, IR drop (1.92%),
  DRC (0 markers outside the 17 rules that stock blocks break) and mutants.

ECO round 1 ran beside it on that database. Its threshold swaps met 962 ps with +10.3 ps
on the flow's extraction (one swap undone for hold), and its hold repair, started by the
base's own hold misses, stopped on RSZ-3009 (``insert_buffer`` failed on the driver pin
``u_front.u_dispatch.landing_reg/QN``), so the round wrote no database.
