==========================================
bajada-ccl timing exceptions
==========================================

===========================================
1. Design
===========================================

Each level of the chip is constrained in three modes, ``func``, ``shift`` and
``mbist``, by the files ``func.sdc``, ``shift.sdc`` and ``mbist.sdc`` in
``flow/ccl_chip``, ``flow/object_labeler`` and ``flow/defect_labeler``. The
top's ``mbist.sdc`` sources its ``func.sdc`` unchanged, since no top-level pin
holds another value in memory BIST. The partitions' files source the mean
clock arrival helper of the sign-off tool and hold no exception in it.

An exception here is any command that cuts, bounds, moves or holds timing
paths: false paths, delay bounds, multicycle paths, case analysis and
disabled arcs. No level uses ``set_min_delay``, ``set_clock_groups``,
``set_clock_sense`` or a ``-through`` point in its delivered constraints.
Every exception of every level and mode is listed below with its reason and
with the proof or testbench check that holds it. Where none exists, the row
says so, and the case is listed again in section 6.

A delay bound on an asynchronous port or crossing adds a check where the
timer would otherwise have none, or replaces a clock relation that has no
meaning. Its matching ``set_false_path -hold`` removes the hold check that the
bound leaves behind.

===========================================
2. ccl_chip
===========================================

2.1 Exceptions
--------------

The exceptions of the top are listed below. Lines of ``func.sdc`` apply in
``func`` and ``mbist``.

================= ========== ================================ ======================================== =========================================
SDC line          Modes      Exception                        Reason                                   Proof or check
================= ========== ================================ ======================================== =========================================
func.sdc line 35  func,      ``set_case_analysis 0``          Test mode is off, so the test clock      The interface specification, section 1,
                  mbist      TEST_MODE                        muxes pass PCLK and SCK, the reset       requires TEST_MODE low in functional use.
                                                              synchronizers are in the path and        The bench check "SCAN_OUT outside test
                                                              SCAN_OUT is held at 0.                   mode" in ``tb/ccl_chip_tb.sv`` fails when
                                                                                                       SCAN_OUT is not 0 with TEST_MODE low.
                                                                                                       Test mode itself is timed in ``shift``.
                                                                                                       No check holds the pin low on the board.
func.sdc line 38  func,      ``set_case_analysis 0``          The scan multiplexers pass functional    The interface specification, section 1,
                  mbist      SCAN_EN                          data. The scan paths are timed in        requires SCAN_EN low in functional use.
                                                              ``shift``.                               No assertion exists.
func.sdc line 42  func,      ``set_disable_timing -from A1    The CLK input of the PCLK and SCK test   The select is TEST_MODE
                  mbist      -to X`` on ``u_pclk_mux.u_mux``  clock muxes is cut, because the timer's  (``rtl/ccl_chip.sv``), held by line 35.
                             and ``u_sck_mux.u_mux``          clock checks do not follow the constant  No test shows a clock check that differs
                                                              select.                                  without the cut (section 5).
func.sdc line 86  func,      ``set_multicycle_path -hold      ED and ESTB change only on the CLK edge  Assertion ``event_port_phase`` in
                  mbist      -start 1`` from CLK to ECLK      at which ECLK falls, so their hold is    ``tb/ccl_chip_tb.sv``.
                                                              checked against the ECLK rise one CLK
                                                              period earlier.
func.sdc line 92  func,      ``set_max_delay 8.6955           RSTN enters the reset synchronizers,     Signoff's crossings check finds RSTN
                  mbist      -ignore_clock_latency`` from     so only a bound on its skew is kept.     entering the CLK and PCLK domains through
                             RSTN                                                                      their synchronizers (reset/RSTN). RSTN
                                                                                                       never releases the SPI frame logic, which
                                                                                                       stays in reset until CSN has been high,
                                                                                                       and an assertion in ``rtl/spi_port.sv``
                                                                                                       checks at every RSTN rise that the frame
                                                                                                       logic is held and the CLK side has not
                                                                                                       acknowledged. The release by CSN falling
                                                                                                       rests on SCK being low whenever CSN
                                                                                                       changes, which no assertion checks.
