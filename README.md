# tess_out

`tess_out` is the output stage of the tessellator in one geometry engine of a desktop GPU.
It takes tessellated patches from the hull-shader stage on a 256-bit stream, counts and
numbers their domain points and triangles, computes the points in reciprocal-multiply
lanes, and cuts them into batches of up to 32 vertices that leave on four 128-bit
streams, one per shader array. It is one flat block in ASAP7 with 18 SRAM macros, built
for 1.00 GHz (launch part) and closed at 1.04 GHz by timing ECO (refresh part).

![routed layout, filler cells left out](runs/final_run21.png)

The picture is the final base database of flow run 21 (filler cells left out, macros in
tan, scan and signal pins in red). Flow run 22 moved one via of it by 6 nm, and its
picture is the same file byte for byte. Earlier runs' pictures are `runs/final_run19.png`, `runs/final_run18.png`,
`runs/final_run16.png`, `runs/final_run14.png` (runs 14 and 15), `runs/final_run11.png`,
`runs/final.png` (run 7) and `runs/final_run10_diag.png`.

## Targets and results

Figures come from flow run 22 and its sign-off runs. Run 22 is one `make signoff
RECORD=1` in a checkout of commit 1865c37 on flow run 21's build: the via mend, whose
script changed, and every stage after it ran again, through both sign-off runs, ECO round
1, the project's own checks and the views of both revisions. The stages before the mend
are run 21's, one `make signoff RECORD=1` from an empty `build/` in a clean checkout of
commit 69d94df, whose inputs to those stages are those of commit 1865c37. Every sign-off
figure of run 22 equals run 21's. Commit 4c33d9c restructures the via mend without
changing its result: rebuilt from run 21's route, the mend's report and both revisions'
final DEFs are byte for byte run 22's. The records are [runs/flow_run22.rst](runs/flow_run22.rst)
and [runs/flow_run21.rst](runs/flow_run21.rst), the sign-off excerpts are
`runs/signoff_run22.txt` and `runs/signoff_eco_run22.txt`, the ECO round's timing summary
is `runs/eco_round1_summary_run21.txt` (run 22 made the same 50 swaps), the project's clock
and scan enable checks are `runs/clocks_run21.txt` (the same reports in run 22), the
whole-die DRC is `runs/drc_full_run22.txt`, the release runs are in
`runs/signoff_release_run22.txt`, and the figures are in `runs/signoff.csv`. Release 1.3's
figures, from flow run 19, are in [runs/flow_run19.rst](runs/flow_run19.rst). All flow runs are listed in
[runs/runs.rst](runs/runs.rst).

