==========================================
bajada-ccl interface specification
==========================================

bajada-ccl labels the defects of one line-scan camera. Pixels enter on the
west pads with the camera's clock, reject events leave on the east pads, and a
host sets thresholds and rules and reads counters through the SPI port on the
north side. This document gives everything that can be seen at the pads and
through the registers. The function behind the ports (pixel classes, regions,
closes and rules) is defined in the specification (doc/plan.rst), section 2,
which also describes the design.

The core runs on CLK at 115 MHz (8.696 ns). All cycle counts below are CLK
cycles unless a clock is named.

===========================================
1. Pads
===========================================

The chip has 55 pads in a 64-lead QFN. Each side holds one signal group,
and the supplies are spread over all four sides. Each clock pad sits between a
VDD and a VSS pad, so that its neighbours do not switch.

The pad order is listed below. Positions count from the south end on the west
and east sides, and from the west end on the north and south sides.

===== ========== ========== ========== ============
Pos   West       East       North      South
===== ========== ========== ========== ============
1     IOVDD      ED[0]      IOVDD      SCAN_IN[0]
2     D[0]       ED[1]      RSTN       SCAN_IN[1]
3     D[1]       ED[2]      IOVSS      SCAN_IN[2]
4     D[2]       IOVDD      VDD        SCAN_IN[3]
5     D[3]       ED[3]      CLK        VDD
6     VDD        ED[4]      VSS        TEST_MODE
7     PCLK       ED[5]      SCK        SCAN_EN
8     VSS        VDD        CSN        VSS
9     LVAL       ECLK       MOSI       SCAN_OUT[0]
10    D[4]       VSS        MISO       SCAN_OUT[1]
11    D[5]       ESTB       IRQ        SCAN_OUT[2]
12    D[6]       ED[6]                 SCAN_OUT[3]
13    D[7]       ED[7]
14    IOVSS      ED[8]
15               IOVSS
16               ED[9]
17               ED[10]
18               ED[11]
===== ========== ========== ========== ============

Each pad's direction and kit cell follow from its group, as listed below.

=============================================== ====== ======================
Pads                                            Dir    Pad cell
=============================================== ====== ======================
PCLK, LVAL, D, CLK, RSTN, SCK, CSN, MOSI,       in     sg13g2_IOPadIn
TEST_MODE, SCAN_EN, SCAN_IN
ECLK, ESTB, ED, MISO, IRQ                       out    sg13g2_IOPadOut16mA
SCAN_OUT                                        out    sg13g2_IOPadOut4mA
VDD                                             supply sg13g2_IOPadVdd
VSS                                             supply sg13g2_IOPadVss
IOVDD                                           supply sg13g2_IOPadIOVdd
IOVSS                                           supply sg13g2_IOPadIOVss
=============================================== ====== ======================

The pad counts per side are 14 west, 18 east, 11 north and 12 south. The
supplies are 4 VDD, 4 VSS, 3 IOVDD and 3 IOVSS. ED, ESTB and ECLK use one pad
type, so that their delays into the board's 10 pF track each other. The core
supply VDD is 1.2 V (1.08 V at the slow corner) and the pad supply IOVDD is
3.3 V. TEST_MODE and SCAN_EN must be held low in functional use, and SCAN_OUT
is driven low whenever TEST_MODE is low.

===========================================
2. Camera port
===========================================

2.1 Line format
---------------

A pixel is taken at every PCLK rising edge at which LVAL is high. A line is
one interval of LVAL high, and its first pixel has x = 0. A full line has
exactly 2,048 pixels of 8 bits on D[7:0]. Lines must be separated by at least
52 PCLK cycles with LVAL low.

Pixels beyond x = 2047 in one LVAL interval are dropped and counted in
PIXELS_DROPPED. A line that ends before its 2,048th pixel, or is cut by
CAM_EN = 0, is labeled as if its missing pixels were background, and it is
counted in LINES_CUT. A datapath reset loses the line in progress (section
7.2). Each line that reaches the labelers, cut or not, is counted in LINES.

2.2 Timing
----------

The port accepts one pixel per CLK cycle, so PCLK may run at up to the CLK
frequency. The camera runs PCLK at 80 MHz. PCLK is asynchronous to CLK. The
input timing at the pins is given below.

