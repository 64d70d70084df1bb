Register check against the RTL
==============================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register,
from matching start states. On flow run 7 it found 969 of 11,960 registers whose next
state differs from the RTL's (first ``u_pipes.g_pipe[0].u_walker.b_one`` and
``balance[1..3]``), while ``equiv`` proved the final netlist equal to the synthesised one.
So synthesis made the difference. The check's list of unproved points had 590 registers
that differ, 379 unmatched, 88 undecided and 261 names found on one side only, nearly
all in the walker, its two row units and the lanes.

Synthesis was run again on the same RTL with Yosys's debug log on ``synth``,
``opt_clean`` and ``rename``. It gave the same flop names as the flow's netlist. The
log shows three causes.

Constant register bits
----------------------

Some registers load bits that are always zero or fixed, and ``opt_dff`` turns such flops
into constants ("Setting constant 0-bit at position 0 ..."). In the check the RTL's copy
of the bit is free, so every register that it feeds differs.

==========================================================  =================================
registers                                                   constant bits
==========================================================  =================================
walker ``balance``, ``minus_two_b``, ``plus_two_a``         bit 0 (lengths times two)
walker ``minus_four_b``, ``plus_four_a``                    bits 1:0 (lengths times four)
walker ``decision``, ``decision_after_a``, ``_after_b``     bit 0 never carries, so dropped
row 0 ``index_delta[12:1]``, ``corner`` step bits           row 0 loads 0 or 1, fixed steps
walker ``edge_base``, ``edge_sum`` high bits                factors are at most 64
``point_tag[1].patch_first``, dispatch ``write_factor``     slot 1 is never first; top bits
==========================================================  =================================

The row units' ``ahead``, ``corner``, ``left`` and delta registers, the walker's
``decision`` family and ``tile_*`` registers differ because their next state reads these
free bits.

Register names
--------------

``rename -wire`` names each flop after a wire on its output net. Where a walker register
feeds a lane directly, the net also carries the lane's names, and ``opt_clean -purge``
keeps the name that sorts first. So walker ``point`` flops took lane names such as
``u_lane.g_prepare[0].doubled[1]``, and ``plan_inner_base`` flops took the name
``next_ring_base``. In the run's netlist 4,830 of 11,836 flops carry the name of an RTL
register. Marking each register's own output wire before synthesis
(``setattr -set rtl_register 1 t:*ff* {%co:+[Q]} w:* %i``, ahead of ``opt_clean -purge``)
raised that to 11,269 in a trial synthesis, for 9 um\ :sup:`2` more area.

State machine recoding
----------------------

``fsm_recode`` made the walker's ``plan_kind`` one-hot in five bits, and one of them
equals ``ring_b_short`` and took that name. ``synth -nofsm`` keeps the RTL's encoding.

The multiplier products (``s2_product``, ``stage2_product``) and ``stage2_edge_sum`` are
undecided by proof and rest on the check's random runs, as its notes say.

Fix
---

Synthesis now marks each register's own output wire before ``synth`` and runs it with
``-nofsm``. The RTL no longer stores the constant bits. The walker's strip constants keep
only the bits that can be set, and the four-step values are the two-step ones shifted, so
they have no register of their own. The rows take per-row parameters for the index-delta
and point bits that their units set. The edge bases and edge sum are as wide as factors
up to 64 need, the tile origin drops step bit 7, and dispatch's eviction register holds
the 53-bit factor word.

All 12 bench runs passed on the changed RTL, coverage passed, and the bench caught 27 of
30 mutants and 18 of 20 in control logic. The block was synthesised and placed, and
the check was run on the placed database. The floorplan database can't be used, because
its scan flops keep unconnected scan enables until placement stitches the chains, and the
check then finds every register different.

==============================  ==================  ==================
figure                          run 7, final        fix, placed
==============================  ==================  ==================
registers that differ           590                 0
registers unmatched             379                 0
compare points left undecided   88                  47
``rtl``                         FAIL                PASS
``equiv``                       PASS                PASS
synthesised flops               11,836              11,851
==============================  ==================  ==================

The 47 undecided points are the lane multipliers' ``s2_product`` bits, which rest on the
check's random runs. Yosys still ties two kinds of flop to a constant, and the check
accepts both: ``patch_first`` in the slot-1 tags of the walker and lane 2, which nothing
reads, and bit 63 of the packer's index word, since a triple leaves bit 15 of its word
clear.

Status
------

Fixed on a placed database. The routed database must be rebuilt from this RTL, and the
check run again on it.