| target | specification | base, 1.00 GHz (flow run 22, commit 1865c37) | refresh, 1.04 GHz, 0.962 ns (flow run 22, ECO round 1) |
| --- | --- | --- | --- |
| factor-16 quad rate, cycles x LANES | under 512 | 149 x 3 = 447 (bench `workload`, sign-off goal) | same RTL and netlist logic |
| latency, acceptance to first staging write | at most 18 cycles | 15 cycles to the first staging-macro write enable on the RTL (`make staging-latency`); first output beat of a lone factor-1 quad (a first batch of three vertices) 21 cycles after acceptance, against 24 for a first batch of at most four vertices (bench `workload`) | same |
| cells (synthesis) | planned 48,000, ceiling 96,000 | 55,214 by sign-off's count, 11,851 flip-flops; 71,114 placed in the final database | same, 50 of them swapped to SLVT |
| starting utilization, outline | 52%, 2:1, long edge south; die at most 29,300 um2 | 52.0%, die 241.92 x 120.96 um = 29,263 um2; 59.6% at the end | same outline (`frozen`) |
| scan chains | 16, full scan | 16 of 740 or 741 flip-flops, all shift (`make scan-sim` on the final netlist) | same chains |
| SLVT share of cells | at most 28% | 3.6% (2,572 of 71,114) | 3.7% (the 50 swaps are to SLVT: 2,622 of 71,114) |
| setup at SS with OCV | no negative slack | +15.7 ps (TT +131.7, FF +188.3); shift +5.25 ns | +9.1 ps (TT +118.8, FF +172.6); shift +5.26 ns |
| hold at SS, TT and FF | no negative slack | +19.7, +13.7 and +2.7 ps | +19.7, +13.7 and +2.7 ps |
| port registers against the mean clock arrival | within 5% of the period | 29.8 ps at SS (limit 50), 20.7 at TT, 19.1 at FF | 29.8 ps at SS (limit 48.1) |
| clock slew at register pins, TT | at most 60 ps | 47.6 ps (run 19: 39.8) | 47.6 ps |
| clock nets, every corner | at most 100 ps (constraints, derived in the specification) | 76.8 ps at worst at SS; SRAM clock pins up to 37.1 ps, the worst `u_port3.u_vertex_ram_hi.u_macro/wclk` (run 11: five at 233 to 235) (`make macro-clocks`) | clock tree frozen |
| signal slew, capacitance | kit limits | worst slew 297.8 ps at SS (limit 320), no pin over | same |
| global-route overflow, router markers | none | 0; 0 markers after each of the two detailed routes of run 21 (three hold buffers after the first); the via mend moved one VIA12 by -6 nm for the deck's M1 spacing (run 22) | no net routed again; the mend moved no cut |
| DRC, LVS | no violation beyond a stock block's | sign-off's draw: 0 beyond 28,786 markers in 17 stock rules, on 65 of 325 windows. Whole die (`make drc-full`, 91 tiles): 0 in judged rules, 121,920 in the 17 rules sign-off does not judge (`runs/drc_full_run22.txt`). LVS clean | sign-off's draw passes; whole die: 0 in judged rules (`runs/drc_full_run22.txt`) |
| static IR drop per rail | at most 3% | 1.82% (VDD), 1.93% (VSS, 13.5 mV) | 1.86% and 1.97% |
| power at the workload, TT | | 65.6 mW | 67.0 mW |
| ECO changes per round | 3% added or resized, 5% moved | | 50 threshold swaps (0.07% of 71,132), none added, none moved; `frozen` finds no change of ports, logic, clock tree, pins or outline |

## Status

Both revisions of flow run 22 are signed off: `SIGNOFF PASS tess_out: 28 passed` and
`SIGNOFF PASS tess_out-eco: 29 passed`. The checks that did not apply were `frozen` (base
only), `antenna` (no antenna rules in the kit), `rebuilt` and `levels` (no hardened
sub-block), `faults` (none listed) and `record` (figures written, not compared). The
project's own checks on the final netlist passed in the same run: the scan shift through
all 16 chains, the four-state reset check, the SLVT share, the floorplan targets, clock
arrivals over all registers, the clock transition on every clock net and the scan enable
tree. `make check-views` read every view of both revisions back against its database.
`signoff run --release` on both databases, in a clean checkout of commit 60fa18d (run
22's commit with the interface and specification changes), compared every figure with
`runs/signoff.csv` and ended `SIGNOFF PASS tess_out: 29 passed` and `SIGNOFF PASS
tess_out-eco: 30 passed` (`runs/signoff_release_run22.txt`). The whole-die DRC of both
databases has no marker in a judged rule (`runs/drc_full_run22.txt`). Main is release 1.4.
`signoff/pending` holds three rows of the project's own, under which sign-off's default
run fails nothing: two tool rows (the clock transition limit and the DRC window
coverage) and the staging-write latency (all below).

Closed:
- the specification, the interface and the review table, with the layout findings; each
  finding names the run that covers it
- the Python reference model, its own checks and the cases it writes
- the RTL of every unit at three lanes, frozen as of commit 4237b36 (below)
- the self-checking testbench: 12 runs, all passing on the RTL and on both netlists, with
  core resets of 1 to 16 cycles in mid-traffic and a patch master that keeps offering
  through them;
  coverage 99.9% of lines and 99.8% of branches; mutants 27 of 30 and 18 of 20 in
  control logic
- constraints of both modes and the flow from synthesis to GDS, with one detailed route:
  the repair stage on the routed block added no cell in runs 14 to 19, since a net over the
  slew bar first gets its driver's SLVT twin (`flow/route_repair.tcl`)
- the SRAM clock pins' extra 6 ps of global-route hold uncertainty taken out, since the
  measured spread of run 13's estimate against its routed extraction (worst loss 10.6 ps
  over all classes, 7.3 ps at SRAM inputs) does not ask for it: 12 ps for every class
  (`flow/route.tcl`). In
  run 18 the stage placed 9,688 hold cells (988.8 um2) against run 17's 9,804 on the same
  clock tree, and in run 19, from an empty build, 9,733 (993.3 um2); the repair stage after
  routing placed no cell in either, and sign-off read hold at FF as +2.46 and +2.37 ps
  (`runs/flow_run18.rst`, `runs/flow_run19.rst`, `runs/hold_margin_probe.rst`). Run 18's own
  spread, measured afterwards, has a worst loss of 10.95 ps, inside the margin; run 19's
  reaches 13.20 ps, and run 21 needed three hold buffers after routing, so the margin
  itself stays open (below)
