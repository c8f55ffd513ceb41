=====================================================================
flow-16 and top-32: release 1.3, defects found at the chip's pins
=====================================================================

1. What was run
===============

Release 1.3 mends four of five defects that were found at the chip's pins on
the RTL of release 1.2, with legal input at the rated clocks, and lays the
top out again. The RTL changes are all at the top (section 2), so the
partitions keep the RTL of release 1.2.

The record run is rel13a, in a fresh clone with an empty HOME. Its first
``make signoff THREADS=7`` on commit 67340ee stopped after 4 minutes at the
top's macro placement (section 4.1). The second, on commit e9df6ec in the
same folder from 23:28 UTC, built top-32 and stopped at the ECO's first step
at 01:14 (section 4.2). The remaining steps then ran on commit c0311a9,
which changes one own script that the ECO reads, until 04:00 UTC. The partitions' databases came from
a build of the same partition RTL and flow files at four threads, whose
content stamps matched, so only their views, the top and every sign-off run
were made again. That build equals flow-16 in every figure that signoff
records (object_labeler: setup +0.049106 ns, 805,945 um of wire), so the
partitions are flow-16.

The steps and their verdicts are listed below, as scripts/steps/summary.sh
printed them.

================================ ======= ======== ==========================================
Step                             Verdict Minutes  Detail
================================ ======= ======== ==========================================
object_labeler-final             PASS    1        content stamps matched
defect_labeler-final             PASS    1        content stamps matched
ccl_chip-final (top-32)          PASS    96       from synthesis, commit e9df6ec
ccl_chip-eco                     PASS    75       commit c0311a9
ccl_chip-sealed                  PASS    12
signoff-object_labeler           PASS    23       SIGNOFF PASS, 27 passed
signoff-defect_labeler           OPEN    24       open: mutants
signoff-ccl_chip                 FAIL    45       failed: slack; open: routing, levels
own checks, 18 steps             FAIL             15 pass; pin-bench, flat-timing and
                                                  antenna-strict-ccl_chip fail
================================ ======= ======== ==========================================


.. image:: images/ccl_chip_top32.png

(``flow/lib/layout_image.tcl`` with IMAGE_ROUTING set, on the ECO's final
database.)

2. Defects and mends
====================

Each defect was reproduced at the pins by the pin testbench
(``tb/ccl_chip_pin_tb.sv``, written from the specifications beside the RTL
mends) on the RTL of release 1.2, where every defect test fails for the
reason seen. The table below gives each test's result before and after.

=================== ============================================== ==================================
Test                Release 1.2 (269ae75)                          Release 1.3
=================== ============================================== ==================================
short_line          OBJECTS 124 for 256, none of 131 events,       pass: OBJECTS 256, REJECTS 131,
                    QUEUE_FULL 4,092                               114 events and 17 drops that
                                                                   interface 3.1 allows
short_line_random   OBJECTS 18 for 254, QUEUE_FULL 4,092 (seed 1)  pass (seeds 1 to 3)
fifo_stop           an event [300, 339] from pixels after the      pass: no event, the pixels after
                    reset, PIXELS_DROPPED 0 for 2,042              the stop and the one held in the
                                                                   capture register counted
fifo_idle_reset     PIXELS_DROPPED 23, 16, 10 and 3 for 0          pass
fifo_slow_reset     PIXELS_DROPPED 1,430 for 1,422                 pass
inflight_bist       PIXELS_DROPPED 2,043 for 2,048                 pass
inflight_reset      PIXELS_DROPPED 1,021 for 1,022 to 1,025        pass (PCLK 25 and 50 ns)
spi_rstn            THRESH_OBJECT 0x0155 for 0x0000                pass
dense_texture       QUEUE_FULL 1,866, OBJECTS 122 for 1            fails the same (a listed miss)
dense_random        QUEUE_FULL 4 (seed 4)                          fails the same (a listed miss)
=================== ============================================== ==================================

The short line hang (commit 0fe4290). At the end of a short line every
labeler retires its previous-line runs past the cut in one burst. u_severe,
with little to retire, proved closes on the next line, and tree_manager sent
their FOLDs into object_labeler's in-order fold channel before u_object had
finished the short line. The channel stalled, the fold register and both
child queues filled, u_defect's ``prog_`` stayed short of the EVAL that
waited, and u_object needed the close-queue places that those EVALs held.
A child close of line L now waits at its queue head until ``release_line``
shows line L - 1 finished, and a held head counts as its level's progress.

The pixel FIFO restart (commits e9a26d3 and ae2bd12). The reader's copy of
``write_open`` was reset with the read side, so after a datapath reset with
PCLK stopped or slow the reader ran against the writer's old pointer. The
read side and the intake's counts now keep their state through a datapath
reset, which ends the session in handshake order: the reader reads out and
counts every word up to the writer's final pointer and clears its pointer
only after ``write_open`` has fallen. They are reset only while the
datapath and PCLK resets are both asserted, because the released unit
testbenches connect pixel_input by its old ports. The unit testbench
``pixel_fifo_restart_tb`` fails 8,772 checks on release 1.2 and passes.

