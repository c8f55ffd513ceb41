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

5. The top's ECO and sign-off (rel18)
=====================================

5.1 The build again
-------------------

rel17b's folder was lost with its machine, so rel18 built every level again
from commit b333899 in a fresh clone on a new machine, through the steps of
``make signoff`` run one by one (scripts/steps/step.sh, eight threads for
object_labeler and the top, five for defect_labeler). Both partitions gave
exactly the figures of flow-17 at sign-off (object_labeler SIGNOFF PASS,
+0.310 ns setup and +0.024 ns hold; defect_labeler +0.326 ns and +0.027 ns),
and the top's ECO read the same slack on its source as in rel17b (-2.11 ns
setup, -0.26 ns hold), so the routed top is top-34 again. On this machine
object_labeler took 23 minutes to GDS, defect_labeler 14 and the top 96.

defect_labeler stays SIGNOFF OPEN on its mutants. signoff proved survivor 6
(labeler_run_queue's store_index[1] stuck at 0) equivalent this time, where
its proof had stopped at the conflict limit in rel17b, so the check reads
25 of 30 (83.3%). By the partition's own bench, which binds at a release,
it is 24 of 30 (80%).

5.2 Sign-off of the top after the ECO of commit 21987f9
-------------------------------------------------------

The ECO of commit 21987f9 (with the CLK pad buffer) ran in 52 minutes, and
the seal ring and fill followed. signoff gave::

    SIGNOFF FAIL ccl_chip (not signed off): 25 passed; failed: drc, slack,
    clocks; open: routing, levels

    fail setup/func/slow_1p08V_125C: -0.46119 ns (at least 0),
    u_run_dispatch/g_child[1].u_queue.read_pointer[0]$_DFFE_PN0P_/Q to
    u_run_dispatch/g_child[1].u_queue.out_data[42]$_DFFE_PN0P_/D;
    4 of 10000 endpoints miss, by 0.7106 ns in all
    fail hold/shift/slow_1p08V_125C: -0.60423 ns (at least 0), D[7] to
    u_pixel_input/u_capture.data_pad[7]$_DFF_PN0_/D; 7 of 14794 endpoints miss
    fail slew/func/typ_1p20V_25C: 155.78 ps (at most 150),
    scan_lockup_0_0/GATE_N; 1 of 4825 pins over
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell
    regions (different net) is 1.8 um' at (2029.93, 1101.23) ... and 261 more

The other checks passed, among them LVS, equivalence, gate-level simulation,
crossings, antenna, the power grid and the bench (line_cycles 2,100,
close_latency 24, bist_cycles 10,365). The top's mutants read 26 of 30 and
17 of 20 in control, with its extra benches, and its coverage 99.3% of lines
and 98.6% of branches. Power with the sustained workload is 84.2 mW, and
static IR drop 1.69% (20.3 mV, 2% allowed at the top). ``levels`` is open on
defect_labeler's verdict, and ``routing`` on the top_layer row of
signoff/pending, tried again here with the same 41 bond pads.

Each miss was traced in the database:

* Setup. The worst path still carries three of the flow's hold cells
  (hold8044 to hold8046, 2.1 ns at the slow corner) after the 16:1 read
  multiplexer of a dispatch queue. At the fast corner the path through them
  has 0.64 ns of hold slack. The ECO's unhold step had taken 168 hold cells
  off, but it searches the failing paths with one path an endpoint, and these
  lay on the next worst path into the same endpoints.
* Shift hold. In shift mode the D and LVAL pads are captured by CLK through
  the PCLK test mux, 4.6 ns after the CLK pad at the slow corner, while their
  data may change 2.0 ns after it. The endpoints had 1.4 to 1.8 ns of func
  setup slack, under the 2.0 ns below which the shift pass gives an endpoint
  no delay cell.
* Clock slew. scan_lockup_0_0 hangs 280 um from the driver of a PCLK trunk
  net that spans 1,600 um.
* NW.b1. The 264 markers lie in one line at y = 1101.2 um, between the top's
  row of fill cells under u_object (1,096.20 to 1,099.98 um) and the band's
  lower edge at 1,102.08 um. The floorplan snaps each band's lower edge to
  0.42 um, not to the 3.78 um row pitch, so the top's last row ends 2.1 um
  below the band, and its N-well faces the band's own across less than
  1.8 um of P-well where the band's lower row has N-well (x = 1,942 to
  2,030 um). top-33's bands, of equal heights, did not meet it. Bands on the
  row pitch need a new floorplan of the top.
* M2.j. The fill reaches 33.9% of Metal2 over the die (15.9% drawn, 18.0%
  fill), against 35%, at the kit's least filler space.

The own checks on this database gave:

================================ ======= ======================================================
Check                            Verdict Detail
================================ ======= ======================================================
scan-shift-ccl_chip              PASS    4 chains of 2,872 to 2,876 flip-flops shift unchanged
scan-balance                     PASS    0.14% between the longest and shortest chain
target-aspect-ratio              PASS    1.038:1
target-pad-current               PASS    worst supply pad at 2.08% of its DC limit
target-top-layer                 PASS    none of 37,430 signal nets above Metal5
partition-gds                    PASS    each partition in the chip equals the GDS of its
                                         own sign-off
flat-timing                      FAIL    setup -0.461 ns, hold -0.604 ns (the misses above)
target-clock-lead-ccl_chip       FAIL    1.106 to 1.259 ns against the chip's register
                                         leaves, limits 0.9 to 1.1 ns
antenna-strict-ccl_chip          FAIL    12 gate shapes over 220 (worst 392 at Metal3, at
                                         2107.40, 1915.44 um), 10 between 200 and 220
================================ ======= ======================================================

