Flow run 11: the full flow from an empty build, signed off
==========================================================

Run 11 is ``make signoff RECORD=1`` in a clean checkout of commit 893b7e2 whose
``build/`` was an empty cache folder, so every stage from synthesis to GDS, the hand-off
views, the base's sign-off run, the project's own checks on the final netlist, ECO
round 1 of the 1.04 GHz revision and its sign-off run were made by the flow as committed.
The make target reported no failed step. Figures are from the run's logs and stage reports;
times are wall-clock seconds from ``logs/times.txt``, on a machine about three times as
fast as that of runs 9 and 10 (placement 264 s here, 758 s in run 9).

Against run 10, the global-route stage holds every net to 32 loads (commit 2ee4a7b) and
the ECO round shares one undo procedure (commit 54c956c); synthesis, floorplan, power
grid, placement and the tree stage gave the same figures as runs 9 and 10 (register
arrivals 422 to 469 ps at SS after balancing, 5,494 hold buffers at the tree stage).

Stages
------

=================  ========  =====================================================
stage              time (s)  result
=================  ========  =====================================================
synthesis          26        55,205 cells, 11,851 flops
floorplan          7
power grid         29
placement          264       setup -21.1 ps, only on the paths from ``test_mode`` to
                             the gated scan outputs, which the later stages exclude
                             from setup (``test_mode`` is static)
clock tree         238       71 leaves split (54, 11 and 2 in three passes before
                             balancing, 4 after), reach 29.9 um at most; 5,494
                             hold buffers; setup +22.5 ps, hold -0.7 ps; 57%
                             utilization
global route       850       no overflow; 768 tie-high and 48 tie-low cells; the
                             fanout cap buffered 577 nets with 902 buffers; hold
                             repair at its 12 ps margin added 2.9% of area and
                             stopped with RSZ-0064, leaving
                             ``u_front.u_dispatch.write_factor[1]_reg/D`` at -2.7 ps;
                             setup -1.0 ps on global-route parasitics
detailed route     1,544     14 threads; markers by pass 21,723, 2,628, 1,825, 30,
                             2, 2, 0; peak 27.3 GB; 470,627 um of signal wire,
                             717,756 vias
extraction         40        1,072 nets renamed; setup +6.5 ps, hold -12.7 ps at FF
repair             2,077     see below; every signal net routed again: markers by
                             pass 23,501, 3,138, 2,535, 65, 3, 3, 0; peak 28.7 GB;
                             469,214 um, 703,623 vias; 0 antenna violations
threshold swaps    40        setup +4.3 ps on the repaired block's extraction; 2
                             cells to SLVT on ``u_port3.u_skid.entry1[120]_reg/D``,
                             setup +10.1 ps, hold +2.8 ps, every wire kept
finish and GDS     46        59% utilization (16,783 um\ :sup:`2`)
views              42        slow and fast corners, one session each
=================  ========  =====================================================

The timed stages to the final database took 5,160 s (86 minutes). The extraction after
the repair stage and the session that makes the swaps are not in ``times.txt``; their
logs' times give them 18 s and 5 s. The base's sign-off run (about 9 minutes) and the
ECO round (86 s, its summary 54 s) with its own sign-off run (563 s) ran side by side
after the views.

Repair on the routed block
--------------------------

No port register was more than 40 ps after the mean clock arrival (413.2 ps at SS).
Five nets that drive clock buffers had pins over 68 ps at SS (``clknet_leaf_13_clk``,
``clknet_2_2_0_clk``, ``clknet_2_3_0_clk`` and two gated branches) and their drivers took
their SLVT twins, as in run 10.

Hold after the first detailed route was 10 ps worse than the global-route estimate on
the endpoint that global route had left: three endpoints lay under 2 ps at FF, the worst
``u_front.u_dispatch.write_factor[1]_reg/D`` at -8.0 ps. The capture-leaf step moved
three leaf drivers (``clock_balance4592``, ``clock_balance4591`` and
``clock_balance5421``) to SLVT, which lowered the shortfall from 13.9 to 10.9 ps with
setup unchanged, and left two endpoints under the floor. Slew repair then added two
buffers on one net, and hold repair four hold buffers (worst -6.4 ps before, +2.8 ps
after). With 6 cells added and 11 nets changed, the stage destroyed the wires of all
67,735 signal nets, kept the clock nets' wires, and routed them again in 34 minutes; the
result had 0 markers after seven passes.

Sign-off
--------

