==========================================
bajada-ccl specification
==========================================

===========================================
1. Design
===========================================

bajada-ccl is a line-scan defect labeler in IHP SG13G2. It replaces the FPGA
on a sorter's camera board, one chip per camera. It takes 2,048-pixel, 8-bit
NIR lines from the camera on the west pads, labels the connected regions of
three nested pixel classes (object, defect, severe defect), and keeps the
totals of each open region in SRAM node records. When an object closes, its
folded child totals are tested against programmable ratio rules, and a
rejected object leaves the east pads as a two-beat event with its x-extent. A
mode 0 SPI port on the north side sets thresholds and rules, reads counters
and runs memory BIST. The core runs on CLK at 115 MHz (8.696 ns) and takes one
pixel per cycle.

The chip has three levels. The top level ``ccl_chip`` holds the pad ring and
every unit outside the labelers. The labeler of each level is a hardened
partition with four SRAM macros.
The object level is ``object_labeler`` (instance ``u_object``). The defect and
severe levels are two copies of ``defect_labeler`` (``u_defect`` and
``u_severe``). Both partitions are built on one core, ``labeler_core``, and
differ in the level-specific part of the node record and in the fold channel
that only the object level has.

The chip's targets are listed below. The ports and registers are specified in
the interface specification (doc/interface.rst).

============================== =================================== ==========================
Target                         Value                               Shown by
============================== =================================== ==========================
Clock                          115 MHz at slow, 1.08 V, 125 C      sign-off timing, all modes
Throughput                     2,100 CLK cycles per line at most,  FIGURE line_cycles
                               limits in section 6.1
Close latency                  24 CLK cycles at most               FIGURE close_latency
Memory BIST                    16,000 CLK cycles at most           FIGURE bist_cycles
Size                           about 31,000 cells, 12 SRAM macros  synthesis (section 10.1)
Core utilization               52% at the start                    floorplan check
Static IR drop                 3% per rail (1% block, 2% top)      sign-off power grid
Scan                           4 chains within 2% of each other    scan check
Rules                          ``RULE_COUNT`` = 4, 4 to 12 allowed ``rtl/ccl_pkg.sv``
============================== =================================== ==========================

===========================================
2. Function
===========================================

This section defines what the chip computes. The reference model and the
testbench are written from it.

2.1 Classes
-----------

Each of the three levels (object, defect, severe) has an 8-bit threshold T and
a polarity bit P in its THRESH register. A pixel value v passes the compare of
level k when v > T_k with P_k = 0, or when v < T_k with P_k = 1. The classes
are nested:

* object pixel: passes the object compare
* defect pixel: passes the defect compare and is an object pixel
* severe pixel: passes the severe compare and is a defect pixel

The contrast of a pixel at level k is v - T_k with P_k = 0, and T_k - v with
P_k = 1. It lies between 1 and 255 for the pixels of the class.

2.2 Runs
--------

A run of a level is a maximal horizontal interval [s, e] of pixels of that
class on one line. At most 256 runs per level and line are accepted. The 257th
and later runs of a line at a level are dropped, each counts once in
RUNS_DROPPED, and their pixels are ignored at that level.

The object runs of a line are numbered 0, 1, 2 and so on in order of their
start (the object run index). Every defect or severe run lies inside exactly
one object run. A defect or severe run whose object run has an index of 256 or
more is dropped and counted in CHILDREN_DROPPED, not in RUNS_DROPPED.

2.3 Regions and totals
----------------------

A run [p, q] on one line and a run [s, e] of the same level on the next line
connect when p <= e + 1 and q + 1 >= s (8-connectivity). A region is a
connected set of runs of one level. The totals kept for each region are listed
below, with the value at which each saturates.

================ ============================================= ============
Total            Definition                                    Saturates at
================ ============================================= ============
area             pixels of the region (all levels)             65,535
x_min, x_max     horizontal extent (all levels)
sum              contrast sum (defect and severe)              4,194,303
peak             largest contrast (defect and severe)
defect_area      sum of the areas of the object's defect       65,535
                 regions
severe_area      sum of the areas of the object's severe       65,535
                 regions
defect_count     number of the object's defect regions         15
child peak       largest peak of the object's defect regions
================ ============================================= ============

A child region's totals are added to an object region when the child closes.
The object region is the one that holds the object run containing the child's
rightmost run on the child's last line.

Every record write in which at least one field's true value exceeds its width
counts once in SATURATED, however many fields saturate in it, and every later
write that adds to a saturated field counts again. A current run together with
all the merges it makes is one record write, and each fold of a child into an
object is one. The order of a fold and a merge that reach one object on
neighbouring lines is free, and so is which of their writes counts in
SATURATED. Two folds into one object may also take effect in either order
when the first names a region that a merge has absorbed, and their SATURATED
counts follow the order taken.

2.4 Close and proving pixel
---------------------------

A region closes when no run of its level on line L + 1 connects to any of its
runs on line L, where L is the last line on which it has runs. Let q be the
largest run end of the region on line L. The close is proved by the pixel
(L + 1, q + 1), or by (L + 1, 2047) when q = 2047. Closes of a level are
reported in order of their proving pixels. Two regions of one level never
share a proving pixel, since only a run that ends at x = 2046 or x = 2047 is
proved at x = 2047, and one line holds at most one such run.

An object is evaluated only after every child close proved by the same or an
earlier pixel has been added to it.

2.5 Labels and capacity
-----------------------

Each level has 256 labels. A region takes a label when its first run arrives.
When no label is free, that run stays unlabeled, LABELS_EXHAUSTED counts once,
and its pixels are not counted. A later run that connects only to unlabeled
runs starts a new region. A run that connects to labeled and unlabeled runs
joins the labeled region, and the unlabeled pixels stay lost. An unlabeled
object gives no event and no OBJECTS count. Child closes that would be added
to it are dropped and counted in CHILDREN_DROPPED.

A label is given up on line M when its region closes with a proving pixel on
line M, or when its region is absorbed by a merge during line M. An absorbed
label, and at the object level a closed one, is free again from the start of
line M + 2. A defect or severe region that closes on line M is free again from
the start of line M + 1, because no run-buffer entry can name it after its
last run has been passed. The labels in use during line M are therefore those
of the open regions, those absorbed on lines M - 1 and M, those of the child
regions closed on line M and those of the objects closed on lines M - 1 and M.
Which label a region takes cannot be seen at the ports.

A line M + 1 that ends before its 2,048th pixel can leave a level runs of line
M to retire beside line M + 2 (section 5.8). Their child closes are proved on
line M + 1, and their labels are free as they close, so the rule above holds
for them. While the level still reads those runs at the start of line M + 2,
the labels that merges absorbed on line M at that level, and the child
regions closed on line M + 1 that share their list, are free again only from
the start of line M + 3, so LABELS_EXHAUSTED may count in line M + 2 where the
rule above would find a label.

2.6 Rules and rejects
---------------------

Each rule r (r < ``RULE_COUNT``, which is 4) holds a kind and an 8-bit value
V. An object of area A fires rule r when the condition of its kind holds, as
listed below. The arithmetic is exact integer arithmetic on the saturated
totals.

==== ================ ===================================
Kind Name             Fires when
==== ================ ===================================
0    defect ratio     defect_area x 256 > V x A
1    severe ratio     severe_area x 256 > V x A
2    defect count     defect_count > V
3    peak contrast    child peak > V
==== ================ ===================================

The object is rejected when any rule that fires has its bit set in
REJECT_MASK. Every labeled object close is evaluated and counted in OBJECTS.
A rejected object is also counted in REJECTS and queues one event.

===========================================
3. Units and pipeline
===========================================

Data flows from west to east. Pixels are captured next to the camera pads, are
coded into runs in the west strip, are labeled in the three partition bands,
and leave as events from the east strip. The units are listed below in that
order.

====================== ============ =================================================
Unit                   Level        Function
====================== ============ =================================================
``pixel_input``        top          pad capture, 16-entry FIFO to CLK, line framing
``run_coder``          top          compares, runs and marks per level, run indices
``run_dispatch``       top          one queue per level, drop of orphaned child runs
``labeler_core``       partitions   matching, merges, aliases, closes, late retires,
                                    label release
``object_payload``,    partitions   level-specific record fields
``defect_payload``
fold channel           ``u_object`` folds, index translation, EVAL record read
``tree_manager``       top          folds, EVAL ordering, LINE_DONE
``rule_evaluator``     top          input register, same-pixel severe area, rule
                                    units, reject mask