func.sdc line 94  func,      ``set_false_path -hold`` from    RSTN has no hold requirement at the      Same as line 92.
                  mbist      RSTN                             synchronizers.
func.sdc line 97  func,      ``set_max_delay 8.6955           IRQ is a level for the host and has no   None. The bench checks IRQ's level, not
                  mbist      -ignore_clock_latency`` to IRQ   board clock, so it gets a bound.         its timing.
func.sdc line 99  func,      ``set_false_path -hold`` to IRQ  IRQ has no hold requirement at the host. None.
                  mbist
func.sdc line 103 func,      ``set_max_delay 8.6955           SCAN_IN reaches only the scan inputs of  Rests on SCAN_EN low (line 38), for which
                  mbist      -ignore_clock_latency`` from     the first flip-flop of each chain,       no assertion exists.
                             SCAN_IN[*]                       which SCAN_EN low ignores.
func.sdc line 105 func,      ``set_false_path -hold`` from    SCAN_IN has no hold requirement while    Same as line 103.
                  mbist      SCAN_IN[*]                       SCAN_EN is low.
func.sdc line 113 func,      ``set_max_delay 8.6955           FIFO words, the Gray write pointer, the  Signoff's crossings check finds the
                  mbist      -ignore_clock_latency`` from     session handshake flag and the PCLK      pointer bits and handshake flags behind
                             PCLK to CLK                      status bits cross through                two-flop synchronizers and the words
                                                              synchronizers. One core period keeps     read only behind the synchronized
                                                              the Gray bits and the words within one   pointer. The pointers are Gray by
                                                              CLK cycle.                               construction in ``rtl/pixel_fifo.sv``.
                                                                                                       No assertion checks that one bit changes
                                                                                                       per edge.
func.sdc line 115 func,      ``set_false_path -hold`` from    The synchronized crossing has no hold    Same as line 113.
                  mbist      PCLK to CLK                      relation.
func.sdc line 119 func,      ``set_max_delay 8.6955           The Gray read pointer, the handshake     Same as line 113. CAM_EN enters through
                  mbist      -ignore_clock_latency`` from     and CAM_EN enter the PCLK domain         the PCLK reset synchronizer
                             CLK to PCLK                      through synchronizers.                   (reset/u_register_file.cam_enable).
func.sdc line 121 func,      ``set_false_path -hold`` from    The synchronized crossing has no hold    Same as line 119.
                  mbist      CLK to PCLK                      relation.
func.sdc line 125 func,      ``set_max_delay 8.6955           The SPI request toggle is synchronized   Signoff's crossings check finds the
                  mbist      -ignore_clock_latency`` from     into CLK, and the command and write      toggle behind a synchronizer. No
                             SCK to CLK                       data are held until the CLK side has     assertion checks that the address, data
                                                              taken them.                              and write bit stay stable until taken.
func.sdc line 127 func,      ``set_false_path -hold`` from    The synchronized crossing has no hold    Same as line 125.
                  mbist      SCK to CLK                       relation.
func.sdc line 131 func,      ``set_max_delay 8.6955           Read data is held in a CLK register      No assertion checks that the read data
                  mbist      -ignore_clock_latency`` from     until the SCK shifter loads it, several  stay stable until loaded. The bench
                             CLK to SCK                       SCK periods after the request.           compares every SPI read with its
                                                                                                       expected value.
func.sdc line 133 func,      ``set_false_path -hold`` from    Held data has no hold relation.          Same as line 131.
                  mbist      CLK to SCK
shift.sdc line 23 shift      ``set_case_analysis 1``          Test mode is on, so the clock muxes      The scan shift simulation (``make
                             TEST_MODE                        pass CLK, the reset synchronizers are    scan-shift-ccl_chip``) flushes every
                                                              bypassed and SCAN_OUT carries the chain  chain with TEST_MODE high.
                                                              ends.
