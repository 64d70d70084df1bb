Tessellator output stage
========================

``tess_out`` is the output stage of the tessellator in one geometry engine. It takes
one patch a cycle from the hull-shader stage, converts its tessellation factors to
integers, counts its domain points and triangles, gives it global vertex and primitive
offsets, computes its domain points in LANES reciprocal-multiply lanes, and cuts the
points and triangles into batches of up to 32 vertices in two packer pipes. Four output
ports, one per shader array, stage eight batches each and send them on 128-bit streams.
Everything runs on one clock, ``clk``, at 1.00 GHz in the launch revision and 1.04 GHz
in the refresh revision. The ports, registers and beat formats are in the interface
specification (``doc/interface.rst``). This document covers the pattern, the pipeline,
the floorplan and the clocking.

Tessellation pattern
--------------------

Factors
~~~~~~~

A descriptor carries six IEEE single-precision factors: edges 0 to 3 and insides 0 and
1. A quad uses all six. A triangle uses edges 0 to 2 and inside 0, and the others are
ignored. Integer partitioning rounds a factor up to the next integer and clamps it to
1..64, so 0.3 gives 1, 16.0 gives 16, 16.01 gives 17 and any value above 64, infinity
included, gives 64. A positive denormal is a positive value and gives 1, and -0.0
counts as zero.

A patch is culled when one of its used edge factors is zero, negative or NaN. A culled
patch has zero points and triangles, leaves no batch, and still takes a sequence number
and may start a draw. An inside factor that is zero, negative or NaN counts as 1.

The pattern always has an inner region, so each inside factor below 2 is raised to 2.
We call the raised inside factors ``n0`` and ``n1`` (triangle: ``n``) and the edge
factors ``e0`` to ``e3``. ``E`` is the sum of the used edge factors.

Points and triangles
~~~~~~~~~~~~~~~~~~~~

The points of a patch lie on an outer ring that follows the edge factors and on an inner
region that follows the inside factors. A quad's inner region is the regular grid of
``(n0-1) x (n1-1)`` points. A triangle's inner region is a set of concentric rings: ring
``k`` (``k >= 1``) has side ``m = n - 2k`` and holds ``3m`` points while ``m >= 1``.
When ``n`` is even the last ring has side 0, which is the centre point alone.

=========  ===========================================  ==============
domain     points ``P``                                 example
=========  ===========================================  ==============
quad       ``E + (n0-1)(n1-1)``                         all 16: 289
triangle   ``E + 3(n/2)(n/2-1) + 1`` for even ``n``     all 3: 12
           ``E + 3((n-1)/2)^2`` for odd ``n``
=========  ===========================================  ==============

Every patch is a triangulated disc whose boundary is the outer ring, so the triangle
count follows from the point count as ``T = 2P - E - 2``. A factor-16 quad has 512
triangles, a triangle with all factors 3 has 13, and a factor-1 quad (5 points, the
inside raised to 2) has 4. The largest counts are 4225 points and 8192 triangles, for a
factor-64 quad, which fit in 13 and 14 bits.

Coordinates
~~~~~~~~~~~

Coordinates are unsigned 1.15 fixed point, so 1.0 is 32768. Two reciprocal tables give
``R(n) = round(32768 / n)`` for ``n`` = 1 to 64 and ``R3(n) = round(32768 / (3n))`` for
``n`` = 2 to 64, rounding halves up. A coordinate at step ``c`` of ``N`` steps with
reciprocal ``r`` is taken from the nearer end::

    coord(c, N, r) = c * r               when 2c < N
                   = 16384               when 2c = N
                   = 32768 - (N-c) * r   when 2c > N

so ``coord(c) + coord(N-c) = 32768`` exactly. Two patches that share an edge walk it in
opposite directions and still produce the same points, with no crack (``R(6)`` is 5461,
and without this rule step 3 of 6 would give 16383 in one patch and 16385 in the other).

Outer ring side ``s`` holds the points ``j = 0 .. e_s - 1``, starting at its first
corner, with ``t = coord(j, e_s, R(e_s))``. Quad interior points are ``(x, y)`` for
``x = 1 .. n0-1`` and ``y = 1 .. n1-1``. A triangle's ring ``k`` side ``s`` holds the
points ``j = 0 .. m-1`` with ``a = coord(2k + 3j, 3n, R3(n))`` and
``b = coord(2k, 3n, R3(n))``.

