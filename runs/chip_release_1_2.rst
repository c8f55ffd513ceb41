=====================================================================
flow-16 and top-30: release 1.2 on the kit's 0.1.4 cell views
=====================================================================

1. What was run
===============

Release 1.2 re-closes every level on the standard cell views that the kit
in PDK_ROOT carries (revision 0.1.4), where release 1.1 had read the flow
platform's copy (0.1.3). The views of every reader are listed in section 2.

The record run is rel12b. It was started by ``make signoff THREADS=7`` on
commit 32b5fb6 in a fresh clone with an empty build folder at 23:38:42 UTC,
and it did not run to the end as one command on one commit:

* 00:10 UTC: the clone's checkout moved to 6464431 (the ECO's gated branch
  step) while the top's clock tree step of top-29 ran. Only the ECO's files
  changed.
* 00:50 UTC: after top-29's ECO estimate (section 3), the run was stopped,
  the checkout moved to 34c02fa (the event queue count) and ``make
  signoff`` was started again in the same build folder. The partitions'
  stages passed on their content stamps, and the top was built again from
  synthesis (top-30).
* 01:56 UTC: top-30's first ECO had stopped on GRT-0703 in the new unhold
  step, and ``make signoff`` had gone on to signoff of object_labeler
  (which passed) and of defect_labeler. The run was stopped there, the
  checkout moved to 6da2456, and the remaining steps of ``make signoff``
  were run as their own targets through ``scripts/steps/step.sh``: the
  ECO, the seal ring and fill, signoff of defect_labeler and of the top,
  and every own check. In that driver the steps' STEP_NEEDS
  were not passed on, so each step ran whatever the one before gave.
* 03:04 UTC: the checkout moved to 304c9b4 for the hand-off rule fix
  (``make handoff``).

The partitions' files equal those of 32b5fb6 in every later commit, so
flow-16 is the run's own from the empty folder. The steps and their wall
times are listed below, from the step table.

================================ ======= ======== ==========================================
Step                             Verdict Minutes  Detail
================================ ======= ======== ==========================================
object_labeler-final             PASS    24       23:38 to 00:02, beside defect_labeler
defect_labeler-final             PASS    17       23:38 to 23:55
ccl_chip-final (top-30)          PASS    48       00:51 to 01:39, from synthesis
ccl_chip-eco                     FAIL    32       exit status 0; see below
ccl_chip-sealed                  PASS    6
signoff-object_labeler           PASS    10       SIGNOFF PASS, 27 passed
signoff-defect_labeler           OPEN    11       open: mutants
signoff-ccl_chip                 FAIL    20       failed: slack, clocks; open: routing, levels
own checks, 18 steps             FAIL    about 25 17 pass, flat-timing fails; run in three
                                                  groups side by side
================================ ======= ======== ==========================================

The ECO step's verdict reads FAIL with an exit status of 0: the ECO prints
the clock lead check of its routed source, which was out of range before
the trim (0.890 to 1.011 ns), and the step table takes the last PASS or
FAIL line of a step. Under ``make signoff`` that verdict would have held
back the seal ring and the top's sign-off. Commit 2bf71a4 prefixes that
line with ``eco: source``.

.. image:: images/ccl_chip_top30.png

(``flow/lib/layout_image.tcl`` with IMAGE_ROUTING set, on the ECO's final
database.)

Two earlier runs decided what went into the record run:

* rel12a (commit ba39ef4, from 22:37 UTC, its own empty build folder) built
  flow-15 and top-28 with the kit's views and the two clock gate enable
  changes (section 3). object_labeler missed setup by 0.077 ns (signoff,
  func, slow) on its FOLD search into the run buffer's A_MEN, and top-28's
  base missed setup by 1.208 ns and hold by 0.206 ns, on gated registers
  that captured up to 0.77 ns early once extracted. The run was stopped
  during the top's ECO.
