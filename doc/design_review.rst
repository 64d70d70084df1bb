Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it and recomputed
its budgets. A second review of the plan later added the cases R2-1 to R2-5. Each row
gives the failing case, its severity, the fix that is now in the specification, and the
bench run (``+test=NAME``) or flow run that covers it. Bench runs are in
``tb/tess_out_tb.sv``, and the model's own checks in ``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two patches share an edge of factor 6. ``R(6) = 5461``, so step 3 gives 16383 in one
       patch and 16385 in the other, and the mesh cracks. 26 of the 32 even factors fail.
     - serious
     - Coordinates come from the nearer end, and the midpoint of an even edge is exactly
       0.5, so ``u(i) + u(n-i) = 1`` exactly.
     - model check of every edge factor 1 to 64 in both directions and domains; bench
       run ``edges`` on the same pairs
   * - DR-2
     - The factor word was full, so a culled patch's zero count wrapped to 8191 and read as
       a live factor-64 quad, and no bit carried draw start.
     - serious
     - The word holds factors, domain, winding, draw start, culled and the real point
       count. Slots come from a free-running counter. Dispatch retires culled slots.
     - bench run ``culled`` (zero, negative and NaN factors, a draw that starts with a
       culled patch, eight culled in a row)
   * - DR-3
     - Two one-patch draws in flight alternate on one port with equal headers.
     - serious
     - 5-bit draw tag in the header, advanced by dispatch at each draw start.
     - bench run ``draws``
   * - DR-4
     - Staging writes cap the rate at four vertices a cycle, so five lanes cannot meet
       ``cycles x LANES < 512``.
     - serious
     - LANES is 3 or 4.
     - bench run ``workload`` (``FIGURE quad16_cycles``, ``FIGURE lanes``) against the
       locked goal; trial synthesis at 3 and 4 lanes in ``runs/``
   * - DR-5
     - After a hold the scan resolves eight patches, but two offset banks take two writes
       a cycle.
     - serious
     - Scanned entries stay in the window until written, two a cycle, and dispatch
       reads look in the window first.
     - bench run ``stall``, and the window trials of ``draws`` (dispatch reads a patch
       back from the RAMs right after its offsets were written)
   * - DR-6
     - A packer waits for a full or disabled port that never grants, and its patch never
       finishes.
     - serious
     - A packer asks only an enabled port with a free slot and withdraws when that
       changes before the grant.
     - bench run ``ports``
   * - DR-7
     - A register behind a closed clock gate never sees a synchronous reset.
     - serious
     - ``tess_clock_gate`` opens while its domain's reset is asserted.
     - bench runs ``resets`` and ``replay`` (outputs after a reset in mid-traffic equal
       those after the first reset, cycle for cycle); gate-level runs of sign-off
   * - DR-8
     - ``axi_aclken`` was defined one cycle late, so the two-cycle multicycle timed a path
       that the registers did not have.
     - serious
     - ``axi_aclken`` is high in the cycle that ends at an AXI rising edge.
     - bench run ``axi`` (sampling and output-phase assertions); the SDC multicycle
       cites it
   * - DR-9
     - Three staging macros side by side leave no room for pin escape or SRAM hold
       buffers.
     - serious
     - Vertex macros face to face around an 8 um channel, index macro with its own
       channel.
     - floorplan check (``make check-floorplan``); flow runs 6 and 7 in ``runs/``, which
       routed the block with no overflow and no router marker, and sign-off ``macros``
       and ``routing`` on the routed database
   * - DR-10
     - An index beat needs two reads of the 64-bit index macro.
     - minor
     - Eight-word prefetch buffer.
     - bench run ``workload``
   * - DR-11
     - Ungated SRAM clocks cost more than the assumed 1.5 mW a macro.
     - minor
     - SRAM clocks gated by access; the IR figure adds 1.5 mW to the Liberty power.
     - sign-off ``power`` and ``ir``
   * - DR-12
     - The AXI port has 112 pins, not 113.
     - minor
     - Corrected.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Port 0 stalls on the only batch of draw 0 while 32 one-patch draws leave through
       the other ports. Draw 32 then has tag 0, sequence 0 and offsets 0 again, and two
       identical headers are in flight.
     - serious
     - Tags are split into two halves. A draw start that enters a half waits at dispatch
       until no pipe or port holds work of that half.
     - bench run ``draws`` (port 0 stalled while over 40 draws flow)
   * - R2-2
     - ``i x R(n)`` gives only multiples of ``1/n``, which cannot place the interior of a
       triangle patch (all factors 2 needs the centre at 1/3).
     - serious
     - Triangles use concentric rings with coordinates in steps of ``1/(3n)`` and a
       second table ``R3(n)``. Counts follow the rings.
     - model checks of counts, areas and orientation; bench runs ``mixed`` and ``edges``
   * - R2-3
     - A pipe waiting for a port has points in the lanes with nowhere to go, stalls the
       lanes, and the pipe that owns the port can never finish its batch.
     - serious
     - A walker issues no point of a batch before its packer holds the grant, so the
       lanes never stall.
     - bench run ``ports`` (one port enabled, both pipes contending)
   * - R2-4
     - ``s_axi_aresetn`` had the AXI budget and a two-cycle exception but was sampled at
       every core edge.
     - serious
     - Its first register loads only where ``axi_aclken`` is high, and it is in the AXI
       timing group.
     - bench run ``resets`` and ``axi``
   * - R2-5
     - With one patch a cycle at the input the window never fills, so the eight-wide scan
       never resolves more than one patch and most of it is never exercised.
     - serious
     - The scan waits until eight patches are unscanned or a free pipe needs the oldest
       one, then resolves them together.
     - bench runs ``workload`` and ``stall``