==========================  ==========================  ==========================  ==========================
point                       u                           v                           w
==========================  ==========================  ==========================  ==========================
quad side 0                 ``t``                       0                           0
quad side 1                 32768                       ``t``                       0
quad side 2                 ``32768 - t``               32768                       0
quad side 3                 0                           ``32768 - t``               0
quad interior ``(x, y)``    ``coord(x, n0, R(n0))``     ``coord(y, n1, R(n1))``     0
triangle side 0             ``t``                       0                           ``32768 - t``
triangle side 1             ``32768 - t``               ``t``                       0
triangle side 2             0                           ``32768 - t``               ``t``
ring ``k`` side 0           ``a``                       ``b``                       ``32768 - a - b``
ring ``k`` side 1           ``32768 - a - b``           ``a``                       ``b``
ring ``k`` side 2           ``b``                       ``32768 - a - b``           ``a``
centre (even ``n``)         ``coord(n, 3n, R3(n))``     same as u                   ``32768 - u - v``
==========================  ==========================  ==========================  ==========================

Every side runs counter-clockwise in the (u, v) plane: a quad's corners are (0,0),
(1,0), (1,1) and (0,1), and a triangle's are (0,0), (1,0) and (0,1).

Point index and edge code
~~~~~~~~~~~~~~~~~~~~~~~~~

Each point has a 13-bit index within its patch. The outer ring comes first, side by
side: point ``j`` of side ``s`` has index ``e_0 + .. + e_(s-1) + j``. Quad interior point
``(x, y)`` has index ``E + (y-1)(n0-1) + (x-1)``. Triangle rings follow ring by ring:
point ``j`` of side ``s`` of ring ``k`` has index ``base_k + s*m + j``, where ``base_1``
is ``E`` and each ring adds ``3m``. The centre, when there is one, is the last point,
``P - 1``. The global vertex index is the patch vertex offset plus this index.

The 3-bit edge code of a vertex is ``1 + s`` for a point on outer side ``s`` (a corner
belongs to the side that starts at it) and 0 for an inner point.

Strips
~~~~~~

Most of a patch is built from strips. A strip stitches row A of ``a`` points to row B of
``b`` points, both running in the same direction, with ``(a-1) + (b-1)`` triangles. Two
pointers ``p`` and ``q`` start at 0, and a decision variable starts at ``D = a - b``.
Each step adds one triangle and one new point:

- if ``p < a-1`` and (``q = b-1`` or ``D >= 0``), it advances A with the triangle
  ``(A[p], A[p+1], B[q])``, then ``p = p+1`` and ``D = D - 2(b-1)``;
- otherwise it advances B with the triangle ``(A[p], B[q+1], B[q])``, then ``q = q+1``
  and ``D = D + 2(a-1)``.

The strip ends when ``p = a-1`` and ``q = b-1``. The rule advances the row whose next
segment midpoint comes first, ties going to A, and needs only an adder in hardware.

A strip is cut into batches of at most ``BATCH_SIZE`` vertices (8 to 32, from the
register of that name). A batch starts with ``A[p]`` and ``B[q]`` as its local vertices
0 and 1, and each step appends its new point as the next local vertex. When a batch
holds ``BATCH_SIZE`` vertices and steps remain, the next batch starts again from the
current ``A[p]`` and ``B[q]``, so the two vertices on the cut are repeated. A strip batch
therefore holds at most ``BATCH_SIZE - 2`` triangles. Every strip and every tile starts a
new batch, so a batch never holds parts of two, and a factor-1 quad leaves as four
batches of three vertices.

Order of batches
~~~~~~~~~~~~~~~~

A patch is walked in a fixed order, which the reference model and the RTL share:

1. Transition strips, one per outer side ``s`` in order. Row A is outer side ``s`` from
   ``j = 0`` to ``j = e_s`` (``e_s + 1`` points; the last one is the next side's first
   corner). Row B is the inner side ``s``:

   - quad: the inner grid's corners are (1,1), (n0-1,1), (n0-1,n1-1) and (1,n1-1), and
     side ``s`` runs from corner ``s`` to corner ``s+1`` along the grid's edge. Sides 0
     and 2 hold ``n0 - 1`` points, sides 1 and 3 ``n1 - 1``. With ``n0 = 2`` the grid is
     one column, and sides 0 and 2 are single points.
   - triangle: ring 1 side ``s`` from ``j = 0`` to ``j = m`` with ``m = n - 2``, or the
     centre alone when ``n = 2``.

