=======================================================================
flow-20 and top-37: release 1.5 laid out with its timing mends
=======================================================================

1. What changed, and why
========================

The layouts of rel20 (runs/chip_release_1_5.rst) left object_labeler 1.365 ns
short of 115 MHz and no finished top. Its worst endpoints were the clock
gates and entries of the prefetch and operation queues, reached through the
matcher's push and pop decision, and the flow's repair after the clock tree
had strung up to eight buf_1 cells in a row on those paths. The changes
below were made for these layouts.

========================== ========================================================== ========
Change                     What it does                                               Commit
========================== ========================================================== ========
Object band of 200 rows    The band grows from 181 to 200 rows (756 um), and places   4265184
                           at 55.4% of the area beside its macros, within the 50% to
                           60% planned
Entry clock gates          An operation queue entry's gate opens while it is the free 2505c36
                           tail, and a prefetch entry's gate on any cycle that could
                           change it, so the late push and pop reach only the data
                           selects
Repair buffer chains       After each repair of the clock tree stage, every chain of  ea6eee3
                           rebuffer cells that drive only the next one is cut back
                           to its first buffer
Bands on the row grid      Each band's bottom lies an even number of rows above the   5f2f7ac
                           core's bottom (NW.b1 on top-34 and top-35)
ECO's CLK pad net          The net that the ECO adds beside the CLK pad has no        5f2f7ac
                           non-default rule (GRT-0183 on top-36)
========================== ========================================================== ========

On rel20's database after the clock tree, cutting the chains back took the
flow's estimate from -0.15 to -0.04 ns (TNS -0.88 to -0.07 ns) with hold
unchanged; removing whole chains gave -0.58 ns, since a chain's first buffer
parts a side load from the driver's other loads.

Before these runs the specification's locked tests were restored (commit
14432cd): the partition cases, the labeler unit reference and its run
script. The RTL of release 1.5 fails two of them, both written when a closed
child region kept its label until two lines after its close: the partition
case defect_speckle (its 258th close differs) and the labeler unit case
defect_exhaust. Both are listed, with signoff's rows for defect_labeler's
bench, coverage, gate-level and mutant runs in signoff/pending.

2. What was run (rel22)
=======================

rel22 is a clone of commit 5f2f7ac with an empty HOME; its signoff/pending
was taken from commits 7e8718e and 7cfa518, which change no other file. The
object partition started from the placement of a run of commit 2505c36, the
same placement inputs, and was routed from its clock tree with the chain
cut. The steps of ``make signoff`` ran through scripts/steps/step.sh: both
partitions to GDS (six threads for object_labeler, four for
defect_labeler), their views, the top to GDS (eight threads), its ECO
(twelve), seal ring and fill, signoff on every level, the strict antenna deck
and the own checks. The machine ran CI and trial runs meanwhile, so the
minutes are longer than on an idle machine. The partitions' sign-off was run
again after signoff/pending dropped object_labeler's setup rows and listed
the gate-level speckle runs (commit 7cfa518).

================================= ======= ======== ================================================
Step                              Verdict Minutes  Detail
================================= ======= ======== ================================================
object_labeler-final (flow-20)    PASS    about 50 from the clock tree, after a shared placement
defect_labeler-final (flow-20)    PASS    about 45
object_labeler, defect_labeler    PASS    1, 1
views
signoff-object_labeler            OPEN    32       after the setup rows were dropped; before,
                                                   FAIL on rows with nothing under them
signoff-defect_labeler            OPEN    17       after the gate-level rows were added
antenna-strict, partitions        FAIL,   7, 5     object_labeler: 2 gate shapes at 241, 2 at
                                  PASS             217; defect_labeler: none over 200
scan-shift, clock lead,           PASS    1 each   4 chains of 796 (object) and 527 to 528
recommended rules, partitions                      (defect) flip-flops; leads 1.020 to 1.063 ns
                                                   and 0.996 to 1.018 ns; no marker
