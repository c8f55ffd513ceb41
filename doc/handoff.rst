==========================================
bajada-ccl hand-off notes
==========================================

===========================================
1. Design
===========================================

bajada-ccl is a line-scan defect labeler in IHP SG13G2 for nut and fruit
sorters, one chip per camera. It takes 2,048-pixel, 8-bit lines on the west
pads, labels the connected regions of three nested pixel classes, tests each
closed object against programmable ratio rules and sends a two-beat reject
event on the east pads. A mode 0 SPI port on the north side sets it up and
runs a March C- memory BIST over its twelve two-port SRAMs. The core runs on
CLK at 115 MHz. The function, the pipeline and the floorplan are given in the
bajada-ccl specification, and everything seen at the pads and registers in
the bajada-ccl interface specification.

The chip has three levels. The top ``ccl_chip`` holds the pad ring and every
unit outside the labelers. The hardened partition ``object_labeler`` is
placed once (``u_object``) and ``defect_labeler`` twice (``u_defect`` and
``u_severe``). The die is 2,781 x 2,886 um with a core of
2,060.64 x 2,162.16 um, in a 64-lead QFN with 55 pads.

The chip is not signed off. Release 1.5 was laid out in record run rel22
(runs/chip_release_1_5_layout.rst) from the RTL of commit 2505c36, with the
partitions as run flow-20 and the top as run top-37. The last two mends of
the release (commits 20190f8 and 7d88885, the arches at the CLK frequency)
are not laid out at the top; their object level alone is run flow-21
(rel24). The verdicts and timing below come from rel22 where a row names it,
on the kit's 0.1.4 cell views. The other results (section 4.3) are those of
earlier runs where their row names that run. Each figure names the run that
gave it.

===========================================
2. Deliverables
===========================================

2.1 Files
---------

``make handoff`` writes the views of every level into build/handoff/LEVEL,
with LEVEL one of object_labeler, defect_labeler and ccl_chip. The files of
one level are listed below.

============================ ============================================ =============================================
File                         Content                                      Source
============================ ============================================ =============================================
LEVEL.gds                    layout                                       the final GDS, for ccl_chip the one with
                                                                          seal ring and fill
LEVEL.lef                    abstract                                     written from the final database
LEVEL_slow.lib,              timing views at 1.08 V 125 C, 1.2 V 25 C     written from the final database, one corner
LEVEL_typ.lib,               and 1.32 V -40 C                             per session
LEVEL_fast.lib
LEVEL.v                      routed netlist                               the final stage
LEVEL_CORNER.spef            parasitics at slow_1p08V_125C,               signoff's extraction in make signoff
                             typ_1p20V_25C and fast_1p32V_m40C
func.sdc, shift.sdc,         constraints of the three modes, standing     flow/LEVEL, resolved by
mbist.sdc                    alone                                        ``make delivered-sdc``
============================ ============================================ =============================================

The chip's LEF and Liberty describe its functional mode, with clocks alone
and no board delays.

The reports and the run records that go with the views are listed below.

============================ ============================================ =============================================
Item                         Made by                                      Where
============================ ============================================ =============================================
Pad list                     ``make pad-list``                            build/scripts/handoff
Scan test results            ``make atpg``                                build/scripts/atpg/report.txt and
                                                                          report.rst
Timing exceptions            ``make exception-table``                     doc/exceptions.rst
BIST results                 ``make bist-report``                         build/scripts/handoff/bist_report.rst
Manifest                     ``make manifest``                            build/scripts/handoff/manifest.rst and
                                                                          manifest.csv
Run records                  written for each run that decided something  runs/, with the run table, and signoff's
                                                                          recorded figures in runs/signoff.csv
============================ ============================================ =============================================

The manifest lists every file under build/handoff and each report that has
been written, with its size and SHA-256. It fails when a GDS, LEF, Liberty
view of any corner, netlist, SPEF of any corner or SDC of any mode of a
level is missing or empty.

2.2 Constraint files
--------------------

The committed SDC files are read from the repository's root. The chip's
mbist.sdc sources flow/ccl_chip/func.sdc by that relative path, and every
partition SDC sources the installed sign-off tool's clock arrival helper,
which sets the port delays against the partition's mean clock arrival.
The delivered files need neither. ``make delivered-sdc`` writes each one
with the project files that it sources inlined, and with each partition's
mean clock arrival replaced by the register clock pin that the helper
chose on the routed netlist, with all three corners loaded so that one pin
serves each of them (``-reference_pin``). The delivered files end with
``set_propagated_clock [all_clocks]``.