2. Inner region.

   - quad with ``n0 >= 3`` and ``n1 >= 3``: tiles (below). Otherwise the grid is a line
     or a point, and the transition strips have already used it.
   - triangle: for each ring ``k = 1, 2, ..`` with side ``m = n - 2k >= 2``, three
     strips, one per side ``s``: row A is ring ``k`` side ``s`` from ``j = 0`` to
     ``j = m``, and row B is ring ``k+1`` side ``s`` from ``j = 0`` to ``j = m - 2`` (the
     centre when ``m = 2``). A last ring of side 1 adds one strip with row A its corners
     0 and 1 and row B its corner 2, which is the single innermost triangle.

Tiles
~~~~~

The quad's inner grid is ``W = n0 - 1`` points wide and ``H = n1 - 1`` high. A tile
holds up to ``C = min(W, floor(BATCH_SIZE / 4))`` columns and
``R = min(H, floor(BATCH_SIZE / C))`` rows. Tiles start at ``x0 = 1, C, 2C-1, ..`` while
``x0 < W`` and at ``y0 = 1, R, 2R-1, ..`` while ``y0 < H``, so neighbours share one
column or row of points, which are repeated. A tile at ``(x0, y0)`` is
``c = min(C, W - x0 + 1)`` points wide and ``r = min(R, H - y0 + 1)`` high. Tiles are
walked by rows from ``y0 = 1`` upward, and within a row from ``x0 = 1`` rightward.

A tile's vertices are in row order from its lower-left point: local vertex
``yy * c + xx`` is the point ``(x0 + xx, y0 + yy)``. Its cells are in the same order, and
each cell gives two triangles::

    (P(xx,yy), P(xx+1,yy), P(xx+1,yy+1))
    (P(xx,yy), P(xx+1,yy+1), P(xx,yy+1))

At a batch size of 32 a tile is 8 x 4 points with 42 triangles, the most any batch
holds. A factor-16 quad at batch size 32 gives four transition batches of 32 vertices
and ten tiles (eight of 8 x 4 and two of 8 x 3), 432 vertex slots in all.

Triangles and winding
~~~~~~~~~~~~~~~~~~~~~

A triangle is written as three 5-bit local vertex indices. All triangles above are
counter-clockwise in (u, v). When the descriptor's winding bit is 1 the second and
third indices are swapped. Triangles of a patch are numbered in the order above, and a
batch's header carries the number of its first one.

Offsets, sequence numbers and draws
-----------------------------------

A draw begins at a patch whose draw-start bit is set. The patch vertex offset is the sum
of the point counts of the earlier patches of its draw, and the primitive offset the sum
of their triangle counts, both modulo 2\ :sup:`32`. The sequence number counts the
earlier patches of the draw, culled ones included, and also wraps at 2\ :sup:`32`. Each draw start advances the 5-bit
draw tag by one. After a core reset the tag is 31 and the bases and the sequence number
are 0, so the first draw gets tag 0, and patches that arrive before the first draw start
carry tag 31 with sequence numbers from 0.

The tag tells draws apart while their batches are in flight, but it wraps after 32
draws. A port can stall for any time while draws flow through the others, so the
dispatcher splits the tags into two halves, 0 to 15 and 16 to 31. A draw start that
moves the tag into the other half (from 15 to 16, or from 31 to 0) waits at dispatch
until no pipe holds a patch whose tag is in that half and no port holds a batch of that
half. A pipe covers its patch from acceptance through the cycle in which it writes the
last header, and a port covers a batch from that header write until its last beat has
left the pins, so there is no gap between the two. Two batches with the same tag
from different draws can then never be in flight together.

Pipeline
--------

