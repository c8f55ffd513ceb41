========================================================
flow-07, flow-08: macro clock trim and global routing
========================================================

1. Macro clock lead
===================

The flow takes the sixteen SRAM clock pins off ``clk`` before the tree is
built and feeds them from the port through a trunk buffer and one buffer per
macro (flow-04). On the new floorplan the object band's lead came out at
1.007 ns, but the defect band's came out at 0.848 ns, and the trim of flow-04
could only add a ``sg13g2_dlygate4sd3_1`` on either side. That cell moved the
lead by more than the whole window each time, so the loop swung between the
two sides and gave up after four rounds. After repair the lead was outside
the window, and nothing stopped the flow:

.. code-block:: text

   macro clock: lead 0.848 ns at the slow corner
   macro clock: lead 1.949 ns at the slow corner
   macro clock: lead 0.244 ns at the slow corner
   macro clock: lead 0.806 ns at the slow corner
   macro clock: final lead 1.378 ns at the slow corner

A delay at the root of either tree depends mostly on the load and the slew
that the inserted cell leaves there, not on the cell's own delay: a
``sg13g2_buf_1`` ahead of the register tree added 0.6 ns. The trim now tries
each of eight cells (``sg13g2_buf_16`` down to ``sg13g2_buf_1``, then the
three delay gates) in place, measures the lead with each, and keeps the one
that lands nearest 1.0 ns. It aims at 0.95 to 1.05 ns so that repair, which
resizes registers and moves their clock arrival by about 0.05 ns, leaves the
lead inside 0.9 to 1.1 ns. After repair the lead is measured again, trimmed
and hold repaired once more if it has left 0.95 to 1.05 ns, and the step
fails if it ends outside 0.9 to 1.1 ns.

.. code-block:: text

   macro clock: lead 0.848 ns at the slow corner (tree)
   macro clock: sg13g2_buf_16 would give 0.968 ns
   macro clock: sg13g2_buf_8 would give 1.003 ns
   macro clock: sg13g2_buf_4 would give 1.112 ns
   macro clock: register_clock_delay_tree_0 is sg13g2_buf_8
   macro clock: final lead 1.044 ns at the slow corner

The lead at the slow corner is listed below.

=============== ============== ============== =========================
Level           After the tree After repair   Cell added
=============== ============== ============== =========================
object_labeler  1.007 ns       1.056 ns       none
defect_labeler  1.003 ns       1.044 ns       sg13g2_buf_8 ahead of the
                                              register tree
=============== ============== ============== =========================

The object band's lead rose to 1.056 ns in repair, and no cell brought it
nearer 1.0 ns (the strongest gave 0.893 ns), so it stays. A finer trim would
resize the macro trunk's leaf buffers.

2. Clock tree and global routing
================================

Slack after the tree uses placement parasitics with propagated clocks, setup
at the slow corner and hold at the fast one. Slack at global route is the
flow's own report with global-route parasitics. Overflow is that of the
global router, and area is the cell area without the macros.

The results of both levels are listed below.

=============== ========= ============ ========= ========= ========= ======== ========== ============
Level           Run       Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow Area (um2) Utilization
=============== ========= ============ ========= ========= ========= ======== ========== ============
object_labeler  flow-07   clock tree   +0.01     0.00      +0.05     n/a      266,673    61.5%
object_labeler  flow-08   global route +0.07     0.00      >= +0.05  0        267,590    61.7%
defect_labeler  flow-07   clock tree   +0.27     0.00      +0.05     n/a      232,359    53.6%
defect_labeler  flow-08   global route +0.06     0.00      >= +0.05  0        232,798    53.7%
=============== ========= ============ ========= ========= ========= ======== ========== ============

At global route the object band missed by 9 ps before repair, at the clock
gate of the first run queue entry, whose enable comes from ``run_valid``
through ten levels of logic. Repair resized one cell and ended at +0.071 ns.
The defect band needed no repair. Hold repair found no endpoint below its
0.05 ns margin at either level.

Routing resources of the object band, after the layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above, were used as follows:

.. code-block:: text

   Metal2           39353         22959           58.34%             0 /  0 /  0
   Metal3           66092         42517           64.33%             0 /  0 /  0
   Metal4           94101         11469           12.19%             0 /  0 /  0
   Metal5          124186         36185           29.14%             0 /  0 /  0
   Total           323732        113130           34.95%             0 /  0 /  0

The defect band used 28.6% in all. Antenna repair added 66 diodes at the
object level and 33 at the defect level, with 4 and 13 layer jumpers, and
left no violation. Global routing took 9.6 and 7.3 minutes.

3. Timing views
===============

The views for the top were written from the globally routed databases
(``make LEVEL-views VIEW_STAGE=grt VIEW_SOURCE=5_1_grt``), each corner in a
session of its own, with placement parasitics and the clock alone in
``flow/lib/views.sdc``. The slow view gives 2.25 ns from ``clk`` to
``close_valid`` at the object level and the fast view 1.07 ns, and every data
input has setup and hold arcs.

While they were written, the views target ran the whole flow again from
synthesis, because ``VIEW_STAGE`` on make's command line reached the ORFS
variables and changed every stage's stamp. The stamp now hashes only the ORFS
variables and the variables that a level's ``config.mk`` sets.

4. Not checked
==============

Shift and mbist timing, extracted parasitics and the views against the
routed bands are left for the detailed route and the sign-off run.