* rel12b (commit 32b5fb6, from 23:38 UTC, an empty build folder) built
  flow-16, with the FOLD search fix, and top-29. Its checkout moved to
  6464431 (the ECO's gated branch step) while the top's clock tree step
  ran. Its ECO of top-29 left -0.364 ns of setup in its own estimate at
  u_event_output's count, and the run was stopped there.

2. Views read
=============

The views that each part of the build reads are listed below, before
(release 1.1, commit e221637) and now. "Kit" is the copy in
``$PDK_ROOT/ihp-sg13g2/libs.ref`` (IHP SG13G2 kit 0.3.0), "platform" the flow's copy in
``$FLOW_HOME/platforms/ihp-sg13g2``. The standard cells' Liberty files give
their revision in their header: 0.1.3 (13 June 2025) in the platform, 0.1.4
(4 November 2025) in the kit. The LEF files carry no revision. The pad
Liberty files give 0.0.1 (8 May 2024) in both copies. The kit's copy marks
some pad cells dont_use and dont_touch. The SRAM views exist only in the
kit, and the bond pad only in the platform.

The two technology LEF files differ in more than their revision. The kit's
has no wire extension on Metal2, a TopMetal1 pitch of 3.28 um (2.28 in the
platform's), a wide-metal spacing table on TopMetal2, and via rules for
TopVia1 and TopVia2 with their enclosures of 0.1 um on Metal5 and 0.42 um on
TopMetal1 (0 and 0.61 in the platform's). The track script sets every
layer's tracks itself, and the grid scripts name no via rule, so neither
changed. The two cell LEF files differ only in BUSBITCHARS, and the two
cell GDS files are equal.

=========================== ================================ ================================
Reader                      Release 1.1                      Release 1.2
=========================== ================================ ================================
Synthesis (slow Liberty)    platform cells 0.1.3, kit SRAMs  kit cells 0.1.4, kit SRAMs,
                            (top: platform pads)             (top: kit pads)
Floorplan to routing        platform cells 0.1.3 (slow,      kit cells 0.1.4 (slow, fast),
(Liberty, LEF)              fast), platform tech and cell    kit tech and cell LEF, kit SRAM
                            LEF, kit SRAM Liberty and LEF,   Liberty and LEF, kit pad Liberty,
                            platform pad Liberty, LEF, GDS   LEF and GDS, platform bond pad
ECO                         as floorplan to routing          as floorplan to routing
Partition views             platform cells 0.1.3, one        kit cells 0.1.4, one corner a
(write_views.tcl)           corner a session                 session
View pin check              platform tech and cell LEF       kit tech and cell LEF
Clock lead, flat timing,    platform cells 0.1.3 (slow,      kit cells 0.1.4
exception table             fast), kit SRAMs, kit pads
Pad current                 platform tech LEF                kit tech LEF
ATPG                        platform cells 0.1.3 (typical)   kit cells 0.1.4 (typical)
Scan shift, four-state      kit cells 0.1.4 (typical),       unchanged
simulation, gate check      kit SRAMs, kit pads
signoff                     its default cells (platform      [[corner]] lib: kit cells 0.1.4 at
                            0.1.3), kit pads (extra_lib),    every corner, kit pads, kit SRAMs
                            kit SRAMs
Delivered SDC read-back     (none)                           kit cells 0.1.4, kit SRAMs, pads
=========================== ================================ ================================

signoff's timing scripts name the files that each corner's session reads.
From build/signoff/object_labeler/timing/func/slow_1p08V_125C/sta.tcl of
the record run::

   set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
                        "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" ...]

The session of every level, mode and corner names the kit's cell file of
its corner (typ_1p20V_25C and fast_1p32V_m40C alike, for object_labeler,
defect_labeler and ccl_chip), and each of those files reads
``revision : "$Revision: 0.1.4 $"`` in its header. The flow's logs name
the same files (SLOW_LIB_FILES and FAST_LIB_FILES from flow/lib/kit.mk).


3. Closing on the 0.1.4 views
=============================

The worst paths of each run were read from signoff's setup.rpt and hold.rpt
and, for the top's base, from a session of the ECO's source with
sign-off's parasitics. Each fix below went in at its cause.

Labeler run queue (commit a658b81). With the 0.1.4 views, object_labeler's
worst path at the tree step ran from the matcher's line tag through pop
into the run queue's item clock gates (-0.48 ns before repair). A clock
gate checks its enable ahead of the flip-flops' clock, and pop comes late
out of the matcher. The item gates now open whenever the queue holds an
item or one is offered, and each item holds its value unless it is stored
or shifted, so pop only selects data.

Tree manager close queues (commit b0bef1d). top-27's worst path (+0.011
ns) ran from the defect queue's count through the pop decision into the
clock gates of its entries. The free entry at the write pointer now loads
any offered close, pushed or not, so its gate enable is the offered close
and the count.

FOLD search (commit da1e249). flow-15's object_labeler missed setup by
0.077 ns on a path from head_ptr through the search for the oldest FOLD
not yet asked, the selected item's line, a subtract and a compare against
the finished line, into the run buffer's A_MEN::

   Startpoint: head_ptr[0]$_DFFE_PN0P_
   Endpoint: u_memories.u_run_buffer.u_macro
        8.5101   data arrival time
       -0.5195    8.4335   library setup time
       -0.0766   slack (VIOLATED)

Each item's line is now compared beside the search and only the result is
selected. flow-16 meets it at +0.049 ns (the same start and end, now at
A_ADDR[5]).

The run queue's input path of release 1.1 (run_type[0] into the count
through 16 rebuffer cells) was read on flow-15's placement: the count
flip-flops lie 90 to 100 um from the run_ pins on the west edge, but the
queue's item flip-flops are spread from x = 22 to 1,100 um, beside the
consumers of each field in the channel, so run_type[0] and the store
select that it decides fan out over a millimetre. The repair's chain was
the buffering of that net. With the gate enables taken from the count and the
port, the select drives only the item data multiplexers. No path from
run_type is among the worst paths of flow-16's signoff report at any
corner; its worst path from an input is rst_n's recovery check, at +1.188
ns (func, slow).

