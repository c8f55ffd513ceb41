=============================================
flow-02, flow-03: placement of the partitions
=============================================

1. Band size
============

The first synthesis of the real RTL (ORFS, slow corner, ABC area script)
counted far more logic than the plan's 5,000 and 4,500 cells, mostly
flip-flops in the run, close and operation queues and in the free map.

The counts are listed below. Cell area is without the macros.

=============== ======== =========== ============ =================
Level           Cells    Flip-flops  Buffers      Cell area (um2)
=============== ======== =========== ============ =================
object_labeler  18,399   3,221       1,628        285,500
defect_labeler  14,586   2,492       1,286        226,000
=============== ======== =========== ============ =================

A band of 1,480 x 520 um has 0.333 mm2 outside its macros and about
0.275 mm2 of rows in the channel. With scan (about 15 um2 more per
flip-flop), tree and repair buffers, the object level needs about 0.38 mm2
after clock tree synthesis, which at about 65% final density needs 0.585 mm2
of rows. The channel therefore grows by about 215 um, and the band becomes
3,084 sites by 195 rows, 1,480.32 x 737.10 um. Both partitions keep one
outline so that the three bands stack alike. The channel under the run
buffer is now 380 um high, against 150 um in the plan, section 10.2, and
three bands with two 20 um channels need 2,251 um of the core's height
against the plan's 1,780 um.

2. Scan enable in the functional mode
=====================================

flow-02 left scan_en timed in ``func`` as a half-period input. Its tree to
3,400 flip-flops then failed:

.. code-block:: text

   Startpoint: scan_en (input port clocked by CLK)
   Endpoint: u_core.older_data[78]$_DFF_PN0_
                                       -0.363   slack (VIOLATED)

scan_en is low in functional operation, so ``func`` and ``mbist`` now hold
it at 0 by case analysis, and ``shift`` times it at 40 ns. The scan shift
paths then get no hold repair from the functional constraints, which is
left for the clock tree step.

The result is compared below (object_labeler after detailed placement, slow
corner, ideal clocks).

=================== =========== ===========
Figure              flow-02     flow-03
=================== =========== ===========
WNS (ns)            -0.363      -0.03
TNS (ns)            -34.53      -0.09
Failing endpoints   147         9
=================== =========== ===========

3. Paths that fail
==================

Both levels fail in the modify stage of the read-modify-write pipeline. The
forwarding select (``u_core.modify_slot``, ``u_core.forward_last``) fans out
to the whole 96-bit record through repair buffers, then the record goes
through the area-mapped ripple adders and the saturation logic into
``write_data``, ``held_data`` and ``saturations_q``. In defect_labeler the
22-bit contrast sum makes it 45 levels of logic:

.. code-block:: text

   u_core.modify_slot[0]$_DFF_PN0_/Q   0.356
   fanout7792/X (sg13g2_buf_1)          0.720   fanout 8
   _13384_/Y (sg13g2_a21oi_1)           3.832   0.083 pF, slew 1.07 ns
   _13746_/Y (sg13g2_nand2_2)           8.162   end of the carry chain
   u_core.saturations_q[0]/D            8.725   slack -0.65

The RTL can remove most of it with one copy of the select register per
record word, and by moving the saturation test out of the modify cycle. The
flow will repair part of it after the clock tree.

Hold at the macro inputs fails by about 0.64 ns at the slow corner and 0.26
ns at the fast corner with ideal clocks. That is the macro input hold that
the macro clock lead of the plan, section 10.5, is for. It is not built yet.

4. Checks
=========

Both placed bands pass the floorplan and scan check (16 items: utilization,
macro rows and orientation, keep-outs, port sides, scan flip-flops, four
chains within one flip-flop, routing layers) and ``signoff run --early``
(lock, sdc, constrained, exceptions) in all three modes.

Not run yet: clock tree, routing, extraction, and every sign-off check that
needs a routed band.