============================================ ========= =========
Parameter                                    Min       Max
============================================ ========= =========
PCLK period                                  8.696 ns
D, LVAL valid after PCLK rising (delay)      1.0 ns    5.6 ns
============================================ ========= =========

At 80 MHz this leaves the camera 6.9 ns of setup and 1.0 ns of hold at the
chip's pins.

===========================================
3. Event port
===========================================

3.1 Format
----------

ECLK is CLK divided by two. It runs freely whenever the chip is out of RSTN
reset and is held low during it. An event is two consecutive ECLK periods with
ESTB high, with the data of each beat given below. Between events ESTB and ED
are 0. Events may follow each other with no idle period.

====== ===== ===================
Beat   ESTB  ED[11:0]
====== ===== ===================
0      1     {1, x_min[10:0]}
1      1     {0, x_max[10:0]}
idle   0     0
====== ===== ===================

Events leave in the order in which the objects are evaluated, which is the
order of their proving pixels (specification, section 2.4). The event queue
holds 32 events, and the port sends one event per four CLK cycles. An event
that finds the queue full is dropped and counted in EVENTS_DROPPED, and it is
still counted in REJECTS. An event is never dropped when at most 32 events,
itself included, have their proving pixels within one line time (2,100 PCLK
periods) up to its own. Beyond 32 events in such a window, whether an event
is sent or dropped is free.

3.2 Timing
----------

ED and ESTB change only at the CLK rising edge at which ECLK falls, and the
receiver samples them at ECLK rising. The receiver's requirements at the pins
are listed below, with the board's load of 10 pF on each output.

================================== =========
Parameter                          Value
================================== =========
ECLK period                        17.391 ns
ED, ESTB setup to ECLK rising      7.0 ns
ED, ESTB hold after ECLK rising    2.0 ns
================================== =========

Because the data is launched half an ECLK period before the sampling edge, ED
and ESTB may lag ECLK falling at the pins by at most 1.696 ns
(8.696 - 7.0 ns).

3.3 Close latency
-----------------

The close latency runs from the PCLK rising edge that takes the proving pixel
at the pins to the CLK edge at which ESTB rises for the first beat of that
object's event, counted in CLK cycles and rounded up. It must not exceed 24
cycles for an object closing without contention, with PCLK at 80 MHz. The
testbench reports it as FIGURE close_latency. The registers on the path and
the measured figure are given in the specification (doc/plan.rst), section
6.2.

3.4 Throughput
--------------

The chip takes one pixel per CLK cycle. On the sustained workload and the
alternating speckle (specification, section 6.1), a line with its blanking
takes at most 2,100 CLK cycles (FIGURE line_cycles) and QUEUE_FULL does not
count.

Dense texture with child closes is carried as well, within limits that the
specification (section 6.1) states with the cases that show them. With PCLK at
80 MHz every one of those cases passes with no QUEUE_FULL count. With PCLK at
the CLK frequency the target is met while the child closes of a dense stretch
need no more pipeline slots than its runs leave. Content beyond that budget
can fill a stream queue and count in QUEUE_FULL. A previous-line run whose
label was absorbed is resolved in a port A slot that the pipeline leaves, one
at most for each such run however many labels the lines have absorbed, and
needs none when the label was absorbed within four runs of it on its own line
or into the held root. The arches of section 6.1, 85 regions whose labels
are absorbed on one line and read on the next, pass at both rates, with and
without child pixels.

A line that ends before its 2,048th pixel leaves the labelers the previous
line's regions past its end, which close at once. Their closes are handed
over while the next line arrives, for up to 256 previous-line runs and closes
a level, at 80 MHz and at the CLK frequency, and QUEUE_FULL does not count for
them. The specification (section 6.1) lists the cases that show this. Two
short lines in a row, or three lines that hold more than 512 runs of one level
together, can still hold back the line after them and count in QUEUE_FULL.

Labeling after a QUEUE_FULL count is not specified until the next datapath
reset, and no overflow breaks a macro port rule.

===========================================
4. SPI port
===========================================

4.1 Frame
---------

The port is an SPI slave in mode 0. MOSI is sampled on SCK rising and MISO
changes on SCK falling, with its first bit driven when CSN falls. SCK is low
whenever CSN changes. A frame is 32 SCK cycles, most significant bit first,
laid out as below. In test mode (TEST_MODE 1) MISO is taken through a
rising-edge register, so it changes half a clock later, on the rising edge of
CLK, which the tester samples like every other output.