shift.sdc line 55 shift      ``set_max_delay 8.696            RSTN reaches the flip-flops directly     Signoff's crossings check lists RSTN in
                             -ignore_clock_latency`` from     while the synchronizers are bypassed.    ``shift`` with a reason, not verified.
                             RSTN                                                                      No assertion exists.
shift.sdc line 57 shift      ``set_false_path -hold`` from    RSTN has no hold requirement in shift.   Same as line 55.
                             RSTN
shift.sdc line 60 shift      ``set_max_delay 8.696            IRQ is a level for the host.             None.
                             -ignore_clock_latency`` to IRQ
shift.sdc line 62 shift      ``set_false_path -hold`` to IRQ  IRQ has no hold requirement at the host. None.
================= ========== ================================ ======================================== =========================================

The generated clocks remove no path. ECLK_DIV (``func.sdc`` line 24) is made
on the buffer after the divider's toggle register, because a generated clock
on the register output stops the tree builder, and ECLK (line 25) is its
forwarded copy on the port. The flow's own files ``flow.sdc`` and
``eco_shift.sdc`` add exceptions for placement, repair and the ECO. They are
not part of the delivered constraints and are not counted here.

2.2 Excepted endpoints
----------------------

.. Counts of ccl_chip from here on are written by make exception-table.

The counts of ccl_chip come from the top-33 netlist (final.v, SHA-256 f81d807386c4) and its
slow-corner parasitics. They are listed below.

================= =================== =========== ======= ======= ===== ====
SDC line          Command             Modes       Matched Changed Setup Hold
================= =================== =========== ======= ======= ===== ====
func.sdc line 35  set_case_analysis   func, mbist -       1380    1379  1
func.sdc line 38  set_case_analysis   func, mbist -       1302    1297  5
func.sdc line 42  set_disable_timing  func, mbist -       0       0     0
func.sdc line 86  set_multicycle_path func, mbist 13      13      0     13
func.sdc line 92  set_max_delay       func, mbist 50      48      48    0
func.sdc line 94  set_false_path      func, mbist 50      0       0     0
func.sdc line 97  set_max_delay       func, mbist 1       1       1     0
func.sdc line 99  set_false_path      func, mbist 1       0       0     0
func.sdc line 103 set_max_delay       func, mbist 19      19      19    0
func.sdc line 105 set_false_path      func, mbist 19      0       0     0
func.sdc line 113 set_max_delay       func, mbist 150     8       8     0
func.sdc line 115 set_false_path      func, mbist 150     132     0     132
func.sdc line 119 set_max_delay       func, mbist 9       9       9     0
func.sdc line 121 set_false_path      func, mbist 9       9       0     9
func.sdc line 125 set_max_delay       func, mbist 23      23      23    0
func.sdc line 127 set_false_path      func, mbist 23      23      0     23
func.sdc line 131 set_max_delay       func, mbist 18      18      18    0
func.sdc line 133 set_false_path      func, mbist 18      2       0     2
shift.sdc line 23 set_case_analysis   shift       -       1357    2     1356
shift.sdc line 55 set_max_delay       shift       1431    1431    1431  0
shift.sdc line 57 set_false_path      shift       1431    0       0     0
shift.sdc line 60 set_max_delay       shift       1       1       1     0
shift.sdc line 62 set_false_path      shift       1       0       0     0
================= =================== =========== ======= ======= ===== ====

Over the three modes 30,964 endpoints are timed for setup, and signoff's run reports 30,964. The
path exceptions match 3,970 endpoints, counted once for each exception and mode, and signoff's run
reports 3,970 excepted endpoints. Summed in the same way, the exceptions of every kind change the
worst slack of 8,763 endpoints.

.. End of the counts of ccl_chip.

===========================================
3. object_labeler and defect_labeler
===========================================

3.1 Exceptions
--------------

Both partitions carry the same constraints. Their exceptions are listed
below.