=====================  ==========================================  ===========================================================
unit                   module                                      work
=====================  ==========================================  ===========================================================
patch input            ``tess_patch_in``                           skid buffer at the pins, descriptor decode
count                  ``tess_count``                              factors to integers, point and triangle counts, 3 stages
slots                  ``tess_slot_ctrl``                          512 slots in flight, retirement, ``patch_ready``
factor RAM             4 x ``tess_sram_1rw_128x64``                one word a slot, bank ``slot[1:0]``
scan                   ``tess_scan``                               up to eight patches a cycle, running 32-bit bases
offset RAM             2 x ``tess_sram_1rw_256x64``                vertex and primitive offset a slot, bank ``slot[0]``
dispatch               ``tess_dispatch``                           next patch in order to a free pipe, sequence and tag
walker                 2 x ``tess_walker``                         strips and tiles, point requests and triangles
lanes                  LANES x ``tess_lane``, ``tess_lane_xbar``   one point a lane a cycle, shared by both pipes
packer                 2 x ``tess_packer``                         batch cut, staging address and write enable, header
output port            4 x ``tess_port``                           batch arbiter, three staging macros, batch queue, stream
registers              ``tess_axil_regs``                          AXI4-Lite slave, configuration, counters
=====================  ==========================================  ===========================================================

The front end (input, count, slots, scan, the six front macros and dispatch) is grouped
in ``tess_front``, and both pipes with the lanes in ``tess_pipes``.

Front end
~~~~~~~~~

A slot is the value of a free-running 9-bit allocation counter, taken when the patch is
accepted at the pins. Patches never reorder between the pins and the window, so the slot
is simply the position in acceptance order. A slot is held until dispatch gives the
patch to a pipe, or retires it when it is culled. At most 512 patches are held, and
``patch_ready`` is low while all 512 slots are held, and high otherwise. Nothing behind the pin register can
stall, so the input needs no skid buffer.

A factor word is 53 bits: six 6-bit factors (value minus one, insides after the raise to
2), domain, winding, draw start, culled, and the 13-bit point count (0 when culled). The
triangle count is rebuilt from the word as ``2P - E - 2`` where it is needed.

Counted patches wait in an eight-entry window at entry ``slot[2:0]``, each with its
prefix sums inside the group of unscanned entries. In one cycle the scan resolves that
group, with the arriving patch as its last member, and hands it the running 32-bit
vertex and primitive bases, restarting at each draw start inside the group. It does so
when the arriving patch would be the eighth unscanned entry, or when a pipe is free and
the oldest patch not yet fetched, after this cycle's fetch, is unscanned. Under load the
window therefore fills and all eight positions are used, while an idle block scans a
lone patch at once. The base loop is the masked base plus the group's prefix plus the
arriving counts, in one carry-save step into one 32-bit adder. When the window is full,
the oldest entry is written, factor word and offsets together, to factor bank
``slot[1:0]`` and offset bank ``slot[0]``, one entry a cycle. Dispatch takes a patch from
the window when it is still there, and otherwise reads both RAMs. A single-port bank sees
a write and a dispatch read in one cycle only when both fall in one bank, and then the
read waits a cycle.

The dispatcher gives patches in slot order to the two pipes, the first free pipe first
(pipe 0 when both are free). It keeps the sequence number and the draw tag, retires
culled slots without giving them to a pipe, and holds a draw start for the tag rule
above. When both RAMs are empty it bypasses them, which gives the latency in the budget
below.

Pipes and lanes
~~~~~~~~~~~~~~~

Each pipe owns one patch at a time. Its walker takes ``BATCH_SIZE`` when it accepts the
patch, so a new batch size applies from the next patch that each pipe starts. The walker
walks the strips and tiles and issues up to two point requests a cycle, which is the
pipe's staging write rate. The lane crossbar gives the LANES lanes to the two pipes
cycle by cycle; at four lanes each pipe always has two, and at three the pipes take the
third lane in turn. A lane computes one point a cycle in three stages: table look-up,
multiply, and the nearer-end subtraction with ``w``.

Before the first point of each batch the packer asks one port for a batch slot. It asks
only an enabled port with a free slot, choosing round robin among them, starting after
the port it used last. If that port is disabled or fills before the grant, the packer
withdraws the request and chooses again, so a stalled or disabled port never holds a
pipe. The packer asks for the slot of the next batch while the current
one is walked, once another batch of the patch or a next patch is certain, so the walker
starts the next batch right after the last point of this one. A packer can therefore
hold grants of two ports at once, and every staging write names its port. A port takes a
packer's writes only while it holds that packer's grant and the write names it. All of a
packer's writes in one cycle belong to one batch, and the header goes out in the cycle
of the batch's last vertex word. The walker issues no point of a batch until the packer holds the grant, so every
point in the lanes has a staging place and the lanes never stall. The packer then writes
two vertices a cycle into the port's vertex macro pair at word ``vertex / 2`` of the
slot, and the triples four to a word into the index macro, and hands over the header
when the batch is complete.

