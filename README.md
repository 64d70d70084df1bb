# tess_out

`tess_out` is the output stage of the tessellator in one geometry engine of a desktop GPU.
It takes tessellated patches from the hull-shader stage on a 256-bit stream, counts and
numbers their domain points and triangles, computes the points in reciprocal-multiply
lanes, and cuts them into batches of up to 32 vertices that leave on four 128-bit
streams, one per shader array. It is one flat block in ASAP7 with 18 SRAM macros, built
for 1.00 GHz (launch part) and closed at 1.04 GHz by timing ECO (refresh part).

![routed layout, filler cells left out](runs/final_run11.png)

The picture is the final database of flow run 11 (filler cells left out, macros in tan,
scan and signal pins in red), the signed-off base. Those of flow run 7 and of run 10's
diagnostic copy are `runs/final.png` and `runs/final_run10_diag.png`.

## Targets and results

Figures come from flow run 11 and its two sign-off runs, unless the last column names
another run. Run 11 is `make signoff RECORD=1` in a clean checkout of commit 893b7e2
with an empty `build/`: every stage from synthesis to GDS, the hand-off views, the
base's sign-off run, the project's own checks on the final netlist, ECO round 1 of the
1.04 GHz revision and its sign-off run, all from the committed RTL and scripts. Its
record is [runs/flow_run11.rst](runs/flow_run11.rst); the sign-off excerpts are
`runs/signoff_run11.txt` and `runs/signoff_eco_run11.txt`, and its figures are in
`runs/signoff.csv`. The commits after 893b7e2 change only records and documents. All
flow runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| factor-16 quad rate, cycles x LANES | under 512 | 149 x 3 = 447 | bench `workload` in sign-off's `bench`, flow run 11; sign-off goal `quad16_cycles_x_lanes` |
| latency, acceptance to first staging write | at most 18 cycles | 15 cycles to the first staging-macro write enable on the RTL; first output beat 21 cycles after acceptance, against 24 (the 18-cycle budget plus the port's read-out) | `make staging-latency` (RTL, commit 634492f); bench `workload` (`first_beat_cycles`) in sign-off's `bench`, flow run 11 |
| cells (synthesis) | planned 48,000, ceiling 96,000 | 55,205, of them 11,851 flip-flops, by the synthesis log (sign-off's own count, `synth_cells` in `runs/signoff.csv`: 55,187); 70,570 in the final netlist | synthesis and `scripts/cell_count.py`, flow run 11 |
| starting utilization, outline | 52%, 2:1, long edge south | 52.0%, die 241.92 x 120.96 um | `make check-floorplan`, flow run 11 |
| scan chains | 16, full scan | 16 of 740 or 741 flip-flops (11,851), all shift | `make scan-sim` on the final netlist, flow run 11 |
| SLVT share of cells | at most 28% | 3.5% (2,478 of 70,570); 3.22% after the ECO round by its own count | `scripts/cell_count.py`, flow run 11; ECO round 1 summary |
| setup at SS, 1.00 GHz, with OCV | no negative slack | +11.4 ps (TT +134.9 ps, FF +200.0 ps); shift mode +5.2 ns | sign-off `slack`, flow run 11 |
| hold at SS, TT and FF | no negative slack | +8.3, +9.7 and +2.8 ps | sign-off `slack`, flow run 11 |
| port registers against the mean clock arrival | within 5% of the period (50 ps) | 21.2 ps at SS, 17.4 ps at TT, 16.6 ps at FF; over all 11,851 registers 21.2 and 16.6 ps | sign-off `clocks` and `make clock-arrivals`, flow run 11 |
| clock slew at register pins, TT | at most 60 ps (sign-off's rule for the kit) | 52.6 ps at worst, no pin over | sign-off `clocks`, flow run 11 |
| slew, capacitance, fanout | kit and SDC limits; clock nets 100 ps (constraints since commit e624236) | no pin over the kit's limits; worst slew 312.7 ps at SS (limit 320), on the gated clock output of `u_port2.u_vertex_ram_lo.u_write_gate.u_icg`, which is over the clock limit that run 11 did not yet have | sign-off `electrical`, flow run 11 |
| global-route overflow, router markers | none | 0; 0 markers after seven passes in both detailed routes | flow run 11 |
| DRC, LVS, antennas | no violation beyond a stock block's | 0 beyond the 28,657 markers in the 18 rules that stock blocks break, on the 65 of 325 windows that the deck ran on; LVS clean; the router's antenna check finds 0 (sign-off's `antenna` is not applicable: the kit has no antenna rules) | sign-off `drc`, `lvs`, flow run 11 |
| static IR drop per rail | at most 3% | 1.82% (VDD) and 1.93% (VSS, 13.5 mV); power 64.9 mW at the workload | sign-off `ir` and `power`, flow run 11 |
| setup at SS after ECO, 1.04 GHz (0.962 ns) | no negative slack | +10.1 ps (before the round -25.5 ps, 128 endpoints); hold +2.8 ps at FF; power 66.3 mW; IR drop 1.96% | sign-off of ECO round 1 over flow run 11 |
| ECO changes per round | 3% added or resized, 5% moved | 75 threshold swaps (0.11%), none added, none moved, no net routed again; `frozen` finds no change of ports, logic, clock tree, pins or outline | ECO round 1 summary and sign-off, flow run 11 |

## Status

The flow of commit 893b7e2 is signed off at 1.00 GHz, and at 1.04 GHz (0.962 ns) after
ECO round 1. The flow of this commit differs from it in the clock tree, the SRAM clock
gates, a clock transition limit in the constraints and the scan enable tree (below), and
no full run of it has reached sign-off yet. Its first full run, flow run 13 (`make signoff
RECORD=1` from an empty `build/` in a clean checkout of commit aed7821), routed with 0
markers after seven passes and read setup -10.5 ps at SS and hold +2.3 ps at FF on the
routed extraction. Its repair stage needed no hold buffer but added one slew buffer, and
the run was stopped in the second detailed route that this costs, at the end of a working
session (`runs/flow_run13.rst`). Until a run of this flow ends
`SIGNOFF PASS` on both revisions, the signed-off figures are run 11's.

Flow run 11 ran `make signoff RECORD=1` from an empty `build/` in a clean checkout of
commit 893b7e2, reached GDS, and ended `SIGNOFF PASS tess_out: 28 passed` and
`SIGNOFF PASS tess_out-eco: 29 passed`; the checks that did not apply were `frozen`
(base only), `antenna` (no antenna rules in the kit), `rebuilt` and `levels` (no
hardened sub-block), `faults` (none listed) and `record` (figures written, not
compared). The project's own checks on its final netlist passed in the same run: the
scan shift through all 16 chains, the four-state reset check, the SLVT share, the
floorplan targets and clock arrivals over all registers. `signoff/pending` was then
empty; it now holds one row, `macro_clock_slew` (below), which sign-off does not fail.
Run 11's figures are recorded in `runs/signoff.csv`, and `signoff run --release` on the
same two databases, which compares them with that record, ended `SIGNOFF PASS tess_out:
29 passed` and `SIGNOFF PASS tess_out-eco: 30 passed` (`runs/signoff_release_run11.txt`).

The locked limits now hold the outline as a goal: a die area of at most 29,300 um2.
Sign-off runs with that goal, made with the limits of commit 361ea80 on run 11's final
databases, ended `SIGNOFF PASS tess_out: 29 passed` and `SIGNOFF PASS tess_out-eco: 30
passed`, the goal item reading `29263 (at most 29300)` (`runs/signoff_goal_run11.txt`).

Run 11 took about 86 minutes from synthesis to the final database on its machine, and the
two sign-off runs about ten more side by side. The repair stage on the routed block added
six cells (two slew buffers on one net and four hold buffers, after three leaf drivers'
SLVT twins had mended part of a 10 ps drop in hold from the global-route estimate), and
so routed every signal net a second time, in 34 minutes with 0 markers.

Closed:
- the specification, the interface and the review table, with the second review's cases;
  each serious finding names the run that covers it
- the Python reference model, its own checks and the cases it writes
- the RTL of every unit at three lanes, with the register fix, frozen (below)
- the self-checking testbench: 12 runs, all passing on the RTL and on the netlists;
  coverage 99.9% of lines and 99.8% of branches; mutants 27 of 30 and 18 of 20 in
  control logic
- constraints of both modes, and the flow from synthesis to GDS: placement, 16 scan
  chains stitched by location, a clock tree with split and balanced leaves, global
  routing with a fanout cap and hold margins, detailed routing, repair on the routed
  block's own extraction, threshold swaps, fill, GDS streamed by KLayout, and hand-off
  views written one corner a session
- a full `make signoff` from an empty `build/` to the verdict, signed off (flow run 11)
- the 1.04 GHz revision: ECO round 1 of 75 threshold swaps on run 11's base, chosen so
  that no hold path falls under 1 ps, made on a copy of the base with every wire kept,
  and signed off at 0.962 ns
- the block is one flat level, so no flat-timing script across a hierarchy is needed

Open:
- nothing that sign-off fails; the margins that are thin and the flow's known limits are
  listed under Known weaknesses.
- clock transition at the SRAM clock pins. On run 11's final database five macro clock
  pins, driven straight by an ICGx1 gate (`u_front.u_offset_ram0` and both clocks of
  `u_port2.u_vertex_ram_lo` and `_hi`), reached 233 to 235 ps at SS at the macro pin and
  309 to 313 ps at the gate output, against the macros' clock-slew tables, which end at
  227 ps. The cause is the gate's drive (a 25 fF macro pin on an x1 cell); the gates
  already stood 2 to 4 um from the pins. Since commit e624236 the flow sizes every SRAM
  wrapper's gate to ICGx8DC and places it by query just outside the macro's halo beside
  its clock pin, both modes' constraints hold every clock net to 100 ps
  (`set_max_transition -clock_path`, derived in the specification, Power and clock), the
  tree stage upsizes any clock driver whose loads exceed 70 ps on its own estimate, and
  `make macro-clocks` lists every clock pin over the limit and each SRAM clock pin's slew
  and arrival against its launching and capturing registers. Commit aed7821 adds a
  BUFx16f beside the `clk` pin: the pin's own driver carried the 120 um wire to the
  tree's root, 174 ps at the root's input at SS on the tree stage's estimate. On flow run 13's routed
  extraction, before its repair stage, all 30 SRAM clock pins read 32.8 to 37.5 ps at SS
  and the worst clock pin 73.4 ps (`runs/clocks_run13_routed.txt`). No run of these
  commits has reached sign-off yet, so the row `macro_clock_slew` stays in
  `signoff/pending`. A probe on run 11's database found that a `-clock_path` limit (even
  at 20 ps) gives no violation in OpenROAD's `report_check_types -max_slew`; whether
  sign-off's `electrical` reads it has not been established, and `make macro-clocks` is
  the project's own check of the limit.
- the scan enable is built as a placed buffer tree from the west pin since commit
  e624236, four levels of 585 buffers over 12,041 loads. On run 13's routed extraction
  each load sits five buffers deep, with 295.9 to 365.8 ps of insertion delay at SS and a
  worst slew of 144.6 ps in shift mode (`make scan-enable` runs it on the final
  database).
- the hold-margin study is half done. `scripts/hold_correlation.tcl` and `.py` compare
  each endpoint's slack at global route with the routed extraction by class, and count
  hold buffers by class. In run 13 the endpoints within 20 ps of hold at global route
  lost at most 10.6 ps in routing (SRAM inputs 7.3 ps), inside the 12 ps margin, and the
  repair stage needed no hold buffer; but scan shift paths took 6,748 of the 9,805 hold
  buffers (1,001 um2, 9.5% of the standard-cell area), and SRAM inputs lost up to
  54.6 ps of setup. Where the estimate and the extraction part has not been found, so
  the margins are unchanged (`runs/flow_run13.rst`).
- run 13's repair stage added one slew buffer, so it routes every signal net again (over
  two hours on this machine), and it was stopped there; a repair stage that adds no cell
  is not reached yet.
- DRC over every window of the die (five draws on run 11, overlapping) is not done.
- the refresh revision's hand-off views, their read-back, and a timing summary per ECO
  round with TT hold, both modes and the five worst paths are not done.

RTL freeze: the RTL is frozen as of commit 4237b36, its last change, which main took in
by commit 97a8313. The changes after the earlier freeze (commit 2fde395) each have their
reason from the `rtl` check's report (`runs/rtl_check.rst`). A later RTL change needs a
reason from a report, a review or a failing test.

## Known weaknesses

- Routing only the nets that the repair stage changed has not worked on this block. In
  flow run 7 the router stopped on DRT-1231 (a pin with no access point); in run 8, with
  36 changed nets, it did not converge (1,290 markers after three passes, 525 M1 and 752
  M2 spacing in every pass); in run 9, with the nets around the 16 new cells, it stopped
  on DRT-1231 again with 1,277 markers. The router's own checker finds 739 markers in
  the wires of its finished, 0-marker result once they are read back from the database
  (run 9), and it does not repair wires that it keeps. So any change after routing that
  adds a cell costs a detailed route of every signal net (100 minutes in run 7, about
  140 on the machine of run 9, 34 on that of run 11). The ECO rounds avoid it by closing
  timing with threshold swaps alone; the global-route margins keep the repair stage's
  additions small, but have not brought them to none (run 9: 16 cells; run 10: 2 slew
  buffers; run 11: 2 slew buffers and 4 hold buffers).
- The global-route hold margin of 12 ps, with 6 ps more at SRAM inputs, takes 2.9% of
  the area in hold buffers (run 10: 4,195 of them; run 9, at 10 ps: 861), and in run 11
  it still left one endpoint at -2.7 ps (RSZ-0064), which the first detailed route took
  to -12.7 ps (`u_front.u_dispatch.write_factor[1]_reg/D`). The fanout cap of 32 at that
  stage adds 902 buffers on 577 nets.
- Margins at sign-off are small: hold +2.8 ps at FF (`u_port2.u_skid.last_shown_reg/D`,
  the repair stage's floor is 2 ps), setup +11.4 ps at SS and +10.1 ps at 0.962 ns, and
  the worst signal slew 312.7 ps at SS against 320 ps, on the gated clock output of
  `u_port2.u_vertex_ram_lo.u_write_gate.u_icg`.
- Sign-off's DRC runs the deck on a fifth of the die's 10 um windows (65 of 325 in run
  11), drawn by seed. Four more draws on run 11's base (`signoff run --only drc --seed 1`
  to `4`) passed as well, each on 65 windows, with 28,350 to 29,627 markers in the 17
  stock rules that they met; the draws overlap, so part of the die has still not been
  checked by the deck.
- A split leaf's drivers move to their sinks, which lengthens the clock nets above them:
  in runs 10 and 11 five nets that drive clock buffers were over 68 ps at SS after
  routing and took SLVT drivers in the repair stage. Sign-off holds only register clock
  pins to 60 ps, and those passed at 52.6 ps in run 11.
- An ECO round's threshold-swap pass (`repair_timing -sequence vt_swap`) also sized two
  cells up on run 10's diagnostic base, which would have cost a detailed route; the
  round now undoes any resize to another footprint in that pass.
- From an empty `build/` the flow took about seven hours on the machine of run 9 and about
  86 minutes to the final database on that of run 11. On the machine of run 13 it took
  3.3 hours to the routed extraction (global route 50 minutes, the first detailed route
  two hours), so a full run with a second detailed route does not fit in one working
  session there and relies on the build cache to go on from its last saved stage.
- The clash of net and instance names comes from the clock tree stage's leaf balancing,
  and is mended two stages later by renaming the nets (`flow/route_extract.tcl`); it
  belongs where the names arise.
- `scripts/clock_arrivals.tcl` first held port registers to 30 ps of the mean arrival;
  it now takes the wider of 5% of the period and 30 ps (50 ps at 1.00 GHz), as sign-off
  reads the same rule for this kit. Against 30 ps, run 7's worst port register (30.4 ps
  at SS) would fail by 0.4 ps.
- An ECO round's hold repair on a routed start with hold misses stopped on RSZ-3009
  (`insert_buffer` failed on a driver pin) on run 9's diagnostic database. Rounds on a
  signed-off base reach hold repair only where a swap broke hold, and swaps that do are
  undone first, so a base with hold misses is outside what the round script handles.
- ECO swaps keep 1 ps of hold on the flow's extraction, and sign-off read the same
  hold as the round's own extraction (+2.1 ps over run 7, +2.8 ps over run 11); a round
  with less hold margin would rely on that agreement.
- Mutant 109 (the packer's one-cycle wait after withdrawing a port request) survives. It
  shows at the pins only as a batch leaving a cycle sooner, which the specification leaves
  free, so no test from the specification can catch it. The wait itself has no effect,
  since the arbiter already masks the withdrawn request.
- Mutants 11, 12, 27 and 101 survive because no pin sequence can show them (an open clock
  gate in front of a macro with its own write enable, a flag that is never read again, a
  bit that is always zero, and an address that is reloaded with the value it holds).
- The scan chains hold 740 or 741 flip-flops against the plan's 700, because the RTL has
  11,851 flip-flops and the 16 scan ports are fixed.
- Run 11's scan enable is a chain 25 buffers deep, not a tree. It met the shift mode by
  almost 4 ns. The flow now builds a tree, which no full run has measured yet.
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
| `make macro-clocks` | slew on every clock net against the constraints' clock limit, and each SRAM clock pin's slew and arrival against the registers that launch into and capture from it |
| `make scan-enable` | the scan enable tree in shift mode: depth, insertion delay and slew at every load |
| `make staging-latency` | acceptance to the first staging-macro write on the RTL, with a probe bound into the bench |
| `python3 model/make_cases.py` | writes the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every result rebuilds from the checkout. Stages
run on 8 threads (`THREADS`), and the detailed routers on 14 (`ROUTE_THREADS`); results
repeat only at the same counts. From an empty `build/`, the stages to the final database
took about four and a half hours on the machine of runs 7 and 8, about six and a half on
that of run 9 and about 86 minutes on that of run 11, most of it in the two detailed routes;
the base's sign-off and the ECO rounds with their sign-off run side by side after that,
in about half an hour on the slower machines and ten minutes on the last.
Each stage saves its database, and `make` goes on from the first stage whose inputs'
content changed.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its pattern, pipeline, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, beat formats and resets
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
