=======================================================================
flow-17 and top-34: release 1.4, dense texture and the short line burst
=======================================================================

1. What was run
===============

Release 1.4 mends the two losses at the chip's pins that release 1.3 left:
dense object texture with child closes, and child closes left past the end
of a short line. The dense texture mend is in the partitions, so every level
is laid out again.

The record run is rel17b, in a fresh clone with an empty HOME, with the
steps of ``make signoff`` run one by one through scripts/steps/step.sh in its
steps folder. A first run, rel17 (commit 3ba00b1), built both partitions and
stopped at the top's clock tree (section 4.2). Its object_labeler is
flow-17a. In rel17b, object_labeler was built on commit fd5eeef (section 4.1). defect_labeler came from rel17, whose
content stamps matched, so only its views and sign-off were made again. The
top was started on commit 8cecfda and stopped by hand at global route
(section 4.3), and then built from placement on commit ea9c3c9. The partition
sign-off runs are of commits 8cecfda (object_labeler) and ea9c3c9
(defect_labeler, with the extra bench of commit 4dbd616).

The steps and their verdicts are listed below, as step.sh wrote them in
rel17b's steps folder. The own checks in the table are those that read no
top database after placement.

================================= ======= ======== ==========================================
Step                              Verdict Minutes  Detail
================================= ======= ======== ==========================================
object_labeler-final              PASS    55       commit fd5eeef, six threads
defect_labeler-final              PASS    1        content stamps matched (rel17, 28 minutes)
object_labeler-views              PASS    2
defect_labeler-views              PASS    1
ccl_chip-final (top-34)           PASS    136      from placement, commit ea9c3c9 (the step
                                                   counts from the first start, 8cecfda)
ccl_chip-eco, ccl_chip-sealed     running          commit 21987f9, with the ECO's CLK pad
                                                   step; not finished at this revision
signoff-object_labeler            PASS    43       SIGNOFF PASS, 28 passed
signoff-defect_labeler            OPEN    29       open: mutants
signoff-ccl_chip                  not run
xprop                             PASS    1        506 signals known 400 cycles after reset
pin-bench                         PASS    4        23 runs of the standard set
scan-shift, both partitions       PASS    1        4 chains of 688 or 689 (object) and 491 or
                                                   492 (defect) flip-flops shift unchanged
target-utilization                FAIL    0        55.4%, limit 52.0%
target-clock-lead, partitions     PASS    1        1.023 to 1.034 ns (object), 1.038 to 1.050
                                                   ns (defect)
antenna-strict, partitions        PASS    6, 7     none over 220; defect_labeler 4 gate
                                                   shapes between 200 and 220 (worst 201)
================================= ======= ======== ==========================================

Not run on this build: the top's sign-off (its ECO and seal were running), the own checks that
read the top's routed or signed-off database (scan-shift-ccl_chip,
scan-balance, target-aspect-ratio, target-clock-lead-ccl_chip,
target-pad-current, target-top-layer, partition-gds, flat-timing,
antenna-strict-ccl_chip), ``signoff run --release``, ``make handoff``,
``make handoff-reports`` and ``make atpg``.

.. image:: images/ccl_chip_top34_base.png

(top-34 routed, before its ECO, ``flow/lib/layout_image.tcl`` with
IMAGE_ROUTING set. The object band is the middle one.)

.. image:: images/object_labeler_flow17.png

(object_labeler of flow-17, routed, 1,480.32 x 684.18 um.)

2. Defects and mends
====================

Each test below is a run of the pin testbench (``tb/ccl_chip_pin_tb.sv``).
The release 1.3 column is the testbench of this release on the RTL of commit
ea2e79b, run again for this record.

=================================== ============================================= ==============
Test                                Release 1.3 (ea2e79b)                         Release 1.4
=================================== ============================================= ==============
dense_texture                       QUEUE_FULL 1,866, OBJECTS 122 for 1           pass
dense_texture, PCLK at CLK          node table port rule broken in u_object at    pass
                                    289.9 us (assertion), OBJECTS 1
dense_random, seed 4                QUEUE_FULL 4                                  pass
dense_limit, pattern 0              QUEUE_FULL 955                                pass
dense_limit, pattern 1              pass                                          pass
dense_limit, pattern 2              QUEUE_FULL 4,243                              pass
dense_limit, pattern 3              QUEUE_FULL 1,283                              pass
dense_limit, pattern 4              QUEUE_FULL 2,175                              pass
cut_children                        QUEUE_FULL 30                                 pass
cut_children, PCLK at CLK           QUEUE_FULL 226                                pass
=================================== ============================================= ==============

