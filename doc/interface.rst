Interface of tess_out
=====================

This is what the block shows at its pins and registers. The pattern that decides the
content of each batch is in the design specification (``doc/spec.rst``).

Ports
-----

=====================  =====  =========  ============================================================
signal                 dir    width      meaning
=====================  =====  =========  ============================================================
``clk``                in     1          core clock, rising edge
``rst_n``              in     1          core reset, active low, synchronous
``s_axi_aresetn``      in     1          AXI4-Lite reset, active low, sampled where ``axi_aclken`` is high
``axi_aclken``         in     1          high in each ``clk`` cycle that ends at an AXI clock rising edge
``scan_en``            in     1          scan shift enable, low in functional mode
``test_mode``          in     1          test mode, low in functional mode
``scan_in``            in     16         scan chain inputs
``scan_out``           out    16         scan chain outputs
``patch_valid``        in     1          patch descriptor valid
``patch_ready``        out    1          block accepts a descriptor
``patch_data``         in     256        patch descriptor
``batchN_valid``       out    1          port N (0 to 3) beat valid
``batchN_ready``       in     1          port N consumer accepts a beat
``batchN_data``        out    128        port N beat
``batchN_last``        out    1          last beat of a batch
``s_axi_*``            --     --         AXI4-Lite slave, 12-bit address, 32-bit data, no ``aclk`` pin
=====================  =====  =========  ============================================================

Every stream moves a beat in a cycle where valid and ready are both high. A valid beat
is held unchanged until it is taken. Every port is registered at the pins, so
``patch_ready`` and each ``batchN_valid`` come straight from flip-flops.

Patch descriptor
----------------

=========  =====  =========================================================
bits       width  field
=========  =====  =========================================================
31:0       32     edge factor 0, IEEE single precision
63:32      32     edge factor 1
95:64      32     edge factor 2
127:96     32     edge factor 3 (quads only)
159:128    32     inside factor 0
191:160    32     inside factor 1 (quads only)
192        1      domain: 0 quad, 1 triangle
193        1      winding: 0 counter-clockwise, 1 clockwise
194        1      draw start
196:195    2      partitioning: 0 integer; other values are not supported
255:197    59     reserved, must be zero
=========  =====  =========================================================

A descriptor with a nonzero reserved field or an unsupported partitioning is processed
as an integer-partitioned patch and counted once in ``ERROR_COUNT``, culled or not.

Batch format
------------

A batch is a header beat, then ``ceil(V/2)`` vertex beats, then ``ceil(T/8)`` index
beats, with ``batchN_last`` high on the final beat. ``V`` is 1 to 32 and ``T`` is 1 to 42.
Bits of absent vertices and triples in the last beat of each kind are zero.

Header beat:

=========  =====  =========================================================
bits       width  field
=========  =====  =========================================================
5:0        6      vertex count ``V``
11:6       6      triangle count ``T``
43:12      32     patch vertex offset
75:44      32     patch primitive offset
80:76      5      draw tag
112:81     32     sequence number of the patch within its draw
126:113    14     number of the batch's first triangle within the patch
127        1      domain: 0 quad, 1 triangle
=========  =====  =========================================================

Vertex beat ``k`` holds local vertex ``2k`` in bits 63:0 and ``2k+1`` in bits 127:64. A
vertex is:

=========  =====  =========================================================
bits       width  field
=========  =====  =========================================================
15:0       16     u, unsigned 1.15
31:16      16     v, unsigned 1.15
47:32      16     w, unsigned 1.15 (0 for a quad)
60:48      13     point index within the patch
63:61      3      edge code: 0 inner point, ``1 + s`` on outer side ``s``
=========  =====  =========================================================

Index beat ``k`` holds triangles ``8k`` to ``8k+7`` of the batch, triangle ``8k+t`` in
bits ``16t+15 : 16t``. A triangle is three 5-bit local vertex indices in bits 4:0, 9:5
and 14:10, and bit 15 is zero.

What is fixed and what is free
------------------------------

The batches of one patch, their vertices and triangles, and the order of the batches of
one patch on one port are fixed by the pattern. Which port a batch leaves on, and the
order of batches of different patches, are free, because each batch carries its patch's
offsets, draw tag and sequence number. A consumer rebuilds a patch from the batches with
its draw tag and sequence number, ordered by first triangle number.

Per port, batches leave in the order in which they were completed. Each port grants its
batch slots round robin between the two pipes, one batch at a time.

Registers
---------

The registers are 32 bits wide at word addresses, and address bits 1:0 are ignored.
Reads of unmapped addresses return 0, and writes to them or to read-only registers are
ignored. Every response is OKAY. Bits outside the listed fields read as 0 and ignore
writes. Write strobes select bytes: the value written is the 32-bit word with the bytes
that have no strobe taken from the register (zero above the field), and a
``BATCH_SIZE`` whose written 32-bit value is outside 8..32 is set to the nearer limit
(0x40 gives 32).