Each delivered file is then read alone in a fresh timing session on the
routed netlist and its parasitics. Its worst setup and hold slack at each
corner, over all paths, from the inputs and to the outputs, must equal
those of the committed file, or the target fails. A partition is read with
its three corners in one session, and the top one corner a session,
because the latency of its generated clocks mixes corners in one session.
``make delivered-sdc-selftest`` shows the read-back failing on a file whose
reference pin names another register and on one that still sources the
helper.

===========================================
3. Rebuilding
===========================================

3.1 Tools
---------

The build machine must have the tools listed below.

============================ ======================================================
Tool                         Use
============================ ======================================================
``signoff`` (1.6d)           the project's sign-off, configured in signoff/
OpenROAD with                synthesis to GDS, ECO, views and the own timing checks
OpenROAD-flow-scripts        (``$FLOW_HOME``, default /opt/orfs/flow)
Yosys 0.69 with read_slang   synthesis
Verilator 5                  testbench, gate-level and mutant runs
Icarus Verilog 13            four-state reset check
KLayout                      seal ring, fill, DRC and the partition GDS check
Python 3.11 with pytest      scripts and the reference model's tests
python-sat                   the stuck-at test generator (``make atpg``)
g++                          the fault simulator of ``make atpg``
IHP SG13G2 kit               in ``$PDK_ROOT``
============================ ======================================================

3.2 From a clean checkout
-------------------------

``make signoff THREADS=N`` builds every level from the committed files. Both
partitions run to GDS side by side, then their views, the top to GDS, its
ECO on the routed database and its seal ring and fill. signoff then judges
each level with ``--record``, which writes runs/signoff.csv, and the
project's own checks follow. The run ends with a table of the verdicts and
the time of each step, and fails unless every level gives SIGNOFF PASS and
every own check passes. ``make handoff`` follows it, because it takes the
SPEF files from signoff's folders. ``make bist-report``, ``make pad-list``,
``make atpg`` and ``make manifest`` then write the reports.

The partition targets must not run beside a ``make ccl_chip-*`` target,
because the top's targets rebuild stale partitions. The views target always
rewrites the views.

3.3 Stage times
---------------

The stage times of the release run are listed below (``make signoff
THREADS=7`` on an empty build folder, flow-14 and top-27).

================================== ============================================ ======= =============
Stage                              Step of ``make signoff``                     Threads Time (min)
================================== ============================================ ======= =============
Both partitions to GDS, side by    object_labeler-final, defect_labeler-final   7 each  21 and 17
side
Partition views                    LEVEL-views                                  7       1 each
Top, synthesis to routed GDS       ccl_chip-final                               7       39
ECO on the routed top              ccl_chip-eco                                 7       28
Seal ring and fill                 ccl_chip-sealed                              7       7
Partition sign-off                 signoff-object_labeler,                      7       10 and 10
                                   signoff-defect_labeler
Top sign-off                       signoff-ccl_chip                             7       20
Own checks                         the 18 own checks                            1       33, of which
                                                                                        21 the chip's
                                                                                        strict antenna
                                                                                        deck
Whole run                          ``make signoff``                             7       168
================================== ============================================ ======= =============

``make handoff THREADS=2`` took under 2 minutes and ``make atpg`` 9 minutes
at four threads on release 1.0's build.

The kit's DRC decks with the extra rules are not part of the top's sign-off.
Run on top-21, two of them were still running after 90 minutes.

===========================================
4. Sign-off state
===========================================

4.1 Verdicts
------------

The verdict of each level is listed below.

================ ============== ========================================================= ==========
Level            Verdict        Open                                                      Run
================ ============== ========================================================= ==========
object_labeler   SIGNOFF OPEN   mutants (25 of 30 caught against 26 needed), size         flow-20
                                (18,304 cells against 15,000)
defect_labeler   SIGNOFF OPEN   bench, coverage and gate-level runs of the                flow-20
                                specification's speckle case, whose failure also stops
                                the mutant run