xprop, pin-bench                  PASS    1, 3     524 signals known; 50 runs of the default set
ccl_chip-final (top-37)           PASS    73       routed, with the views of flow-20
ccl_chip-eco, first               PASS    31       eco.tcl of commit 5f2f7ac
ccl_chip-sealed, signoff, first   FAIL    6, 22    see section 4
ccl_chip-eco, second              PASS    49       eco.tcl and eco.mk of commit acc54db
ccl_chip-sealed, signoff, second  FAIL    6, 21    see section 4
================================= ======= ======== ================================================

3. The partitions (flow-20)
===========================

signoff's figures of the two bands are listed below against flow-19 (rel20).

================ ========= ========= ============== ============== ================= =================
Level            Setup     Hold      Cell area      Strict antenna Sign-off          flow-19
                 (ns)      (ns)      (um2)          over 200
================ ========= ========= ============== ============== ================= =================
object_labeler   +0.300    +0.014    429,191 (63%)  2 over 220     SIGNOFF OPEN      -1.365 ns,
                                                    (241), 2 at    (mutants 25 of    434,073 (76%)
                                                    217            30, size 18,304)
defect_labeler   +0.420    +0.006    269,106 (62%)  none           SIGNOFF OPEN      +0.306 ns,
                                                                   (speckle case,    267,700 (62%)
                                                                   mutants not run)
================ ========= ========= ============== ============== ================= =================

object_labeler meets setup with 0.300 ns to spare, where flow-19 missed by
1.365 ns. The flow's estimate after the clock tree read +0.67 ns (flow-19:
-0.15 ns) after 74 and 57 chained buffers were cut, and +0.395 ns after
repair at global route. Its size check reads 18,304 cells against 15,000,
and its mutant check 25 of 30 (83.3%, 80% by its own bench alone), both
pending. The strict antenna deck marks two gate shapes at a ratio of 241 on
Metal4 inside node table g_node[2] (at 1077.38, 87.59 and 89.40 um), where
the address pins of ports A and B enter near x = 1,074 to 1,083 um, and two
at 217 inside g_node[0]; the deck allows up to 220, so the first two are a
miss of this layout. signoff's own antenna check passes. defect_labeler
meets setup by 0.420 ns and hold by 0.006 ns. Its mutant check does not
start, since the specification's speckle case fails with no mutant on.

.. image:: images/object_labeler_flow20.png

(object_labeler of flow-20, routed, ``flow/lib/layout_image.tcl`` with
IMAGE_ROUTING set.)

.. image:: images/defect_labeler_flow20.png

(defect_labeler of flow-20, routed.)

4. The top (top-37)
===================

The top was placed, given its clock trees and routed as top-37 with the
views of flow-20, in 73 minutes on eight threads. Its floorplan puts the
bands on rows 30, 196 and 388 above the core's bottom (two rows at a time),
and global routing had no overflow. Both ECOs start from this routed
database; the ECO's own estimate before repair read -2.43 ns of setup
(top-36: -2.00 ns) and -0.59 ns after its repair. No GRT-0183 stopped
either ECO.

The first ECO (eco.tcl of commit 5f2f7ac) was sealed and signed off. The
second (commit acc54db) adds the band-output step, which buffered 85 band
outputs, and puts the clock buffer of a far lockup latch halfway along its
wire. Its sign-off is the top's verdict of this release. Both are listed
below.

============================== ====================== ======================
Item                           first ECO (5f2f7ac)    second ECO (acc54db)
============================== ====================== ======================
Setup, func and mbist          -0.310 ns, 24          -0.259 ns, 9
                               endpoints, TNS -2.651  endpoints, TNS -0.994
Worst setup path               u_defect/close_line[5] u_defect/close_line[2]
                               into u_tree_manager's  into the same count
                               object queue count
Hold                           +0.097 ns              shift: -0.015 ns at 3
                                                      endpoints (D[7] into
                                                      u_capture)
Clock pin slew (typical)       475 ps at              pass
                               scan_lockup_0_0/GATE_N