========= ============================== ================================
Bits      MOSI                           MISO
========= ============================== ================================
31        1 write, 0 read                0
30..24    address                        0
23..16    ignored                        SPI status, always 0x00
15..0     write data, or ignored         read data, or 0 for a write
========= ============================== ================================

The SPI status byte would flag a refused access. No access is refused in this
design, because all registers and counters are reset by RSTN alone, so the byte
always reads 0x00.

A write takes effect in the CLK domain within 8 CLK cycles after the 32nd SCK
rising edge. A read returns the register value sampled within 8 CLK cycles
after the 8th SCK rising edge. A frame that ends (CSN rises) before its 32nd
SCK cycle writes nothing. SCK cycles after the 32nd are ignored until CSN
rises. CSN high resets the frame logic at once. RSTN low also resets it, and
the frame logic then stays in reset until CSN has been high, so a frame that
RSTN cuts, or that starts before RSTN rises, writes nothing up to its CSN
rise.

4.2 Timing
----------

The timing at the pins is given below, for 10 pF on MISO.

============================================== ========= =========
Parameter                                      Min       Max
============================================== ========= =========
SCK period                                     80 ns
MOSI, CSN valid after SCK falling (delay)                18 ns
MISO valid before SCK rising                   18 ns
============================================== ========= =========

A frame may start with CSN falling in the first CLK cycle after RSTN rises,
when CSN was high as RSTN rose, or in the first CLK cycle after CSN rose at
the end of the previous frame.

===========================================
5. Registers
===========================================

5.1 Map
-------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes, and
reserved bits read 0. Writes to read-only registers are ignored. The map is
listed below.

======= ================ ======== ========= =============================
Address Name             Access   Reset     Fields
======= ================ ======== ========= =============================
0x00    ID               R        0xCC10    chip identifier
0x01    CONTROL          RW       0x0000    see 5.2
0x02    STATUS           R        0x0000    see 5.3
0x03    IRQ_STATUS       R, W1C   0x0000    [8:0] one bit per source
0x04    IRQ_ENABLE       RW       0x0000    [8:0] one bit per source
0x05    BIST_FAIL        R        0x0000    [11:0] one bit per macro
0x06    BIST_INJECT      RW       0x0000    [3:0] macro, [4] enable
0x08    THRESH_OBJECT    RW       0x0000    [7:0] T, [8] P
0x09    THRESH_DEFECT    RW       0x0000    [7:0] T, [8] P
0x0A    THRESH_SEVERE    RW       0x0000    [7:0] T, [8] P
0x0B    REJECT_MASK      RW       0x0000    [3:0] one bit per rule
0x10+r  RULE r (r < 4)   RW       0x0000    [15:14] kind, [7:0] V
0x20+n  counter n        R, W     0x0000    [15:0] count (see 6)
======= ================ ======== ========= =============================

Registers, counters and IRQ bits are reset by RSTN alone. The rule count is
the design's RULE_COUNT parameter, 4 in this release, and REJECT_MASK and the
RULE addresses follow it (0x14 to 0x1F read 0 and ignore writes).
BIST_INJECT indices 12 to 15 are reserved.

5.2 CONTROL
-----------

The CONTROL bits are listed below. A write sets all three bits at once, so the
host must write CAM_EN = 1 together with the other bits to keep the camera
running.

==== ============ ==========================================================
Bit  Name         Function
==== ============ ==========================================================
0    CAM_EN       1 runs the camera input. 0 holds the PCLK domain in reset.
1    SOFT_RESET   Writing 1 holds the CLK datapath in reset for 18 cycles,
                  from the cycle after the write takes effect. Reads 0.
2    BIST_START   Writing 1 requests a memory BIST run. Reads 0.
==== ============ ==========================================================

5.3 STATUS
----------

The STATUS bits are listed below.

==== ============= ==========================================================
Bit  Name          Meaning
==== ============= ==========================================================
0    DP_RESET      the CLK datapath is in reset
1    BIST_BUSY     a BIST drain or March run is in progress
2    BIST_DONE     the last BIST run has ended (sticky)
3    BIST_PASS     every macro passed the last run (valid with BIST_DONE)
4    BIST_REFUSED  the last BIST request was refused (sticky)
5    CAM_ACTIVE    the PCLK domain is out of reset
==== ============= ==========================================================