ccl_chip         SIGNOFF FAIL   failed: slack (setup -0.259 ns, hold -0.015 ns in shift), top-37,
                                electrical (slew at 5 pins, capacitance at 2); open:      rel22
                                mutants, routing (tool row), ir (VSS 2.40%), drc (M2.j),
                                levels
================ ============== ========================================================= ==========

The own checks of the RTL pass in rel22 (xprop, pin bench), and those of
the partitions on flow-20 (scan shift, clock lead, the kit's recommended
rules) but for the strict antenna deck, which marks two gate shapes at 241
inside object_labeler's node table g_node[2]. Of the top's own checks on
top-37, aspect ratio, top routing layer, the partitions in the chip's GDS and
the kit's recommended rules pass, and the chip-level clock lead (1.040 to
1.129 ns) and the strict antenna deck (through object_labeler) fail. Scan shift, scan balance and pad current
pass, and flat timing (setup -0.357 ns, hold -0.015 ns) fails.
The top's utilization at the floorplan is 57.6%, against the 52% at which
the specification starts it.

4.2 Timing
----------

Setup slack at the slow corner (1.08 V, 125 C) and hold slack at the fast
corner (1.32 V, -40 C), with signoff's extracted parasitics and 5% OCV, are
listed below per level and mode.

================ =============== ================ =============== ==========
Level            Mode            Setup (ns)       Hold (ns)       Run
================ =============== ================ =============== ==========
object_labeler   func            +0.300           +0.014          flow-20
object_labeler   mbist           +0.300           +0.014          flow-20
defect_labeler   func            +0.420           +0.006          flow-20
defect_labeler   mbist           +0.420           +0.006          flow-20
ccl_chip         func            -0.259           +0.110          top-37
ccl_chip         mbist           -0.259           +0.110          top-37
ccl_chip         shift           +1.305           -0.015 (slow)   top-37
================ =============== ================ =============== ==========

The top's figures are of top-37 with the ECO as committed (commit acc54db,
rel22). Its setup misses lie on 9 endpoints, the worst from u_defect's
close_line[2] into u_tree_manager's object queue count
(runs/chip_release_1_5_layout.rst, section 4). The ECO buffers each long band
output, but leaves the net's antenna diodes on the band's side, so five diode
pins up to 900 um from the band are over the slew limit (2.712 ns against
2.507 ns). Every clock pin is within its slew limit. The SRAM clock pins lead
the registers of their own level by 1.020 to 1.063 ns (object) and 0.996 to
1.018 ns (defect) on flow-20 (0.9 to 1.1 ns required). The object level of
commit 7d88885, laid out alone as flow-21, misses setup by 0.148 ns at two
endpoints from u_core.modify_slot into u_core.write_data.

4.3 Other results
-----------------

The other results of sign-off are listed below.

====================================== ================================================ ==================
Result                                 Figure                                           Run
====================================== ================================================ ==================
Cells from synthesis                   ccl_chip 19,068, object_labeler 11,939,          top-27, flow-14
                                       defect_labeler 10,213 (twice), 51,433 in all
Standard cell area                     ccl_chip 523,090 um2, object_labeler             top-27, flow-14
                                       278,556 um2, defect_labeler 237,960 um2
Utilization at the floorplan           51.5% (52% at most)                              top-27
Throughput                             FIGURE line_cycles 2,100 (2,100 at most)         bench, top-27
Close latency                          FIGURE close_latency 24 (24 at most)             bench, top-27
Memory BIST                            FIGURE bist_cycles 10,365 (16,000 at most)       bench and final
                                                                                        netlist, top-27
Scan chains                            four of 2,434 to 2,436 flip-flops, 0.08% apart   top-27, own check
                                       (2% at most), 14 lockup latches
DRC                                    clean, the top with the main rules alone         top-27, flow-14
LVS                                    25 of 25 items at the top, partitions clean      top-27, flow-14
Antenna, strict deck                   no gate shape over 220 at any level, 4 in        top-27, flow-14,
                                       defect_labeler at 200 and 201                    own check
Coverage, lines and branches           ccl_chip 99.3% and 98.5%, object_labeler 99.8%   top-27, flow-14
                                       and 99.2%, defect_labeler 99.7% and 99.1%
Mutants, all and control               ccl_chip 26 of 30 and 15 of 20; with their own   top-27, flow-14
                                       bench alone object_labeler 26 and 17,
                                       defect_labeler 24 and 17 (26 and 18, 24 and 19
                                       with the chip bench beside it)
