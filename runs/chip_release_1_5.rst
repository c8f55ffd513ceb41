=======================================================================
flow-19 and top-36: release 1.5, late retires and absorbed-label probes
=======================================================================

1. What changed, and why
========================

Release 1.4 left two losses at the chip's pins, both with legal input at the
rated clocks. After a short line whose previous line had many child regions
past its end, each labeler retired the leftover runs in one burst at the
short line's LINE_END and took the next line only after it, so the next
line's runs overflowed run_dispatch's stream queues (216 child regions and a
next line of one severe pixel in 36: QUEUE_FULL 48 at 80 MHz, 436 at the CLK
frequency). And a previous-line run whose label had been absorbed more than
eight label changes earlier was found stale in the modify stage and replayed
with the operations behind it, so 85 arches whose middle column absorbs each
arch overflowed the object stream (QUEUE_FULL 146 at the CLK frequency with
no child pixels). The pin testbench's new cases (commit 203cf60) failed on the
release 1.4 RTL, 13 of them in the default set.

========================== ========================================================== ========
Change                     What it does                                               Commit
========================== ========================================================== ========
Probes of absorbed labels  The object level marks every absorbed label; the prefetch  09c9f30
                           queue probes the alias of a marked label on node table
                           port A in a slot the pipeline leaves, and a merge moves
                           the queued runs of the absorbed label on to the held root
Child label release        A defect or severe region's label is free from the line    f013602
                           after its close (the reference models take the same rule)
Late retire unit           Each labeler retires a short line's leftover runs beside   cfb416e
                           the next line; lines follow each other around the 512 run-
                           buffer entries, a run is taken only while its entry stays
                           clear of the entries still needed, seen holds two bits of
                           the line tag, and the object level starts a line on
                           LINE_DONE of the line two back
Late closes                A late child close frees its label at once, to the spares  2d220ce
                           or the top of the free stack; exhaustion waits for the
                           late retires
Prefetch timing            Label compares before the pop, registered last-run and     81f5d3f
                           all-taken flags (a trial layout missed setup by 0.89 ns at
                           global route through them)
========================== ========================================================== ========

No flow, constraint or floorplan file changed. The layouts are of commit
81f5d3f.

2. What was run (rel20)
=======================

rel20 is a fresh clone of commit 81f5d3f with an empty HOME, with the steps
of ``make signoff`` run through scripts/steps/step.sh: both partitions to
GDS side by side (seven threads for object_labeler, four for
defect_labeler), their views, the top to GDS (eight threads), its ECO
(twelve), seal ring and fill, and signoff on every level. The partitions'
sign-off and strict antenna runs went beside the top's build. The machine
also ran the mutant and CI runs of this release meanwhile, so the minutes
below are longer than on an idle machine. signoff/pending was rewritten with
this release's figures (commits 3feef59 and after) before the runs that
judged against it.

================================= ======= ======== ================================================
Step                              Verdict Minutes  Detail
================================= ======= ======== ================================================
object_labeler-final (flow-19)    PASS    50
defect_labeler-final (flow-19)    PASS    38
object_labeler-views              PASS    1
defect_labeler-views              PASS    1
signoff-object_labeler            FAIL    34       failed: slack (-1.365 ns), mutants (20 of 30);
                                                   open: size (18,264 cells)
signoff-defect_labeler            OPEN    27       open: mutants (20 of 30)
antenna-strict, partitions        PASS    8, 5     none over 200 in either partition
drc-recommended, partitions       PASS    1, 1     no marker
scan-shift, partitions            PASS    1, 1     4 chains of 794 (object) and 527 to 528
                                                   (defect) flip-flops
target-clock-lead, partitions     PASS    1, 1     1.047 to 1.058 ns (object), 1.060 to 1.070 ns
                                                   (defect)
xprop                             PASS    1        524 signals known 400 CLK cycles after reset
pin-bench                         PASS    4        all 50 runs of the default set
ccl_chip-final (top-36)           PASS    94       routed, with the views of flow-19
ccl_chip-eco                      FAIL    43       the router stopped at the ECO's global route:
                                                   GRT-0183, heap underflow during 3D maze
                                                   routing, on eco_clock_pad_net14645
ccl_chip-sealed, signoff-ccl_chip FAIL    0        not run, since the ECO did not pass
================================= ======= ======== ================================================

3. The partitions (flow-19)
===========================