BIST_DONE and BIST_REFUSED are cleared when a BIST request is accepted.

5.4 IRQ
-------

IRQ_STATUS has one sticky bit per source. A bit is set at each event of its
source, whether or not it is enabled, and writing 1 to it clears it. The IRQ
pin is high when any bit of IRQ_STATUS AND IRQ_ENABLE is set. It is driven
from a register and follows a change of either register within two CLK
cycles. The sources are listed below.

==== ================ =============================================
Bit  Source           Set when
==== ================ =============================================
0    EVENT_DROPPED    EVENTS_DROPPED is incremented
1    RUN_DROPPED      RUNS_DROPPED is incremented
2    LABEL_EXHAUSTED  LABELS_EXHAUSTED is incremented
3    QUEUE_FULL       QUEUE_FULL is incremented
4    SATURATED        SATURATED is incremented
5    LINE_CUT         LINES_CUT is incremented
6    CHILD_DROPPED    CHILDREN_DROPPED is incremented
7    BIST_DONE        a BIST run ends
8    BIST_REFUSED     a BIST request is refused
==== ================ =============================================

A bit is set by its source even when the counter behind it has saturated.

===========================================
6. Counters
===========================================

The thirteen counters are 16 bits wide and stop at 0xFFFF. A read returns the
count, and any write clears it. Their increment rules are listed below.

== ================== =======================================================
n  Name               Incremented by one for each
== ================== =======================================================
0  LINES              line delivered to the labelers, cut lines included
1  OBJECTS            labeled object close evaluated
2  REJECTS            evaluated object that is rejected
3  EVENTS_DROPPED     reject event that finds the event queue full
4  RUNS_DROPPED       run dropped as the 257th or later of its level and line
5  LABELS_EXHAUSTED   run that needs a new label and finds none free
6  QUEUE_FULL         pixel or stream item that finds its queue full
                      (section 3.4)
7  SATURATED          record write that saturates a field (specification,
                      section 2.3)
8  PIXELS_DROPPED     pixel beyond x = 2047, or dropped at a reset, before
                      intake resumes after it, or while intake is stopped
                      for BIST (sections 7.2 and 8)
9  LINES_CUT          line ended before its 2,048th pixel or cut by a reset
10 CHILDREN_DROPPED   child run whose object run index is 256 or more, and
                      child close whose object is unlabeled
11 BIST_LINES_LOST    line whose LVAL rise arrives while intake is stopped
                      for BIST, outside a datapath reset and the restart
                      after it (section 7.2)
12 BIST_OBJECTS_LOST  labeled object region with runs on the last line taken
                      before a BIST run
== ================== =======================================================

Each level counts RUNS_DROPPED, LABELS_EXHAUSTED and SATURATED separately.
Increments from several sources in one cycle add, so two levels dropping a run
in the same cycle add 2. A clear and increments in the same cycle leave the
number of that cycle's increments (1 for one increment). While CAM_EN is 0
nothing is captured and nothing is counted on the camera side.

===========================================
7. Resets
===========================================

7.1 Reset sources
-----------------

Three resets act on the chip, each on a part of it, as listed below.

============= ============================== ==================================
Reset         Asserted by                    Resets
============= ============================== ==================================
RSTN          pad low, asynchronous          everything, with release
                                             synchronized to CLK and PCLK
SOFT_RESET    CONTROL bit 1, or the end of   the CLK datapath for 18 cycles
              a BIST run
CAM_EN = 0    CONTROL bit 0                  the PCLK domain (camera capture)
============= ============================== ==================================

The CLK datapath holds the line intake behind the pixel FIFO, the run coder,
the dispatch queues, the three labelers, the tree manager, the rule evaluator
and the event queue. The register file, the counters and the SPI port are
reset by RSTN alone. The read side of the pixel FIFO is reset only while the
CLK datapath and the PCLK domain are both in reset. A datapath reset alone
stops it, and it then reads out and counts the pixels still in the FIFO. The
SPI frame logic is also reset, asynchronously, whenever CSN is high, and after
RSTN it stays in reset until CSN has been high. In test mode (TEST_MODE 1)
every asynchronous reset comes from RSTN alone. The reset synchronizers then
pass RSTN straight through, and CSN no longer resets the SPI frame logic. The
reset nets are listed in the specification (doc/plan.rst), section 9.3.