Timed and excepted endpoints           29,708 and 3,544 at the top                      top-27
====================================== ================================================ ==================

The design is about 20,000 cells over the estimate of 31,000 with
``RULE_COUNT`` at 4, the count nearest to it. The bench figures come from
``signoff run`` on the RTL and the final netlist, and the BIST results per
macro are given in section 6.2.

===========================================
5. Integration
===========================================

5.1 Supplies and power
----------------------

The core supply VDD is 1.2 V, and 1.08 V at the slow corner. The pad supply
IOVDD is 3.3 V. Four VDD, four VSS, three IOVDD and three IOVSS pads are
spread over all four sides, and the pad order is given in the interface
specification, section 1. The power and supply figures are listed below.

====================================== ================================================ ==================
Item                                   Figure                                           Run
====================================== ================================================ ==================
Power, sustained workload, typical     73.5 mW for the chip (pads 7.2 mW), each         top-27, flow-14
corner                                 partition counted with its own workload run
                                       (object_labeler 18.17 mW, defect_labeler
                                       13.50 mW)
I/O supply current                     15 mA, estimated from the output pads switching  estimate
                                       into 10 pF at 3.3 V
Supply pad current                     worst VDD pad 49.2 mA and worst VSS pad 48.4 mA, top-27, own check
                                       1.80% of the 2,730 mA DC limit at most
Static IR drop, top                    VDD 0.562%, VSS 0.768% (2% allowed)              top-27
Static IR drop, object_labeler         VDD 0.077%, VSS 0.123% (1% allowed)              flow-14
Static IR drop, defect_labeler         VDD 0.077%, VSS 0.097% (1% allowed)              flow-14
====================================== ================================================ ==================

The power comes from activity without cell delays, so glitch power is left
out. signoff solves the core supplies alone, and the I/O current is the
project's own estimate. No order of VDD and IOVDD at power-up is specified.

5.2 Clocks
----------

The clocks are listed below. CLK, PCLK and SCK are asynchronous to each
other, and ECLK is derived from CLK.

=========== ============ ==================== ========================================================
Clock       Pad          Period               Relation
=========== ============ ==================== ========================================================
CLK         north        8.696 ns (func,      core clock, 8.6955 ns in the SDC so that ECLK stays
                         mbist), 40 ns        within 17.391 ns
                         (shift)
PCLK        west         12.5 ns (camera),    asynchronous, timed at the core period so that one pixel
                         8.696 ns at least    per CLK cycle is taken
SCK         north        80 ns at least       asynchronous, SPI mode 0, low whenever CSN changes
ECLK        east         17.391 ns            CLK divided by 2, forwarded, free-running out of RSTN
                                              reset and low in it
=========== ============ ==================== ========================================================

ED and ESTB change only at the CLK rising edge at which ECLK falls, and the
receiver samples them at ECLK rising.

5.3 Port timing
---------------

The port budgets below are those of flow/ccl_chip/func.sdc, mbist.sdc (the
same) and shift.sdc. Every input is driven by an sg13g2_buf_4 in the
constraints, every output carries 10 pF, and delays are derated by 5%.

=========================== =========== ========================= ==============================================
Ports                       Modes       Reference                 Budget at the pins
=========================== =========== ========================= ==============================================
D[7:0], LVAL                func, mbist PCLK rising               input delay 1.0 ns min, 5.6 ns max
MOSI, CSN                   func, mbist SCK falling               input delay 0 min, 18.0 ns max
MISO                        func, mbist SCK rising                output delay 0 min, 18.0 ns max
ED[11:0], ESTB              func, mbist ECLK rising               setup 7.0 ns, hold 2.0 ns (output delay
                                                                  -2.0 ns min, 7.0 ns max)
RSTN, IRQ                   all         none                      bounded at 8.696 ns (8.6955 ns in func),
                                                                  no hold requirement
SCAN_IN[3:0]                func, mbist none                      bounded at 8.6955 ns, no hold requirement
SCAN_IN[3:0], SCAN_EN and   shift       CLK rising                input delay 2.0 ns min, 12.0 ns max
the other inputs
SCAN_OUT[3:0], ECLK, ESTB,  shift       CLK rising                output delay 0 min, 12.0 ns max
ED[11:0], MISO
=========================== =========== ========================= ==============================================