================= ====== ================================ ======================================== =========================================
SDC line          Modes  Exception                        Reason                                   Proof or check
================= ====== ================================ ======================================== =========================================
func.sdc line 19  func   ``set_case_analysis 0``          Test mode and the scan enable are low,   The top drives both from its TEST_MODE
                         test_mode, scan_en               so the clock gates obey their enables    and SCAN_EN pads, so this holds when the
                                                          and every flip-flop takes its            top's lines 35 and 38 hold. No assertion
                                                          functional input. The scan enable is     exists at either level.
                                                          timed in ``shift``.
mbist.sdc line 19 mbist  ``set_case_analysis 0``          As in ``func``.                          As in ``func``.
                         test_mode, scan_en
mbist.sdc line 20 mbist  ``set_case_analysis 1`` bist_en  BIST_EN stays high for the whole March   The check "access with BIST_EN low" in
                                                          run, so the collars hold their macros on ``tests/unit/control/control_tb.sv`` fails
                                                          the BIST inputs and only those paths are on any BIST access while BIST_EN is low.
                                                          timed.                                   The functional paths are timed in
                                                                                                   ``func``.
shift.sdc line 19 shift  ``set_case_analysis 1``          Test mode is high while shifting, so     The scan shift simulation of each
                         test_mode                        every clock gate is open. The scan       partition (``make
                                                          enable stays a timed input.              scan-shift-object_labeler`` and
                                                                                                   ``scan-shift-defect_labeler``).
================= ====== ================================ ======================================== =========================================

3.2 Excepted endpoints
----------------------

.. Counts of object_labeler from here on are written by make exception-table.

The counts of object_labeler come from the flow-16 netlist (final.v, SHA-256 693bbb2324ac) and its
slow-corner parasitics. They are listed below.

================= ================= ===== ======= ======= ===== ====
SDC line          Command           Modes Matched Changed Setup Hold
================= ================= ===== ======= ======= ===== ====
func.sdc line 19  set_case_analysis func  -       3987    3986  2194
shift.sdc line 19 set_case_analysis shift -       669     669   669
mbist.sdc line 19 set_case_analysis mbist -       3726    3726  2193
mbist.sdc line 20 set_case_analysis mbist -       320     320   312
================= ================= ===== ======= ======= ===== ====

Over the three modes 23,307 endpoints are timed for setup, and signoff's run reports 23,307. The
path exceptions match 0 endpoints, counted once for each exception and mode, and signoff's run
reports 0 excepted endpoints. Summed in the same way, the exceptions of every kind change the worst
slack of 8,702 endpoints.

.. End of the counts of object_labeler.

.. Counts of defect_labeler from here on are written by make exception-table.

The counts of defect_labeler come from the flow-16 netlist (final.v, SHA-256 c83ad43abf2a) and its
slow-corner parasitics. They are listed below.

================= ================= ===== ======= ======= ===== ====
SDC line          Command           Modes Matched Changed Setup Hold
================= ================= ===== ======= ======= ===== ====
func.sdc line 19  set_case_analysis func  -       3665    3655  1991
shift.sdc line 19 set_case_analysis shift -       661     661   661
mbist.sdc line 19 set_case_analysis mbist -       3410    3402  1989
mbist.sdc line 20 set_case_analysis mbist -       314     314   306
================= ================= ===== ======= ======= ===== ====

Over the three modes 20,994 endpoints are timed for setup, and signoff's run reports 20,994. The
path exceptions match 0 endpoints, counted once for each exception and mode, and signoff's run
reports 0 excepted endpoints. Summed in the same way, the exceptions of every kind change the worst
slack of 8,050 endpoints.

.. End of the counts of defect_labeler.

===========================================
4. Counting
===========================================

``make exception-table`` runs ``scripts/handoff/exception_endpoints.tcl`` in
OpenSTA once for each level and mode. It reads the level's routed netlist and
slow-corner parasitics from that level's signoff run, the same Liberty views
that signoff times with, and the mode's SDC as delivered. Clocks are
propagated, with on-chip variation and recovery and removal checks on. The
script then takes out one exception at a time, times the design again and
puts the exception back. It stops with FAIL when the timer's written
constraints do not change on taking an exception out or do not return on
putting it back. Two counts are kept for each exception.