signoff's figures of the two bands are listed below against flow-18
(release 1.4's RTL, rel19).

================ ========= ========= ============== ============== ================= =================
Level            Setup     Hold      Cell area      Strict antenna Sign-off          flow-18
                 (ns)      (ns)      (um2)          over 200
================ ========= ========= ============== ============== ================= =================
object_labeler   -1.365    +0.012    434,073 (76%)  none           SIGNOFF FAIL      +0.326 ns,
                                                                   (slack, mutants;  352,168 (61%)
                                                                   size open)
defect_labeler   +0.306    +0.018    267,700 (62%)  none           SIGNOFF OPEN      +0.520 ns,
                                                                   (mutants)         243,981 (56%)
================ ========= ========= ============== ============== ================= =================

object_labeler's band kept the 181 rows of release 1.4, and the cells of
this release filled 65.8% of the area beside its macros at placement, where
the floorplan check plans 50% to 60% (``make check-floorplan-object_labeler``
fails on flow-19). signoff's worst setup paths run from u_core.run_held
through the matcher's decision and the pop into the clock gates of the
prefetch entries (-1.365 ns) and of the operation queue's entries (-1.10 to
-1.18 ns); 791 of 7,023 endpoints miss. The flow's repair at global route
stopped at -0.161 ns on u_core.u_prefetch.entries[57]. Its size check reads
18,264 cells against 15,000. Neither the slack nor the mutants had a pending
row when the run judged them; both levels' mutant checks read 20 of 30, with
new survivors in the late retire unit's drain and take-over logic and in the
prefetch entries' stale flags. Power with the sustained workload is 29.0 mW
(object_labeler) and 16.2 mW (defect_labeler), static IR drop 0.119% and
0.122%.

Commit 4265184 grows the object band to 200 rows (756 um), where
``make object_labeler-place`` places it at 55.4% of the area beside the
macros with no setup miss at placement (-0.38 ns at 181 rows), and the
floorplan check passes. That band has not been routed, and no top has been
laid out with it.

.. image:: images/object_labeler_flow19.png

(object_labeler of flow-19, routed, ``flow/lib/layout_image.tcl`` with
IMAGE_ROUTING set.)

.. image:: images/defect_labeler_flow19.png

(defect_labeler of flow-19, routed.)

4. The top (top-36)
===================

The top was placed, given its clock trees and routed as top-36 with the
views of flow-19, in 94 minutes on eight threads. The ECO's own estimate of
the routed top before its repair read -2.00 ns of setup and -0.05 ns of hold
(top-35: -1.58 and -0.13 ns), and 1.085 to 1.127 ns of SRAM clock lead
against every register leaf (32 of 48 pins out of 0.9 to 1.1 ns). The ECO
legalized 1,923 new or resized cells and stopped when the global router
failed on the net that it adds beside the CLK pad (``[ERROR GRT-0183] Net
eco_clock_pad_net14645: heap underflow during 3D maze routing``), so the
seal ring, sign-off, strict antenna reading and the own checks that read the
top were not run, and no sign-off figure of top-36 is given here. The router
error was not looked into further in this release.
The last top with a finished layout and sign-off is top-35 (record run rel19,
commit 0c4789a, release 1.4's RTL; runs/chip_antenna_ring.rst).

.. image:: images/ccl_chip_top36.png

(top-36 of rel20, routed before its ECO, ``flow/lib/layout_image.tcl`` with
IMAGE_ROUTING set on the final database of the base flow.)

5. Tests of the RTL
===================

The partition cases of lines cut short (commits ff7c301 to 40e5069) were
written after these layouts. With them signoff's mutant runs read 25 of 30
at each partition (18 of 20 in control), and the object case of sixteen
arches at full rate found a fault of commit 81f5d3f: two probes of absorbed
labels granted in consecutive cycles gave the first alias to the runs of the
second label, so the left leg of arch 9 joined arch 8. Commit 84af221 mends
it, after which both partitions' benches and extra benches pass; the layouts
of rel20 carry the fault.

The pin testbench's default set (50 runs) passes on commit 81f5d3f, and so
does a sweep of every cut_children row of specification 6.1 at both rates
and the arches at 80 MHz, and the arches with no child pixels at the CLK
frequency. The arches with child pixels count QUEUE_FULL 151 (a) and 195 (b)
at the CLK frequency, 453 and 585 three times in a row, listed in
specification 6.1 as beyond the slot budget. The labeler unit testbenches
(74 runs with the cases cut and random_cut) pass. signoff's bench and
coverage pass in ``make test``, and its mutant check reads 24 of 30 over all
modules (17 of 20 in control), a listed miss (signoff/pending).
