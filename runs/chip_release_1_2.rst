=====================================================================
flow-16 and top-31: release 1.2 on the kit's 0.1.4 cell views
=====================================================================

1. What was run
===============

Release 1.2 re-closes every level on the standard cell views that the kit
in PDK_ROOT carries (revision 0.1.4), where release 1.1 had read the flow
platform's copy (0.1.3). The views of every reader are listed in section 2.

The record run is rel12d: ``make signoff THREADS=7`` on commit eeec4b5 in
a fresh clone with an empty build folder and an empty HOME, from 05:59:46
to 08:57:42 UTC, one command on one commit. It built flow-16 and top-31.
The checkout moved to 84a7a8c at 08:47, during the last own check (the
top's strict antenna deck); that commit changes the pending list, two
hand-off report scripts and the review table, which nothing of the run
reads. ``signoff run --release`` on each level, signoff of the top again
with that pending list, and the hand-off package followed on 84a7a8c in
the same build folder. Later commits change records and documents only.

================================ ======= ======== ==========================================
Step                             Verdict Minutes  Detail
================================ ======= ======== ==========================================
object_labeler-final             PASS    25       beside defect_labeler
defect_labeler-final             PASS    18
ccl_chip-final (top-31)          PASS    41       from synthesis
ccl_chip-eco                     PASS    35
ccl_chip-sealed                  PASS    7
signoff-object_labeler           PASS    11       SIGNOFF PASS, 27 passed
signoff-defect_labeler           OPEN    10       open: mutants
signoff-ccl_chip                 FAIL    21       failed: clocks; open: routing, slack, levels
own checks, 19 steps             FAIL             18 pass, flat-timing fails
================================ ======= ======== ==========================================

The top's clocks check failed only on the three pending rows of top-30's
lockup latch slew, which signoff wants removed once nothing fails under
them (the slew is now 118 ps). With those rows gone, signoff of the same
build reads OPEN on slack, routing and levels (section 7).

.. image:: images/ccl_chip_top31.png

(``flow/lib/layout_image.tcl`` with IMAGE_ROUTING set, on the ECO's final
database.)

Three earlier runs decided what went into the record run:

* rel12a (commit ba39ef4) built flow-15 and top-28. object_labeler missed
  setup by 0.077 ns on its FOLD search, and top-28's base missed setup by
  1.208 ns on gated registers that captured up to 0.77 ns early once
  extracted.
* rel12b (commits 32b5fb6 to 304c9b4, stopped and resumed, its last steps
  run as their own targets) built flow-16, top-29 and top-30. top-30
  missed setup by 0.747 ns behind the reject decision, and one lockup
  latch read 230 ps of clock slew (section 5).
* rel12c (commit e8e46fd, from 04:33 UTC, an empty build folder, its
  checkout moved to eeec4b5 at 05:40 while the top was placed) built the
  same flow-16 and top-31 as rel12d. The move changed signoff/ccl_chip.toml,
  an input of the ECO's content stamp, so its ECO ran twice. Its signoff
  figures equal rel12d's.

flow-16's 6_final.odb of both partitions has the same SHA-256 in rel12b,
rel12c and rel12d (88fea64f... and a8364109...), and their GDS files are
equal record for record once the library and structure dates are set
aside, so the partitions repeat exactly at seven threads.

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

Reject decision (commit 568e45a). top-30 missed setup by 0.747 ns in func
and mbist on 24 endpoints, all behind the reject decision::

   Startpoint: u_rule_evaluator/record_area[0]$_DFF_PN0_
   Endpoint: u_event_output/held_xmax[3]$_DFFE_PN0P_
     3.5098 ^ u_rule_evaluator/record_area[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     9.8172 ^ u_rule_evaluator/_7667_/Y (sg13g2_nor2_2)
    12.0726 v u_event_output/held_xmax[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    -0.7472   slack (VIOLATED)

The record registers fed each rule unit's Booth products, their carry-save
sum and a 26-bit compare, 6.0 ns from the record's clock to the reject
decision. In u_event_output synthesis had then folded event_valid into the
start decision and the enables of held_xmax, ed and estb, eight gates and
two fanout trees (2.3 ns). u_rule_evaluator's reject counter, one gate
behind the decision, missed by 0.435 ns. The record's own inputs arrive
from the object band with 5.7 ns to spare.

Each rule unit now sums V x A in carry-save form in the cycle the record
arrives and keeps the two upper rows and the carry out of their low byte
(33 flip-flops a rule). The evaluation cycle holds one carry-save sum of
the child area and the two rows and a compare, since child_area x 256 >
V x A holds exactly when child_area exceeds floor(V x A / 256). The rule
register is sampled in the same cycle, so every vote uses one version of
the rule. In u_event_output every register that event_valid reaches takes
its next state from event_output_select, a multiplexer kept through
synthesis, whose two inputs are formed from early signals. held_xmax is
loaded at every edge where a start may happen, because it is read only in
the first beat. On the top's early synthesis with ideal clocks and no
wires, the path through the decision fell from 5.06 to 3.28 ns and the
record's inputs rose from 0.76 to 3.23 ns. The rule arithmetic was compared
with child_area x 256 > V x A on 400,000 random records in a scratch
simulation, which a changed carry bit failed.

Lockup latch clock (commit 568e45a). The latch scan_lockup_3_11 at the end
of chain 3's top segment runs on SCK, since its launching flip-flop is the
SPI port's request_data[5], and the scan stitch had placed it at
u_defect's scan_in[3] pin on the band's north edge, 1.1 mm from the SPI
port. The SCK tree's bounding box then spanned u_defect, and the tree
builder's buffers, legalized out of the band, lay in a row along the
channel below it from x = 1,245 to 2,123 um, with leaf nets up to 975 um
long. The latch's own net (clknet_4_9_0_sck) ran about 1.5 mm around the
band and read 230 ps of slew. A latch behind a flip-flop of the SPI or
camera tree now sits beside that flip-flop. The half cycle from the latch
into the band had 16.6 ns to spare in shift on top-30.

Test-mode hold cells on func paths (not fixed). top-31 misses setup by
0.310 ns in func and mbist on 22 endpoints::

   Startpoint: u_pixel_input/u_fifo.read_binary[0]$_DFFE_PN0P_
   Endpoint: u_run_coder/compare_class[2]$_DFFE_PN0P_
     7.8887 ^ u_pixel_input/hold10454/X (sg13g2_dlygate4sd3_1)
     9.0803 ^ u_pixel_input/hold10455/X (sg13g2_dlygate4sd3_1)
    11.4472 ^ u_run_coder/_3094_/Y (sg13g2_xnor2_1)    (111.7 fF, 1.150 ns)
    12.8498 v u_run_coder/hold8308/X (sg13g2_dlygate4sd3_1)
    -0.3100   slack (VIOLATED)

hold10454 and hold10455 (1.5 ns at the slow corner) came from the ECO's
second pass, which repairs hold against eco_shift.sdc with SCAN_EN free,
so that it also pads test-mode paths from the FIFO's storage (on the PCLK
tree through its test mux) into u_run_coder. That pass sees no func setup,
and the cells sit after the FIFO's read multiplexer, where the read
pointer's func path joins. The other misses carry the flow's own hold
cells: u_object/rec_area[1] into the third rule's product_low (-0.133 ns,
five dlygate4sd3_1, 4.0 ns) and u_tree_manager's defect queue count into
fold_area (-0.109 ns, one). On signoff's fast-corner parasitics the shift
hold slack through hold10455 is about 0.38 ns and through hold10454 about
0.59 ns (an own timing session on top-31's sign-off netlist), so the fix
is to keep the shift pass off nets that func setup needs, or to remove the
flow's hold cells on every path under the setup margin and not only on
failing ones. Neither was tried in this release.

4. Partitions (flow-16)
=======================

Both partitions were built from the record run's empty build folder on
commit eeec4b5, bit for bit the databases of rel12b's flow-16 (section 1).
signoff gave::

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
  workload, traced in section 6.4.

5. Top (top-31)
===============

top-31 was synthesized from commit eeec4b5 in the record run's build
folder and routed. The scan stitch now puts chain 3's lockup latch beside
the SPI port, and the SCK tree stays there (its picture in the flow's
cts_slow_SCK_layout report). The ECO's first pass, on sign-off's
parasitics of its source::

   eco: before                         worst slack max -1.48   min -0.14   (func, source)
   eco: register tree at 4.206 ns, 37 gated branches delayed with 44 cells
   eco: band clock of u_defect shifted -0.066 ns (-0.137 wanted)
   eco: band clock of u_object shifted -0.116 ns (-0.089 wanted)
   eco: band clock of u_severe shifted -0.137 ns (-0.127 wanted)
   eco: 35 hold buffers of the flow taken off paths that miss setup
   eco: 1074 new or resized cells legalized
   eco: after repair, estimated        worst slack max 0.15    min 0.10

Its second pass (shift hold) inserted 15 hold cells. signoff on the sealed
database gave::

   SIGNOFF FAIL ccl_chip (not signed off): 25 passed; failed: clocks; open: routing, slack, levels
   fail setup/func/slow_1p08V_125C: -0.31004 ns (at least 0), u_pixel_input/u_fifo.read_binary[0]$_DFFE_PN0P_/Q to
        u_run_coder/compare_class[2]$_DFFE_PN0P_/D; 22 of 7650 endpoints miss, by 3.081 ns in all
   fail clocks: nothing fails under the pending row ccl_chip:clocks:slew/func/typ_1p20V_25C: remove the row

The reject decision no longer appears among the failing endpoints; its
worst endpoint is now u_rule_evaluator's product_low, on the record's
arrival cycle, behind the flow's hold cells (section 3). The lockup latch
slew is gone: the worst clock pin reads 118 ps (150 allowed).

The figures of the top against top-27 and top-30 are listed below.

=============================== =============== =============== ===============
Figure                          top-27          top-30          top-31
=============================== =============== =============== ===============
setup slack, func, slow (ns)    +0.011          -0.747          -0.310
setup slack, shift, slow (ns)   +2.000          +1.933          +2.479
hold slack, func, fast (ns)     +0.100          +0.104          +0.078
hold slack, shift (ns)          +0.087 (slow)   +0.103          +0.025 (slow)
clock slew, worst pin (ps)      n/r             230             118
synthesis cells                 19,068          19,190          19,081
cell area (um2)                 523,090         541,838         553,532
wire length (um)                1,550,540       1,644,477       1,658,256
power, typical (mW)             73.51           75.66           76.32
excepted / timed endpoints      3,544 / 29,708  3,538 / 29,699  3,746 / 30,802
mutants all / control (%)       86.7 / 75       90 / 75         86.7 / 75
IR drop, worst rail (%)         0.768           0.993           0.861
=============================== =============== =============== ===============

Cell area rises by 2% with the rule units' 132 row flip-flops and the
event port's multiplexer, and timed endpoints by 1,103 with them. The top
mutant draw changed with the rule units' RTL: 25 of 30 by the chip bench
alone (83.3%), 26 of 30 with the rule_slots case as an extra bench.

The own checks of the run are listed below.

================================ ======= =================================================================
Check                            Verdict Figure
================================ ======= =================================================================
xprop                            PASS    498 signals known 400 CLK cycles after reset, port rules active
scan-shift, three levels         PASS    chains of 543 to 544 (object), 491 (defect), 2,438 to 2,439
                                         (chip) flip-flops shift a pattern unchanged
scan-balance                     PASS    0.04% between the longest and shortest chain (limit 2%)
target-utilization               PASS    51.6% (limit 52%)
target-aspect-ratio              PASS    1.038:1 (limit 1.30:1)
target-clock-lead, partitions    PASS    1.011 to 1.057 ns (object), 1.025 to 1.035 ns (defect)
target-clock-lead-ccl_chip       PASS    1.007 to 1.060 ns against the chip's register mean
target-pad-current               PASS    worst supply pad at 1.89% of its DC limit
target-top-layer                 PASS    none of 29,906 signal nets above Metal5
partition-gds                    PASS    each partition in 6_sealed.gds equals its own signed-off GDS
flat-timing                      FAIL    setup -0.310 ns, hold +0.025 ns over 6 mode and corner sessions
antenna-strict, partitions       PASS    object_labeler none over 200; defect_labeler 2 shapes between
                                         200 and 220 (worst 201)
antenna-strict-ccl_chip          PASS    no gate shape over 220; 2 between 200 and 220 (worst 200)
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

``make mux-arc-trace`` (scripts/handoff/mux_arc_trace.tcl) and the
exception table (scripts/handoff/exception_endpoints.tcl) both read
func.sdc once, with TEST_MODE's case analysis, take line 42's
``set_disable_timing -from A1 -to X`` out by ``unset_disable_timing`` in
the same session and compare every endpoint's worst setup and hold slack
on the slow-corner parasitics. Each had its own fault in the compare. The
trace formatted the timer's slack, which is in seconds, to four places,
so every slack read 0.0000 and no change could show. The table compared
slacks rounded to 0.1 ps, so a move of a few thousandths of a ps counted
whenever it crossed a rounding step. Both now keep slack in ps and count a
change from 0.1 ps (commit a5e61b1).

With line 42 out, the timer still lists both arcs as disabled by the
constant S=0, but it computes their delays, and the A1 arc's slew (A1 is
fed by a CLK branch with a 38 ps edge) lowers the early slew at
u_sck_mux.u_mux/X from 121.647 to 121.507 ps. The SCK tree's early
arrivals and the reconvergence pessimism move by that much. On top-30, 147
endpoint sides behind the SCK tree moved, by at most 0.064 ps, and none by
0.1 ps or more. The 8 endpoints that the table counted were 8 of them, all
in u_spi_port, in func and in mbist (which sources func.sdc). The trace
passes with 0 changes of 0.1 ps or more and fails with its threshold at 0
(147 sides with no path through A1). Every path that line 42 removes is
one that TEST_MODE held low removes already; the line keeps the A1 slew
out of the mux output. top-25, top-26 and top-27 were not built again, so
their counts of 0, 16 and 11, which came from the table's rounding compare,
were not traced further.

6.3 Shift hold on SCAN_IN[0], top-26 against top-27
---------------------------------------------------

Not traced (section 8).

6.4 defect_labeler's power
--------------------------

defect_labeler's typical power rose from 13.50 mW (flow-14) to 14.72 mW
(flow-16). signoff's own power script (build/signoff/defect_labeler/power)
was run again on flow-16's netlist, parasitics and activity, once as
signoff ran it and once with only the cell Liberty pointed at the flow
platform's 0.1.3 copy. The first reproduced 14.725 mW exactly.

=========================== ========== ========== ==========
Power (mW)                  0.1.4      0.1.3      Difference
=========================== ========== ========== ==========
total                       14.725     14.570     +0.154
internal                    11.223     11.222     +0.001
switching                   3.497      3.344      +0.154
registers (1,964)           5.641      5.634      +0.008
clock buffers (605)         6.281      6.192      +0.089
SRAM macros (4)             1.136      1.136      0
other logic                 1.611      1.554      +0.057
=========================== ========== ========== ==========

The views explain 0.15 mW, all of it switching power, since 0.1.4 gives
the input pins capacitance ranges whose upper ends lie above 0.1.3's
values. The remaining 1.07 mW comes from commit a658b81: the run queue's
item clock gates now open whenever the queue holds or is offered an item.
On the defect_workload case the two item gates of 1.1's RTL were open in
43.4% and 16.6% of the cycles, and those of 1.2's in 95.8%, as signoff's
activity also shows. Those two branches (60 clock buffers and 166
flip-flops) draw 1.81 mW in flow-16, and scaled to 1.1's open share they
would draw about 1.2 mW less. This last figure is an estimate from the
RTL duty, since no 1.1 activity or parasitics were at hand. Cell count,
register count (1,964) and clock gates (17) are as in flow-14.

7. Release runs, own checks and hand-off
========================================

``signoff run --release`` on each level of rel12d's build, each into a
folder of its own at four threads on 84a7a8c, gave::

   SIGNOFF PASS object_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL defect_labeler (not signed off): 27 passed; failed: mutants; not applicable: ...
   SIGNOFF FAIL ccl_chip (not signed off): 26 passed; failed: mutants, routing, slack, levels; not applicable: ...

At a release only the chip bench counts, which catches 25 of the top's 30
mutants (83.3%). The rule_slots case runs as an extra bench, since the
locked chip bench already has the twelve runs that signoff allows.
signoff of the top on the same build with 84a7a8c's pending list, in which
top-30's slew rows are gone, gave::

   SIGNOFF FAIL ccl_chip (not signed off): 27 passed; failed: levels; open: routing, slack

Its levels check reads defect_labeler's OPEN verdict as a failure, which
the record run's signoff had listed as open. This was not looked into.

The hand-off package (``make handoff`` and ``make handoff-reports`` with
EXCEPTION_RUNS naming top-31 and flow-16) was made from rel12d's build on
84a7a8c. The ECO's content stamp was unchanged, so ``make handoff`` did
not run the ECO again, and the chip GDS is the sealed file that signoff
read. Its pad list, manifest and reports are in runs/release. ``make
atpg`` on the final netlists gave 2,782 patterns, 86.24% test coverage
from the capture patterns alone (100.00% with the faults that only the
chain flush shows, none aborted). ``make bist-report`` read the test=bist
runs of the RTL bench and the gate-level starts. ``make exception-table``
counted 3,746 excepted endpoints at the top, as signoff does.

8. Not done
===========

The top is not closed. Its setup miss of 0.310 ns (section 3) needs the
ECO's shift pass kept off func-critical nets and the flow's hold cells
taken off every path under the setup margin, and no top run was left for
it in this session.

The shift hold drop of release 1.1 (SCAN_IN[0] into u_pixel_input's
capture register, top-26 against top-27) was not traced, since both tops
would have to be built again.

Nothing was closed against any view other than the kit's 0.1.4 cells at
1.08, 1.20 and 1.32 V. The kit's extra rule decks were not run on the top,
as in release 1.1. Six exceptions still have no proof or assertion. The
rule units' arithmetic was compared with child_area x 256 > V x A in a
scratch simulation of 400,000 random records, and defect_labeler's fifth
mutant survivor in a scratch side-by-side simulation of the RTL and the
mutant over 20 seeds of 4,000 random legal lines (no port difference);
neither harness is in the repository.