Signal slew, capacitance       pass                   5 pins over 2.507 ns
                                                      (2.712 ns), 2 outputs
                                                      over 300 fF (322.6 fF,
                                                      u_bist_controller)
Static drop, VSS               2.42%                  2.40%
DRC (main rules)               M2.j only (NW.b1 gone) M2.j only
LVS                            clean                  clean
Strict antenna deck            2 over 220 (241, in    2 over 220 (the same),
                               object_labeler), 4 at  6 at 200 to 217
                               201 to 217
Verdict                        SIGNOFF FAIL           SIGNOFF FAIL: slack,
                                                      electrical; open:
                                                      mutants (24 of 30),
                                                      routing (tool), ir,
                                                      drc (M2.j), levels
============================== ====================== ======================

The worst setup paths still start at a band output. On the first ECO
u_defect's close_line[5] drives 346 fF over nine loads with a slew of
2.18 ns and arrives 3.66 ns after the band's clock pin. The band-output step
takes a net's loads onto a buf_8 outside the band, but it leaves the net's
antenna diodes on the band's side: on close_line[2] the diodes ANTENNA_6 and
ANTENNA_7 stay about 900 um away at (2,191, 1,164 um), so the band still
drives that wire, and those diodes are the new slew misses. The next ECO
must take such diodes with the loads or remove them. The shift hold miss and
the two BIST broadcast outputs over 300 fF were not looked into.

Own checks of the top on the second ECO: scan shift (4 chains of 3,053 to
3,055 flip-flops), scan balance (0.07%), pad current (2.40% of the worst
supply pad's limit), aspect ratio, top routing layer, the partitions in the
chip's GDS and the kit's recommended rules pass. The chip-level clock lead
(1.040 to 1.129 ns, 16 of 48 pins out of 0.9 to 1.1 ns), utilization (57.6%),
flat timing (setup -0.357 ns, hold -0.015 ns over six mode and corner
sessions) and the strict antenna deck fail.

.. image:: images/ccl_chip_top37.png

(top-37 after the second ECO, ``flow/lib/layout_image.tcl`` with
IMAGE_ROUTING set on the ECO's final database.)

5. Tests of the RTL
===================

The layouts hold the RTL of commit 2505c36. Two later commits change the
object level and are not laid out. Commit 20190f8 rewrites the run-buffer
entries of a line's last four runs when a merge absorbs their label, and lets
a run or RETIRE whose label the held root has absorbed go on with the held
record. With them the arches of specification 6.1 pass at the CLK frequency,
where a and b counted QUEUE_FULL 151 and 195 before: a trace of a showed line
4 needing about 519 slots in 510 cycles (46 redirected FOLDs, 64 replays and
36 probes besides its runs and FOLDs), and 425 after. A trial layout of the
object level with them (rel23, commit 86f7194) missed setup by 1.395 ns
through the side read's address compare into the run buffer's A_MEN, which
commit 7d88885 removes. The object level of commit 7d88885 laid out alone
(flow-21, rel24, four threads, same flow and band) reads setup -0.148 ns at
two endpoints, from u_core.modify_slot[0] to u_core.write_data[39], hold
+0.030 ns, 456,800 um2 of cells (67%), 19,203 cells against its size check's
15,000 and 25 of 30 mutants; the strict antenna deck marks two gate shapes at
246 inside node table g_node[2] again. No top holds it.

.. image:: images/object_labeler_flow21.png

(object_labeler of flow-21, routed.)

The pin testbench's default set passes on commit 7d88885, 54 of 54 runs, with
the arches a and b at the CLK frequency, once and three times in a row,
added. The labeler unit runs pass 52 of 56 for the object and defect levels
on the specification's reference, defect_exhaust failing its four runs as
above, and the cut cases 16 of 16 (``tests/unit/labeler/run_cut.sh``). CI
(``.ci/run`` on a fresh clone beside the specification's lock) passes 9 of 9
on commits 375cfe5 and 86f7194.