The base's sign-off run (``signoff run signoff/tess_out.toml -j 8 --record``, excerpt in
``runs/signoff_run11.txt``) ended ``SIGNOFF PASS tess_out: 28 passed``; not applicable:
``frozen``, ``antenna`` (the kit has no antenna rules), ``rebuilt``, ``levels``,
``faults`` and ``record`` (the figures were written to ``runs/signoff.csv``, not
compared). Its figures:

- setup at 1.00 GHz: +11.4 ps at SS, +134.9 ps at TT, +200.0 ps at FF (``batch3_ready``
  to ``u_port3.u_skid.entry1[120]_reg/D``); hold +8.3 ps at SS, +9.7 ps at TT, +2.8 ps
  at FF (``batch2_last_reg`` to ``u_port2.u_skid.last_shown_reg/D``); the shift mode
  meets setup by 5.2 ns and hold as the functional mode;
- clocks: 11,869 clock pins on the tree; worst register clock pin 52.6 ps of slew at TT
  (at most 60); port registers within 21.2 ps of the mean arrival (409.7 ps) at SS,
  17.4 ps at TT and 16.6 ps at FF (at most 50);
- electrical: no pin over a slew or capacitance limit; the worst slew is 312.7 ps at SS
  on the gated clock output of ``u_port2.u_vertex_ram_lo.u_write_gate.u_icg`` (limit
  320 ps);
- IR drop 1.82% on VDD and 1.93% on VSS (13.5 mV), power 64.9 mW at the workload, of it
  47.9 mW in the macros;
- DRC: no marker outside the 18 rules that stock blocks break (28,657 markers in those),
  on the 65 of the die's 325 windows that the deck ran on; LVS traced the GDS's metal
  and vias to the cells' pins (the kit has no LVS deck);
- equivalence, ``rtl`` (46 of 38,648 compare points on 20,000 random cycles, the rest
  proved), gate-level simulation, bench, coverage and mutants passed.

The project's own checks on the final netlist passed in the same target: the scan shift
through all 16 chains (11,851 flip-flops, 740 or 741 a chain), the four-state reset
check (11 control outputs known for 64 cycles after reset, on the RTL and the netlist),
the SLVT share (2,478 of 70,570 cells, 3.5%, at most 28%), the floorplan targets (52.0%,
241.92 x 120.96 um die), and clock arrivals over all 11,851 registers (skew 69.4 ps at
SS and 64.6 ps at FF, no port register over 50 ps from the mean).

ECO round 1 at 0.962 ns
-----------------------

On run 11's final database the round read setup -25.5 ps at SS at 0.962 ns, with 128
failing endpoints and hold met. Its swap pass undid one resize to another footprint
(``u_pipes.g_pipe[1].u_walker.job_active_reg``), undid no swap for hold, and listed 75
threshold swaps (0.11% of 70,588 cells; limit 3%), which a second session made on a
fresh copy of the base: none added, none moved, no net routed again. The round's own
extraction read setup +10.1 ps at SS and hold +8.3 ps at SS and +2.8 ps at FF.

Its sign-off run (``signoff run signoff/tess_out_eco.toml -j 8 --record``, excerpt in
``runs/signoff_eco_run11.txt``) ended ``SIGNOFF PASS tess_out-eco: 29 passed``; not
applicable: ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record``. Setup is
+10.1 ps at SS (``u_front.u_scan.head_slot[0]_reg`` to
``u_front.u_dispatch.stage_primitive_offset[27]_reg/D``), hold +2.8 ps at FF, ``frozen``
found no change of ports, logic, clock tree, pins, pin order or outline, port registers
lie within 21.2 ps of the mean (at most 48.1 ps), power is 66.3 mW and IR drop 1.96%.

Release and extra DRC draws
---------------------------

After the figures were recorded, ``signoff run signoff/tess_out.toml --release -j 7``
and ``signoff run signoff/tess_out_eco.toml --release -j 7`` on the same databases, with
``record`` comparing each figure against ``runs/signoff.csv``, ended ``SIGNOFF PASS
tess_out: 29 passed`` and ``SIGNOFF PASS tess_out-eco: 30 passed``
(``runs/signoff_release_run11.txt``). The release's DRC, with no seed given, ran on 65
windows and counted the same 28,657 stock-rule markers as the sign-off run.

Sign-off's DRC runs the deck on a fifth of the die's 10 um windows. Four more draws on
the base (``signoff run signoff/tess_out.toml --only drc --seed N -j 3`` for N = 1 to 4)
each passed on 65 windows, with 28,371, 29,627, 29,498 and 28,350 markers in the 17
stock rules that their windows met. The draws overlap, so part of the die has still not
been checked by the deck; the count of windows that no draw reached was not taken.