The hold check of ED and ESTB is moved from the ECLK rising edge that shares
a CLK edge with no launch to the one a CLK period earlier. This relies on ED
and ESTB changing only when ECLK falls, which the testbench checks. Every
port is timed against its clock at the pad.

5.4 Reset and power-up
----------------------

RSTN low resets every domain asynchronously. Its release is synchronized to
CLK and to PCLK, so each side leaves reset only on its own clock edges after
RSTN rises. The testbench holds RSTN low for 16 CLK cycles with CLK running.
An SPI frame may start in the first CLK cycle after RSTN rises. CAM_EN resets
to 0, so no pixel is taken until the host sets it, and pixel intake then
starts at the first LVAL rise that the interface specification, section 7.2,
allows after that write. TEST_MODE and SCAN_EN must be held low in
functional use, and SCAN_OUT is then driven low. The soft reset, CAM_EN and
the outcome of each reset at the ports are given in the interface
specification, section 7.

===========================================
6. Test
===========================================

6.1 Scan
--------

The tester shifts the four chains with TEST_MODE and SCAN_EN at 1 and CLK at
25 MHz. Chain k runs from SCAN_IN[k] through the top's segment k and segment k
of each band to SCAN_OUT[k]. The chains hold 2,434 to 2,436 flip-flops
(top-27), so a full load takes 2,436 CLK cycles, or 97.4 us. The tester drives
every synchronous input 2.0 to 12.0 ns after the CLK rising edge and samples
every output 12.0 ns before the next one, so SCAN_OUT is valid at most 28.0 ns
after CLK. In test mode RSTN resets the flip-flops directly, because the reset
synchronizers pass it through, so RSTN must stay high while a pattern is
shifted. The SPI frame logic then ignores CSN, and MISO leaves a rising-edge
register.

The project's scan shift simulation passes a pattern unchanged through all
four chains of the final netlist (top-27), with the SRAM models checking the
kit's port rules. In test mode every SRAM wrapper holds MEN and BIST_MEN low,
so the macros take no part in a pattern.

``make atpg`` generates stuck-at patterns for the final netlists of all three
levels, flattened, with the SRAM outputs unknown and their inputs
unobserved, TEST_MODE at 1 and SCAN_EN at 0 at the capture edge on CLK, and
RSTN held high. Its figures on top-27 and flow-14 are listed below.

==================================================== ============
Item                                                 Figure
==================================================== ============
Collapsed stuck-at faults outside the macros and     269,305
pads
Detected by the capture patterns                     210,161
Detected only while the chains shift                 33,196
Untestable: macro shadow                             8,565
Untestable: clock gating                             607
Untestable: scan lockups                             14
Untestable: asynchronous resets (RSTN held high)     8,877
Untestable: tied logic                               6,235
Untestable: other (740 on clock tree loads)          1,650
Aborted                                              0
Fault coverage, capture patterns alone               78.04%
Test coverage, capture patterns alone                86.36%
Test coverage with the chain flush credited          100.00%
Patterns                                             2,953
Tester cycles, 2,436 x (patterns + 1) + patterns     7,198,897
Tester time at 25 MHz                                288.0 ms
==================================================== ============

The faults that only the shift shows are credited to the chain flush
without a simulation of their own, so the second test coverage is an
estimate. The capture patterns alone fall short of the usual 95%, and the
asynchronous resets and the SRAMs' shadow are the largest untested classes.
Eight sample patterns with their expected responses passed a gate-level
simulation of the final netlists.

6.2 Memory BIST
---------------

The BIST runs in functional mode (TEST_MODE and SCAN_EN at 0) with CLK at
115 MHz, and SCK at up to 12.5 MHz. All twelve macros are tested in
parallel by one March C- run that the host starts over SPI. The run ends
within 16,000 CLK cycles of the BIST_START write taking effect, which is at
most 8 CLK cycles after the write's 32nd SCK rising edge. The bench measures
10,365 cycles from that edge to the IRQ rise, on the RTL and on the final
netlist from each of four starting states (top-27).

A frame is 32 SCK cycles, with MOSI bit 31 at 1 for a write, bits 30 to 24
the address, bits 23 to 16 ignored and bits 15 to 0 the write data. MISO
returns 0 in bits 31 to 16 and the read data in bits 15 to 0. The sequence
below starts a run and reads its result. It follows the testbench's, without
the labeling setup and with IRQ_ENABLE limited to the two BIST sources.