``event_output``       top          32-entry event queue, ECLK divider, two beats
``spi_port``,          top          SCK shifter, registers and counters on CLK
``register_file``
``bist_controller``,   top,         March C- sequencer, one collar per macro
``bist_collar``        partitions
====================== ============ =================================================

Clock gates (``clock_gate``), synchronizers (``sync_2ff``), reset
synchronizers (``reset_sync``), test clock multiplexers (``clock_mux``) and the
SRAM macros each sit behind a wrapper.

Each object run gets its index in start order, and each defect or severe run
carries the index of the object run that contains it (``run_parent``). The
containing object run starts at or before the child run, so the index is
known when the child run starts, and no unit has to hold a child run back.

===========================================
4. Memories
===========================================

4.1 Macros
----------

The macros are kit two-port SRAMs with BIST pins, both ports on CLK. Each
partition holds four of them, so the chip holds twelve. The macros of one
partition are listed below.

=============================== ===== ================ ==================== =============== ============
Macro                           Count Size (um)        Use                  Port A          Port B
=============================== ===== ================ ==================== =============== ============
RM_IHPSG13_2P_512x32_c2_bm_bist 1     685.49 x 219.77  run buffer           previous-line   current-line
                                                                            runs, late      runs
                                                                            retires, fold
                                                                            translation
RM_IHPSG13_2P_256x32_c2_bm_bist 3     702.83 x 136.97  node tables, words   read            write
                                                       0 to 2
=============================== ===== ================ ==================== =============== ============

Word w of the record of label n lies at address n of node table w. The macro
read data is slow. Clock to DOUT at the slow corner is 6.62 ns for the 512x32
and 5.32 ns for the 256x32, and input hold is up to 1.03 ns. DOUT is captured
in a register within about 50 um of the pins, with at most one 2:1 mux in
front, and nothing else hangs on DOUT in that cycle.

4.2 Run buffer
--------------

The run buffer holds the runs of the last lines in the order of their
arrival, around its 512 entries. Each line starts at the entry after the
previous line's last run, and the entry of run i on a line lies at that
line's base address plus i, modulo 512. Port B writes the current line's runs
in order. Port A reads the previous line's runs ahead of need into a short
prefetch queue. It also serves the late retires of section 5.8 and, at the
object level, fold translations. Both take the port ahead of the prefetch
while at least three previous runs are queued or on their way, and wait
otherwise, so that neither starves the matcher. A fold translation goes ahead
of a late retire.

The entries from a kept address up to the current line's end are still
needed, and no write may reach them. They are the previous line's entries,
and while the line two back is still read, that line's entries too, from the
next entry of its late retires at the defect levels and from its first entry
at the object level until LINE_DONE of the previous line has arrived (section
5.6). A current run is taken only while its entry lies less than 512 entries
beyond the kept address, so a write never meets an entry that a read still
needs, and port A and port B never access one address in one cycle. The check
is registered for the run count before and after one more take, and the kept
address only moves on, so it is never too generous. While the three lines
hold at most 512 runs together, no run waits for it.

An entry holds the fields below.

=========== ======== =====================================================
Field       Bits     Meaning
=========== ======== =====================================================
start       [10:0]   first pixel of the run
end         [21:11]  last pixel of the run
label       [29:22]  label given to the run's region when it was written
labeled     [30]     0 when the run got no label
spare       [31]
=========== ======== =====================================================

The label in an entry can go stale when its region is later absorbed by a
merge. It is resolved through the alias chain when it is read (section 5.3).

4.3 Node records
----------------

Each open region has a 96-bit record. Word w of the record holds bits
32w + 31 to 32w and lies in node table w. The common fields take the low 51
bits and the root flag the top bit. The 44 bits between them belong to the
level, as listed below.

============== ========== ========== ===============================================
Field          Object     Defect     Meaning
============== ========== ========== ===============================================
area           [15:0]     [15:0]     pixels in the region
x_min          [26:16]    [26:16]    leftmost pixel
x_max          [37:27]    [37:27]    rightmost pixel
reach          [48:38]    [48:38]    largest run end on the last line seen
seen           [50], [49] [50], [49] low two bits of the tag of that line
spare                     [56:51]
peak           [58:51]    [64:57]    largest folded defect peak (object),
                                     largest contrast (defect)
defect_count   [62:59]               folded defect regions
severe_area    [78:63]               folded severe areas
defect_area    [94:79]               folded defect areas
parent                    [72:65]    object run index around the latest run
sum                       [94:73]    contrast sum
root           [95]       [95]       1 while the node is a root
alias          [94:87]    [94:87]    label merged into, when root is 0
link           [86:78]    [86:78]    end mark [86] and next label [85:78] while
                                     the label is given up or free
============== ========== ========== ===============================================

A node absorbed by a merge has root = 0 and stores the label it merged into
(its alias) over the top 8 bits of defect_area at the object level, or of sum
at the defect levels. The absorbed node no longer needs those totals, because
the merge added them to the root. This keeps both folded areas at the full 16
bits. Root, alias and link lie in word 2, so a merge marks the absorbed node
and links it into a given-up list with one write under a bit mask.

The link field chains given-up and free labels through their own records
(section 5.5). It overlays totals that a given-up node no longer needs. When
an object closes, its record keeps the proving x in ``reach`` until the EVAL
reads it.

===========================================
5. Labeler operation
===========================================

5.1 Stream
----------

Each level receives one ordered stream. A run is sent when its last pixel is
known. A progress mark for pixel x says that every run of that level starting
at or before x has been sent. While a run is open the marks stop at the pixel
before its start. Runs and marks share one queue, so a labeler never passes a
previous-line run ahead of a current run that could still touch it. The coder
emits at most one item per level and cycle, and a new mark replaces an older
mark at the tail of the queue, so marks never pile up. The end field of a
LINE_END is 1 when the line was cut short and 0 after a full line.

Line tags are 8-bit counts of LINE_START items since reset and are compared
modulo 256.

5.2 Read-modify-write pipeline
------------------------------

Each labeler runs one read-modify-write pipeline over its three node tables,
one operation per cycle, in four stages: issue (the label on port A of all
three tables), read (macro access), capture and modify (DOUT registered with
no logic in front, then the record update) and write (port B). Operations
wait in a four-entry queue until they commit in the modify stage. They are
RUN (which covers NEW, EXTEND and MERGE), RETIRE, and at the object level FOLD
and EVAL.

The macros have no conflict handling, so no result may depend on a read and a
write of one address in the same cycle. A write reaches the macro at the
fourth edge after its issue. A read that would be latched at the same edge as
the write of its address waits one cycle in issue, so when a read is latched
only the writes of the two operations ahead of it can still be on their way.
The modify stage takes its operand youngest first from the held record
(section 5.3), the write register, one history register and the captured
data. An assertion in each SRAM wrapper checks that no port A read meets a
port B write to the same address in the same cycle. Netlist and mutant runs
leave that assertion out, so the macros are simulated through the project's
models of the two macros, which wrap the kit's behavioural core and check the
macro pins. A run fails when both ports access one address at one edge and
either of them writes, on the pin set that BIST_EN selects for each port
(Introduction of the kit's RM_IHPSG13_2P_512x32_c2_bm_bist and
RM_IHPSG13_2P_256x32_c2_bm_bist datasheets). It also fails when MEN or
BIST_MEN is high at the edge before or after a change of BIST_EN (Operation
Tables), or when A_DLY or B_DLY is not 1 (Introduction).

Every simulation that holds a macro uses these models in place of the kit's
RM_IHPSG13_2P_512x32 and RM_IHPSG13_2P_256x32 model files, as listed below.
The datapath unit testbenches and ``control_tb`` hold no macro.

=================================== ========= ===================================
Simulation                          Simulator Design
=================================== ========= ===================================
sign-off bench, gate-level,         Verilator ``ccl_chip`` and both partitions,
coverage and mutant runs                      RTL and netlists
labeler unit testbenches            Verilator ``object_labeler``,
                                              ``defect_labeler``
``chip_smoke_tb`` unit testbench    Verilator ``ccl_chip`` RTL
four-state reset check              Icarus    ``ccl_chip`` RTL after Yosys
scan shift check                    Icarus    final netlists in ``shift``
=================================== ========= ===================================

Icarus reports a failed rule and carries on, so the four-state reset check
and the scan shift check fail on any error message in their simulation log.
The wrapper assertion and the port rule must both fire in the labeler
testbench run that forces a same-address read and write.