Gated clock branches (commit 6464431). top-28's base missed setup by 1.208
ns from u_rule_evaluator/held_valid into its record registers: the capture
clock, behind u_rule_evaluator's clock gate, arrived at 2.885 ns against
4.102 ns at the launch register. The tree step balances every gated branch
to the register tree on placement estimates, and measured this branch at
4.07 ns. On the routed wires two buffers of the gate tree (wire5121 and
clkbuf_leaf_7_clk) took 0.30 and 0.27 ns, against 0.65 and 0.62 ns in the
estimate. On sign-off's parasitics 53 gated branches arrived 0.10 ns or more early,
up to 0.77 ns. The ECO's new branch step measures every branch on
sign-off's parasitics and puts a chain of delay cells ahead of each gate
that is 0.10 ns or more early.

Hold buffers on setup paths (commit 7b34208). top-29's base missed setup
by 0.954 ns from u_defect/close_line[0] into u_tree_manager/fold_area[8],
through two dlygate4sd3_1 that the flow's hold repair had put on the
partition output (1.42 ns at the slow corner). The ECO now removes the
flow's hold buffers on every path with negative setup slack before its
setup repair, and its hold repair on sign-off's parasitics puts back what
hold needs.

Event queue count (commit 34c02fa). After top-29's ECO its own estimate
left -0.364 ns at u_event_output/count[5], on a path from a rule value
register through the rule units' reject decision (event_valid) and the
count's adder. Both next counts are now formed ahead of event_valid, which
selects one. The top was built again from synthesis for it (top-30).

Band clock trim (commit ba39ef4). The ECO could not reach u_defect's
wanted shift on top-27 (-0.060 ns). A trial cell may now also be bypassed.
On top-30's source u_defect wanted -0.064 ns and has one delay cell,
whose bypass would move it far more; it was kept. u_object and u_severe
were shifted within 0.009 ns of what they wanted. The chip-wide SRAM clock
lead after the ECO is 1.015 to 1.091 ns (limits 0.9 to 1.1).

4. Partitions (flow-16)
=======================