The batch cut is a single-cycle loop in the walker, since only the walker knows where a
batch restarts from ``A[p]`` and ``B[q]``. The fill of the batch plus the points granted
this cycle is compared with ``BATCH_SIZE``, which sets the next staging address and the
write enables. The flags for a fill of ``BATCH_SIZE - 1`` and ``BATCH_SIZE - 2`` are set a
cycle ahead from constants taken when the patch is accepted, so the loop is a flag select
and one small adder. ``R3(n)`` equals ``R(3n)``, so the lanes use one table keyed by
``n`` or ``3n``.

Output ports
~~~~~~~~~~~~

Each port stages eight batches. A slot holds 16 vertex-pair words and 16 index words,
and index words 14 and 15 hold the batch's header, which leaves room for 48 triangles
against the 42 that a batch can have. Only the vertex and triangle counts and the tag's
top bit of each slot are kept in flip-flops. A slot is free when it is neither being
written nor waiting to be sent. The port grants at most
one batch at a time. Its arbiter follows the transaction-based round robin at the slave
side of "Performance Analysis of Slave-Side Arbitration Schemes for the Multi-Layer AHB
BusMatrix", section 4.2: a grant is given only when no batch is being written, it
holds until that batch's header is written, and the next grant goes to the other packer
if it is requesting. A grant needs the port to be enabled and to have a free slot.