- gated macro clocks: each SRAM wrapper's gate is an `ICGx8DC` placed beside its macro's
  clock pin, every clock net is held to 100 ps, and a `BUFx16f` beside the `clk` pin
  drives the trunk; in run 21 the worst clock net reads 76.8 ps at SS and the worst SRAM
  clock pin 37.1 ps (`u_port3.u_vertex_ram_hi.u_macro/wclk`)
- the scan enable as a placed buffer tree from the west pin: 586 buffers, every one of
  its 12,041 loads five buffers deep, 304.7 to 376.3 ps of insertion delay at SS and a
  worst slew of 179.4 ps in shift mode (`make scan-enable`, run 21)
- the 1.04 GHz revision: ECO round 1 of 50 threshold swaps on run 21's base, made on a
  copy of the base with every wire kept, and signed off at 0.962 ns; its timing summary
  covers both modes at SS, TT and FF and the five worst setup paths
- hand-off views of both revisions, each read back by `make check-views`
- the `V1.S.2` violations that wider DRC draws found on run 14 (a router cut 18.4 nm
  corner to corner from a clock gate's own V1 cut, at two places): the via-mend stage
  (`flow/via_mend.py`) holds every routed VIA12 to every V1 cut around it and moved those
  two cuts, by +20 and -22 nm; the draws that had failed (seeds 4, 7 and 8) pass on run
  15's base. In run 16 it moved one cut, the second of those, in runs 17 to 19 both
  again, and in runs 21 and 22 none. `make via-mend-bad` shows the stage failing where it
  may not move a cut.
- the `M1.S.4-5` marker that the whole-die DRC found on both revisions of run 21, at
  (88.19, 88.42) um, where the detailed router's `VIA12` landing pad stuck 11 nm out of
  an 18 nm bar of an `AO31x2` pin and its corner stood 30.2 nm from a corner of the same
  pin: the via-mend stage also draws the die's M1 as the GDS will have it (the kit's cell
  layouts, the supply grid and the routed pads) and runs the deck's `M1.S.1`, `M1.S.3`
  and `M1.S.4-5` lines with KLayout near every pad that sticks out of the cells' M1; it
  moved that via by -6 nm in run 22, and both revisions of run 22 have no marker in a
  judged rule over the whole die (`runs/drc_full_run22.txt`). On run 21's database with
  no room to move, the stage fails naming that marker
- one `make signoff RECORD=1` from an empty `build/` made both signed-off revisions of
  main's commit 69d94df (flow run 21, 4.0 hours with the second detailed route) and of
  release 1.3 (flow run 19, 2.4 hours), with one detailed route and no cell added after
  it, as it had for release 1.2 (flow run 16, 4.4 hours on a slower machine); release
  1.2's commit from an empty `build/` on another machine (flow run 17, 2.2 hours) passed
  both sign-off runs with the record compared
- DRC over the whole die: `make drc-full` runs the flow's deck on 91 flattened tiles of
  each revision (a 1 um halo, and every tap cell within 31 um for the latch-up rule) and
  judges each marker in the tile whose core holds it, against the rules that sign-off's
  draws on the same database judge. Both revisions of run 15 have no marker in a judged
  rule (`runs/drc_full_run15.txt`), nor have both revisions of runs 18 and 19
  (`runs/drc_full_run18.txt`, `runs/drc_full_run19.txt`) and run 22
  (`runs/drc_full_run22.txt`); run 16's base passed too, and
  its refresh revision's tiles were stopped before they finished. On a clip of run 14's layout the same judge finds the
  `V1.S.2` marker. `drc-full-bad` must reject bad reports.
