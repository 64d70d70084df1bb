# tess_out

`tess_out` is the output stage of the tessellator in one geometry engine of a desktop GPU.
It takes tessellated patches from the hull-shader stage on a 256-bit stream, counts and
numbers their domain points and triangles, computes the points in reciprocal-multiply
lanes, and cuts them into batches of up to 32 vertices that leave on four 128-bit
streams, one per shader array. It is one flat block in ASAP7 with 18 SRAM macros, built
for 1.00 GHz (launch part) and to be closed at 1.04 GHz by timing ECO (refresh part).

![routed layout, filler cells left out](runs/final.png)

The picture is the routed database of flow run 7 (filler cells left out, macros in tan,
scan and signal pins in red).

## Targets and results

Figures come from the runs named in the last column. Flow runs are listed in
[runs/runs.rst](runs/runs.rst), each with a record beside it. Flow run 7 and its
sign-off run were made from the flow scripts of commit b60d626; the sign-off
configuration gained its two `[[allow]]` entries after that run. The commit after it
moved procedures that several flow scripts repeated into shared files, without changing
what the scripts do: each edited script was run on run 7's databases up to its router
or its database write, not through a whole stage. Its content stamps differ, so `make`
rebuilds from the repair stage on.

| target | specification | measured | run |
| --- | --- | --- | --- |
| factor-16 quad rate, cycles x LANES | under 512 | 149 x 3 = 447 | bench `workload`; sign-off goal `quad16_cycles_x_lanes` |
| latency, acceptance to first staging write | at most 18 cycles | first output beat 21 cycles after acceptance, against 24 (the 18-cycle budget plus the port's read-out) | bench `workload` (`first_beat_cycles`) |
| cells (synthesis) | planned 48,000, ceiling 96,000 | 55,007 | sign-off `size`, flow run 3 |
| starting utilization, outline | 52%, 2:1, long edge south | 52.0%, core 237.6 x 118.8 um | flow run 3, `make check-floorplan` |
| scan chains | 16, full scan | 16 of 741 or 742 flip-flops, all shift | `make scan-sim` on the final netlist of flow run 7 |
| SLVT share of cells | at most 28% | 3.7% (2,430 of 65,230) | `scripts/cell_count.py` on the final netlist of flow run 7 |
| setup at SS, 1.00 GHz, with OCV (sign-off) | no negative slack | +17.0 ps | sign-off run on flow run 7 |
| hold at SS, TT and FF (sign-off) | no negative slack | +12.6 ps at SS, +8.0 ps at TT, +3.0 ps at FF | sign-off run on flow run 7 |
| port registers against the mean clock arrival | within 5% of the period (50 ps) | 30.4 ps at SS, 26.0 ps at FF, over all 11,859 registers | `make clock-arrivals` on flow run 7; sign-off `clocks` (30.4 ps) |
| slew, capacitance, fanout | kit and SDC limits | no pin over | sign-off `electrical` on flow run 7 |
| clock slew at register pins, TT | at most 60 ps (sign-off's rule for the kit) | 61.4 ps at 2 of 11,859 pins: open | sign-off `clocks` on flow run 7 |
| global-route overflow, router markers | none | 0 and 0 (eight passes) | flow run 7 |
| DRC, LVS, antennas | no violation beyond a stock block's | 0 beyond the 28,128 markers in the 18 rules that stock blocks break; LVS and antennas clean | sign-off `drc`, `lvs`, `antenna` on flow run 7 |
| static IR drop per rail | at most 3% | 1.80% and 1.92% on the two rails (worst 13.4 mV); power 63.6 mW at the workload | sign-off `ir` on flow run 7 |
| setup at SS after ECO, 1.04 GHz | no negative slack | not closed: round 1's 41 threshold swaps took setup from -21.0 to +12.8 ps (flow's extraction), then hold at SS fell to -2.0 ps on three scan paths | ECO round 1 (`runs/eco_round1.rst`), stopped before its detailed route |
| ECO changes per round | 3% added or resized, 5% moved | round 1 before routing: 3 added and 41 resized (0.07%), 0 moved | ECO round 1 |

## Status

The block is not signed off. The whole sign-off run on the database of flow run 7
(`runs/signoff_run7.txt`) gives SIGNOFF FAIL. On the layout it fails only two checks:
`clocks` (2 of 11,859 register clock pins at 61.4 ps of slew at TT, against 60 ps) and
`rtl` (969 registers whose next-state functions differ from the RTL's, though `equiv`
proves the final netlist equal to the synthesised one). `structure` failed in that run
on the AXI port's constant response and unread address and protection bits, which this
commit lists under `[[allow]]` with their reason; a run of `structure` alone then
passes. Setup, hold at every corner and mode, slew, capacitance, port-register skew,
parasitics, placement, routing, DRC, LVS, antennas, the power grid, IR drop, power,
equivalence, crossings, gate-level simulation, bench, coverage and mutants pass. The
other failures in that run are rows of `signoff/pending` under which nothing failed any
more; this commit removes them. `signoff/pending` holds the open items.

Closed:
- the specification, the interface and the review table, with the second review's cases;
  each serious finding names the run that covers it
- the Python reference model, its own checks and the cases it writes
- the RTL of every unit at three lanes, frozen (below)
- the self-checking testbench: 12 runs, all passing on the RTL and on the netlists;
  coverage 99.9% of lines and 99.8% of branches; mutants 27 of 30 and 18 of 20 in
  control logic
- constraints of both modes, and the flow from synthesis to GDS: placement, 16 scan
  chains stitched by location, a clock tree with balanced leaves, global and detailed
  routing, repair on the routed block's own extraction, threshold swaps, fill, GDS
  streamed by KLayout, and hand-off views
- on the final netlist of flow run 7: the scan shift through all 16 chains (11,859
  flip-flops), the four-state reset check (11 control outputs known after reset), the
  SLVT share, the floorplan targets, and clock arrivals over all registers. The block
  is one flat level, so no flat-timing script across a hierarchy is needed.

Open:
- the 1.04 GHz revision. ECO round 1 (`eco/round.tcl` on the base database) met 962 ps
  setup with 41 threshold swaps, but they left hold at SS 2.0 ps short on three scan
  paths, and the three hold buffers that repair then placed need a detailed route of the
  whole block (about 100 minutes on 14 threads), which was not run. So there is no ECO
  database, no ECO sign-off and no round summary yet.
- a full `make signoff` in one piece from a clean checkout. Run 7's stages were rebuilt by
  make from content stamps on the cached build of run 6, and the database is what the
  committed scripts give, but no run has gone from an empty `build/` to the verdict.

RTL freeze: the RTL is frozen as of commit 2fde395, its last change. No run since has
called for an RTL change. A later RTL change needs a reason from a report, a review or a
failing test.


## Known weaknesses

- Partial rerouting on this block stopped the detailed router with DRT-1231 (a pin with
  no access point) three times, so the repair stage routes every signal net again from
  its guides, which takes as long as the first detailed route (100 minutes on 14
  threads). Any ECO round that adds or moves a cell costs the same.
- Slew repair on the routed block made one repeater of a hold cell (`HB1xp67`), since the
  hold cells are freed for hold repair and are buffers to the resizer. The threshold-swap
  stage recovered that path (+17.0 ps on the flow's extraction), but slew repair should
  not use hold cells.
- The clash of net and instance names comes from the clock tree stage's leaf balancing,
  and is mended two stages later by renaming the nets (`flow/route_extract.tcl`); it
  belongs where the names arise.
- `scripts/clock_arrivals.tcl` first held port registers to 30 ps of the mean arrival;
  it now takes the wider of 5% of the period and 30 ps (50 ps at 1.00 GHz), as sign-off
  reads the same rule for this kit. Against 30 ps, run 7's worst port register (30.4 ps
  at SS) would fail by 0.4 ps.
- The threshold swaps of ECO round 1 made hold worse on scan paths; the round script
  does not yet weigh hold when it chooses swaps.
- Mutant 109 (the packer's one-cycle wait after withdrawing a port request) survives. It
  shows at the pins only as a batch leaving a cycle sooner, which the specification leaves
  free, so no test from the specification can catch it. The wait itself has no effect,
  since the arbiter already masks the withdrawn request.
- Mutants 11, 12, 27 and 101 survive because no pin sequence can show them (an open clock
  gate in front of a macro with its own write enable, a flag that is never read again, a
  bit that is always zero, and an address that is reloaded with the value it holds).
- The scan chains hold 741 or 742 flip-flops against the plan's 700, because the RTL has
  11,859 flip-flops and the 16 scan ports are fixed.
- The scan enable is buffered as a chain 25 buffers deep, not as a tree. It meets the
  shift mode by almost 4 ns.
- The ``patch_ready`` flip-flop has one gate on the ``patch_valid`` path, so that the 512th
  slot can be offered; every other port is registered with no logic in front of it.
- RTL assertions in the scan window and dispatch fire when simulation starts from random
  flip-flop values before the reset has reached them. Sign-off simulations start from zero
  and the netlists carry no assertions.
- The power grid has M7 straps that the plan did not have, because M6 and M8 both run
  east to west and pdngen cannot join them directly. The capacitance given to M8 and M9
  for the flow's own estimates is a chosen value; their resistances are the documented
  ones.

## Use

The tools are the machine's installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks, synthesis through placement with its checks, floorplan and scan targets, early sign-off, scan shift and four-state checks, and sign-off of the bench, coverage and mutants |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/tess_out/` |
| `make route` | the clock tree, global and detailed routing, repair on the routed block and threshold swaps (`build/tess_out/6_5_route_swap.odb`) |
| `make finish` | fill, the final database, DEF, netlist, parasitics, GDS and layout picture |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off run, the project's own checks on the final netlist and the ECO rounds; `RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make eco` | the timing ECO rounds of the 1.04 GHz revision on the routed base |
| `python3 model/make_cases.py` | writes the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every result rebuilds from the checkout. Stages
run on 8 threads (`THREADS`), and the detailed router of the repair stage and of ECO
rounds on 14 (`ROUTE_THREADS`); results repeat only at the same counts. From an empty
`build/`, the stages to the final database take about four and a half hours, two thirds
of it in the two detailed routes.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its pattern, pipeline, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, beat formats and resets
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