Both partitions were built from the record run's empty build folder on
commit 32b5fb6, whose partition files equal those of every later commit of
the run. signoff gave::

   SIGNOFF PASS object_labeler: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN defect_labeler (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, ...

The figures against flow-14 (release 1.1) are listed below.

=============================== ============== ============== ============== ==============
Figure                          object flow-14 object flow-16 defect flow-14 defect flow-16
=============================== ============== ============== ============== ==============
setup slack, func, slow (ns)    +0.080         +0.049         +0.441         +0.142
setup slack, mbist, slow (ns)   n/r            +0.291         n/r            +0.540
hold slack, fast (ns)           +0.044         +0.027         +0.059         +0.045
synthesis cells                 11,939         11,770         10,213         10,533
cell area (um2)                 278,556        264,589        237,960        241,001
timed endpoints                 24,267         23,307         20,994         20,994
wire length (um)                861,376        805,945        690,274        696,950
power, typical (mW)             18.17          17.65          13.50          14.72
mutants all / control (%)       86.7 / 85      90 / 90        80 / 85        83.3 / 95
=============================== ============== ============== ============== ==============

(n/r: not in the release 1.1 record.) Differences beyond signoff's record
tolerance and their causes:

* Setup slack falls in both partitions, as the 0.1.4 cells are slower at
  the slow corner. object_labeler's worst path is the one of section 3
  (head_ptr into the run buffer's A_ADDR, +0.049 ns), defect_labeler's
  (+0.142 ns) a path in its func mode at the slow corner.
* Hold slack at the fast corner falls to +0.027 ns in object_labeler, on
  the path from the input scan_in[3] into node table 2's DOUT capture
  register (signoff hold.rpt, func, fast).
* object_labeler has 960 fewer timed endpoints and 5% less cell area. The
  object level ties the run stream's contrast sum, peak and parent to 0,
  and with the run queue's items now holding their value by a multiplexer
  synthesis proves those item bits and the core's held copies of them
  constant and removes them. By the endpoint lists of flow-14 and flow-16
  (section 6.1's script on their placed databases), 288 endpoints went in
  func and in mbist and 384 in shift, all of them run queue item bits and
  u_core's held_sum, held_peak and held_parent. The 288 run queue names
  that appear are the remaining item flip-flops, which synthesis named
  afresh as enable flip-flops.
* The mutant scores of both partitions rise (object 90%, defect 83.3% with
  its own bench), since each run draws its mutants afresh from the changed
  RTL. defect_labeler still misses 85%.
* defect_labeler's power rises by 9% (13.50 to 14.72 mW) on the same
  workload; the 0.1.4 typical views were not compared cell by cell.

5. Top (top-30)
===============

top-30 was synthesized from commit 34c02fa in the record run's build
folder (the partitions' stages passed on their stamps) and routed. Its
ECO ran on commit 6da2456. On its routed source, with sign-off's
parasitics, 62 gated branches arrived 0.10 ns or more before the register
tree (mean 3.594 ns) and got 85 delay cells. The band clock trim shifted
u_object by -0.164 ns (-0.157 wanted) and u_severe by -0.104 ns (-0.095
wanted), and kept u_defect (-0.064 wanted; bypassing its one delay cell
overshoots). The unhold step took 4 of the flow's hold buffers off paths
that missed setup::

   eco: before                         worst slack max -1.47   min 0.13   (func, source, sign-off's parasitics)
   eco: register tree at 3.594 ns, 62 gated branches delayed with 85 cells
   eco: 4 hold buffers of the flow taken off paths that miss setup
   eco: 1011 new or resized cells legalized
   eco: 1101 nets to route again
   eco: after repair, estimated        worst slack max -0.12   min 0.10

signoff on the sealed database gave::

   SIGNOFF FAIL ccl_chip (not signed off): 25 passed; failed: slack, clocks; open: routing, levels; not applicable: ...
   fail setup/func/slow_1p08V_125C: -0.74715 ns (at least 0), u_rule_evaluator/record_area[0]$_DFF_PN0_/Q to
        u_event_output/held_xmax[3]$_DFFE_PN0P_/D; 24 of 7434 endpoints miss, by 10.31 ns in all
   fail setup/mbist/slow_1p08V_125C: the same path
   fail slew/func/typ_1p20V_25C: 230.21 ps (at most 150), scan_lockup_3_11/GATE_N; 1 of 3555 pins over
        (the same pin in shift and mbist)

The worst setup path runs from a record register of u_rule_evaluator
through a rule unit's compare (a chain of about 30 gates, 6.0 ns) and the
reject decision into u_event_output's bypass into its pad register
held_xmax (2.3 ns, with its fanout buffers). The record registers' branch,
delayed by the ECO's branch step, is clocked at 3.510 ns, and the capture
register at 3.140 ns, so 0.37 ns of the miss is skew between a gated
branch and the register tree that the branch step does not balance (it
balances means, not pairs). The ECO's own estimate read -0.12 ns; its
rerouted nets carry no extracted parasitics in its session, so its
estimate is optimistic, as noted since top-23. The 24 failing endpoints
are u_event_output's held_xmax bits, its bypass registers and
u_rule_evaluator's reject counter, all behind the same reject decision.

The next fix is at that cause: the reject decision must reach
u_event_output earlier, for example with the rule units' compare split
ahead of the record register (the compare's operands are known a cycle
before the decision), or with the pad register's bypass selected as the
count now is. The close latency of 24 cycles against 24 leaves no cycle
to add. None of this was tried in this release.

The lockup latch scan_lockup_3_11 sits at the end of chain 3's top
segment; its GATE_N net reads 230 ps of slew at the typical corner. It
passed on top-27 and was not traced.

The figures of the top against top-27 are listed below.

=============================== =============== ===============
Figure                          top-27          top-30
=============================== =============== ===============
setup slack, func, slow (ns)    +0.011          -0.747
setup slack, shift, slow (ns)   +2.000          +1.933
hold slack, func, fast (ns)     +0.100          +0.104
hold slack, shift, fast (ns)    +0.087 (slow)   +0.103
synthesis cells                 19,068          19,190
cell area (um2)                 523,090         541,838
wire length (um)                1,550,540       1,644,477
power, typical (mW)             73.51           75.66
excepted / timed endpoints      3,544 / 29,708  3,538 / 29,699
mutants all / control (%)       86.7 / 75       90 / 75
clock skew (ns)                 n/r             1.480
IR drop, worst rail (%)         0.768           0.993
=============================== =============== ===============

The own checks of the run are listed below.

================================ ======= =================================================================
Check                            Verdict Figure
================================ ======= =================================================================
xprop                            PASS    498 signals known 400 CLK cycles after reset, port rules active
scan-shift, three levels         PASS    chains of 543 to 544 (object), 491 (defect), 2,410 to 2,412
                                         (chip) flip-flops shift a pattern unchanged
scan-balance                     PASS    0.08% between the longest and shortest chain (limit 2%)
target-utilization               PASS    51.5% (limit 52%)
target-aspect-ratio              PASS    1.038:1 (limit 1.30:1)
target-clock-lead, partitions    PASS    1.011 to 1.057 ns (object), 1.025 to 1.035 ns (defect)
target-clock-lead-ccl_chip       PASS    1.015 to 1.091 ns against the chip's register mean
target-pad-current               PASS    worst supply pad at 1.87% of its DC limit (VSS west, 51.0 mA)
target-top-layer                 PASS    none of 29,268 signal nets above Metal5
partition-gds                    PASS    each partition in 6_sealed.gds equals its own signed-off GDS
flat-timing                      FAIL    setup -0.747 ns, hold +0.040 ns over 6 mode and corner sessions
antenna-strict, partitions       PASS    object_labeler none over 200; defect_labeler 2 shapes between
                                         200 and 220 (worst 201)
antenna-strict-ccl_chip          PASS    no gate shape over 220; 6 between 200 and 220 (worst 203)
================================ ======= =================================================================

6. What release 1.1 left untraced
=================================

6.1 Timed endpoints of the partitions since flow-13
---------------------------------------------------

flow-13 (commit a4974ed) and flow-14 (commit 46ca947) were built again to
placement in worktrees of their own, with their own flow and views (the
platform's 0.1.3 cells), and ``scripts/trace/endpoint_list.tcl`` listed
every endpoint with a setup and a hold check in each mode. Its sums over
the three modes equal signoff's timed_endpoints of both runs:

=================== ======= ======= ======= ======= =========
Level, run          func    shift   mbist   total   signoff
=================== ======= ======= ======= ======= =========
object, flow-13     7,653   9,923   7,341   24,917  24,917
object, flow-14     7,653   9,273   7,341   24,267  24,267
defect, flow-13     6,660   8,624   6,354   21,638  21,638
defect, flow-14     6,660   7,980   6,354   20,994  20,994
=================== ======= ======= ======= ======= =========

The whole drop is in shift mode, and every endpoint that went is an SRAM
input pin: 650 in object_labeler (A and B address, data, mask, enables and
their BIST twins of the four macros) and 644 in defect_labeler. Commit
46ca947 made every SRAM wrapper hold MEN and BIST_MEN low in test mode.
With TEST_MODE at 1 those pins are then constant, and the macros' setup
and hold arcs on the other inputs carry ``when`` conditions on MEN or
BIST_MEN (for example ``when : "((A_BIST_WEN | A_BIST_REN)& A_BIST_MEN)"``),
so the timer drops them. A deselected SRAM takes nothing in, so shift has
nothing to time there. All 650 and 644 pins are still timed in func, and
func and mbist keep the same endpoint counts. The other 68 names that
differ in object_labeler's shift list are flip-flops that synthesis named
afresh (68 gone, 68 new). No mode of either run has an unconstrained
endpoint.

6.2 The disabled arcs of func.sdc line 42
-----------------------------------------

``make mux-arc-trace`` (scripts/handoff/mux_arc_trace.tcl) reads func.sdc
on top-30's signoff netlist and slow-corner parasitics, checks that the
select pin of each test clock mux is held at 0 by TEST_MODE's case
analysis, takes out line 42's ``set_disable_timing -from A1 -to X`` and
lists every endpoint whose worst slack moves. With the line taken out, the
timer's own list of disabled edges still holds both arcs::

   u_pclk_mux.u_mux A1 X constant S=0
   u_sck_mux.u_mux A1 X constant S=0

and no endpoint moves (``changed 0 endpoints, 0 endpoint sides``). On
top-30, then, every path that line 42 removes is one that TEST_MODE held low
removes already. The exception table's own script counts 8 endpoints (5 by
setup, 3 by hold) changed by the same line in func and mbist on the same
build. The two scripts disagree, and the cause was not found in this
session; it is listed as a weakness. top-25, top-26 and top-27 were not
built again, so their counts of 0, 16 and 11 were not traced.

6.3 Shift hold on SCAN_IN[0], top-26 against top-27
---------------------------------------------------

Not traced (section 8).

7. Release runs, own checks and hand-off
========================================

``signoff run --release`` on each level of the build, each into a folder
of its own at four threads (the top's from 02:56 to 03:27 UTC, beside the
own checks), gave::

   SIGNOFF PASS object_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL defect_labeler (not signed off): 27 passed; failed: mutants; not applicable: lock, ...
   SIGNOFF FAIL ccl_chip (not signed off): 26 passed; failed: routing, slack, clocks, levels; not applicable: lock, ...

``make exception-table`` (EXCEPTION_RUNS naming top-30 and flow-16)
counted 3,538 excepted of 29,699 timed endpoints at the top and none in
the partitions, as signoff does. ``make bist-report`` read the test=bist
logs of the RTL bench and of the four gate-level starts: 5 of 5
simulations pass, 10,365 cycles each, and STATUS and BIST_FAIL read after
each of the case's 16 runs.

``make atpg`` on the final netlists (top-30 and flow-16)::

   all collapsed faults                268,502
   detected by the capture patterns    209,717
   detected in shift only               32,897
   untestable, asynchronous resets       8,774
   untestable, macro shadow              8,575
   untestable, tied logic                6,266
   untestable, other                     1,687
   aborted                                   1
   test coverage of the capture patterns alone         86.44 %
   patterns                                             2,923
   tester time at 25 MHz                              282.224 ms

Its first run stopped on the 0.1.4 Liberty's latch enable (!GATE_N, where
0.1.3 wrote GATE_N'), which the model's parser read as the pin name '!'.
Commit 2f8577e takes the first pin name, and the run above followed. The
faults detected in shift only are credited to the chain flush without a
simulation of their own, so the test coverage of 100.00% with them is an
estimate. Eight sample patterns passed a gate-level simulation of the
final netlists (71,296 compared bits). python-sat was installed on this machine for the run (the
README lists it).

The first ``make handoff`` on this build found the ECO's stamp stale,
because commit 2bf71a4 had changed eco.mk after the ECO ran, and started
the ECO again. It was stopped within a minute, but the ECO's first act is
to empty its results folder, so top-30's 6_final.odb, 6_final.gds and
6_sealed.gds were gone. signoff had already read them (its report keeps
their SHA-256: e0bfe8e9... for 6_final.odb, 6f073c92... for 6_sealed.gds),
and the own checks and the release runs had loaded them before. Only the
antenna check, which had the GDS loaded, ran on across the deletion.

``make ccl_chip-sealed`` was then run again on commit 304c9b4 (03:09 to
03:46 UTC), so that the ECO and the seal ring and fill were made anew from
the same routed base. Its 6_final.odb has the SHA-256 that signoff
recorded (e0bfe8e9...), so the ECO gave the same database bit for bit.
The new 6_sealed.gds has another SHA-256 (8fcba966... against
6f073c92...); whether only the GDS header's dates differ was not checked,
so the delivered chip GDS is the regenerated one, not byte for byte the
file that signoff's DRC and LVS read. ``make handoff`` and the pad list
and manifest then ran on that build (section 7.1).

7.1 Hand-off package
--------------------

``make handoff`` wrote the GDS, LEF, Liberty views of three corners,
netlist, SPEF of three corners and delivered SDC of three modes of every
level into build/handoff. Every partition view was written from the 0.1.4
cells, one corner a session. ``make pad-list`` matched the 55 pads to the
pinout, and ``make manifest`` listed the package with checksums; both are
copied to runs/release. The delivered SDC files of every level were
resolved and read back (``make delivered-sdc``): each mode's worst setup and hold slack at each
corner, over all paths, from the inputs and to the outputs, equals that of
the committed file. object_labeler's func.sdc, for example, now reads::

   set outside [list -clock CLK -reference_pin [get_pins {u_core.u_prefetch.fetch_index[1]$_DFFE_PN0P_/CLK}]]

in place of ``source /opt/signoff/sdc.tcl`` and ``[at_mean_arrival CLK]``.

8. Not done
===========

The top is not closed. Its setup miss (section 5) needs a change at the
reject decision's path, and no top run was left for it in this session.

The record run is not one ``make signoff`` on one commit (section 1). The
partitions are the run's own from an empty build folder, and the top was
built from synthesis on 34c02fa; the ECO, the seal ring and fill, signoff
and the own checks ran as their own targets on 6da2456.

The shift hold drop of release 1.1 (SCAN_IN[0] into u_pixel_input's
capture register, top-26 against top-27) was not traced. Both tops would
have had to be built again on this machine (top-26's base, then the ECO of
each commit on it); the rebuild of top-26 was started beside the release
run and stopped for machine time before its ECO.

Nothing was closed against any view other than the kit's 0.1.4 cells at
1.08, 1.20 and 1.32 V. The kit's extra rule decks were not run on the top,
as in release 1.1. Six exceptions still have no proof or assertion. The
power rise of defect_labeler (13.50 to 14.72 mW on the same workload) was
not traced cell by cell.
