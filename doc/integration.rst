Integration notes
=================

``tess_out`` is delivered to chip integration as one flat hard block in ASAP7. It holds
18 SRAM macros and its own power grid up to M9. Signals route on M1 to M7 inside the
block, and M8 and M9 carry supply only. The die is 241.92 by 120.96 um with the long edge
south (flow run 22). The pins, registers and beat formats are specified in the interface
specification (Interface of tess_out), and this note covers what the chip needs beyond
that.

The figures in this note are those of release 1.4 (flow run 22, ``runs/flow_run22.rst``,
whose stages before the via mend are flow run 21's). Releases 1.3 (flow run 19) and 1.2
(flow run 16) had the same outline, pins, pin order, macros, clocks, budgets,
scan chains and grid, and their views were made by the same targets.

Revisions
---------

The block comes in two revisions. The base runs at 1.00 GHz and goes into the launch
part. The refresh revision runs at 1.04 GHz (962 ps) for the refresh part. It is made by
timing ECO rounds on the routed base database, which keep the logic, outline, pins, pin
order, macros and clock tree as they are, so the chip floorplan takes either revision
unchanged. In flow run 22, ECO round 1 made 50 threshold swaps and added or moved no cell,
and sign-off's ``frozen`` check found no change of ports, logic, clock tree, pins, pin order
or outline against the base.

Both revisions passed sign-off in flow run 22 with these figures:

======================================  ==========================  ==========================
figure (flow run 22)                    base, 1.00 GHz              refresh, 1.04 GHz
======================================  ==========================  ==========================
sign-off                                SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
setup at SS with OCV                    +15.7 ps                    +9.1 ps
hold at FF                              +2.7 ps                     +2.7 ps
port registers from the mean arrival    29.8 ps at SS (limit 50)    29.8 ps at SS (limit 48.1)
power at the workload (estimate)        65.6 mW                     67.0 mW
static IR drop (estimate)               1.82% VDD, 1.93% VSS        1.86% VDD, 1.97% VSS
======================================  ==========================  ==========================

Power and IR drop rest on typical-only SRAM views and are estimates (see SRAM power
assumptions below).

Views
-----

``make views`` writes the hand-off views of the base from its final database
(``build/tess_out/final.odb``) into ``build/tess_out/views/``. ``make signoff`` builds
them too.

==========================  ================================================================
file                        content and how it is made
==========================  ================================================================
``tess_out.gds``            Layout, streamed by KLayout from the final DEF with the kit's
                            cells merged in. The kit has no layout for the SRAM macros, so
                            their cells are empty.
``tess_out.lef``            Abstract with pins and obstructions, written by
                            ``write_abstract_lef -bloat_occupied_layers`` in the slow
                            corner's session. Every layer that holds a shape is obstructed
                            over the whole block, so chip signals cannot route across it.
``tess_out_slow.lib``       Timing model at SS (0.63 V, 100 C), library ``tess_out_slow``,
                            cell ``tess_out``.
``tess_out_fast.lib``       Timing model at FF (0.77 V, 0 C), library ``tess_out_fast``.
``tess_out.v``              Final netlist, scan chains included.
``tess_out_slow.spef``,     Parasitics of the final database at both corners. The two files
``tess_out_fast.spef``      are the same extraction, since one set of RC rules serves both.
``tess_out_func.sdc``,      The committed constraints of the functional and the scan shift
``tess_out_shift.sdc``      mode.
==========================  ================================================================

Each Liberty model is written by ``write_timing_model`` in a session of its own, because
with both corners loaded the fast model took the slow clock-to-output. Both are written
from the functional constraints with the ``set_driving_cell`` line taken out, since the
tool would otherwise count the input driving cell into every arc. Clocks are propagated,
so the arcs include the block's clock tree. Flow run 22 wrote the views of both
revisions, and ``make check-views`` read them back.

The SDC files are the constraints as committed. They read the period from ``PERIOD_PS``
in the environment (1000 when it is not set) and source the sign-off installation's
``sdc.tcl`` for the mean clock arrival, so the tool that reads them needs both.

``make views-eco`` writes the same set for the refresh revision into
``build/tess_out_eco/views/``, from the last ECO round's database
(``build/tess_out_eco/last/``). Its timing models are written under the refresh
revision's own constraints. Its ``tess_out_func.sdc`` is the functional SDC with the
period written in as 962 ps, followed by ``eco/tess_out_func_eco.sdc``, so unlike the
base's copy it does not read ``PERIOD_PS``. Outline, pins and pin order are those of the
base, while the netlist, parasitics, timing models and layout are the round's own.

``make check-views`` reads both revisions' views back against their databases. The LEF
and the GDS are read with KLayout and must match the database's outline, pin count and
pin order. Both Liberty models are read with OpenSTA, must list exactly the database's
ports and must hold at least one timing arc for each port group. Each SPEF is read with
OpenSTA on the view's netlist without a warning, and every net of the netlist with more
than one connection must have its ``*D_NET``. ``make check-views-bad`` shows that the
check rejects a broken copy of the base views and hand-made SPEF cases.

Pins
----

The block has 932 signal pins. All 782 stream pins are on the south edge, in the bit
order of the geometry distribution fabric, which runs its channel along that edge and
cannot re-sort. From west to east they are batch 0, batch 1, the patch input, batch 2 and
batch 3. Each bus runs in ascending bit order, with its handshake pins at the end nearer
the centre of the edge. The patch handshake follows ``patch_data[255]``.

Clock, resets, AXI4-Lite, scan and mode pins are on the west edge (150 pins). ``clk`` is
at the middle of the edge. The five control pins (``rst_n``, ``s_axi_aresetn``,
``axi_aclken``, ``scan_en``, ``test_mode``) are just north of it with the AXI4-Lite pins
above them, and the scan pins are in the southern half in pairs (``scan_in[i]``, then
``scan_out[i]``).

``flow/pin_order.py`` reads the top's port list from the RTL and writes
``flow/pin_order.txt``, which gives every pin its edge and its position along the edge as
a fraction (0 at the west or south end). ``make pin-order`` runs the generator, which
stops when a port has no place. Both files are committed, and the floorplan reads the
text file. The floorplan takes each position along the core's span of the edge and snaps
it to the nearest free track of the pin layer, moving on to the next track when one is
taken. South pins are on M5 (tracks at 0.012 um plus multiples of 0.048 um), 24 nm wide
and 0.2 um deep from the die edge. West pins are on M4.

The table gives the first and last pin of each south bus. The index counts the 782 south
pins from 0 at the west end. The x coordinate is the pin centre, which we computed from
``flow/pin_order.txt`` and the rule above with flow run 19's core, which spans x = 2.16 to
239.76 um. The placed database holds the coordinates that count, and it is the reference
if the two differ. Neighbouring pins are 0.288 to 0.336 um apart, six or seven M5 tracks.

============  ========================  =====  ==========  ========================  =====  ==========
bus           first pin                 index  x (um)      last pin                  index  x (um)
============  ========================  =====  ==========  ========================  =====  ==========
batch 0       ``batch0_data[0]``        0      2.316       ``batch0_last``           130    41.820
batch 1       ``batch1_data[0]``        131    42.108      ``batch1_last``           261    81.612
patch input   ``patch_data[0]``         262    81.900      ``patch_ready``           519    159.996
batch 2       ``batch2_valid``          520    160.284     ``batch2_data[127]``      650    199.788
batch 3       ``batch3_valid``          651    200.124     ``batch3_data[127]``      781    239.628
============  ========================  =====  ==========  ========================  =====  ==========

In batches 0 and 1 the data bits come first and the handshake pins follow in the order
``valid``, ``ready``, ``last`` (for example ``batch0_data[127]`` is index 127 at x =
40.908 um). Batches 2 and 3 are mirrored, with ``valid``, ``ready``, ``last`` first and
data bit 0 at index 523 (x = 161.196 um) and 654 (x = 201.036 um). ``patch_valid`` is
index 518 at x = 159.708 um, between ``patch_data[255]`` and ``patch_ready``.

Clocks and port budgets
-----------------------

``clk`` is the only clock pin. The AXI4-Lite side runs at ``clk / 2``, synchronous and in
phase, through the clock enable ``axi_aclken``. The chip drives it high in each ``clk``
cycle that ends at a rising edge of the AXI clock, so the AXI clock reaches the block as
that enable and not as a pin. AXI paths have a two-cycle setup multicycle, from one AXI
edge to the next.

Port budgets are the time outside the block, counted from a clock edge that arrives when
the block's registers see it on average. The chip's clock should therefore reach the
registers on the far side of each port at the block's mean arrival, which was 412.9 ps
after ``clk`` at SS in flow run 22 (399.1 ps in run 19). The budgets come from the
constraints of each mode, with the refresh revision's additions read after the functional
ones at 962 ps.

=====================  ======================================  ==================  ==================
interface              ports                                   outside, 1.00 GHz   outside, 1.04 GHz
=====================  ======================================  ==================  ==================
patch input            ``patch_valid``, ``patch_data``,        400 ps              384.8 ps
                       ``patch_ready``
batch ports            ``batchN_valid``, ``_ready``,           500 ps              481 ps
                       ``_data``, ``_last``
AXI4-Lite              ``s_axi_*``, ``s_axi_aresetn``          900 ps of 2,000     900 ps of 1,924
                       included
core reset, enable     ``rst_n``, ``axi_aclken``               400 ps              384.8 ps
scan and mode pins     ``scan_en``, ``test_mode``,             400 ps              384.8 ps
(functional mode)      ``scan_in``, ``scan_out``
every port, shift      all but ``clk``                         4,000 ps of 10,000  4,000 ps of 10,000
=====================  ======================================  ==================  ==================

The AXI budget at 1.04 GHz stays at 900 ps, which is more than the 866 ps that 45% of the
AXI period would give, so it leaves the block less time. The minimum delay of every port
is 0 in both modes. Inputs are timed as driven by ``BUFx2_ASAP7_75t_L`` and outputs as
loaded with 10 fF. Setup uncertainty is 30 ps in both revisions (3% of 1,000 ps, kept at
962 ps) and 300 ps in shift mode, and hold uncertainty is 8 ps. ``scan_en`` and
``test_mode`` are held low in functional mode, so the scan row times no live path there,
and the shift row is the one that counts for test.

Resets
------

Both resets are active low and synchronous, so ``clk`` must run while either is asserted.
``rst_n`` goes through a pin register and one fan-out stage, and also reaches the
``patch_ready`` flip-flop through one gate, so that the patch input closes at the first edge
that samples it. ``s_axi_aresetn`` belongs to
the AXI group and is sampled only where ``axi_aclken`` is high, so the chip must keep
``axi_aclken`` running during an AXI reset. Each reset can be used alone, and the interface
specification (Interface of tess_out, section Resets) gives what each one does at the pins.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. They hold all 11,851
flip-flops of flow run 22, 740 in chains 0, 3, 6, 9 and 12 and 741 in the other eleven
(``make scan-sim``). The stitching rule in ``flow/scan_stitch.tcl`` cuts
the flip-flops into 16 bands of equal count from south to north. Each chain runs east
along the lower half of its band and back west along the upper half, so both of its ends
lie near the scan pins on the west edge. The ECO rounds keep the chains as they are.

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. In functional mode both
are low. The kit's scan flip-flop has only an inverted output, so every stage inverts the
bit it passes on, and a chain's polarity follows its length and any inverter that repair
puts on it. ``make scan-sim`` traces each chain in the netlist and prints its length and
whether it inverts. Each ``scan_out`` pin is gated with ``test_mode``, so it reads 0 in
functional mode. In flow run 22 the shift mode met setup by 5.25 ns, and ``make scan-sim``
shifted through all 16 chains of the final netlist.

``scan_en`` is buffered as a placed buffer tree from the west pin. The placement stage
splits the scan flip-flops and clock gates into groups and places one buffer at the centre
of each group, level by level, up to the port buffer. In flow run 22 the tree has 586
buffers, every one of the 12,041 loads sits five buffers deep, and the insertion delay
is 304.7 to 376.3 ps at SS with a worst slew of 179.4 ps in shift mode (``make
scan-enable``).

SRAM power assumptions
----------------------

=========================  =================================  =====
macro                      use                                count
=========================  =================================  =====
``fakeram7_128x64``        factor RAM, single port            4
``fakeram_256x64``         offset RAM, single port            2
``fakeregfile_128x64``     staging, three for each port       12
=========================  =================================  =====

The Liberty views of all three macros are characterised at the typical corner only
(0.7 V, 25 C), and the same views serve every corner. Every figure that rests on them is
therefore an estimate, which covers the timing of macro paths, power and IR drop. To
allow for that, both modes derate macro delays by 10% (0.90 early, 1.10 late) where
standard cells get 5%, and the block's Liberty models are written under these derates.

The specification assumes 1.5 mW for each SRAM macro in the static IR-drop check, and the
design specification carries it over (Tessellator output stage, section Power and clock).
``signoff/tess_out.limits.toml`` sets ``power.macro_mw`` to 1.5 for each of the three
macros, and sign-off adds it on top of each macro's Liberty power at the workload's
activity, which is more pessimistic than either figure alone. Every macro clock is gated
by its access enable. In flow run 22 sign-off put the base's power at 65.6 mW at the
workload, of which 47.9 mW is in the macros.

IR-drop share
-------------

Sign-off measures static IR drop with ideal supplies at the block's own pins, which are
its M9 straps (11 shapes each for VDD and VSS in flow run 22). The block's drop is 1.82%
on VDD and 1.93% on VSS (13.5 mV) for the base and 1.97% on VSS for the refresh revision,
against the specification's limit of 3% per rail (flow run 22). The chip's drop from the bumps to
those straps adds to the block's. If the chip holds the whole path from bump to cell to
3%, its own grid may drop at most 1.03% at this block, which is 3% less the refresh
revision's 1.97%.