The pixels in flight at a reset (commit e9a26d3). Words written but not yet
read, and those that the writer wrote until it saw the reader down, were
discarded with the read pointer and counted nowhere. The drain counts them,
with a first pixel read in the reset's first cycle, so a pixel that arrived
up to about one PCLK cycle and two CLK cycles before the reset and was not yet
delivered is counted too (interface specification, section 7.2).

RSTN during an SPI frame (commit a8c419a). The frame shifter left reset when
RSTN rose while CSN was still low, and wrote the next 32 SCK edges as a
frame. A flag set by RSTN and cleared only by CSN high (the kit cell
sg13g2_sdfbbp_1) now holds the frame logic, and an assertion checks the held
state at every RSTN rise. The RSTN crossing waiver now names the registers
that RSTN resets directly, with that reason. The unit testbench
``spi_reset_tb`` fails 15 checks on release 1.2 and passes.

Dense texture (not mended). On the line where a dense object texture first
merges, the FOLDs of its child closes name parents that the line absorbed.
Each is redirected through the operation queue (117 of 128 on that line of
the test), which takes the matcher's slots, and the object level's stream
queue in run_dispatch overflows. After a long overflow, a free-map link read
in u_object can meet a port B write of the same node-table address. A guard
against that read and a retry for stale folds were tried in simulation, but
a mend needs every stale redirect to cost the matcher no slot and the child
backlog to be carried, which changes the labeler's architecture. It stays a
listed miss (``make pin-bench``), and the specifications state the limit.

3. Sign-off
============

signoff gave the verdicts below on this build. The partitions' figures equal
release 1.2's in every row of runs/signoff.csv, since their databases are the
same.

============== ================================== ==============================================
Level          Verdict                            Open or failed
============== ================================== ==============================================
object_labeler SIGNOFF PASS, 27 passed            nothing
defect_labeler SIGNOFF OPEN, 26 passed            mutants, 25 of 30 (85% needed)
ccl_chip       SIGNOFF FAIL, 26 passed            slack (shift hold); open: routing top_layer
                                                  (a tool row), levels (defect_labeler's OPEN)
============== ================================== ==============================================

The top's slack against top-31 is given below (ns, signoff's extraction and
5% OCV).

================================== ========== ==========
Mode and check                     top-31     top-32
================================== ========== ==========
func and mbist setup, slow         -0.310     +0.153
shift setup, slow                  +2.479     +0.993
func and mbist hold, fast          +0.078     +0.107
shift hold, slow                   +0.025     -0.155
================================== ========== ==========

The worst func path now runs from u_defect into u_tree_manager/fold_line[6]
(+0.153 ns). The six failing shift hold endpoints are the first stages of
the pixel FIFO's synchronizers of write_gray, write_binary[4] and
write_open, clocked from CLK through the test clock muxes in shift mode
(section 5). The lines below are from signoff::

    FAIL  slack        60 of 63 items passed, 429 s
            fail hold/shift/slow_1p08V_125C: -0.15491 ns (at least 0),
            u_pixel_input/u_fifo.write_gray[2]$_SDFFE_PP0P_/Q to
            u_pixel_input/u_fifo.u_sync_write_pointer.stage[2]$_DFF_PN0_/D;
            6 of 11335 endpoints miss, by 0.5094 ns in all
    PASS  crossings    21 of 21 items passed, 89 s

The crossings check passes with the narrowed RSTN waiver of the SPI port and
the FIFO handshake reason. Other top figures of this run: cell area
557,369 um2, synthesis 19,416 cells (52,252 with the partitions), power
76.33 mW, clock slew 95 ps, timed and excepted endpoints 30,966 and 3,974,
mutants 26 of 30 with the extra benches (25 of 30 by the chip bench alone),
coverage 99.2% of lines and 98.5% of branches by the chip bench alone, bench
figures line_cycles 2,100, close_latency 24 and bist_cycles 10,365.
The own checks of the run are listed below (scripts/steps/summary.sh).

================================ ======= =================================================================
Own check                        Verdict Detail
================================ ======= =================================================================
xprop                            PASS    498 signals known at 400 CLK cycles after reset
pin-bench                        FAIL    the three dense texture runs (listed miss)
scan-shift, three levels         PASS    chip chains of 2,441 to 2,443 flip-flops shift a pattern unchanged
scan-balance                     PASS    0.08% between the longest and the shortest chain
target-utilization               PASS    51.7%, limit 52.0%
target-aspect-ratio              PASS    1.038:1
target-clock-lead, three levels  PASS    chip: 48 SRAM clock pins lead by 1.022 to 1.074 ns
target-pad-current               PASS    worst supply pad at 1.88% of its DC limit
target-top-layer                 PASS    none of 30,056 signal nets above Metal5
partition-gds                    PASS    each partition in the chip equals its own signed GDS
flat-timing                      FAIL    worst setup +0.058 ns, worst hold -0.155 ns over 6 sessions
antenna-strict, partitions       PASS    defect_labeler 2 gate shapes between 200 and 220 (worst 201)
antenna-strict-ccl_chip          FAIL    6 gate shapes over 220 (worst 307 at Metal2), 2 between 200
                                         and 220; top-31 had none over 220, and the nets were not traced