In test mode each wrapper holds MEN and BIST_MEN of both ports low. While
the chains shift, the collar's enable flip-flop moves BIST_EN under the macro
and the functional enables follow the shifted data, and the kit allows no
change of BIST_EN while either select is high. The scan shift check with the
port rules failed on exactly that on the top-25 and flow-13 netlists (1,144
rule errors in object_labeler, 835 in defect_labeler) before the wrappers did
so. The macros therefore take no part in scan capture.

5.3 Run matching and merges
---------------------------

The overlap test compares the current run with the previous-line runs in the
prefetch queue, so it never waits on the 6.62 ns run-buffer read. Runs connect
as defined in section 2.3. The record of the current run's root is held in a
register while the run is matched, so each previous run passed and each
current run costs at most one pipeline slot.

* A current run with no labeled overlap is a NEW run. It takes a label from
  four spares, which are refilled first from a count of labels never used
  since reset and then from the free stack of section 5.5.
* A current run that overlaps one root EXTENDs it (area, extent, reach, seen).
* A current run that overlaps several roots MERGEs them into the leftmost
  root. The totals of each absorbed node are added to the held record, and the
  absorbed node is marked with its alias.

A stale label is found in the modify stage, where an operand with root = 0
sends its operation back to issue with the alias as its label. The younger
operations in issue and read are issued again after it, so the order is kept
and each hop costs two issue cycles. When a label resolves after two or more
hops, the first node's alias is rewritten to the root in a free write cycle
(path compression). Every operation whose resolved label equals the held root
works on the held register itself. A FOLD or EVAL can therefore interleave
with the run operations at any point, and the held record can never
overwrite its update.

Stale labels of previous-line runs at the object level are resolved before
issue. The core marks every label that a merge absorbs, and clears the mark
when the label opens a region again. A previous-line run whose label is marked
is flagged as it enters the prefetch queue, and the first flagged run's label
is probed: its record is read on node table port A in a cycle without a
pipeline read or a link read, and two cycles later every queued run of that
label takes the alias, flagged again when the alias is marked too. A merge
moves the queued runs of the absorbed label on to the held root. A probe and a
merge never share a cycle, because each comes from a port A read two cycles
earlier. A run therefore reaches the matcher with its root and costs its
probe one port A slot that the pipeline leaves, however many labels the lines
have absorbed. Only when its probe has not returned by then does the modify
stage find the label stale and replay it as above.