=========  ================  ====  ==========  ==========================================================
address    name              type  reset       meaning
=========  ================  ====  ==========  ==========================================================
0x000      ``ID``            RO    0x54455353  block identifier
0x004      ``CAPABILITY``    RO    --          3:0 LANES, 7:4 output ports (4), 15:8 batches a port (8),
                                               23:16 largest batch size (32)
0x008      ``BATCH_SIZE``    RW    32          5:0 vertices a batch, 8 to 32
0x00C      ``PORT_ENABLE``   RW    0xF         3:0 one bit a port
0x020      ``PATCH_COUNT``   RO    0           patches accepted at the pins
0x024      ``CULL_COUNT``    RO    0           culled patches
0x028      ``ERROR_COUNT``   RO    0           descriptors with reserved bits set or unsupported partitioning
0x030      ``BATCH_COUNT0``  RO    0           batches sent on port 0, counted at their last beat
0x034      ``BATCH_COUNT1``  RO    0           batches sent on port 1
0x038      ``BATCH_COUNT2``  RO    0           batches sent on port 2
0x03C      ``BATCH_COUNT3``  RO    0           batches sent on port 3
=========  ================  ====  ==========  ==========================================================

Counters are 32 bits and wrap, and each counts within 12 cycles of its event at the
pins, which is the descriptor's acceptance for ``PATCH_COUNT``, ``CULL_COUNT`` and
``ERROR_COUNT`` and the last beat for ``BATCH_COUNTn``. A counter read accepted while
``rst_n`` is low returns 0 or the count from before the reset. ``BATCH_SIZE`` and
``PORT_ENABLE`` reset with the AXI reset. The counters reset with the core reset.

AXI4-Lite timing
----------------

The AXI clock is ``clk / 2`` and in phase with it. ``axi_aclken`` is high in every
other ``clk`` cycle, the one that ends at an AXI rising edge. All AXI inputs, and
``s_axi_aresetn``, are sampled only at ``clk`` edges where ``axi_aclken`` is high, and all
AXI outputs change only at those edges.

The write address and write data channels are accepted independently, each when its
holding register is empty. A write takes effect at the AXI edge after both have arrived
or, while an earlier write response waits for ``s_axi_bready``, at the AXI edge after that
response is taken. ``s_axi_bvalid`` rises at that edge and is held until ``s_axi_bready``.
A read is accepted when no read response is pending, and ``s_axi_rvalid`` rises with its
data at the AXI edge after the one that accepted it.
A read and a write of one register in one AXI cycle are both carried out, and the read
returns the value from before the write.

Configuration changes
---------------------

A new ``BATCH_SIZE`` applies from the next patch that each pipe starts. A pipe takes its
value when it accepts a patch, so two pipes can use different sizes for a while. A bit
cleared in ``PORT_ENABLE`` stops new grants on that port from the next cycle. The batch
that the port is writing is finished, and all its staged batches are sent. A packer that
waits for that port withdraws and chooses another. A bit that is set lets the port take
grants from the next cycle. With every port disabled, the pipes wait, the slots fill and
``patch_ready`` falls once 512 patches are held.

Resets
------

===============================  ==================================================================
reset                            effect
===============================  ==================================================================
core reset (``rst_n``)           Flushes the pipeline, the slots, the staged batches and the
                                 counters, and sets the draw tag to 31 and the bases to 0.
                                 ``patch_ready`` is low from the cycle after the first ``clk``
                                 edge that samples ``rst_n`` low until up to 4 cycles after the
                                 reset ends; a patch taken at that first edge is flushed. Every
                                 ``batchN_valid`` is low from at most 4 cycles after the reset is
                                 asserted until up to 4 cycles after it ends. ``BATCH_SIZE`` and
                                 ``PORT_ENABLE`` keep their values.
AXI reset (``s_axi_aresetn``)    Returns ``BATCH_SIZE`` and ``PORT_ENABLE`` to their reset values and
                                 drops the AXI transaction in progress. From at most 4 cycles after
                                 it is asserted until up to 4 cycles after it ends,
                                 ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
                                 ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. The core keeps
                                 running, and the new values take effect as any configuration
                                 change.
===============================  ==================================================================

After either reset ends, the block's outputs for a given input sequence are those after
the first reset, cycle for cycle. For a core reset shorter than 4 cycles, this holds from
4 cycles after its assertion. A core reset keeps only ``BATCH_SIZE`` and
``PORT_ENABLE``. After an AXI reset alone, the AXI outputs repeat for the same accesses,
except reads of the counters. ``scan_out`` is left out of this, and ``batchN_data``,
``batchN_last``, ``s_axi_rdata`` and ``s_axi_bresp`` carry no meaning while their valid
is low.

A batch that is half sent when the core reset arrives is cut short; the consumer drops
it. A reset ends at the first edge that samples it high. A patch offered from that edge
on, and an AXI access that its master starts after it, waits for ready and is then served
normally.