* Matched: the endpoints with a path that the exception's own ``-from`` and
  ``-to`` points name, on the side that it acts on (setup, hold or both),
  while it is taken out. Unconstrained paths are included, so the bound on an
  unclocked port counts the endpoints that it brings into timing. This is the
  count that signoff records for path exceptions.
* Changed: the endpoints whose worst setup or hold slack moves by 0.1 ps or
  more, appears or goes away when the exception is taken out. Case analysis
  and disabled arcs are counted this way only. The columns Setup and Hold
  split these endpoints by the side on which they change.

The totals add the counts of every exception and mode, so an endpoint is
counted once for a bound, once more for its hold false path, and again in
``mbist`` for every line of ``func.sdc``. That is how signoff's figure
excepted_endpoints adds up, and the top's matched total equals it (3,538 of
29,699 on top-30, 3,544 of 29,708 on top-27 and top-26, 3,538 of 29,705 on top-25). The distinct endpoints under an exception are far fewer.
Only the slow corner is counted.

===========================================
5. Observations from the counts
===========================================

Several exceptions match endpoints but change no slack, as listed below.

================================== ============================================================
Exception                          Observation
================================== ============================================================
``func.sdc`` line 42               Taking out the disabled mux arcs changed no endpoint on top-25,
                                   because TEST_MODE at 0 already blocks the A1 arc in OpenSTA,
                                   16 endpoints (13 setup, 3 hold) on top-26, 11 (all setup)
                                   on top-27 and 8 (5 setup, 3 hold) on top-30. On top-30 the
                                   timer lists both A1 arcs as disabled by the constant S=0 once
                                   the line is out, and ``make mux-arc-trace`` finds no endpoint
                                   that moves. Why this table counts 8 was not found.
``func.sdc`` lines 94, 99, 105 and RSTN, IRQ and SCAN_IN have no clocked port delay, so the
``shift.sdc`` lines 57, 62         timer has no hold check on their paths with or without the
                                   false path. They still count in signoff's total.
``func.sdc`` line 113              Without the bound, PCLK to CLK is timed as a synchronous
                                   crossing at nearly the same period, and only 8 of the 99
                                   endpoints change their worst setup slack.
================================== ============================================================

===========================================
6. Findings
===========================================

The exceptions below have a written reason but no proof or testbench
assertion that holds it.

==== =========================================== ==============================================================
No.  Exception                                   What is missing
==== =========================================== ==============================================================
1    ``func.sdc`` lines 113 to 121 (pixel FIFO)  An assertion that each synchronized pointer changes by one bit
                                                 per edge. The Gray coding is shown by the RTL alone.
2    ``func.sdc`` lines 125 and 127 (SPI         An assertion that the request address, data and write bit stay
     request)                                    stable from the request toggle until the CLK side takes them.
3    ``func.sdc`` lines 131 and 133 (SPI read    An assertion that the read data stay stable until the SCK
     data)                                       shifter loads them.
4    ``func.sdc`` lines 35, 38, 103 and 105,     Any check that TEST_MODE and SCAN_EN are low outside test. They
     partition ``func.sdc`` and ``mbist.sdc``    rest on the board, as the interface specification, section 1,
     line 19                                     requires.
5    ``func.sdc`` line 42                        A timing report or test that shows the clock check which the
                                                 disabled arcs are meant to correct.
6    ``func.sdc`` lines 92 and 94, ``shift.sdc`` An assertion that SCK is low whenever CSN changes, on which
     lines 55 and 57 (RSTN)                      the release of the SPI frame logic by CSN falling rests. RSTN
                                                 rising is covered by the assertion in ``rtl/spi_port.sv``,
                                                 which checks that the frame logic is still held, in
                                                 functional mode only.
7    ``func.sdc`` lines 97 and 99, ``shift.sdc`` Nothing beyond the reason. IRQ is a level with no board
     lines 60 and 62 (IRQ)                       clock, and the bound is the specification's.
==== =========================================== ==============================================================