- the core reset's patch input: `patch_ready` is low from the cycle after the first edge
  that samples `rst_n` low (commit 3a38dfe, finding RF-1 in the design review), and the
  bench's `resets` run holds it to that and plays patch masters that keep offering through
  core resets of 1 to 16 cycles; it fails on the RTL before the change. `read_layout` now
  stands once, in `flow/setup.tcl` (commit 69d94df), and run 21 built that flow from an
  empty `build/`
- the flow's hold on port paths against sign-off's: run 19's finish stage read -7.40 ps on
  `batch0_ready` to `u_port0.u_skid.entry2[128]_reg/D`, which sign-off read at +2.37 ps,
  because the stages after routing read the constraints, and with them the register that
  the port budgets are set against, before the extraction. Since commit d2fd189 they read
  the extraction first (`flow/routed_design.tcl`); run 20 made the same final database as
  run 19 and its final report reads +2.61 ps (`runs/flow_run20.rst`)
- the block is one flat level, so no flat-timing script across a hierarchy is needed

Open:
- sign-off's `electrical` check does not apply the constraints' clock transition limit
  (`set_max_transition -clock_path`): with that limit lowered to 20 ps in a scratch copy
  of both SDCs it still passed run 14's base at every corner, and runs 15's, 16's, 17's,
  19's, 21's and 22's when tried again. The row `clock_path_limit` in `signoff/pending` says so, and
  `make macro-clocks`, which fails above the limit (seen to fail at 20 ps), stands in for
  it.
- the global-route hold margin does not cover every run's spread, and its estimate is
  the kit's. The 12 ps margin is sized from run 13's spread (worst loss 10.6 ps), and run
  18's, measured the same way, stayed inside it (10.95 ps,
  `runs/hold_correlation_run18.rst`). Run 19's did not: two endpoints lost more than
  12 ps (13.20 ps at worst, on the dispatch stage's `write_factor` registers), routed hold
  read -0.18 ps before the repair stage, and only that stage's clock-slew swaps lifted it
  to +2.89 ps, so the block kept one detailed route without the margin covering the loss
  (`runs/hold_correlation_run19.rst`). A probe of the stage at 14 ps placed 662 more hold
  cells but left one endpoint at +1.96 ps on the estimate, so a larger margin alone does
  not settle it. In run 21 the stage's hold repair stopped short of the margin
  (RSZ-0064) with `write_factor[17]` at +0.48 ps on the estimate, though setup there had
  92.6 ps; routed, it read -5.72 ps, and after six leaf drivers went to SLVT the repair
  stage still placed three hold buffers, which cost a second detailed route of every
  signal net (81 minutes, `runs/flow_run21.rst`). The cause of the spread is known: near the margin two thirds of the loss
  is clock skew, because the kit's estimate gives M2 55% more resistance than extraction
  and the tree's trunk nets 31% more capacitance. Layer figures at the extraction's
  values narrow the hold spread but widen the setup spread
  (`runs/hold_correlation_run13.rst`), and correcting the clock nets only takes the mean
  clock error out (22.4 to 2.8 ps at the registers) but moves run 18's worst loss only
  from 10.95 to 10.58 ps (`runs/clock_estimate_probe.rst`). Scan shift `SI` paths take
  6,758 of run 18's 9,689 hold buffers at global route (690 um2, 6.5% of the
  standard-cell area at that stage; all hold buffers 989 um2, 9.4%), and the clock-tree
  stage placed 5,769 of the 9,689. A probe with the margin at 11 ps placed 9,320
  (`runs/hold_margin_probe.rst`), but would have left 0.05 ps over run 18's worst loss and
  was not routed.
- sign-off's DRC windows do not reach the whole die: it runs the deck on 65 of 325
  windows a draw and favours windows with more wires, and on run 14's base ten draws
  covered 221 windows, the last three adding 3, 2 and 3 (`runs/drc_windows_run14.txt`).
  The row `drc_window_coverage` in `signoff/pending` says so, and `make drc-full`, the
  same deck over the whole die in tiles, stands in for it.