==== ====== ============ ============= ============ ======================================= ==========================
Step Frame  Address      Data          MOSI word    Meaning                                 Wait before the next step
==== ====== ============ ============= ============ ======================================= ==========================
1    none   none         none          none         RSTN low with CLK running, then high    16 CLK cycles low, then
                                                                                            none
2    read   0x00 ID      0xCC10 read   0x00000000   the SPI link works                      none
3    write  0x04         0x0180        0x84000180   IRQ on BIST_DONE and BIST_REFUSED       none
            IRQ_ENABLE
4    write  0x06         0x0000        0x86000000   no fault injected (the reset value)     none
            BIST_INJECT
5    write  0x01         0x0005        0x81000005   BIST_START, with CAM_EN at 1            IRQ high, or 16,008 CLK
            CONTROL                                                                         cycles (139.2 us)
6    read   0x02 STATUS  0x000C after  0x02000000   BIST_DONE 1 and BIST_PASS 1, BIST_BUSY  none
                         mask 0x001E                and BIST_REFUSED 0
7    read   0x05         0x0000 read   0x05000000   no macro failed                         none
            BIST_FAIL
8    write  0x03         0x0180        0x83000180   clears the two IRQ bits, so IRQ falls   none
            IRQ_STATUS
==== ====== ============ ============= ============ ======================================= ==========================

A write takes effect within 8 CLK cycles after its 32nd SCK rising edge, and
a frame may start in the first CLK cycle after CSN rose, so the frames can
follow each other without a gap. Instead of waiting at step 5, the host may
read STATUS until BIST_DONE or BIST_REFUSED is set, as the testbench does.
STATUS bits 0 and 5 show the datapath reset and the camera side, and they
are not part of the result. A write to CONTROL sets all three of its bits.
The testbench writes CAM_EN at 1 with BIST_START, and while PCLK is idle no
pixel is taken.

Each set bit of BIST_FAIL names a failed macro, in the order below.

======= ========== ========================================================================
Bits    Partition  Macros, in bit order
======= ========== ========================================================================
3:0     u_defect   run buffer (512x32), node tables 0, 1 and 2 (256x32)
7:4     u_object   run buffer (512x32), node tables 0, 1 and 2 (256x32)
11:8    u_severe   run buffer (512x32), node tables 0, 1 and 2 (256x32)
======= ========== ========================================================================

The fault path of each macro is tested by naming it in BIST_INJECT, which
inverts its expected data. The host writes 0x0010 plus the bit number to
BIST_INJECT, clears the IRQ bits and repeats steps 5 to 7. STATUS then reads
BIST_DONE 1 and BIST_PASS 0 (0x0004 after the mask), and BIST_FAIL has that
macro's bit alone. A write of 0x0000 to BIST_INJECT ends the injection. The
testbench runs this for all twelve macros after one clean run, then twice
with TEST_MODE raised over one port's March phase (every macro fails, 0x0FFF)
and once clean again, on the RTL and on the final netlist from four starting
states. Each simulation passes, and ``make bist-report`` tabulates the STATUS
and BIST_FAIL readings that the bench prints after each run: each injected
fault reads on its own macro's bit alone (top-27).

===========================================
7. Risks and open items
===========================================

The open items and known weaknesses are listed below with their figures.

============================ ======================================================================= ===============
Item                         State                                                                   Run
============================ ======================================================================= ===============
Dense texture                Carried at one pixel a CLK cycle within the limits and cases of         pin bench
                             specification 6.1. The random texture of about 500 object runs a line
                             passes with the twelve seeds that were run, but has no bound of its
                             own. Content whose folds need more pipeline slots than its runs leave
                             can count in QUEUE_FULL. The arches of specification 6.1 pass at both
                             rates on the RTL of commit 7d88885, which no top layout holds yet.
Short line                   The leftover runs past a short line's end are retired by each labeler's pin bench,
                             late retire unit beside the next line (specification 5.8), and every    labeler unit
                             cut_children case of specification 6.1 passes at both rates. A next     cases cut and
                             line still waits while three lines hold more than 512 runs of a level   random_cut
                             and the line two back is kept, and a second short line in a row waits
                             at the line start after it.