The SRAM leads against their own band's registers are 1.024 to 1.051 ns,
inside the limits. Against every register leaf of the chip they moved from
0.868 to 1.112 ns on the ECO's source to 1.106 to 1.259 ns. The ECO sizes its
band clock trim on the source, before its own clock steps. After the ECO the
mean latency of the bands' registers was 3.88, 3.84 and 3.74 ns (u_defect,
u_object, u_severe; 4.09, 4.30 and 4.29 ns on the source) and that of the
top's registers 4.14 ns (4.02 ns), where the trim had asked for +0.032,
-0.199 and -0.171 ns and its delay cell steps gave +0.050, -0.227 and
-0.327 ns. The CLK pad buffer, put in ahead of the trim, feeds the bands'
clock root directly and the register tree through a further repeater. The
strict antenna markers over 220 lie at the east edge of the bands
(x = 2,055 to 2,124 um) and inside u_defect and u_severe near their west
pins, and were not traced on this database.

5.3 Three ECO rules, and their runs
-----------------------------------

The ECO was changed for the three timing misses, one run after another on a
copy of rel18's routed top (rel18e to rel18g, signoff's slack check on each
func pass with its own folder):

============ ======================================== ============================== ==========
Run, commit  Unhold rule                              Slack check of the func pass   Outcome
============ ======================================== ============================== ==========
rel18,       search of the failing paths, one round,  (after the whole ECO) -0.461   signed, FAIL
21987f9      168 hold cells bypassed                  ns, read pointer path
rel18e,      the same search repeated, six rounds,    -0.433 ns, the same path and   stopped
711ad3b      223 bypassed                             cells
rel18f,      every flow delay cell with less setup    -0.734 ns on 52 endpoints,     stopped
152fa9e      slack through it than 0.3 ns, 352        u_defect/close_line[5] into    before seal
             bypassed                                 u_tree_manager; after the
                                                      shift pass the same, hold
                                                      +0.019 ns in every mode,
                                                      clocks pass
rel18g,      the same cells made buf_2 in place, 193  -0.191 ns on 12 endpoints,     sealed and
18b9cd7                                               u_defect/close_x[10] into      sign-off,
                                                      u_tree_manager; after the      FAIL
                                                      shift pass the same, shift
                                                      hold -0.007 ns, clocks pass
============ ======================================== ============================== ==========

Bypassing a hold cell moves its loads onto its driver. In rel18f the
close_line pins of u_defect then drove 442 fF (2.8 ns of slew, 3.74 ns into
u_tree_manager), because those hold cells had also been the net's fanout
buffers, and the ECO's estimate (+0.06 ns) did not see it, since the moved
loads had no wire in the parasitics that it read. Commit 18b9cd7 keeps each
such cell as a buf_2 in place.

Commit 152fa9e also gives each endpoint delay cell of the shift pass a cost
of 0.8 ns of that endpoint's own func slack over the margin, in place of
the 2.0 ns guard, and a buffer beside the driver to a lockup latch more than
200 um away from its clock driver. In rel18f the shift pass put one delay
cell on each of the seven D and LVAL endpoints (its own estimate left
-0.241 ns at data_pad[7]), and signoff's slack and clock checks of rel18f's
whole ECO (``--only parasitics,slack,clocks``) then read hold met in every
mode and corner (worst +0.019 ns) and no clock pin over its slew limit.

5.4 The ECO as committed (rel18g)
---------------------------------

The ECO of commit 18b9cd7 made 193 of the flow's delay cells buf_2 in its
func pass and estimated +0.03 ns of setup and +0.10 ns of hold after its
repair. Its shift pass gave the seven D and LVAL endpoints one delay cell
each. signoff's slack and clock checks of the whole ECO (``--only
parasitics,slack,clocks``, its own folder) read::

    FAIL  slack        60 of 63 items passed
      fail setup/func/slow_1p08V_125C: -0.19086 ns (at least 0),
      u_defect/close_x[10] to u_tree_manager/fold_line[6]$_DFFE_PN0P_/D;
      12 of 10001 endpoints miss, by 0.8311 ns in all
      fail hold/shift/slow_1p08V_125C: -0.007402 ns (at least 0), D[7] to
      u_pixel_input/u_capture.data_pad[7]$_DFF_PN0_/D; 1 of 14794 endpoints miss
    PASS  clocks       27 of 27 items passed

The worst path leaves u_defect's close_x[10] pin into 424 fF of wire and pins
(2.67 ns of slew, 3.67 ns after the band's clock pin) before one of the
flow's hold cells, now a buf_2 (0.69 ns), and a long-net buffer of the ECO.
The ECO's long-net rule buffers only nets that a top cell drives, so a band's
output pin keeps its whole net. A buffer beside each band output pin on a
long net is the next step. The other failing endpoints are u_tree_manager's
fold_index bits from u_defect (-0.140 and -0.125 ns), a rule unit's
product_sum from u_object (-0.065 ns) and the intake's drop_pending from the
pixel FIFO's read pointer (-0.079 ns). The picture below is of this
database.

.. image:: images/ccl_chip_top34.png

(top-34 with the ECO of commit 18b9cd7, rel18g, routed, ``flow/lib/layout_image.tcl``
with IMAGE_ROUTING set.)

The seal ring and signoff's full run followed::

    SIGNOFF FAIL ccl_chip (not signed off): 25 passed;
    failed: drc, slack, electrical; open: routing, levels
    fail slew/func/slow_1p08V_125C: 11 pins over; worst ANTENNA_17/A
    2.743 ns (at most 2.507)

The 11 pins are loads of u_defect's close_x[10] and close_x[3], the nets
of the worst setup path. DRC gave 265 markers. The own checks were not run
on this database. ``signoff run --release``, ``make handoff``, ``make handoff-reports``
and ``make atpg`` were not run on top-34.