RTL freeze: the RTL was frozen as of commit 4237b36, which main took in by commit
97a8313. The changes after the earlier freeze (commit 2fde395) each have their reason from
the `rtl` check's report (`runs/rtl_check.rst`). The one change since, commit 3a38dfe,
closes `patch_ready` from the `rst_n` pin at the first edge of a core reset; its reason is
the bench's `resets` run, which fails on the RTL before it (finding RF-1 in the design
review). A later RTL change needs a reason from a report, a review or a failing test.

## Release 1.4

Release 1.4 is the base at 1.00 GHz and the refresh at 1.04 GHz of flow runs 21 and 22,
with both revisions' views (GDS, abstract LEF, Liberty at the slow and fast corners under
the revision's own constraints, netlist with scan, SPEF and the SDC of both modes), the
integration notes in [doc/integration.rst](doc/integration.rst), and the ECO round's
timing summary. Run 21 built commit 69d94df from an empty `build/`; run 22 ran the via
mend and every stage after it again on that build, in a checkout of commit 1865c37, whose
inputs to the earlier stages are run 21's. Against release 1.3 it changes the RTL once:
the core reset closes `patch_ready` from the `rst_n` pin (commit 3a38dfe). Its flow reads
the extraction before the constraints in the stages after routing (commit d2fd189, tried
in flow run 20 on run 19's detailed route), `read_layout` stands once, in
`flow/setup.tcl` (commit 69d94df), and the via mend keeps the deck's M1 spacing at routed
pads (commit 1865c37). The interface specification states the AXI write timing, the
`BATCH_SIZE` clamp, the counters' events, short core resets, the first-beat bound and the
rate figure as the block has them (commit 60fa18d). The constraints, outline, pins and
clock tree settings are those of release 1.3. [CHANGES.rst](CHANGES.rst) names the commit
of its figures. What is closed and open is listed above, and the known weaknesses below.
Release 1.4 is tagged `v1.4`; release 1.3 stays tagged `v1.3`, with its figures in
`runs/flow_run19.rst`, and release 1.2 `v1.2`, with its figures in `runs/flow_run16.rst`.

Equivalence is proved in two steps. Sign-off's `equiv` proves each revision's netlist
equal to the synthesised netlist of the RTL (with `scan_en` at 0). Its `rtl` check
compares each netlist with the RTL itself by proof, except 46 of 38,648 compare points in
run 21 (47 in run 19, 46 in runs 16 to 18), all of them lane multiplier products `s2_product`, which
rest on 64 random runs of 20,000 cycles. Neither revision is proved equal to the RTL at
those points.

## Known weaknesses

- The detailed router keeps V1 to the technology LEF's single spacing of 18 nm, not to
  the deck's 23 nm at the corners, so every route relies on the via-mend stage, which
  moves a cut only along its M2 track and within 60 nm, and fails the flow where it
  cannot. Runs 15, 17, 18 and 19 needed two moves, run 16 one, run 21 none.
- The router keeps M1 only to the LEF's spacing too. The via-mend stage keeps the deck's
  `M1.S.1`, `M1.S.3` and `M1.S.4-5` at routed pads (one move in run 22), but not `M1.S.2`
  and `M1.S.6`, which the kit's cells break by the thousand and sign-off does not judge:
  on run 21's mended database, 611 `M1.S.2` markers touch a pad that sticks out of the
  cells' M1. Its drawing of M1 was compared with the deck's own runs twice: on run 21's
  database it found the one marker of those three rules that the whole-die DRC found, and
  on one window the deck agreed that the moved pad clears it (`runs/flow_run22.rst`);
  `make drc-full` stands behind it over the whole die.
- The whole-die DRC is the project's own run of the flow's deck, in 91 flattened tiles
  with a 1 um halo; a marker counts in the tile whose core holds its centre. Sign-off's
  own DRC still checks 65 windows a draw.
- The global-route hold margin rests on the kit's layer estimate, which reads M2 55%
  more resistive than extraction and the tree's trunk nets 31% more capacitive, and is
  sized from run 13's measured spread (worst loss 10.6 ps; run 18: 10.95 ps) against the
  12 ps margin; run 19's worst loss was 13.20 ps, over the margin. A
  correction of the clock nets' estimate removes the clock error's mean, not its spread
  from sink to sink, which is what sizes the margin.
- The 46 multiplier compare points above rest on random simulation, not on proof.
- The staging-write latency (15 cycles against 18) is measured by a probe bound into the
  bench on the RTL (`make staging-latency`), not as a figure of sign-off's bench: that
  bench may not reach inside the design, so it measures acceptance to the first output
  beat of a lone factor-1 quad (21 cycles against 24 for a first batch of at most four
  vertices). The row `staging_write_latency` in
  `signoff/pending` says so.
- Margins at sign-off are small: hold +2.7 ps at FF (`u_front.u_scan` to
  `u_front.u_dispatch.write_factor[40]_reg/D`; the repair stage's floor is 2 ps), setup
  +15.7 ps at SS and +9.1 ps at 0.962 ns, and the worst signal slew 297.8 ps at SS against
  320 ps (run 21).
- The port budgets are set against the register nearest the mean clock arrival, chosen
  when the constraints are read. The stages after routing now read their extraction
  first (commit d2fd189), but the placement, clock-tree and global-route stages still
  read the constraints before any parasitics estimate, so their hold repair on port paths
  works against a register chosen on timing without wires. Every flow session also loads
  both corners at once, which left 0.24 ps between the flow's final hold report and
  sign-off's in run 20 (`runs/flow_run20.rst`), and the repair stage judges hold against
  the register that it chose before its own clock swaps.
- Routing only the nets that a change touches has not worked on this block (flow runs 7
  to 9: DRT-1231 or no convergence), so any cell added after routing costs a detailed
  route of every signal net (two hours on the machine of run 16, 50 to 55 minutes on that of
  runs 17 to 19, 81 minutes in run 21 beside other jobs). Runs 14 to 19 needed none; run
  21 needed one for three hold buffers, and the repair stage can also buffer a net that its
  driver's SLVT twin does not mend.
- The SRAM timing views are typical only and carry twice the standard cells' derate, so
  every path through a macro is an estimate, as sign-off notes.
- The placement stage does not always repeat, even on one machine at the same thread
  count. Its mirroring step (`optimize_mirroring`) mirrored 19,930 cells in runs 13 and 17
  and 19,929 in runs 16 and 19; runs 17 and 19 ran on the same machine from the same
  inputs, and their placed DEFs differ only in the orientation of three cells. Global
  placement and legalisation repeated. An upstream OpenROAD change ("dpl: make
  optimize_mirroring deterministic") addresses that step; the installed build (26Q2)
  still shows the difference.
  Run 16's figures differ from run 15's by up to 1.3 ps of setup and 0.2 ps of hold, and
  run 17's from both (setup +9.0 ps at SS); sign-off's record comparison passed run 17
  within tolerance. A checkout may therefore not repeat the recorded figures exactly.
- From an empty `build/` the whole `make signoff` takes 4.4 hours on the machine of run
  16 (global route 48 minutes, detailed route two hours, then about an hour for both
  sign-off runs, the ECO round and the checks), 2.2 to 2.4 hours on that of runs 17 and
  19, and 4.0 hours in run 21 with a second detailed route, so a change before global
  route costs half a working day or more.
- The clash of net and instance names comes from the clock tree stage's leaf balancing,
  and is mended two stages later by renaming the nets (`flow/route_extract.tcl`); it
  belongs where the names arise.
- An ECO round's hold repair on a routed start with hold misses stopped on RSZ-3009
  (`insert_buffer` failed on a driver pin) on run 9's diagnostic database. Rounds on a
  signed-off base reach hold repair only where a swap broke hold, and swaps that do are
  undone first, so a base with hold misses is outside what the round script handles.
- Mutant 109 (the packer's one-cycle wait after withdrawing a port request) survives. It
  shows at the pins only as a batch leaving a cycle sooner, which the specification leaves
  free, so no test from the specification can catch it. The wait itself has no effect,
  since the arbiter already masks the withdrawn request.
- Mutants 11, 12, 27 and 101 survive because no pin sequence can show them (an open clock
  gate in front of a macro with its own write enable, a flag that is never read again, a
  bit that is always zero, and an address that is reloaded with the value it holds).
- The scan chains hold 740 or 741 flip-flops against the plan's 700, because the RTL has
  11,851 flip-flops and the 16 scan ports are fixed.
- The ``patch_ready`` flip-flop has logic in front of it: one gate on the ``patch_valid``
  path, so that the 512th slot can be offered, and the ``rst_n`` pin, so that the patch input
  closes at the first edge that samples a core reset rather than two edges later, when the
  reset tree's output reaches the logic behind it. Every other output port is registered
  with no logic in front of it.
- The comment above `ready_next` in `rtl/tess_slot_ctrl.sv` still calls the
  `patch_valid` gate the one gate on the pin path, which the `rst_n` path now shares. It
  was left as it stands because any change to an RTL file restarts the flow from
  synthesis.
- The interface specification does not say how a consumer tells a cut batch's last beats
  from a new batch. The bench drops beats taken from X, the first edge that samples
  `rst_n` low, to X+3, and compares the pins after one-, two- and three-cycle resets with
  a twelve-cycle reset's from X+4 on, where the specification's cycle-for-cycle rule
  starts for resets shorter than 4 cycles (a one-cycle reset differs at R and R+1). The
  bench accepts 0 or the old count for a counter read whose data is taken within X to
  X+4; the specification gives that choice for a read accepted while `rst_n` is low.
- Each short mid-traffic reset in the bench is aimed at one point (a batch's last beat at
  the internal reset edge). Other narrow windows on that edge, such as a packer grant or
  a staging read, are not aimed at.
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
| `make route` | the clock tree, global and detailed routing, repair on the routed block, threshold swaps and the via mend (`build/tess_out/6_6_via_mend.odb`) |
| `make finish` | fill, the final database, DEF, netlist, parasitics, GDS and layout picture |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off run, the project's own checks on the final netlist, the ECO rounds with their timing summary and sign-off run, the refresh revision's views, and the read-back of both revisions' views; `RECORD=1` writes the runs' figures to `runs/signoff.csv` |
| `make eco` | the timing ECO rounds of the 1.04 GHz revision on the routed base |
| `make views`, `make views-eco` | the hand-off views of the base and of the refresh revision |
| `make check-views` | reads every view of both revisions back against its database (`check-views-bad` must reject broken views) |
| `make drc-draws`, `make drc-windows` | further seeds of sign-off's DRC on both revisions (`DRC_SEEDS`), and the union of windows that the draws have checked |
| `make drc-full` | the flow's DRC deck over the whole die of both revisions in tiles, judged against the rules that sign-off's draws judge (`drc-full-bad`, in `make ci`, must reject bad reports) |
| `make macro-clocks` | slew on every clock net against the constraints' clock limit, and each SRAM clock pin's slew and arrival against the registers that launch into and capture from it |
| `make scan-enable` | the scan enable tree in shift mode: depth, insertion delay and slew at every load |
| `make staging-latency` | acceptance to the first staging-macro write on the RTL, with a probe bound into the bench |
| `python3 model/make_cases.py` | writes the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every result rebuilds from the checkout. Stages
run on 8 threads (`THREADS`), and the detailed router on 14 (`ROUTE_THREADS`); results
repeat only at the same counts (and even then not always: see Known weaknesses).
From an empty `build/`, the stages to the routed extraction took 3.2 hours in flow run
16, two of them in detailed routing, and the repair stages to the final database 9
minutes more. The base's sign-off and the ECO round with its sign-off run side by side
after that, with the project's checks, the views of both revisions and their read-back,
in about an hour: 4.4 hours in all. On the machine of flow runs 17 and 19 the same build
took 2.2 and 2.4 hours (detailed routing 50 and 54 minutes), and run 21 took 4.0 hours,
with two detailed routes (66 and 81 minutes, partly beside other jobs). Each stage saves its
database, and `make` goes on from the first stage whose inputs' content changed.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its pattern, pipeline, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, beat formats and resets
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): views of both revisions, pins, clocks, budgets, resets, scan and power for chip integration
- [CHANGES.rst](CHANGES.rst): releases