7.2 Behaviour in and after reset
--------------------------------

No port accepts a transfer while the logic behind it is in reset. The outcome
at each port is given below.

============= ============================ ============================ ====================
Reset         Camera port                  Event port                   SPI port
============= ============================ ============================ ====================
RSTN          nothing taken or counted     ECLK, ESTB, ED low           frame aborted,
                                                                        nothing written
SOFT_RESET    pixels dropped and counted,  ECLK runs, queue cleared,    unaffected
              line in progress cut         idle
CAM_EN = 0    nothing taken or counted,    unaffected                   unaffected
              line in progress cut
============= ============================ ============================ ====================

A line cut by CAM_EN = 0 counts in LINES and LINES_CUT. Whether a line cut by
SOFT_RESET counts in LINES and LINES_CUT is free. RSTN clears every counter,
the rest of the line in progress is lost, and counting starts again from 0.

CAM_EN = 0 leaves the CLK datapath and its open regions in place. The
labelers see the cut line followed directly by the next line captured after
CAM_EN is set again, and label the two as neighbouring lines.

Any reset of the CLK datapath loses the open regions and the queued events
without counting them, except at a BIST run (section 8). A half-sent event is
cut, and ESTB falls at the next ECLK falling edge. STATUS.DP_RESET is 1 while
the datapath is in reset, and STATUS.CAM_ACTIVE is 0 while the PCLK domain is.

A datapath reset drops the pixels of the line in progress that have not
reached the labelers when it starts, which can include pixels that arrived up
to 1 PCLK cycle plus 2 cycles earlier. It also drops every pixel that arrives
from its start until intake resumes, with every pixel of a line whose LVAL
rises in that time. All of these count in PIXELS_DROPPED. Pixels of the line
in progress that reached the labelers before the reset are lost with the open
regions.

After any reset ends the first access works. An SPI frame may start as given
in section 4.2. Pixel intake resumes at the start of a line, never in the
middle of one. Whether a line is taken depends on the PCLK rising edge that
takes its first pixel, counted from the end of the datapath reset, or from
the CLK edge at which the write that sets CAM_EN takes effect, as listed
below. Edge 1 is the first PCLK rising edge after that point. A line that is
not taken is dropped whole.

=============================== ============== ===================== ==============
Case                            Line taken     Line dropped, counted Not counted
                                from edge      in PIXELS_DROPPED
=============================== ============== ===================== ==============
Datapath reset, PCLK at 10 MHz  5              up to edge 3, either  none
or faster throughout                           way at edge 4
Datapath reset, any other PCLK  11             up to edge 3, either  none
(slower, or stopped when the                   way from edge 4 to 10
reset ends)
CAM_EN set                      6              edges 4 and 5         up to edge 3
=============================== ============== ===================== ==============

===========================================
8. Memory BIST
===========================================

One controller tests all twelve SRAM macros with March C-. A write of
CONTROL.BIST_START requests a run. The controller stops pixel intake at the
end of the line in which the write takes effect (its 2,048th pixel, or LVAL
fall when that comes first), or at once when it takes effect in the line
blanking. A line whose first pixel arrives less than 1 PCLK cycle plus 1 cycle
before the write takes effect is lost to the run, as one that starts in the
blanking. A line whose first pixel arrives more than 1 PCLK cycle plus 2
cycles before it is delivered, and between the two either outcome is correct.

The controller then waits until all units of the datapath are idle and the
event port has finished its last event, and the drain ends when they have
stayed so for 16 consecutive cycles. A request that cannot drain within 8,192
cycles is refused. STATUS.BIST_REFUSED and IRQ bit 8 are then set, intake
resumes at the next LVAL rise, and nothing else changes. Lines that arrive
while intake is stopped are not delivered to the labelers. They count in
BIST_LINES_LOST and their pixels in PIXELS_DROPPED, except lines that start
in the datapath reset at the end of a run or before intake resumes after it,
which count in PIXELS_DROPPED alone. After a refusal the next delivered line
follows the last delivered one as its neighbour.