Layout findings
---------------

These cases were found on the routed databases of flow runs 10, 11, 13, 19 and 21 and in
the sign-off runs of run 14. The intro's columns apply, with the flow run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - LF-1
     - Five SRAM clock pins were driven straight by the RTL's ``ICGx1`` gate and reached
       233 to 235 ps at SS (309 to 313 ps at the gate output), past the 227 ps at which
       the macros' clock-slew tables end. Only register clock pins had a clock limit.
     - serious
     - Every SRAM wrapper's gate is an ``ICGx8DC`` placed beside its macro's clock pin,
       both modes hold every clock net to 100 ps, and the tree stage sizes clock drivers
       to 70 ps on its estimate.
     - ``make macro-clocks`` on flow run 14's final database: SRAM clock pins 32.8 to
       37.5 ps at SS (worst ``u_port2.u_index_ram.u_macro/wclk``), every clock net at
       most 70.4 ps; sign-off passes both revisions
   * - LF-2
     - The ``clk`` pin's driver carried the 120 um wire to the tree's root, 174 ps at
       the root's input at SS on the tree stage's estimate.
     - serious
     - A ``BUFx16f`` beside the pin drives the trunk.
     - ``make macro-clocks``, flow run 14
   * - LF-3
     - The global-route hold margin (12 ps, 18 ps at SRAM inputs) was sized from one
       endpoint that lost 10 ps in detailed routing. It costs hold buffers, and the
       repair stage still added cells, which costs a second detailed route.
     - moderate
     - Cause found; margin sized from run 13's spread, estimate not corrected. Near
       the margin two thirds of the loss is clock skew: the kit's estimate gives M2 55%
       more resistance than extraction and the tree's trunk nets 31% more capacitance.
       Layer figures at the extraction's values narrow the hold spread but widen the
       setup spread, and correcting the clock nets alone takes the mean clock error from
       22.4 to 2.8 ps but the worst loss only to 10.58 ps, so the estimate stays the
       kit's. Against run 13's spread (10.6 ps at worst, 7.3 ps at SRAM inputs) the
       margin is 12 ps for every class, without the SRAM inputs' 6 ps more: 9,688 hold
       cells at global route in run 18 against 9,804 on the same clock tree. Scan shift
       ``SI`` paths take about 6,750 of the 9,700 hold buffers. Run 18's own spread has
       a worst loss of 10.95 ps, inside the margin; run 19's reaches 13.20 ps on two
       endpoints, and only the repair stage's clock-slew swaps kept routed hold above
       its floor there. In run 21 the stage's hold repair stopped short of the margin on
       the same registers (``write_factor[17]`` at +0.48 ps, with 92.6 ps of setup), and
       the repair stage placed three hold buffers and routed every signal net again.
     - open: the margin did not cover run 19's spread, and the estimate is the kit's
       (``runs/hold_correlation_run13.rst``, ``runs/hold_correlation_run18.rst``,
       ``runs/hold_correlation_run19.rst``, ``runs/clock_estimate_probe.rst``,
       ``runs/hold_margin_probe.rst``, ``runs/flow_run18.rst``, ``runs/flow_run19.rst``);
       the repair stage of flow runs 14 to 19 needed no hold buffer, and run 19 from an
       empty build placed 9,733 hold cells at global route; run 21 needed three after
       routing (``runs/flow_run21.rst``)
   * - LF-4
     - The scan enable was a chain of 25 buffers.
     - minor
     - A placed buffer tree from the west pin, four levels, in the placement stage.
     - ``make scan-enable``, flow run 14
   * - LF-5
     - Sign-off's DRC checks 65 of the die's 325 windows a draw, so most of the die went
       unchecked by the deck in any one run, and further draws add ever fewer windows.
     - moderate
     - ``make drc-draws`` runs further seeds and ``make drc-windows`` lists the union.
       ``make drc-full`` runs the same deck over the whole die of each revision in 91
       flattened tiles with a 1 um halo and fails on a marker of any rule that sign-off's
       draws judge; the draws' window coverage stands in ``signoff/pending`` as a tool
       row.
     - flow run 15 (``runs/drc_full_run15.txt``); on run 14's base ten draws had covered
       221 windows (``runs/drc_windows_run14.txt``)
   * - LF-6
     - The repair stage on the routed block buffered one net that was 3.8 ps over its
       slew bar (317.4 ps against 313.6, an ``AO21x1`` driving 73 um), and that one cell
       cost a second detailed route of every signal net.
     - moderate
     - A net over the bar first gets its driver's SLVT twin, with the same footprint and
       pins, and keeps it only if every load clears and hold does not drop.
     - flow run 14: repair added no cell, so the base has one detailed route
   * - LF-7
     - Sign-off's ``electrical`` check does not apply the constraints' clock transition
       limit: with ``set_max_transition -clock_path`` lowered to 20 ps it still passed
       run 14's base at every corner, and runs 15's, 16's, 17's, 19's and 21's.
     - moderate
     - ``make macro-clocks`` holds every clock net to the 100 ps limit and fails above
       it (seen to fail at 20 ps); the case stands in ``signoff/pending``.
     - open; flow runs 14 to 17, 19 and 21
   * - LF-8
     - The detailed router placed a V1 cut on the ``CLK`` pin of two ``ICGx8DC`` clock
       gates 18.4 nm corner to corner from the cell's own V1 cut under its M2 pin strap.
       The technology LEF gives V1 one spacing of 18 nm, which the router keeps; the
       deck's ``V1.S.2`` wants 23 nm at the corners. Wider DRC draws found both on run
       14's clock nets.
     - serious
     - A via-mend stage after the threshold swaps (``flow/via_mend.py``, also after
       each ECO round) holds every routed VIA12 to every V1 cut around it and moves a
       cut that breaks 18 nm aligned or 23 nm at the corners along its M2 track, to
       30 nm or aligned, inside the net's own M2 and on the same pin's M1.
     - flow run 15: two cuts moved (+20 and -22 nm), none left; the sign-off draws that
       failed on run 14 (seeds 4, 7 and 8) pass. Flow run 16: one cut moved, none left.
       Flow runs 17 to 19: the same two cuts moved, none left
   * - LF-9
     - The flow's final report read hold at FF as -7.40 ps on ``batch0_ready`` to
       ``u_port0.u_skid.entry2[128]_reg/D``, where sign-off read +2.37 ps. The port
       budgets are set against the register nearest the mean clock arrival, chosen when
       the constraints are read, and the flow's stages read them before any parasitics,
       so the choice rests on timing without wires. Read after the SPEF, the same path
       reads +2.61 ps.
     - moderate
     - The stages after routing read their extraction before the constraints
       (``flow/routed_design.tcl``), as the ECO round already did. The stages before
       routing still read the constraints before any parasitics estimate.
     - closed after routing: flow run 20 made run 19's final database and its final
       report reads +2.61 ps (``runs/flow_run20.rst``); open before routing
   * - LF-10
     - The whole-die DRC of both revisions of flow run 21 found one marker in ``M1.S.4-5`` (31 nm
       between M1 edges of 24 nm or less) at (88.19, 88.42) um: a ``VIA12`` landing pad
       of the detailed router in the notch of an M1 pin shape of the ``AO31x2`` cell
       ``_85815_``. Sign-off's draw of 65 windows did not cover it.
     - serious
     - The via-mend stage (``flow/via_mend.py``, commit 1865c37) draws the die's M1 from
       the kit's cell layouts, the supply grid and the routed pads, runs the deck's
       ``M1.S.1``, ``M1.S.3`` and ``M1.S.4-5`` lines with KLayout near every pad that
       sticks out of the cells' M1, and moves a VIA12 whose pad touches a marker along its
       M2 track. On run 21's database it moved that via by -6 nm.
     - closed: flow run 22 (``runs/flow_run22.rst``, ``runs/drc_full_run22.txt``)

Reset findings
--------------

This case was found in the RTL against the requirement that no port accepts a transfer
while the logic behind it is in reset. X is the first ``clk`` edge that samples ``rst_n``
low and R the first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RF-1
     - ``patch_ready`` was cleared only by the reset tree's output, which reaches the
       logic two edges after X. After a one-cycle reset, a patch offered from R was taken
       at R and flushed at X+2, so it never left, ``PATCH_COUNT`` missed it and the next
       patch was numbered as the first of the run. In a longer reset, a patch offered
       from X+1 was taken at X+1 or X+2 and flushed.
     - serious
     - ``tess_reset_tree`` also gives the reset as the pin and its first register see it
       (``reset_early``), and ``patch_ready`` is low at every edge from X until the
       tree's output takes over. A patch taken at X itself is flushed, as the
       interface specification's Resets table states. The AXI4-Lite port was worked
       through the same way: its ready registers and the logic behind them are cleared
       at the same AXI edge, the first after the one that samples ``s_axi_aresetn``
       low, and its master is held by that same reset, so no transfer is offered there.
     - bench run ``resets``: ``patch_ready`` low from the cycle after X, and seven
       trials of a patch master that keeps offering through core resets of 1 to 16
       cycles; the run fails on the RTL before the fix
