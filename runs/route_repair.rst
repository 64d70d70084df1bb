Repair on the routed block
==========================

Run 7 starts from the detailed route of run 6 and adds the stages that run 6 showed were
missing between the router and sign-off. Figures are from the logs and reports of the
run named; sign-off figures from its ``report.json``.

What run 6 left
---------------

Run 6 routed clean, filled and streamed, and a whole sign-off run read its database
(excerpt in ``runs/signoff_run6.txt``). Every check that needs layout ran. The ones that
failed on the layout itself:

- Names: leaf balancing in the clock tree stage (``insert_buffer``) numbers new nets and
  new buffers from one counter, so 873 nets had the name of an instance. Verilog forbids
  that, and every tool that read the netlist stopped (equivalence, structure, crossings,
  gate-level simulation, power, IR drop, and the project's scan and four-state checks),
  and 869 nets had no parasitics under their name.
- Slew: 39 pins over the kit's 320 ps, worst 344.6 ps, all loads of one fanout-64 net
  driven by a ``BUFx5`` (``place2679``), whose routed wire was longer than the global
  router's estimate.
- Hold: -6.7 ps at SS (one scan path into ``u_port1.owner_reg/SI``) and -5.6 ps at FF
  (48 endpoints, 92 ps in all).
- Port-register skew: ``u_port0.u_prefetch.bank_a[179]_reg`` at 52.7 ps after the mean
  arrival of 418.5 ps at SS, against 5% of the period. Its clock passes a leaf buffer, a
  clock gate and two buffer levels of the gated tree.

Setup was +11.9 ps at SS. DRC (28,265 markers, all in the 18 rules that stock blocks
break too), LVS, antennas, the power grid, routing, macros and placement passed.

Stages
------

``flow/route_extract.tcl`` renames each net that has an instance's name (suffix
``_net``), writes ``6_3_route_named.odb``, and extracts it in a session of its own,
since extraction drops the router's patches from the block in memory.

``flow/route_repair.tcl`` reads that database with its parasitics and:

- moves the clock path of each port register that arrives more than 4% of the period
  after the mean to SLVT twins, from its leaf buffer up three cells. Twins keep the
  footprint and pins, so no wire changes. Run 7 swapped three cells (the gated tree of
  ``u_port0.u_prefetch.g_entry[1].u_gate_a``), and the next pass found no late register.
- repairs slew and capacitance with 10% margins: 7 buffers.
- repairs hold to 4 ps: 223 endpoints below it, 229 hold buffers. A margin of 8 ps had
  used up 3% of the instances (RSZ-0060) at +5.1 ps.
- legalises the new cells with every other cell locked, each new cell keeping a free site
  on either side, lets the global router route the changed nets, then destroys the wires
  of every signal net and routes them all again from the guides that the database keeps
  for every net. Clock nets keep their wires, so the tree's arrivals stay as built.

Five attempts failed before this one, each after tens of minutes in the router:

=======  ==========================================================================
attempt  what stopped it
=======  ==========================================================================
1        Extraction in the same session. The router then saw 1.2 million markers at
         60% of its first pass, and the run was stopped.
2        Hold margin of 8 ps: RSZ-0060, 1,394 buffers.
3        Only the changed nets routed again: DRT-1231 at 55% of the first pass, the SE
         pin of ``u_pipes.g_pipe[0].u_walker.g_row[0].u_row.y_delta[1]_reg`` with no
         access point, beside a new hold buffer.
4        The signal nets of each new cell's neighbours routed again too: DRT-1231 in
         the third pass, on the D pin of ``u_port1.u_prefetch.bank_b[218]_reg``. The
         run was stopped there.
5        As 4, with a free site beside each new cell and 12 router threads: DRT-1231
         on the same pin in the second pass. The script's retry, which destroys the
         named pin's nets and runs the router again, looked the instance up without
         the escapes that the database keeps in its name, and stopped.
=======  ==========================================================================

When only some nets are routed again, the kept wires can take every access point of a
pin that a rerouted net must reach; the pin-access step itself reported nothing. The
retry now looks names up as the database holds them, and run 7 routes every signal net
again, on 14 router threads.

Result
------

The repair added 236 cells: 7 slew buffers and 229 hold buffers (the resizer's own line
says 84 hold buffers; the count here is of new instances in the database). Three clock
cells moved to SLVT. The router took every signal net again from its guides and cleared
its markers in eight passes (22,863, 3,329, 2,582, 83, 13, 12, 12, 0), 100 minutes on
14 threads with a peak of 27.8 GB, and check_antennas found nothing. Signal wire came to
444,412 um (M2 91,801, M3 150,034, M4 103,182, M5 31,174, M6 66,231, M7 1,988).

On the finish stage's extraction, run 7 then had one setup miss at SS, -26.3 ps into
``u_port0.index_write_data[8]_reg/D``. Slew repair had made one of its repeaters of a
hold cell (``wire11987``, ``HB1xp67``, 141 ps), since the hold cells are freed for hold
repair and are buffers to the resizer. A stage of threshold swaps now follows the repair
(``flow/route_swap.tcl`` chooses, ``flow/route_swap_apply.tcl`` swaps on a fresh copy of
the database): two cells on that path moved to SLVT, for +17.0 ps on the flow's
extraction, with every wire kept. Choosing and swapping happen in two sessions, because
the resizer calls the global router back on each swap, and the router dropped the wires
of the four nets of the two cells.

The whole sign-off run on run 7's final database (``signoff run signoff/tess_out.toml
-j 10 --record``, excerpt in ``runs/signoff_run7.txt``) read setup +17.0 ps at SS, hold
+12.6 ps at SS, +8.0 ps at TT and +3.0 ps at FF, no slew, capacitance or fanout over its
limit, port registers within 30.4 ps of the mean clock arrival (419.8 ps at SS), IR drop
of 1.80% and 1.92% on the two rails, 63.6 mW at the workload, no DRC marker outside the 18
rules that stock blocks break (28,128 markers in those), and clean LVS, antennas,
routing, placement and power grid. It failed on:

- ``clocks``: 2 of 11,859 register clock pins at 61.4 ps of slew at TT, against 60 ps
  (``job0[51]_reg/CLK``). The check passed on run 6. The clock nets kept their wires
  while every signal net was routed again around them.
- ``rtl``: 969 of 11,960 registers whose next-state functions differ from the RTL's,
  first ``u_pipes.g_pipe[0].u_walker.b_one`` and ``balance[1..3]``. ``equiv`` proves the
  final netlist equal to the synthesised one, so synthesis changed them (causes in
  ``runs/rtl_check.rst``). The check could not read run 6's netlist, so it ran here
  first.
- ``structure``: the AXI port's constant responses and its unread address bits 1:0 and
  protection bits, which were not yet listed under ``[[allow]]``.

The project's own checks on the final netlist passed: the scan shift through all 16
chains, the four-state reset check, the SLVT share (3.7%), the floorplan targets, and
clock arrivals over all registers (30.4 ps at SS and 26.0 ps at FF at the worst port
register).