================================ ======= =================================================================

target-clock-lead-ccl_chip, target-pad-current and flat-timing also ran once
beside scan-shift-ccl_chip, and that flat-timing collided with the chain's
own and stopped one session; the verdicts above are the chain's. The three
shift hold rows, the flat timing row and the strict antenna row were added to
signoff/pending after the run, which read the list without them.

Not run on this build: ``signoff run --release``, ``make handoff`` and
``make handoff-reports`` (the reports in runs/release are still those of
top-31), and ``make atpg``.

4. Stops during the run
=======================

4.1 The reset tree bound at the floorplan
-----------------------------------------

The first start (commit 67340ee) stopped four minutes into the top, at its
macro placement::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 84 STA-0562

flow.sdc bounds every reset tree by a 5 ns exception from the reset
synchronizers' last stages to every RESET_B pin. The scan swap at the
floorplan replaces all of those cells except the SPI port's reset_seen flag,
which is already a scan cell, and write_sdc then kept the exception on that
one pin with an empty ``-from``. The pin is cleared from CSN, not from a
synchronizer, so commit e9df6ec leaves it out of the exception. write_sdc
now keeps an exception with no objects at all, which the later stages reject
(STA-0471, no valid objects for -from) and ignore. The flow's repair
therefore sees the 5 ns bound only up to the floorplan, and the RSTN bound of
the shift constraints is what signoff judges. This is noted and left as it
is.

4.2 The ECO's clock lead step
-----------------------------

The ECO then stopped at its first step::

    eco: source FAIL clock_lead: 2 drivers without parasitics, such as
    {u_spi_port/u_reset_seen_51/L_LO} {u_spi_port/u_reset_seen_52/L_LO}

The RTL ties SCE and SCD of the reset_seen cell low, and the scan flow
connects those pins to SCAN_EN and to its chain, so the two tie cells drive
nothing and their nets have no wire. Commit c0311a9 counts a driver whose net
has no input or port with the open outputs in scripts/lib/flat_design.tcl,
which the ECO's lead step, the clock lead and flat timing checks and the
exception table share. The two tie cells stay in the layout.

make signoff had gone on to the partitions' sign-off, and was stopped there.
The partitions' sign-off then ran again as ``make signoff-object_labeler``
and ``make signoff-defect_labeler``, one after the other beside the top's
ECO, and the remaining steps ran as their own targets through the same step
script that make signoff uses, in the same folder and with an empty HOME, on
commit c0311a9: the ECO, the seal, the top's sign-off and every own check.
The last table of section 1 is scripts/steps/summary.sh over those steps.

5. The ECO's guard
==================

The func pass of the ECO listed 6,733 nets whose drivers had less than
2.0 ns of func setup slack, took 27 of the flow's hold cells off paths under
the 0.3 ns setup margin, and ended at +0.15 ns setup by its own estimate. The
shift pass then marked the listed nets don't-touch around its hold repair::

    eco: 6733 nets under 2.0 ns of func setup slack kept free of hold cells
    [INFO RSZ-0046] Found 50 endpoints with hold violations.
        0 | ... |  -1.557 |  -9.145 | u_spi_port/shift_in[0]$_DFF_PN0_/D
    final | ... |  -0.223 |  -0.995 | u_pixel_input/u_capture.data_pad[5]$_DFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Func and mbist setup is met at sign-off, so the guard removed top-31's
cause. The list is too wide, though. It takes every net under the threshold,
and the paths from the pixel FIFO's PCLK-side registers into the CLK side
are held to 8.696 ns by set_max_delay in func, so their nets count as
critical although they are crossings that a hold cell cannot harm. The shift
pass could then put no cell on them, and sign-off reads shift hold of
-0.155 ns at the slow corner from u_pixel_input/u_fifo.write_gray[2] into
u_sync_write_pointer.stage[2] (6 endpoints). The next step is to guard only
nets whose worst func path starts and ends on one clock, and to read the D
pad paths (data_pad, -0.223 ns by the ECO's estimate against data 0.3 ns
earlier than the tester's) at sign-off again. That needs another ECO and
sign-off of the top, which were not run for this release.

The cause given here was wrong. The crossings had 7.8 ns of func slack, and
the nets were guarded for their other loads in the PCLK domain. top-33
(runs/chip_top33.rst) gives the cause and the fix.