Two further rules keep most absorbed labels from needing a probe or a replay
at all. The object level keeps the last four runs that it wrote on the line
with their labels. When a merge absorbs the label of one of them, that run's
run-buffer entry is written again with the root, in the label bits only (the
run buffer's write mask), in a cycle in which port B writes no run. The next
line then reads the root, and a FOLD into that run reads it in its
translation. A port A read of the entry that port B rewrites in the same cycle
waits one cycle, and a rewrite still waiting at a line start is dropped. A
previous-line run or RETIRE in the read stage whose label is marked in the
map of labels merged into the held root (below), or is absorbed by the
operation ahead of it, goes on with the held root's label and record, so it is
not replayed.

The core also keeps the last eight label changes in a table of absorbed label
and target.
Each merge enters its absorbed node with the held root as target, and moves
any entry that pointed to that node on to the held root. Each stale label found
in the modify stage enters with its alias, unless the table already holds it.
A previous-line run or a FOLD that names an entry is pushed with the target as
its label, which saves the replay. A merge entry lives through the line after
its merge, and an entry of a stale label ends with its line, so no entry
outlives the label it names (section 5.5). A label is absorbed only once before
it is freed, so at most one entry matches. A FOLD also goes straight to the
held root when its label is marked in a map of the labels that the current
line has merged into that root. The map is cleared whenever the held root
changes and at each line start. The defect levels carry no folds and keep
neither the table nor the map.

A stale FOLD at the object level does not replay. It leaves the operation
queue and waits in a redirect register with its alias until a slot that the
matcher leaves, so the operations behind it go on. The channel waits while
the register is full, an EVAL waits while a FOLD is in the modify stage, and a
FOLD is replayed as before when an EVAL is already queued behind it. No EVAL
can therefore pass a FOLD of its object. A later FOLD into the same object
may pass the redirected one, which moves no total (section 2.3).

5.4 Closes
----------

RETIRE is the check made as each previous-line run [p, q] is passed. It runs
when the progress mark passes q + 1, or at LINE_END when q = 2047, and it
reads the resolved root of the run's label. When ``seen`` names a line after
the run's own line, the region has a run on a later line and continues.
Otherwise the region closes when q equals ``reach``. ``seen`` holds the low
two bits of the line tag, because a late RETIRE (section 5.8) of a run two
lines back can find its region already extended by the current line, whose
parity equals the run's own.

The proof is as follows. ``reach`` is the largest run end of the region on its
last line, so the run ending at ``reach`` is its rightmost run there, and its
other runs on that line were passed earlier. The mark has passed q + 1, so
every current run that starts at or before q + 1 has been matched, and none
joined the region. A later run starts at q + 2 or beyond and cannot touch the
region. The pixel (L + 1, q + 1) therefore proves the close. The proof holds
for a RETIRE made later than the pass, as long as the region's label stays in
use, since no later run can join the region.

A close leaves on ``close_`` with its proving line and x through a two-entry
close queue. A defect close also carries its parent index and totals, and
gives up its label at once. An object close writes its proving x into
``reach`` and keeps its label until its EVAL. A labeled RETIRE takes a place
in the close queue when it is pushed, and gives the place back at commit
unless it closed. A RETIRE that waited inside the operation queue for a place
would block the FOLDs and EVALs that empty the close queue. A close and a
progress step carry their own line, which is the line before the current one
for the late RETIREs of the line two back.

Each partition reports on ``prog_`` the line and pixel up to which all its
closes have been accepted on ``close_``. The report is monotonic, and
prog_x = 2048 covers the whole line. A defect level moves ``prog_`` at the
clock edge that hands over the last close it covers. The object level moves
it one cycle later, so that ``close_ready`` does not select its progress
registers at the partition port. Its ``prog_`` releases child folds and
LINE_DONE, and no EVAL waits on it.

5.5 Label release
-----------------

Labels never used since reset come from a counter. A label that is given up
joins a list for the parity of its line, linked through the link field of its
own record. An absorbed node is given up at its merge and joins the list of
the merge's line. An object is given up at its EVAL, because the EVAL still
reads the closed record, and joins the list of its proving line, whichever
line the EVAL falls in. A defect or severe region is given up at its close and
joins the other list, which the next line start pushes. A child region that a
late RETIRE (section 5.8) closes after that line start is free at once: its
label goes straight to the spares when they have room, and onto the top of the
stack otherwise, with the link write of its close. No link read is granted
while a late operation of a child level is in issue, read or modify, so the
push never meets a pop in flight.

At the LINE_START of line M + 2 the list of M's parity is pushed onto the free
stack with one link write, which joins the list's last label to the old top of
the stack. Each list also notes whether it holds a label absorbed by a merge,
the only kind of given-up label that a run-buffer entry of line M can still
name. When such a list meets late RETIREs that still read line M (section
5.8), it is not pushed but appended to the list of line M + 1, with one link
write to that list's last label, and both are pushed at the start of line
M + 3. The stack is popped by reading the link of its top on node table
port A in a cycle without a pipeline read. The link that arrives addresses the
next read at once, so the stack yields a label every second cycle, which is
the densest rate of NEW runs. This implements the capacity rule of section
2.5. The label that a NEW run takes follows the order of the stack and is in
general not the lowest free one (section 2.5). A run
finds no label, and LABELS_EXHAUSTED counts, only when no spare is left, the
counter is spent, the stack is empty, no link read or release is in flight
and, at a child level, no late RETIRE is left that could still free a label.

An absorbed label given up on line M must live through line M + 1, because
line M's run-buffer entries are read as the previous line during M + 1 and may
still name it. A child region closes only after its last run has been passed,
and it has no run on the line that proves it, so no entry names it after its
close.

5.6 Folds and evaluation
------------------------

The object level has one in-order fold channel (``fold_``) from
``tree_manager``. It carries four operations, listed below.

============= ============================= ================================
Operation     fold_index                    fold_line
============= ============================= ================================
FOLD_DEFECT   parent object run index       line of the parent run
FOLD_SEVERE   parent object run index       line of the parent run
EVAL          object label                  proving line
LINE_DONE                                   line L
============= ============================= ================================

A child close becomes a FOLD with the child's parent index and the line before
its proving line, which is the child's last line. A child close proved on line
L waits at the head of its close queue in ``tree_manager`` until the object
level has finished line L - 1, shown by its ``prog_`` covering that line or by
an accepted object close of line L (``release_line``). A FOLD therefore never
waits for its translation inside the channel, where it would stop the EVALs
that free the object level's close queue. The channel is one queue of four
items. An EVAL or LINE_DONE is ready when it arrives. A FOLD waits until the
object labeler has finished its line (that line's LINE_END), then reads the
parent run's run-buffer entry on port A, at its line's base address plus the
index, and two cycles later the label found there replaces the index in
place. Only the head item goes on to the
core, so the channel keeps its order, and a FOLD at the head goes on in the
cycle in which its translation arrives. An EVAL with nothing ahead of it
therefore reaches the pipeline in the cycle after it arrives.

An unlabeled parent run drops the fold and counts it in CHILDREN_DROPPED.
Otherwise the label is resolved through its alias chain (a redirect when it
is stale), and the root's record is updated. FOLD_DEFECT adds the area to
defect_area, adds 1 to defect_count and keeps the larger peak. FOLD_SEVERE
adds the area to severe_area. Tree operations take the pipeline slots that
the matcher leaves free, and a stale FOLD waits for another such slot in the
redirect register (section 5.3), so folds never hold back the run stream.

Two translated FOLDs of different levels into one object go to the core as
one operation, and so do the FOLDs into the object of the EVAL right behind
them in the channel, at most one of each level, with that EVAL. The EVAL's
record then holds their totals, and each FOLD counts in SATURATED as its own
write. A FOLD at the head waits one cycle for its registered translation when
a FOLD or an EVAL stands behind it, and while the translation of a FOLD of the
other level behind it is on its way. A FOLD that names the same parent run as
a translation that arrives takes that translation with no read of its own. A
defect with its severe core, and the close of a small object with children at
its last pixel, therefore cost one slot and one translation.

The channel also keeps the last translation that it read, with the line and
index it was read for. A FOLD that names the same line and index takes the
kept label as it enters the channel, with no read, so a burst of folds into
one parent run moves at one FOLD a cycle. The kept translation is dropped
whenever a LINE_DONE leaves the channel. A translation of line L is read from
entries that stay kept until LINE_DONE(L + 1) has left the channel (section
4.2), so no FOLD takes a label that the run buffer no longer holds.

``tree_manager`` issues an object's EVAL once each defect level has handed
over every close up to its proving pixel and no child close at or before that
pixel is still waiting. A level has done so when its ``prog_`` has passed the
pixel, or when a held close of that level stands at its queue head, because
closes arrive in order of their proving pixels. By then every child close with
the same or an earlier proving pixel has been put on the channel ahead of the
EVAL, with one exception. A severe close proved by the same pixel as the
object at the head of its queue takes no place in the channel. It leaves
``tree_manager`` together with the EVAL, and ``rule_evaluator`` adds its area
to the record's severe_area as the record arrives (section 6.2). It is folded
as usual when ``rule_evaluator`` still holds an earlier area or the severe
close queue is full. A FOLD that is redirected in the pipeline completes
before the EVAL behind it issues (section 5.3), so the EVAL reads a record
that holds all folds ahead of it. An EVAL goes to the pipeline only while the
two-entry record queue has room. The EVAL's record enters that queue, whose head drives ``rec_``, and the
object's label is then given up (section 5.5).

LINE_DONE(L) is sent once the object level reports progress past the whole
of line L, each defect level does so or holds a close at its queue head, and
every fold and EVAL proved on line L or earlier has been sent ahead of it.

5.7 Line-start stall
--------------------

A LINE_START waits until the operation queue and the pipeline are empty,
the last give-up has reached its list and no link read of the free stack is
in flight, which costs a few cycles per line. It also waits until the late
RETIREs of the line two back are done (section 5.8). While it waits only for
the pipeline to drain, the tree operations and the late RETIREs of the ending
line hold back.

At the object level the LINE_START of line M + 2 waits for LINE_DONE(M), so
the EVALs of closes proved on line M have completed and the list of labels
given up on line M is whole when it is pushed in the cycle after that start.
The folds of children proved on line M + 1 can still be on their way. They
translate through line M's entries, which stay kept (section 4.2), and they
name a label given up on line M only when a merge on line M absorbed it. The
object labeler therefore also waits for LINE_DONE(M + 1) while line M's list
holds an absorbed label, unless its own late RETIREs hold that list back
anyway (section 5.5). No fold in flight can name a label that is free again.

5.8 Late retires
----------------

A line that ends before its 2,048th pixel leaves the runs of the line before
that lie past its end. When two or more previous runs remain at the LINE_END
of such a line, the labeler leaves them to its late retire unit
(``labeler_late_retire``), empties its prefetch queue and goes on to the next
LINE_START at once. A single remaining run is retired at once, as before. At
the end of a full line the matcher retires the remaining runs itself, and the
next LINE_START waits until the unit has caught up, so late retires cross a
line start only after a line cut short.

The unit reads the remaining runs again on run-buffer port A, with at most
two read or waiting, and pushes a RETIRE for each labeled one into the
operation queue, in a slot that the matcher leaves and ahead of the tree
operations. Each takes a close-queue place like any RETIRE. After the line
start these runs belong to the line two back. Their RETIREs check ``seen``
against that line (section 5.4) and close with the line before as proving
line. An object close gives up its label at its EVAL as usual, and a child
close frees its label at once (section 5.5). After the last of them, the unit
sends the progress step (line before, 2048) that the LINE_END left, which
also marks that line finished for the fold channel.

While the unit is active, the matcher passes previous runs with no RETIRE,
and its progress steps wait. After the line two back, the unit goes on with
the current previous line from its first run, up to the runs that no held
current run can still join, so a late RETIRE never reads a region before the
RUN that continues it. It stops once it has caught up with the matcher, and
from the next cycle on the matcher retires and reports progress itself.
Every close proved on the line before therefore leaves ahead of every close
of the current line, closes keep the order of their proving pixels, and
``prog_`` never passes a close that has not been handed over. A RETIRE of a
run that a current run joined finds the region seen on the current line and
changes nothing.

A line start waits while the unit still holds runs of the line two back, so
late work overlaps one line. A second short line in a row can wait at the
start of the line after it.

===========================================
6. Budgets
===========================================

6.1 Throughput
--------------

A full line is 2,048 pixels and at least 52 blanking cycles, so at one pixel
per CLK cycle it takes 2,100 cycles. The densest input is the alternating
speckle: a previous line of 256 single-pixel runs at even x from 0 to 510 and
a current line of 256 single-pixel runs at odd x from 1 to 511. Every current
run but the last then touches two previous runs and merges their regions.

The matcher takes one decision per cycle, and each decision passes a previous
run or joins a current run to one previous run. Each operation either
consumes a previous run or ends a current run, so a line costs at most
256 + 256 = 512 pipeline operations. A previous run that reaches past the end
of the current run stays at the head of the prefetch queue with its root
held, and the next current run continues it without a read. In the speckle
each current run therefore costs one operation and two matcher cycles, which
is exactly the arrival rate of one run per two pixels, so no queue grows.
Without the held root the same pattern needed 767 operations in 512 cycles.

The object level also carries the fold channel. Per line and level at most
256 regions can close, since each close ends a region that had a run on the
previous line. A line at the object level therefore costs at most 512 run
operations, 512 FOLDs and 256 EVALs, 1,280 slots in all, against 2,100
cycles. The run operations keep priority, and in a dense stretch of object
runs they leave one slot in two, so the FOLDs and EVALs of such a stretch are
carried beside its runs and completed in the slots that follow. Four rules
keep them from costing the run stream a cycle.

* A stale FOLD waits in the redirect register for a free slot instead of
  replaying the operations behind it (section 5.3).
* A previous-line run whose label was absorbed is probed ahead of its turn
  in a port A slot that the pipeline leaves (section 5.3), so it reaches the
  matcher with its root, takes one slot and no replay, however many labels
  the lines have absorbed.
* The map of labels merged into the held root and the table of recent label
  changes send most stale FOLDs to their root at once, so they take one slot.
* FOLDs of both child levels into one object, and the FOLDs of an object
  directly ahead of its EVAL, travel as one operation and share one
  translation (section 5.6).
* A fold translation waits for the run buffer while the prefetch queue runs
  low (section 4.2).

Tree work beyond the free slots is carried by the queues listed below and,
once they are full, by the defect partitions themselves. A full fold channel
holds back ``tree_manager``, which holds back the ``close_`` outputs of the
defect partitions. A child close held at its queue head until the object
level has finished the line before (section 5.6) stops its level's
``close_`` output in the same way. A stalled defect labeler keeps its pending
work in its run buffer, as previous-line runs not yet retired, and only new
items of its stream queue up. The line-start stall of section 5.7 limits how
far any level can lag.

The queues on the way and their depths in this release are listed below.

============================== ===================== ==================================
Queue                          Unit                  Depth
============================== ===================== ==================================
Pixel FIFO                     ``pixel_input``       16
Object stream                  ``run_dispatch``      16, and the output register
Defect and severe streams      ``run_dispatch``      16 each, and the output register
Stream input                   each labeler          2
Previous-line prefetch         each labeler          4
Operations                     each labeler          4
Closes                         each labeler          2, and the ``close_`` register
Late retires                   each labeler          2 entries read or on their way
Closes per level               ``tree_manager``      2, bypassed when empty
Fold channel                   ``u_object``          4, translated in place
Records for EVAL               ``u_object``          2, the head driving ``rec_``
Record input                   ``rule_evaluator``    1
Events                         ``event_output``      32
============================== ===================== ==================================

A dispatch queue fills only while its labeler holds ``run_ready`` low, and
marks coalesce, so its fill stays near twice the number of runs in such a
stall, since a MARK ahead of each run is kept. Two of the sixteen entries are
kept for line items, so an overflow loses runs and marks but keeps the line
structure. A stalled level thus holds seven runs with their marks in
``run_dispatch``, and about two more in its output register and its
labeler's stream input.

These depths cover the alternating speckle itself, in which each labeler keeps
up item by item, and the sustained workload and the speckle run of the
testbench check that no queue overflows on them at one pixel per cycle. The
pin testbench drives the dense cases below at the least blanking, with PCLK
at 80 MHz and at the CLK frequency, and compares every event and counter with
its reference. Patterns 0 to 4 keep within 256 runs and 256 labels per level
and line. The random texture does not, because it holds about 500 object runs
a line.

===================================================== ============== ==============
Input                                                 PCLK 80 MHz    PCLK = CLK
===================================================== ============== ==============
Alternating texture, severe pixel every 8 pixels      pass           pass
(``dense_texture``, 128 folds a line)
256 columns, each with a severe pixel, joined by one  pass           pass
line (``dense_limit`` 0, 512 folds into absorbed
parents)
128 small severe objects closing while 128 open       pass           pass
(pattern 1)
Alternating texture, severe pixel every 6 pixels      pass           pass
(pattern 2, 170 folds a line)
Pattern 0 with a severe pixel on every fourth         pass           pass
joining run (pattern 3, 256 folds)
Pattern 0 with a severe pixel on every eighth         pass           pass
joining run (pattern 4, 384 folds)
Random texture, seeds 1 to 12 (``dense_random``)      pass           pass
===================================================== ============== ==============

The throughput target is met at one pixel per CLK cycle while the operations
that the FOLDs and EVALs of a dense stretch need fit in the slots that its
runs leave, or while the child levels that hold back their closes receive no
runs. A previous-line run with an absorbed label costs one probe slot as well
as its operation, unless its entry was rewritten with the root or its label
was merged into the held root (section 5.3). A FOLD takes one slot when its
parent's entry names a root, when its parent was merged into the held root,
or within the last eight label changes, and two slots otherwise, which can
exceed that budget at the CLK frequency when the parents of many folds were
merged into other roots earlier on the line and more than four runs back. The random texture,
with about 500 object runs a
line, passes with the twelve seeds that were run, but has no bound of its
own. With the camera's 80 MHz PCLK the object level has 1.44 cycles a pixel.

A line that ends before its 2,048th pixel leaves each labeler the previous
line's runs past its end, up to 256 a level. Their RETIREs, and the closes of
the child regions among them, are carried by the late retire units beside the
next line's runs (section 5.8), which take the next line from its start. The
closes are handed over at about one every two cycles per level and fold at
the object level at one FOLD a cycle for both levels, so N child closes a
level take about 2N cycles, at most about 520. Two limits remain. A current
run waits for its run-buffer entry while the line two back is still kept and
the three lines hold more than 512 runs together (section 4.2). At the object
level the line two back stays kept until LINE_DONE of the short line, which
follows the last fold of its children. The labeler unit case ``cut`` puts 256
object runs on the line before a short line of 150 runs, followed by a line
of 256 runs, and the object stream waits there for up to about 170 cycles,
which the stream queue does not carry when the next line brings a run every
two pixels. A second short line in a row also waits at the next line start
for the late RETIREs of the first.

The pin testbench also drives 85 arches, arch k at x = 6k, whose inner column
merges the arch into its own label on line 3 after the left leg's run was
written, so line 4 reads 85 previous-line runs whose labels were absorbed long
before (``arches``, +arch_variant, +repeat). Variant a carries a severe and a
defect pixel in each arch, b joins all arches into one object on line 5, and c
has no child pixels. Its results on the RTL of this release are listed below.
The left leg's label is absorbed one run after its entry was written, so the
entry is rewritten with the root, and line 4 needs five slots for the six
cycles of each arch (three runs and two FOLDs, no probe). On line 5 of b each
run joins a run whose label the held root has just absorbed, which goes on
with the held record instead of a replay.

================================================ ================== ==================
Arches, eight lines                              PCLK 80 MHz        PCLK = CLK
================================================ ================== ==================
a, once and three times in a row                 pass               pass
b, once and three times in a row                 pass               pass
c, once and three times in a row                 pass               pass
================================================ ================== ==================

Release 1.4 resolved a stale previous-line run before issue only from the
table of the last eight label changes, and replayed the rest. There, a gave
QUEUE_FULL 2 to 7 at 80 MHz depending on the phase of PCLK, b gave 2 to 5 and
at some phases three objects in place of one, and c gave QUEUE_FULL 146 at the
CLK frequency. With the probes alone (commit 84af221), a and b still counted
QUEUE_FULL 151 and 195 at the CLK frequency, where line 4 of a needed about
519 slots in 510 cycles (46 redirected FOLDs, 64 replays and 36 probes
besides its runs and FOLDs).

The pin testbench drives one object over a full line with one-pixel severe
regions every S pixels from x = F, then a line of C object pixels and a line
with a severe pixel every D pixels from x = 20 (``cut_children``, with
+child_step, +next_step, +cut_length and +child_start), at the least
blanking. Its results on the RTL of this release are listed below, with C =
1,180 and F = 1,185 unless given. D = 8 gives the densest next line within
256 runs a line. No case counts LABELS_EXHAUSTED, because the labels of the
child regions closed on the short line are free for the next line (section
2.5).

=========================================== ================== ==================
Child regions past the end, next line       PCLK 80 MHz        PCLK = CLK
=========================================== ================== ==================
108 (S = 8), D = 36, 24, 16, 12 or 8        pass               pass
144 (S = 6), D = 36, 24, 16, 12 or 8        pass               pass
216 (S = 4), D = 36, 24, 16, 12 or 8        pass               pass
240 (S = 3, C = 1,325, F = 1,330),          pass               pass
D = 36, 24, 16, 12 or 8
255 (S = 2, C = 1,533, F = 1,538), D = 8    pass               pass
255 (S = 8, C = 1, F = 2), D = 8            pass               pass
108 with an object each (+split)            pass               pass
108, short-line children every 36 pixels    pass               pass
(+cut_child_step), next line cut at 600
108 with an object each, short-line         pass               pass
children every 12, D = 8, next line cut
at 900
128 with an object each from F = 1,026,     pass               pass
C = 1,024 with two object pixels in four
(+comb, 256 runs), D = 8
=========================================== ================== ==================

The release before carried this work in one burst at the short line's LINE_END
and took the next line only after it, which filled the stream queues from 108
child regions and D = 24 at the CLK frequency (QUEUE_FULL 16) up to 216 child
regions and D = 36 (QUEUE_FULL 48 at 80 MHz, 436 at the CLK frequency).

Labeling after a QUEUE_FULL count is not specified until the next datapath
reset. An overflow never breaks a macro port rule (section 5.2), because a
link read of the free stack waits for a port B write of the same label, the
only access that a label freed while still in use could add.

6.2 Close latency
-----------------

The target is 24 CLK cycles without contention, from the PCLK edge that takes
the proving pixel at the pads to the first event beat at the pads. With the
camera's 80 MHz PCLK, the FIFO write one PCLK edge later costs up to
12.5 / 8.696 = 1.44 CLK cycles. The registers on the path of an isolated
object close are listed below in order, as the RTL has them, with the slowest
phases.

============================================================== ================== ======
Registers                                                      Unit               Cycles
============================================================== ================== ======
Pad registers (``lval_pad``, ``data_pad``), then the FIFO word ``pixel_input``    1.44
(``storage``) and Gray write pointer (``write_gray``) at the
next PCLK edge
Two-flop write pointer synchronizer (``u_sync_write_pointer``) ``pixel_fifo``     2
on CLK
Compare registers (``compare_*``), with the FIFO read and the  ``run_coder``      1
threshold compare in the cycle before
Stream output register (``out_valid``, ``out_data``), the      ``run_dispatch``   1
queue bypassed
Stream input queue head, issue (``issue_valid``), read with    ``u_object``       5
the port A latch (``read_valid``), DOUT capture
(``captured``), close queue output (``close_``)
Pending progress (``pending_progress``), a null operation      ``u_defect``,      2
through the issue, read and modify stages, the close queue's   ``u_severe``
progress step (``first_valid``) and ``prog_``, counted beyond
the object's ``close_``
``fold_`` register with the EVAL, the close queues bypassed    ``tree_manager``   1
Fold channel entry (``items``), issue, read with the port A    ``u_object``       5
latch, DOUT capture, record queue head (``records``,
``rec_valid``)
Record input registers (``record_*``, ``record_valid``)        ``rule_evaluator`` 1
ED and ESTB pad registers (``ed``, ``estb``) at the next ECLK  ``event_output``   2
falling edge, after a cycle in the event queue when that edge
is not the next one
Total                                                                             21.44
============================================================== ================== ======

An isolated close therefore takes at most 22 cycles. The rule units, the
reject mask, the event queue bypass and the queue slot write share the cycle
after the record input register, and the EVAL with nothing ahead of it skips
the FOLD translation (section 5.6).

Three cases add to the total. A close proved at x = 2047 waits for the
LINE_END item behind the line's last pixel, which adds 1 cycle in the
labeler. Children proved by the same pixel as their object add 1 cycle
together, whether there is one or two of them. Such a child moves its level's
``prog_`` one cycle later, and a same-pixel defect child puts its FOLD ahead
of the EVAL in the fold channel. The FOLD goes to the core with the EVAL in
the cycle after its translation arrives (section 5.6). A FOLD whose translated
label is stale goes alone and waits in the redirect register, and the EVAL
behind it waits until the redirected FOLD is back in the pipeline, which costs
a few more cycles for each alias hop.

A same-pixel severe child takes no place in the fold channel, because a
second FOLD there would add a further cycle. ``tree_manager`` sends the EVAL
with the severe close still at the head of its queue and passes the child's
area to ``rule_evaluator``, which holds it (``held_area``) until the EVAL's
record arrives. The record input register then takes the sum of the record's
severe_area and the held area, saturated at 65,535 and counted in SATURATED
as the FOLD would have been. Records arrive in EVAL order, and
``rule_evaluator`` counts the EVALs in flight (``evals_pending``, at most
seven) to find the one that the held area belongs to. Such a child always
belongs to the closing object, because a level closes at most one region
per proving pixel, even at x = 2047, where runs ending at 2046 and 2047 would
be one run. The child is folded in the usual way while ``rule_evaluator``
still holds the area of an earlier EVAL, and also while its close queue in
``tree_manager`` is full. A partition can hold back ``prog_`` until it has
handed over closes proved after the object, so a child kept at the head of a
full queue would block its own EVAL. Both exceptions need another close
within a few cycles of the object's, which the target excludes as
contention.

The bench run ``test=latency`` measures 24 object closes without contention
at PCLK 80 MHz, listed below. Events 6 to 23 are eighteen copies of one
object whose defect and severe children end at x = 2047 with it, so that
all three are proved by the last pixel of the line. The copies lie three
lines apart, which moves the proving pixel by 0.976 ns against ECLK from
one copy to the next, so together they cover a whole ECLK period.

========= ================= ========================================= ========
Event     Proving pixel     Case                                      Cycles
========= ================= ========================================= ========
0         line 3, x 121     isolated object                           21
1         line 5, x 1201    isolated object                           22
2         line 7, x 2047    close at the line end                     22
3         line 10, x 701    one same-pixel defect child               21
4         line 12, x 31     isolated object                           21
5         line 14, x 1601   same-pixel defect and severe children     21
6 to 23   lines 18 to 69,   close at the line end with same-pixel     22 to 24
          x 2047            defect and severe children
========= ================= ========================================= ========

The run reports FIGURE close_latency 24, equal to the target. Counted from
the table, the worst case is an object closed at x = 2047 with same-pixel
children, which takes 21.44 + 1 + 1 = 23.44 cycles, or 24. Three of the
eighteen copies reach it. No margin is left for a further register on the
path.

6.3 BIST time
-------------

March C- has ten operations per address: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0) and up(r0). Over 512 addresses and then over the
second port that is 2 x 10 x 512 = 10,240 cycles. The 256-word macros act on
addresses 0 to 255 and idle above. With no traffic the drain needs only its
16 idle cycles. The bench run ``test=bist`` reports FIGURE bist_cycles 10365,
so the drain, the entry, the command register stages, the exit, the settle
cycles and the datapath reset add 125 cycles. This leaves 5,635
cycles of margin against 16,000.

===========================================
7. Memory BIST
===========================================

One controller tests all twelve macros in parallel. A BIST run goes through
the phases below.

============ ==================================================================
Phase        Action
============ ==================================================================
Stop         Pixel intake stops at the end of the line in progress when the
             BIST_START write lands (its 2,048th pixel, or LVAL fall when
             that comes first), or at once in the line blanking. A line is
             in progress once its first pixel has left the pixel FIFO.
Drain        The controller waits until the run queues, the dispatch, the three
             labelers, the tree manager, the rule evaluator and the event queue
             are idle and the event port has sent its last beat, and stay so
             for 16 consecutive cycles.
Entry        All MEN pins go low, and BIST_EN rises with MEN low for one
             cycle on either side.
March        March C- runs through port A and then port B over addresses 0 to
             511. Each collar compares DOUT in the cycle after the read and
             keeps a sticky fail bit.
Exit         BIST_EN falls under the same MEN rule, the last compares reach
             the sticky bits in 8 settle cycles, and the CLK datapath is reset
             as by SOFT_RESET.
Report       BIST_OBJECTS_LOST and BIST_LINES_LOST are counted, BIST_FAIL and
             BIST_PASS are set, BIST_DONE and IRQ bit 7 are raised, and intake
             restarts as after any datapath reset (interface specification,
             section 7.2).
============ ==================================================================

A drain that takes more than 8,192 cycles refuses the request.
STATUS.BIST_REFUSED and IRQ bit 8 are set and intake resumes at the next LVAL
rise, with the datapath state kept. The drain makes sure that no EVAL reads
March data and that no held operation acts on the tables after the run, and
the reset after the run starts the labelers with all labels free. A collar
whose macro is named by BIST_INJECT inverts its expected data, so that macro
must fail.

BIST_OBJECTS_LOST counts the labeled object regions that have runs on the
last line taken before the stop. Their closes would be proved on the next
line, which the run never delivers. The object labeler keeps this count on
``stat_open_objects``, and the controller samples it as the drain ends.

A BIST_START written while a run is busy is ignored. A SOFT_RESET during the
drain resets the datapath, and the drain then counts its 16 idle cycles
again, while the 8,192-cycle limit runs on from the request. A SOFT_RESET
from the entry to the end of the settle cycles is dropped, because the macros
are under test and the run ends with the same reset.

===========================================
8. Error outcomes
===========================================

Every limit of the design has a defined outcome, which is counted and,
except for dropped pixels, raised on IRQ. The outcomes are listed below.

========================== ================================================= ==================
Condition                  Outcome                                           Counter
========================== ================================================= ==================
257th run of a level in a  run dropped, its pixels ignored at that level     RUNS_DROPPED
line
Child run of object run    child run dropped at dispatch                     CHILDREN_DROPPED
index 256 or more
No free label for a NEW    run kept in the run buffer marked unlabeled, its  LABELS_EXHAUSTED
run                        pixels not counted
Fold into an unlabeled     fold dropped, the object gives no event           CHILDREN_DROPPED
object
Field beyond its width     field held at its maximum                         SATURATED
Full event queue           event dropped, REJECTS still counts it            EVENTS_DROPPED
Full pixel FIFO or         pixel or item dropped, labeling not specified     QUEUE_FULL
dispatch queue (beyond     until the next datapath reset
the limits of section 6.1)
Pixel beyond x = 2047      pixel dropped                                     PIXELS_DROPPED
Pixel at a reset or        pixel dropped (interface specification, section   PIXELS_DROPPED
before intake resumes      7.2)
Line shorter than 2,048    rest of the line taken as background              LINES_CUT
BIST drain over 8,192      request refused, traffic goes on                  IRQ bit 8
cycles
========================== ================================================= ==================

None of these stops the chip. A level that has run out of labels recovers as
its given-up labels are freed two lines later, and the other levels work on
meanwhile.

===========================================
9. Clocks, modes and resets
===========================================

9.1 Clocks
----------

Four clocks enter or leave the chip. Their SDC names are the same at all
levels, and each partition takes CLK on its port ``clk``. The clocks are listed
below.

=========== ======================= =================== ====================================
Clock       Source                  Period (ns)         Notes
=========== ======================= =================== ====================================
CLK         CLK pad (north)         8.696 func, mbist,  core clock, uncertainty 0.26 setup
                                    40 shift            and 0.05 hold
PCLK        PCLK pad (west)         8.696 in the SDC    asynchronous camera clock, timed at
                                                        the core period so that the input
                                                        takes one pixel per core cycle
SCK         SCK pad (north)         80                  SPI, asynchronous, mode 0
ECLK_DIV    divider gate output     17.391              CLK / 2 inside ``event_output``
ECLK        ECLK pad (east)         17.391              forwarded copy of ECLK_DIV
=========== ======================= =================== ====================================

Three crossings join the domains, each through a wrapper.
Pixels cross from PCLK to CLK through the 16-entry FIFO with Gray pointers.
SPI requests cross from SCK to CLK as a toggle through ``sync_2ff``, with the
address and data held stable until taken, and read data returns into a
holding register that MISO shifts from. Resets are released through
``reset_sync``.

9.2 Modes
---------

The chip has three timing modes, and each partition uses the same names. In
``func`` (TEST_MODE 0) the chip labels at 115 MHz. In ``shift`` (TEST_MODE and
SCAN_EN 1) every flip-flop is clocked from CLK through the test clock
multiplexers and CLK runs at 25 MHz. In ``mbist`` (TEST_MODE 0) the collars
drive the macros at 115 MHz, and this mode is timed separately.

9.3 Resets
----------

Each domain has a reset that can act alone.

* RSTN resets all domains. It asserts asynchronously, and its release is
  synchronized separately to CLK and to PCLK.
* The SPI frame logic is reset asynchronously by CSN high, with no SCK
  synchronizer. RSTN low sets a flag (``u_reset_seen``, the kit cell
  sg13g2_sdfbbp_1) that only CSN high clears, and the flag also holds the
  frame logic in reset. The frame logic is therefore held from RSTN low
  until CSN has been high, and only CSN falling releases it, never RSTN. SCK
  is low whenever CSN changes in mode 0, so the first SCK edge of a frame
  always finds the logic out of reset, and a frame works from the first CLK
  cycle after RSTN rises when CSN was high as RSTN rose. CSN is timed against
  SCK by recovery and removal checks. An assertion in ``spi_port`` checks at
  every RSTN rise that the frame logic is held and the CLK side has not
  acknowledged a request.
* SOFT_RESET is a one-cycle pulse from CONTROL that holds the CLK datapath in
  reset for 18 cycles, 16 of hold and 2 of synchronized release. The register
  file, the counters and the SPI port stay reachable, so a host cannot lock
  itself out.
* CAM_EN = 0 holds the PCLK domain alone in reset. It resets to 0, so the
  camera side stays quiet until the host has set up the thresholds.

The reset nets that these sources drive are listed below.

=================== ========================================= =============================================
Net                 Source                                    Resets
=================== ========================================= =============================================
RSTN pad, direct    pad                                       SPI request registers and the read data
                                                              return on the SCK side, ``u_reset_seen``
                                                              (set)
``frame_reset_n``   CSN high, or RSTN until CSN has been      SPI frame shifter and MISO register
                    high. RSTN alone in test mode
``clk_rst_n``       RSTN through ``u_clk_reset``              register file, BIST controller, SPI CLK
                                                              side, ECLK divider, ED and ESTB registers
``datapath_rst_n``  RSTN, SOFT_RESET or the end of a BIST     the three partitions, line intake of the
                    run, through ``u_datapath_reset``         pixel input (and the FIFO reader's stop),
                                                              run coder, dispatch, tree manager, rule
                                                              evaluator, event queue
``pclk_rst_n``      RSTN and CAM_EN, through                  PCLK side of the pixel input, FIFO write
                    ``u_pclk_reset``                          side
``session_rst_n``   ``datapath_rst_n`` and ``pclk_rst_n``     pixel FIFO read side and the drop count
                    both low                                  of the pixel input
=================== ========================================= =============================================

In test mode (TEST_MODE 1) every asynchronous reset comes from RSTN alone.
Each reset synchronizer then passes the pad to its stages and its output,
because its functional input can come from scan flip-flops (the datapath
hold and CAM_EN) that must not reset anything while they shift. The SPI frame
logic ignores CSN in test mode, so the scan chains through it do not depend
on CSN.

The pixel FIFO carries pixels in sessions, which a four-phase handshake opens
and closes. Three flags cross, each a flip-flop of its own behind a two-flop
synchronizer: ``reader_waiting`` and ``reader_up`` from the reader, and
``write_open`` from the writer. The reader clears its read pointer and then
raises ``reader_waiting`` and ``reader_up``. The writer sees
``reader_waiting``, clears its write pointer and raises ``write_open`` one
PCLK edge later, and the reader runs once it sees ``write_open``. To end a
session the reader drops ``reader_up`` and the writer then drops
``write_open``.

The read side and the drop count are reset only while both domains are in
reset (``session_rst_n``), as under RSTN, because either side alone must still
close and count the session that the other holds. A datapath reset alone
reaches the reader as a synchronous stop (``read_stop``). The reader then
drops ``reader_up``, and it reads out every word and counts its pixels until
``write_open`` has been low for two cycles and the FIFO is empty
(``READ_DRAIN``). Only then does it clear its pointer and ask for a new
session. While PCLK is stopped it stays in ``READ_DRAIN``. A PCLK reset alone
(CAM_EN = 0) drops ``write_open``. The reader delivers the words already
written, cuts the line (``READ_LOST``) and asks for a new session, and the
writer stays idle until it sees ``reader_waiting``. The writer therefore
clears its pointer only while nobody reads, no stale pointer pair can survive
at any PCLK rate, and a line cut short reaches the labelers as an ended line.
The behaviour seen at the ports in and after each reset is given in the
interface specification, section 7.

===========================================
10. Floorplan and clocking
===========================================

10.1 Area and core
------------------

The cell area is estimated from the planned 31,000 cells, of which a quarter
are flip-flops. A scan flip-flop with reset takes about 64 um2 and a gate about
10 um2, so the cells take about 7,750 x 64 + 23,250 x 10 um2 = 0.73 mm2. The
twelve macros take 3 x 150,650 + 9 x 96,267 um2 = 1.318 mm2. At the starting
utilization of 52%, counting the cells of all levels and the macros over the
top core, the core needs (0.73 + 1.318) / 0.52 = 3.94 mm2.

The sizes that follow are listed below. They are recomputed from the first
synthesis, and the outline is fixed at RTL freeze.

============================ ===================== ==================================
Item                         Size                  Derivation
============================ ===================== ==================================
Core                         2,215 x 1,780 um      3.94 mm2, width set by the strips
                                                   and bands, 51.9% utilization
Die                          2,935 x 2,500 um      core plus 360 um on each side,
                                                   aspect 1.17
Pad ring margin per side     360 um                70 seal ring, 70 bond pad, 180 pad
                                                   cell, 40 core ring
Band (each partition)        1,480 x 520 um        macro rows plus channel
West strip                   250 x 1,780 um        ``pixel_input``, ``run_coder``,
                                                   ``run_dispatch``
East strip                   450 x 1,780 um        ``tree_manager``,
                                                   ``rule_evaluator``,
                                                   ``event_output``,
                                                   ``bist_controller``
Channels between bands       20 um at least        top-level signals
============================ ===================== ==================================

Across the core, 250 + 1,480 + 450 = 2,180 um leaves 35 um for the gaps
between the strips and the bands. Down the core, 3 x 520 + 2 x 20 = 1,600 um
leaves 180 um, which is split between the north and south edges for the
top-level wiring from the north pads.

The derivation rests on the planned 31,000 cells. Quick synthesis of the RTL
(Yosys with the kit's typical library, pads and macros left out) gives about
38,500 cells for all levels with ``RULE_COUNT`` = 4 and 41,100 with 8. Each
rule costs about 670 cells, so no rule count from 4 to 12 reaches 31,000, and
``RULE_COUNT`` is set to 4, the count that comes nearest. The flow recomputes
the band size and the die from the synthesized cell area, so the band and die
in the table above are the first cut and not the built outline.

10.2 Bands
----------

The three bands are stacked north to south in the order ``u_defect``,
``u_object``, ``u_severe``, so the object band lies between the two levels
that fold into it. In a band the run buffer and one node table form the upper
row, unflipped with their pins facing down. The two other node tables form
the lower row, mirrored with their pins facing up. The macros lie flush with
the band's north and south edges, and the labeler datapath is placed in the
channel between the rows, bit-sliced under the macro data pins.

The upper row is 685.49 + 702.83 = 1,388 um wide and the lower row
2 x 702.83 = 1,406 um, which leaves 74 um of the band's width for halos. The
channel under the run buffer is 520 - 219.77 - 136.97 = 163 um high. A band
has 0.330 mm2 outside its macros. The object level's 5,000 cells take about
36% of that area (0.12 mm2) and each defect level's 4,500 cells about 32%
(0.11 mm2), so the band's size is set by its macros and not by its logic. The top's
own 17,000 cells take about 0.40 mm2, a third of the two strips.

The built bands are 1,480.32 um wide. Each defect band is 156 rows high
(589.68 um). The object band is 181 rows high (684.18 um), because the fold
handling of sections 5.3 and 5.6 brings the object level to about 16,000
cells, which fill 54% of its area beside the macros at placement. The bands
stay centred in the core with 40 um channels between them.

Runs enter each band on its west edge. Closes, progress, folds, records,
status and BIST signals leave on its east edge. Top-level signals cannot cross
a band below TopMetal1, so they run in the strips and in the channels between
bands. ``spi_port`` and ``register_file`` lie at the north-east corner, next
to the SPI pads.

10.3 Pad ring
-------------

The pad cells are 80 um wide and 180 um deep, and the corner cells are 180 um
square. Between the corners each side has 2,935 - 2 x (140 + 180) = 2,295 um
on the north and south sides and 2,500 - 640 = 1,860 um on the east and west
sides. The longest side, the east with 18 pads, needs 1,440 um of it. The pad
order is given in the interface specification, section 1.

10.4 Power
----------

Signals route on Metal1 to Metal5. Inside a partition the grid is Metal1
rails, Metal5 straps over everything, which also cross the macros' Metal4
supply stripes, and TopMetal1 straps that carry the partition's supply pins.
The top has the core ring on TopMetal1 and TopMetal2, TopMetal2 straps over
the core, and a macro grid that joins each partition's TopMetal1 pins. The
static drop of 3% per rail is split into 1% inside each partition and 2% at
the top, because the two drops add. At the nominal 1.2 V that is 12 mV and
24 mV. The four VDD and four VSS pads feed the ring from all four sides.

10.5 Clock tree
---------------

The CLK tree starts at the north pad and is balanced to the insertion delay
that each partition's timing view gives at its ``clk`` pin, so that the
partitions' registers and the top's registers see one arrival.

Clock gates (``clock_gate``, with a test enable) open the record registers of
each labeler pipeline only while it moves a record, the rule evaluator's input
register only when a record arrives, the BIST controller only around a run or
a soft reset, and each BIST collar only around a run. Every entry of the
dispatch, stream input, prefetch, operation, close, ``tree_manager``, record
and event queues has its own gate, opened only in a cycle that loads the
entry, in place of an enable multiplexer on every bit.

The macro clock pins lead the register leaves by 0.9 to 1.1 ns at the slow
corner. The lead is needed because the macro inputs have a large hold time.
With an input hold of up to 1.03 ns, a register clock to Q of about 0.35 ns
and 0.05 ns of hold uncertainty, hold at a macro input needs a lead
of 1.03 + 0.05 - 0.35 = 0.73 ns, and 0.9 ns leaves 0.17 ns for wire and derate
spread. The same lead helps the read path, because DOUT then reaches its
capture register 6.62 - 0.9 = 5.72 ns after that register's clock at most.
Of the 8.696 ns period, after 0.26 ns of setup uncertainty 2.7 ns remain for
the wire, the 2:1 mux and the register setup. The address and data paths into
the macro lose the lead, but the kit gives them a negative setup time and
they have more than 7 ns. DOUT changes at least 1.9 ns after the macro clock
at the fast corner, so the 1.1 ns upper bound leaves the capture registers'
hold intact. The lead and the hold at all macro inputs are checked at both
corners in ``func`` and ``mbist``.

ECLK leaves through the same pad type as ED and ESTB, so the data lags the
forwarded clock's falling edge by nearly equal pad delays, well inside the
1.696 ns that the receiver's setup allows.

10.6 Scan and BIST wiring
-------------------------

Each level cuts its scan flip-flops into four segments ordered by placement
and balanced to within one flip-flop. Chip chain k is the top's segment k
followed by segment k of each partition, with a lockup latch wherever a
segment ends on a different clock branch. No chain ends on a synchronizer's
first stage. The four chains then differ by far less than 2%. The BIST
command enters each band through one register stage from the east strip, and
the fail bits return the same way.

===========================================
11. Partition interfaces
===========================================

Partition ports use fixed prefixes, so that the top, its SDC and the pin
placement find them by pattern. Partition outputs are driven by registers,
and inputs go to logic that fits in half the period. Streams
use valid and ready, and items pass in order. The port groups are listed
below. The port lists themselves are in ``rtl/object_labeler.sv`` and
``rtl/defect_labeler.sv``.

=============== ======= ============ ===========================================================
Group           Dir     Partitions   Content
=============== ======= ============ ===========================================================
common          in, out both         ``clk``, ``rst_n`` (synchronized datapath reset),
                                     ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
                                     ``scan_out[3:0]``
``run_``        in      both         ``run_type`` (RUN, MARK, LINE_START, LINE_END),
                                     ``run_start``, ``run_end`` (last pixel, x of a MARK,
                                     or 1 for a LINE_END of a line cut short),
                                     defect levels also ``run_sum``, ``run_peak``,
                                     ``run_parent`` (object run index)
``close_``      out     both         object: ``close_label``, ``close_line``, ``close_x``.
                                     defect levels: ``close_line``, ``close_x``,
                                     ``close_parent``, ``close_area``, ``close_sum``,
                                     ``close_peak``
``prog_``       out     both         ``prog_line``, ``prog_x`` (12 bits, 2048 = whole line)
``fold_``       in      object       ``fold_op``, ``fold_index``, ``fold_line``,
                                     ``fold_area``, ``fold_peak`` (section 5.6)
``rec_``        out     object       ``rec_line``, ``rec_x``, ``rec_area``, ``rec_xmin``,
                                     ``rec_xmax``, ``rec_defect_area``, ``rec_severe_area``,
                                     ``rec_count``, ``rec_peak``
``stat_``       out     both         one-cycle pulses ``stat_run_dropped``,
                                     ``stat_label_exhausted``, ``stat_saturated``,
                                     and at the object level ``stat_child_dropped``.
                                     The level ``stat_idle``. At the object level
                                     also ``stat_open_objects[8:0]``, the count of
                                     open labeled object regions
``bist_``       in, out both         ``bist_en``, ``bist_op`` (idle, write, read),
                                     ``bist_port``, ``bist_addr[8:0]``, ``bist_data``,
                                     ``bist_clear``, ``bist_inject[3:0]``, and the sticky
                                     ``bist_fail[3:0]``
=============== ======= ============ ===========================================================

EVAL is issued only for labeled object closes, so each record on ``rec_``
belongs to a labeled object.