Every run of ``tests/unit/control/pin_tb.sh``'s standard set (23 runs) passes
on the RTL of this release, and so do dense_random seeds 1 to 12 at both
rates.

Dense texture (commit 3ba00b1). On the line where a dense object texture
first merges, the FOLDs of its child closes name parents that the line
absorbed. Each was redirected through the operation queue and took the
matcher's slots, and the object level's stream queue in run_dispatch
overflowed. After a long overflow, a free-map link read could meet a port B
write of the same node-table address. The object level now carries folds
beside its runs. A stale FOLD waits in a redirect register for a slot that
the matcher leaves. A table of the last eight label changes and a map of
the labels merged into the held root send most stale labels to their root at
issue. FOLDs of both child levels into one object, and those directly ahead
of the object's EVAL, travel as one operation with one translation, and the
fold channel keeps its last translation. A link read of the free stack waits
for a port B write of the same label. object_labeler grows from 11,770 to
15,954 cells (signoff's synthesis), and its band from 156 to 181 rows.

The short line burst (commit 455faa8). At a short line's LINE_END each
labeler retires its previous-line runs past the cut in one burst. The 108
child closes of the test's line 0 were handed over at about one every two
cycles a level, so the labelers took line 2 about 227 cycles after line 1
ended, and the stream queues of run_dispatch, with a MARK ahead of each run,
held only three runs each. The queues now hold 16 items, and the fold
channel's kept translation moves a burst of folds into one parent run at one
a cycle. The burst itself remains, and specification 6.1 lists the child
regions past the end and next-line densities that still count in QUEUE_FULL
(measured again on this RTL for this record).

3. Sign-off of the partitions
=============================

signoff gave the verdicts below (signoff 1.6d, ``--record``, rows in
runs/signoff.csv).

============== ================================== ==============================================
Level          Verdict                            Open or failed
============== ================================== ==============================================
object_labeler SIGNOFF PASS, 28 passed            nothing
defect_labeler SIGNOFF OPEN, 27 passed            mutants, 24 of 30 (85% needed)
============== ================================== ==============================================

================ ========= ========= ======== ======== ============== =========== ==========
Level            Setup     Hold      Cells    Power    Cell area      Wire        Endpoints
                 (ns)      (ns)               (mW)     (um2)          (um)
================ ========= ========= ======== ======== ============== =========== ==========
object_labeler   +0.310    +0.024    15,954   23.19    346,273        1,044,600   29,110
defect_labeler   +0.326    +0.027    10,495   14.77    238,995        693,366     21,024
================ ========= ========= ======== ======== ============== =========== ==========

Setup is the worst of func and mbist at the slow corner and hold the worst at
the fast corner; shift has more than 16 ns of setup slack in both. Coverage by each
partition's own bench is 99.4% of lines and 98.5% of branches (object) and
96.8% and 94.6% (defect). object_labeler catches 26 of 30 mutants (16 of 20
in control with its own bench, 17 with the extra benches). defect_labeler
catches 24 of 30. Its survivors are those of release 1.3 (the functional
gate on bist_en in its first cycle, the shared node write mask, two extent
compares and an op.y bit into max_run) and labeler_run_queue's store_index[1]
stuck at 0. The queue holds two items and pushes only with a count of 0 or 1,
so no reachable state reads that bit as 1. A side-by-side simulation of the
RTL and the mutant over 24 seeds of 1,000,000 cycles of random legal input
showed no port difference, and signoff's own proof stopped at its conflict
limit. Control mutant 107 (the early progress step stuck at 0, which moves
``prog_`` an edge late) is caught by the new extra bench
``tests/unit/labeler/progress_handover_tb.sv`` (commit 4dbd616), which
passes on the RTL and fails on that mutant.

Static IR drop with the sustained workload is 0.101% (VDD) and 0.089% (VSS)
in object_labeler and 0.105% and 0.101% in defect_labeler, against 1% each.

4. Stops during the run
=======================

4.1 One object endpoint short (flow-17a)
----------------------------------------

The first object band of 181 rows (rel17, commit 3ba00b1) routed with no
overflow and no violation, and signoff's slack check read::

    fail setup/func/slow_1p08V_125C: -0.04408 ns (at least 0),
    u_core.modify_slot[1]$_DFF_PN0_/Q to u_core.write_data[44]$_DFF_PN0_/D;
    1 of 6178 endpoints miss

The path runs through a nor2_1 driving 111 fF (1.16 ns) and a buf_1 driving
174 fF (1.03 ns) of routed wire. Repair at global route had left it at
+0.559 ns, so sign-off read it 0.60 ns worse than the flow, beyond the 0.35
to 0.5 ns that the margin of 0.55 ns allowed for. Commit fd5eeef repairs
setup to 0.75 ns above zero, and flow-17 meets +0.310 ns. The trial layouts
of the mend in the band of 156 rows had read -1.94 and -3.03 ns through
similar weak drivers on detoured wires, at 71.7% of the band's area beside
the macros.

4.2 The register tree's root behind a repeater
-----------------------------------------------

The top of rel17 stopped at its clock tree::

    Error: cts.tcl, 90 gate clock: no register tree on the CLK pad net

The tree builder's clock net repair had put a buf_16 (wire7108) between the
CLK pad and the roots of both its trees. Commit 8cecfda has gate_clock.tcl
seek the root through up to four such repeaters. A copy of the top then
built its tree and balanced 91 branches (register tree 4.566 ns, branches
4.448 to 4.667 ns).

4.3 The lockup latch ahead of u_defect
--------------------------------------

The first top of rel17b (commit 8cecfda) ended its repair at global route
with -1.365 ns on u_defect/scan_in[0], which no repair step moved. Chain 0
left the top at a run_dispatch queue entry, whose clock is a gated branch of
CLK. Its lockup latch sat at the band's pin but took the entry's gated clock,
and that branch's wire reached the latch 1.2 ns late (8.58 to 9.75 ns at
GATE_N at placement), on the half cycle into the band. The top (top-34a in the run table, whose figures
are the flow's own repair log) was stopped at global route. Commit ea9c3c9 gives such a latch CLK itself, and the new
top (top-34) ended repair at global route with -0.383 ns there. At that
point the path reads::

    CLK (fall) 4.35, u_pad_clk/p2c +1.02, wire7109 +1.24 ... scan_lockup_0_1/GATE_N 10.81
    scan_lockup_0_1/Q 11.56, required at u_defect 11.19, slack -0.38

The CLK pad falls slowly into the 0.41 pF of its net, and the tree's first
repeater takes 1.24 ns from that slow edge. Commit 21987f9 gives the ECO's
clock step a buf_16 at the core edge beside the pad that takes all of its
loads. On the global route database with placement parasitics the
repeater's falling delay drops from 1.24 to 0.35 ns. The ECO of top-34 had
not run at this revision, so the step is not yet measured on a routed top.

4.4 Routing of the top
----------------------

Detailed routing of top-34 took 4,204 seconds. It began with 18,340
violations (13,166 on top-32) and held at 61 and then 10 for several
iterations. Most markers of its report at iteration 5 were Metal2 spacing
and shorts among the nets of u_run_dispatch, whose stream queues now hold 16 items each in the 240 um
west strip, before it ended with none.

4.5 The routed top before its ECO
---------------------------------

signoff's slack check on top-34's routed database before the ECO
(``--only parasitics,slack -D chip=`` the base results, its own folder) reads::

    FAIL  slack        52 of 63 items passed
      fail setup/func/slow_1p08V_125C: -2.1054 ns (at least 0),
      u_run_coder/g_level[2].carry$_DFF_PN0_/Q to
      u_run_dispatch/g_child[1].u_queue.out_data[34]$_DFFE_PN0P_/D;
      388 of 9995 endpoints miss, by 257.4 ns in all
      fail hold/func/slow_1p08V_125C: -0.25909 ns ... 61 of 9960 endpoints miss
      fail hold/shift/slow_1p08V_125C: -1.5366 ns (at least 0),
      SCAN_IN[0] to u_pixel_input/u_capture.drop_pending[8]$_DFF_PN0_/SCD;
      94 of 14794 endpoints miss

The worst setup path carries five of the flow's hold cells (dlygate4sd3_1,
3.80 ns in all) between run_coder's carry and a dispatch queue's output
register. Of the 388 failing endpoints, 212 lie in run_dispatch's queues
(output registers, entries and entry clock gates), 64 in the rule units'
carry-save rows and 24 in the register file's counters. The ECO's unhold
step takes the flow's hold cells off paths under its setup margin, and its
shift pass repairs shift hold, so these figures are the ECO's input, not the
top's result. The ECO's func pass, reading signoff's extraction of this
database, started from -2.11 ns setup and -0.26 ns hold (its own report),
took 168 of the flow's hold cells off paths under the setup margin, and
ended its repair with this estimate::

    eco: 168 hold buffers of the flow taken off paths under the setup margin
    eco: after repair, estimated
    worst slack max -0.04
    worst slack min 0.10

Its routing, shift pass, seal and the top's sign-off had not finished at this
revision. The ECO's estimates have read up to 0.3 ns better than sign-off on
earlier tops, so the dispatch queues' paths may still miss after it.