After a drain the March run takes all macros in parallel. When it ends, the
CLK datapath is reset as by SOFT_RESET, STATUS.BIST_DONE is set,
STATUS.BIST_PASS shows whether all macros passed, BIST_FAIL holds the
per-macro results, and IRQ bit 7 is set. Intake then restarts as after any
datapath reset (section 7.2). The run must end within 16,000 cycles of the
BIST_START write taking effect, with no traffic (FIGURE bist_cycles). The
labeled object regions that have runs on the last line taken before the stop
are lost with the run, because their closes would be proved on a line that is
never delivered, and they count in BIST_OBJECTS_LOST.

The BIST_FAIL bits follow the macro order below.

======= ========== ======================
Bits    Partition  Macros, in bit order
======= ========== ======================
3:0     u_defect   run buffer, node word 0, node word 1, node word 2
7:4     u_object   run buffer, node word 0, node word 1, node word 2
11:8    u_severe   run buffer, node word 0, node word 1, node word 2
======= ========== ======================

With BIST_INJECT.enable set, the macro named by BIST_INJECT[3:0] has its
expected data inverted, so a run reports exactly that macro as failed.

===========================================
9. Requests that meet
===========================================

Where two requests can meet on one register or resource, the outcome is given
below. "Order free" means that either outcome is correct.

======================================= ============================================
Requests                                Outcome
======================================= ============================================
THRESH write and line start             A write applies from the line after the
                                        one in which it takes effect, a line
                                        lasting from its first pixel to the next
                                        line's first pixel. When its 32nd SCK
                                        edge is less than 64 cycles before or up
                                        to 16 cycles after the PCLK edge that
                                        takes a line's first pixel, it applies
                                        to that line or to the next (order
                                        free).
RULE or REJECT_MASK write and an        Objects proved on the line of the write
evaluation                              (with its blanking) or on the line before
                                        are order free. Earlier ones use the old
                                        value and later ones the new value.
IRQ_ENABLE write                        Acts at once on the IRQ pin.
BIST_INJECT write during BIST_BUSY      Order free from the next March operation.
CAM_EN cleared during a line            The line is cut (LINES, LINES_CUT) at a
                                        pixel that arrives at most 1 PCLK cycle
                                        before the write takes effect. The
                                        pixels from the cut on are neither
                                        labeled nor counted.
BIST request and traffic                Intake stops at the line end, the drain
                                        or the refusal follows (section 8).
BIST_START while BIST_BUSY              Ignored.
SOFT_RESET while BIST_BUSY              Acts during the drain, which then counts
                                        its 16 idle cycles again, and during the
                                        final datapath reset. Dropped from the
                                        entry to the end of the settle cycles
                                        after the March, because the run ends
                                        with its own datapath reset.
SOFT_RESET and BIST_START in one write  Both act. The datapath is reset and the
                                        drain then finds every unit idle. A
                                        line whose first pixel arrives after
                                        the write takes effect and before
                                        intake would resume after that reset
                                        (section 7.2) counts in PIXELS_DROPPED
                                        alone.
Counter write and increment             The counter holds the number of
                                        increments of that cycle.
Two increments in one cycle             They add.
Counter read and increment              Order free within the read's sampling
                                        window (section 4.1).
IRQ source and W1C of the same bit      The set wins and the bit stays 1.
SOFT_RESET during an SPI frame          The frame completes normally.
RSTN during an SPI frame                The frame is aborted up to its CSN rise
                                        and writes nothing.
CSN cut before the 32nd SCK cycle       Nothing is written. A frame with CSN
                                        falling in the next CLK cycle works.
======================================= ============================================

===========================================
10. Test port
===========================================

In scan shift TEST_MODE and SCAN_EN are 1, every flip-flop is clocked from CLK
through the test clock multiplexers, and CLK runs at 25 MHz. The four chains
run from SCAN_IN[k] to SCAN_OUT[k] and differ in length by no more than 2%.
The scan port timing at the pins is given below.

==================================== ========= =========
Parameter                            Min       Max
==================================== ========= =========
CLK period in shift                  40 ns
SCAN_IN, SCAN_EN delay after CLK     2.0 ns    12.0 ns
SCAN_OUT valid after CLK                       28.0 ns
==================================== ========= =========

RSTN and IRQ are asynchronous at the pins.