Specification's tests        The locked partition case defect_speckle and the labeler unit case      flow-20, unit
                             defect_exhaust expect the labels exhausted under the older rule, which  runs
                             kept a closed defect region's label until two lines after its close.
                             Both fail on release 1.5's RTL and stay in, listed (signoff/pending for
                             the partition case, which also stops defect_labeler's mutant run).
object_labeler band          The late retires, the label probes and the rewrites bring               flow-20,
                             object_labeler to 18,304 cells at signoff's synthesis on flow-20 and    flow-21
                             19,203 on flow-21, against its size check's 15,000. Its band of 200
                             rows meets setup by 0.300 ns on flow-20; flow-21 (commit 7d88885)
                             misses by 0.148 ns. The strict antenna deck marks two gate shapes at
                             241 (246 on flow-21) inside node table g_node[2].
Mutants                      On release 1.5's RTL the top catches 24 of 30 with its extra benches    flow-20,
                             and object_labeler 25 of 30, against 26 needed; defect_labeler's mutant top-37 (rel22)
                             run stops on the specification's speckle case. signoff/pending gives
                             every survivor with the reason it does not reach the ports.
Routing top_layer            signoff counts the 41 signal ports, which are bond pads on TopMetal2.   top-35
                             The own check finds no signal net of the top wired above Metal5.
Top extra rule decks         Not run at the top. On top-21 they marked 925 minimum-area stubs in     top-21
                             signoff's flattened copy of the chip, which keeps no partition vias,
                             and none in the sealed GDS. The own partition GDS check holds each
                             partition in the chip to the GDS that passed its own DRC with the extra
                             rules. The 663 markers of the recommended pad rule, where bond pads
                             meet their I/O cells, lie inside the kit's cells and are not counted.
Standard cell views          Every level, its views and its sign-off are made with the kit's         top-35, flow-18
                             standard cell views, revision 0.1.4 (flow/lib/kit.mk).
Top timing                   Setup misses by 0.259 ns at 9 endpoints behind band output pins, hold   top-37
                             by 0.015 ns at 3 endpoints in shift. The ECO's band-output step leaves
                             the net's antenna diodes on the band's side, so five diode pins are
                             over the slew limit; two BIST broadcast outputs are over 300 fF. The
                             static drop on VSS is 2.40% against the top's 2%.
Top DRC                      Global Metal2 density 33.9% against 35% (M2.j). NW.b1 marks nothing     top-37
                             now that the bands sit on the row grid. LVS is clean. The kit's
                             recommended rules, which signoff leaves out, mark nothing outside the
                             pad ring's own cells (make drc-recommended-LEVEL).
Chip clock lead              The SRAM clocks lead every register leaf of the chip by 1.040 to        top-37
                             1.129 ns (0.9 to 1.1 ns required).
Antenna ratios               signoff's antenna check passes, but the band LEF has no gate areas. The flow-20, top-37
                             kit's deck with diodes counted only from the layer that joins them
                             (make antenna-strict-LEVEL) marks two gate shapes at 241 inside
                             object_labeler's node table g_node[2], in the band and in the sealed
                             top, none over 200 in defect_labeler, and at most 201 in the top's own
                             cells. Each band has a diode inside each
                             port with a row near it, beside each gate of its input ports and in
                             front of each SRAM input on a net longer than 40 um; the top has
                             one outside each band input and beside each gate that a band drives.
                             The limit is 200, and up to 220 may stand.
Core utilization             57.6% of the core at the top's floorplan, against the 52% at which the  top-37
                             specification starts it, with the outline fixed at RTL freeze.
Density                      Metal2 density passed by 0.5 points on top-25 (not read again since).   top-25
                             The partitions' fill is laid at the top over the bands.
Close latency                24 CLK cycles against 24, with no margin for a further register on the  bench
                             path.
Parasitic corners            The kit's extraction rules are nominal only. signoff takes the slow and top-27
                             fast corners as their capacitance times 1.12 and 0.88.
Stuck-at coverage            86.27% test coverage with the capture patterns alone, against the usual top-33
                             95%. The credit for faults that only the chain flush shows is an
                             estimate.
Timing exceptions            Six exceptions have no proof or testbench assertion (doc/exceptions.rst top-33
                             section 6). The reset crossing into the FIFO's read side is waived on
                             its reason.
============================ ======================================================================= ===============
