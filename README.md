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
sign-off run were made from the flow scripts of commit b60d626, and ECO round 1 and its
sign-off run on that base from the ECO scripts of commit 95a9ab0. The flow scripts have
changed since (global-route margins, hold cells, clock leaf slew), so `make` now gives
flow run 8, which is in progress from an empty `build/` (below).

| target | specification | measured | run |
| --- | --- | --- | --- |
| factor-16 quad rate, cycles x LANES | under 512 | 149 x 3 = 447 | bench `workload`; sign-off goal `quad16_cycles_x_lanes` |
| latency, acceptance to first staging write | at most 18 cycles | first output beat 21 cycles after acceptance, against 24 (the 18-cycle budget plus the port's read-out) | bench `workload` (`first_beat_cycles`) |
| cells (synthesis) | planned 48,000, ceiling 96,000 | 55,007 | sign-off `size`, flow run 3 |
| starting utilization, outline | 52%, 2:1, long edge south | 52.0%, core 237.6 x 118.8 um | flow run 3, `make check-floorplan` |
| scan chains | 16, full scan | 16 of 741 or 742 flip-flops, all shift | `make scan-sim` on the final netlist of flow run 7 |
| SLVT share of cells | at most 28% | 3.7% (2,430 of 65,230) at 1.00 GHz, 3.66% after the ECO | `scripts/cell_count.py` on flow run 7; ECO round 1 summary |
| setup at SS, 1.00 GHz, with OCV (sign-off) | no negative slack | +17.0 ps | sign-off run on flow run 7 |
| hold at SS, TT and FF (sign-off) | no negative slack | +12.6 ps at SS, +8.0 ps at TT, +3.0 ps at FF | sign-off run on flow run 7 |
| port registers against the mean clock arrival | within 5% of the period (50 ps) | 30.4 ps at SS, 26.0 ps at FF, over all 11,859 registers | `make clock-arrivals` on flow run 7; sign-off `clocks` (30.4 ps) |
| slew, capacitance, fanout | kit and SDC limits | no pin over | sign-off `electrical` on flow run 7 and on ECO round 1 |
| clock slew at register pins, TT | at most 60 ps (sign-off's rule for the kit) | 61.4 ps at 2 of 11,859 pins: open | sign-off `clocks` on flow run 7 |
| global-route overflow, router markers | none | 0 and 0 (eight passes) | flow run 7 |
| DRC, LVS, antennas | no violation beyond a stock block's | 0 beyond the 28,128 markers in the 18 rules that stock blocks break; LVS and antennas clean | sign-off `drc`, `lvs`, `antenna` on flow run 7 and on ECO round 1 |
| static IR drop per rail | at most 3% | 1.80% and 1.92% on the two rails (worst 13.4 mV); power 63.6 mW at the workload | sign-off `ir` on flow run 7 |
| setup at SS after ECO, 1.04 GHz (0.962 ns) | no negative slack | +12.8 ps; hold +2.1 ps at the worst corner; power 64.9 mW, IR drop passes | sign-off run on ECO round 1 over flow run 7 (`runs/signoff_eco_run7.txt`) |
| ECO changes per round | 3% added or resized, 5% moved | 59 threshold swaps (0.09%), none added, none moved, no net routed again | ECO round 1 summary (`runs/eco_round1.rst`) |

## Status

The block is not signed off. Two checks stand open on the base and on the 1.04 GHz
revision, and nothing else fails:

- `clocks`: 2 of 11,859 register clock pins at 61.4 ps of slew at TT on flow run 7,
  against 60 ps. The repair stage now gives the driver of each clock leaf over 68 ps at
  SS its SLVT twin (both of run 7's leaves among them); run 8 will show whether that
  holds after routing.
- `rtl`: 969 registers whose next-state functions differ from the RTL's, although
  `equiv` proves the final netlist equal to the synthesised one. The causes are read
  (`runs/rtl_check.rst`): registers that load constant bits, flop names taken from other
  names of their output nets, and one recoded state machine. A fix of the RTL and of the
  synthesis script is prepared on the branch `rtl-register-check`, where the check
  passes on a placed database (no register differs, 47 multiplier bits rest on random
  runs) and the bench, coverage, mutants and equivalence pass. It needs a rebuild of the
  block, which did not fit in this session, so main keeps the frozen RTL.

The whole sign-off run on flow run 7 (`runs/signoff_run7.txt`) and on ECO round 1
(`runs/signoff_eco_run7.txt`) passed setup, hold at every corner and mode, slew,
capacitance, port-register skew, parasitics, placement, routing, DRC, LVS, antennas,
the power grid, IR drop, power, equivalence, the freeze of the base (ECO), crossings,
gate-level simulation, bench, coverage and mutants. `signoff/pending` holds the open
items.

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
- the 1.04 GHz revision on run 7's base: one ECO round of 59 threshold swaps, chosen so
  that no hold path falls under 1 ps, made on a copy of the base with every wire kept,
  and signed off at 0.962 ns except for the base's two open checks
- on the final netlist of flow run 7: the scan shift through all 16 chains (11,859
  flip-flops), the four-state reset check (11 control outputs known after reset), the
  SLVT share, the floorplan targets, and clock arrivals over all registers. The block
  is one flat level, so no flat-timing script across a hierarchy is needed.

Open:
- a full `make signoff` from an empty `build/`. Flow run 8 started from an empty build on
  a clean checkout; its first detailed route took 97 minutes on 12 threads and ended
  with no marker, and its repair stage is routing again (see Known weaknesses).
- `clocks` and `rtl`, above.

RTL freeze: the RTL is frozen as of commit 2fde395, its last change. The `rtl` check's
report now calls for a change (constant register bits), which waits for a rebuild of
the block. A later RTL change needs a reason from a report, a review or a failing test.

## Known weaknesses

- Routing only the nets that the repair stage changed has not worked on this block. In
  flow run 7 the router stopped on DRT-1231 (a pin with no access point); in run 8, with
  36 changed nets, it did not converge (1,290 markers after three passes, 525 M1 and 752
  M2 spacing in every pass). So any change after routing that adds a cell costs a
  detailed route of every signal net (about 100 minutes). The ECO rounds avoid it by
  closing timing with threshold swaps alone; the global-route margins keep the repair
  stage's additions small.
- The clash of net and instance names comes from the clock tree stage's leaf balancing,
  and is mended two stages later by renaming the nets (`flow/route_extract.tcl`); it
  belongs where the names arise.
- `scripts/clock_arrivals.tcl` first held port registers to 30 ps of the mean arrival;
  it now takes the wider of 5% of the period and 30 ps (50 ps at 1.00 GHz), as sign-off
  reads the same rule for this kit. Against 30 ps, run 7's worst port register (30.4 ps
  at SS) would fail by 0.4 ps.
- ECO swaps keep 1 ps of hold on the flow's extraction, and sign-off read the same
  +2.1 ps on round 1; a round with less hold margin would rely on that agreement.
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
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off run, the project's own checks on the final netlist, and the ECO rounds with their sign-off run; `RECORD=1` writes the runs' figures to `runs/signoff.csv` |
| `make eco` | the timing ECO rounds of the 1.04 GHz revision on the routed base |
| `python3 model/make_cases.py` | writes the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every result rebuilds from the checkout. Stages
run on 8 threads (`THREADS`), and the detailed routers on 12 (`ROUTE_THREADS`); results
repeat only at the same counts. From an empty `build/`, the stages to the final database
take about four and a half hours, most of it in the two detailed routes, and the base's
sign-off and the ECO rounds with their sign-off run side by side after that.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its pattern, pipeline, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, beat formats and resets
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