The header reaches the index macro over the one write port, so the next grant waits
until its low word is in the write register, one cycle after the header, or two when the
batch's last index word comes with it. A complete batch is queued and sent in the order
of completion: the header beat, the vertex beats read from both vertex macros at one
address, and the index beats. Header and index words are prefetched into an eight-word
buffer, the next batch's header during the current batch's index beats, so every beat
leaves at full rate from the 64-bit index macro. A port
that is disabled finishes the batch it is writing and sends everything it has staged.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With the pipeline empty, a patch reaches its first staging write at most 18 cycles after
it is accepted (the hull stage's attribute buffer is sized for that). The first output
beat then follows acceptance by at most 24 cycles when the patch's first batch has at most
four vertices (a factor-1 quad has three).

======================  ======
step                    cycles
======================  ======
input register, decode  1
count                   3
scan                    1
dispatch (bypass)       2
walker                  1
lane                    3
packer                  2
staging write           1
total                   14
======================  ======

The rate is measured on a sustained stream of factor-16 quads with every port enabled
and ready, as ``(t24 - t8) / 16``, where ``tk`` is the cycle of the last beat of the last
batch of the ``k``-th patch sent, counted from 0, in a stream of 32. A factor-16 quad needs 432 vertex slots, so at four lanes the lanes and the staging
writes (two pipes of two vertices) both bound it at 108 cycles, and the ports need about
300 beats, or 75 cycles over four ports. The target is ``cycles x LANES < 512``: under 128
cycles at four lanes and under 171 at three. Five lanes would need 103 cycles, which the
staging writes cannot give, so LANES is 3 or 4.

Clocks, resets and modes
------------------------

``clk`` is the only clock. The AXI4-Lite side runs on ``clk`` and moves only at edges
where ``axi_aclken`` is high, which are the rising edges of the AXI clock (``clk / 2``,
synchronous). Its inputs are sampled and its outputs change only at those edges, so a
master's launch at one AXI edge is captured at the next, two core cycles later. The
constraints time these paths with a two-cycle setup multicycle, and the testbench holds
the design to the sampling rule. ``s_axi_aresetn`` belongs to the AXI group, so its first
register loads only at those edges too. There is no other clock and no asynchronous
input, so the block has no clock-domain crossing.

Both resets are synchronous and pass through registered trees. The core reset also closes
``patch_ready`` from the pin, ahead of its tree, so that no patch is taken at an edge at
which the logic behind the input is being reset. Clock gates are ``ICG``
cells behind ``tess_clock_gate``, whose test enable comes from ``scan_en`` and which
opens while its domain's reset is asserted, so that gated registers reset too. SRAM
clocks are gated by their access enables.

In mode ``shift`` (scan shift at 100 MHz) ``scan_en`` and ``test_mode`` are high; in mode
``func`` both are low. Every flip-flop is on one of 16 scan chains.

Floorplan
---------

Sizes
~~~~~

The macros take 6,220 um\ :sup:`2` (four 16.72 x 21.6, two 16.72 x 42 and twelve
8.36 x 33.6). Synthesis at three lanes gives about 55,000 cells and 7,400
um\ :sup:`2` of standard cells, which the swap to scan flip-flops raises to about
8,500. At the starting utilization of 52% that asks for a core of about 28,200
um\ :sup:`2`, which is 237.6 by 118.8 um with the long edge south (the die adds a
1.66 um margin on each side). Placement ends at about 53% of the core, and the clock
tree and hold repair bring it to about 57%. The ECO later adds or resizes at most 3% of
the instances, about 1,900, which this density leaves room for.

The south edge carries 782 pins (258 patch, 4 x 131 batch). Over the 237.6 um edge that
is 0.30 um a pin on M5, about six of its 48 nm tracks, which leaves room to escape each
pin upward or along the edge.

The plan assumed 48,000 cells and 10,000 flip-flops. The RTL has 11,851 flip-flops, so
each of the 16 scan chains holds 740 or 741 of them rather than 700.

Placement
~~~~~~~~~

The patch input and all four batch ports sit on the south edge in the bit order of the
geometry distribution fabric, west to east: batch 0, batch 1, patch input, batch 2,
batch 3, each bus in ascending bit order with its handshake pins at the end nearer the
centre. Clock, resets, AXI4-Lite, scan and mode pins sit on the west edge, with ``clk``
at its middle.

The front end sits in the middle, with the patch input registers and the count unit
above the central patch pins, the slot and scan logic above them, and the six factor and
offset macros along the north edge in pairs whose pin edges face one another across a
logic channel. Walkers, lanes and packers fill the middle band. Each port's three
staging macros stand above that port's pins as one group, ports 0 and 1 in the west half
and 2 and 3 in the east half. In a group the two vertex macros face each other (MY
beside R0) around a pin channel of about 8 um, and the index macro turns its pins toward
the centre with a channel of its own, about 45 um a group. The channels carry the pin
escapes and the hold buffers that the SRAM inputs need (about 50 ps at every corner). A
band of about 20 um of rows between the staging macros and the south edge holds the port
output registers, read muxes and skid buffers. Macros keep a 2 um halo and orientations
R0 or MY.

Power and clock
~~~~~~~~~~~~~~~

M1 and M2 carry the rails, M5 and M6 the straps (also over the macros, whose supply pins
are on M4), and M8 and M9 a mesh that carries supply only. Signals route on M1 to M7.
The static IR-drop check takes each macro's Liberty power at the workload's activity
and adds 1.5 mW a macro, which is pessimistic. The clock enters at the middle of the
west edge and runs east on a trunk, with the port registers in the south band balanced
to the mean arrival and the SRAM clock pins hung on the register tree.

Every clock net is held to a transition of 100 ps at each corner, gated branches and
SRAM clock pins included, and both modes' constraints set it. The SRAM and register-file
views characterise their clock pins only from 9 to 227 ps, so a slower clock edge would
be read off the end of their tables. Register clock pins reached 52.6 ps at TT on flow run
11's routed block, where sign-off holds them to 60 ps, and 100 ps at SS stays close to
that while leaving room for the slower corner. Each
SRAM's own clock gate drives one pin of 25 fF, so it is an ``ICGx8DC`` (about 40 ps at
SS) placed just outside the macro's halo beside that pin. The tree stage sizes every
clock driver until its loads see at most 70 ps on its own estimate, which leaves 30 ps
for the routed wires.

The scan enable reaches every scan flip-flop and clock gate through a placed buffer tree
from the west pin. Its loads are cut into groups of at most 30 by halving at the median
of the longer side, each group gets a ``BUFx4`` at its mean, and those buffers are
grouped again by ten under ``BUFx8`` and then ``BUFx12``. One ``BUFx16f`` at the mean
of the top level takes the enable from the port buffer, so that only one wire crosses
the die from the pin. Buffers that earlier repair left on the enable are removed first.
