=====================================================================
flow-14 and top-27: release 1.1 from an empty build folder
=====================================================================

1. What was run
===============

Every level was rebuilt from a fresh clone with an empty build folder by one
``make signoff THREADS=7``, on commit e221637, from 15:17:10 UTC to
18:05:12 UTC (168 min). Both partitions ran to GDS side by side, then
their views, the top to GDS, its ECO on the routed database and its seal
ring and fill. The checkout did not move during the run.

The partitions came out with every sign-off figure equal to flow-14's
(release 1.0, runs/chip_release.rst), the RTL simulation time aside, so
they keep that name. The top is top-27: its base to routed GDS is top-26's
again, figure for figure, and only its ECO differs.

.. image:: images/ccl_chip_top27.png

(``flow/lib/layout_image.tcl`` with IMAGE_ROUTING set, on the ECO's final
database.) The two delay cells of u_object's band clock sit in the channel
north of that band; the picture shows no other change from top-26.

The steps of the run and their wall times are listed below, from the step
table that ``make signoff`` writes. Until 15:44 the run shared the machine
with the own checks and release runs of the run before it (below), and
later with runs of four threads (the partitions' release runs and an early
look at the top's slack), so its stages took longer than release 1.0's
(144 min in all).

================================ ======= ======== ==========================================
Step                             Verdict Minutes  Detail
================================ ======= ======== ==========================================
object_labeler-final             PASS    21       side by side with defect_labeler-final
defect_labeler-final             PASS    17
object_labeler-views             PASS    1
defect_labeler-views             PASS    1
ccl_chip-final                   PASS    39
ccl_chip-eco                     PASS    28       band clock trim, section 2
ccl_chip-sealed                  PASS    7
signoff-object_labeler           PASS    10       SIGNOFF PASS, 27 passed
signoff-defect_labeler           OPEN    10       open: mutants
signoff-ccl_chip                 OPEN    20       open: routing, levels
own checks, 18 steps             PASS    33       all 18 pass; the chip's strict antenna
                                                  deck took 21
Whole run                        FAIL    168      15:17:10 to 18:05:12 UTC, 2 of 27 steps
                                                  not passed (the two open levels)
================================ ======= ======== ==========================================

An earlier run on commit e356c69 (13:14 to 15:44 UTC, same command, its own
empty build folder) is not the record. Its ECO trial loop reused the name of
the table of masters that decides which cells stay locked, so the ECO
legalized all 29,202 cells of the top and routed 2,767 nets again, against
813 and 814 on top-26. That run's flat timing read -0.045 ns of setup (a
u_defect output into u_tree_manager, whose nets had been routed again),
where the top's own sign-off with the band views read +0.051 ns. Commit
e221637 renames the loop variable; in the record run the ECO legalized 812
cells and routed 813 nets again.

2. Band clock trim
==================

On top-26 the ECO put a fixed buf_1 ahead of u_object's band clock, chosen
for top-21's tree. The rebuilt tree already clocked u_object late, and the
SRAM clock pins of u_object led the chip's register mean by 0.793 to
0.840 ns (0.9 required).

The ECO now runs the clock lead check (``scripts/targets/clock_lead.tcl``)
on its source first: the top's netlist and sign-off's parasitics with each
band's netlist and parasitics, at the slow corner. The check writes the
register count and mean latency of each level and the latency of each SRAM
clock pin. Shifting band b's clock by d_b moves its SRAM pins and its
registers alike and the chip's mean by N_b d_b / N, so the ECO solves for
the shifts that centre each band's range of leads on 1.0 ns, leaves alone a
band whose shift is under 0.03 ns, and tries all 64 choices of master for
the band's two tree-step delay cells, keeping the one whose shift of the
band's clk pin, in the ECO's own timing, comes nearest::

   eco: clock lead, chip register mean 3.827 ns now, 3.788 ns once trimmed
   eco: band clock of u_defect shifted +0.000 ns (-0.060 wanted): sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 from ...
   eco: band clock of u_object shifted -0.148 ns (-0.114 wanted): sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 from
        sg13g2_dlygate4sd3_1 sg13g2_buf_8

u_severe's shift came out at -0.012 ns in the first solve, under the
tolerance, so the ECO solved again with u_defect and u_object alone and
left u_severe's clock as it was.

The chip-wide leads, from the check's tables:

=============================== ============== ============== ==============
Level                           source of ECO  top-26         top-27
=============================== ============== ============== ==============
chip register mean (ns)         3.827          3.868          3.801
u_object register mean (ns)     3.917          4.067          3.791
u_object SRAM leads (ns)        0.903 to 0.949 0.793 to 0.840 1.003 to 1.049
u_defect SRAM leads (ns)        0.975 to 0.984 1.014 to 1.023 0.950 to 0.958
u_severe SRAM leads (ns)        1.029 to 1.038 1.059 to 1.068 0.993 to 1.002
=============================== ============== ============== ==============

The source of the ECO is top-26's routed base, which top-27 shares. No
choice of masters came within 0.060 ns for u_defect, so its cells were left
as they were. Against each band's own registers the leads are unchanged
(0.993 to 1.039 ns in u_object, 1.060 to 1.069 ns in u_defect and
u_severe).

3. Partitions (flow-14)
=======================

Both partitions signed off as in release 1.0::

   SIGNOFF PASS object_labeler: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN defect_labeler (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, ...

Their figures are those of runs/chip_release.rst, section 2.

4. Top (top-27)
===============

The top's base (synthesis to routed GDS) is top-26's again, and its ECO
added 601 band diodes, buffered 16 far clock sinks, 84 weak fanout buffers,
11 weak long drivers and 19 long nets, resized u_object's two band clock
delay cells, and legalized 812 cells::

   SIGNOFF OPEN ccl_chip (not signed off): 27 passed; open: routing, levels; not applicable: lock, ...
   top_layer: 41 nets above Metal5: CLK on TopMetal2 at 1205.000 2781.000 um, ...
   levels: defect_labeler: build/signoff/defect_labeler/report.json says OPEN

The figures of the top against top-26 are listed below.

=============================== =============== ===============
Figure                          top-26          top-27
=============================== =============== ===============
setup slack, func, slow (ns)    +0.012          +0.011
setup slack, shift, slow (ns)   +2.008          +2.000
hold slack, func, fast (ns)     +0.100          +0.100
hold slack, shift (ns)          +0.098          +0.087
flat setup / hold (ns)          +0.012 / +0.049 +0.011 / +0.049
cell area (um2)                 523,168         523,090
wire length (um)                1,550,519       1,550,540
IR drop VDD / VSS (%)           0.562 / 0.768   0.562 / 0.768
power, typical (mW)             73.52           73.51
excepted endpoints              3,544 / 29,708  3,544 / 29,708
mutants all / control           26 / 15        26 / 15
coverage lines / branches (%)   99.3 / 98.5     99.3 / 98.5
DRC (main rules) / LVS          3 / 25 passed   3 / 25 passed
=============================== =============== ===============

No figure moves by more than signoff's record tolerance. The worst setup
path is top-26's (u_tree_manager's defect queue count into the clock gates
of its first entries). Shift hold at the slow corner falls by 0.011 ns: its worst path, on
both runs, runs from the input SCAN_IN[0] into u_pixel_input's capture
register at the top, away from the trimmed band. Why it moved was not
traced.

5. Release runs
===============

``signoff run --release`` on each level of this build gave::

   SIGNOFF PASS object_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL defect_labeler (not signed off): 27 passed; failed: mutants; not applicable: lock, ...
   SIGNOFF FAIL ccl_chip (not signed off): 28 passed; failed: routing, levels; not applicable: lock, ...

At the release bars an open item fails. The top fails on the routing
top_layer tool row and on defect_labeler's release verdict. The partitions'
release runs took 3 and 6 minutes at four threads, the top's 26
minutes at four threads beside the own checks. signoff found no lock folder
in the clone, so its lock check was not applicable there; ``make test`` runs
it in CI.

6. Own checks
=============

The own checks of the run are listed below.

================================ ======= =================================================================
Check                            Verdict Figure
================================ ======= =================================================================
xprop                            PASS    498 signals known 400 CLK cycles after reset, port rules active
scan-shift, three levels         PASS    chains of 567 to 568 (object), 491 (defect), 2,434 to 2,436
                                         (chip) flip-flops shift a pattern unchanged, port rules active
scan-balance                     PASS    0.08% between the longest and shortest chain (limit 2%)
target-utilization               PASS    51.5% (limit 52%)
target-aspect-ratio              PASS    1.038:1 (limit 1.30:1)
target-clock-lead, partitions    PASS    0.993 to 1.039 ns (object), 1.060 to 1.069 ns (defect)
target-clock-lead-ccl_chip       PASS    0.949 to 1.049 ns against the chip's register mean (section 2)
target-pad-current               PASS    worst supply pad at 1.80% of its DC limit (VDD west, 49.2 mA)
target-top-layer                 PASS    none of 28,391 signal nets above Metal5
partition-gds                    PASS    each partition in 6_sealed.gds equals its own signed-off GDS
flat-timing                      PASS    setup +0.011 ns, hold +0.049 ns over 6 mode and corner sessions
antenna-strict, partitions       PASS    object_labeler none over 200; defect_labeler 4 shapes at 200
                                         and 201
antenna-strict-ccl_chip          PASS    no gate shape over 220; 2 at 200
================================ ======= =================================================================

7. Hand-off reports
===================

``make atpg`` on the final netlists (top-27 and flow-14)::

   all collapsed faults                269,305
   detected by the capture patterns    210,161
   detected in shift only               33,196
   untestable, macro shadow              8,565
   untestable, clock gating                607
   untestable, scan lockups                 14
   untestable, asynchronous resets       8,877
   untestable, tied logic                6,235
   untestable, other                     1,650
   aborted                                   0
   test coverage of the capture patterns alone         86.36 %
   patterns                                             2,953
   tester cycles = 2436 x (2953 + 1) + 2953          7,198,897
   tester time at 25 MHz                              287.96 ms

The fault counts equal top-26's. Against top-26's run the generator made
36 more patterns, aborted no fault (one on top-26), and counted one more
fault as untestable in the other class (1,650 against 1,649); the cause
was not traced. The
faults detected in shift only are credited to the chain flush without a
simulation of their own, so the test coverage of 100.00% with them is an
estimate. Eight sample patterns passed a gate-level simulation of the final
netlists (72,064 compared bits).

``make bist-report`` read the test=bist logs of the RTL bench and of the
four gate-level starts: 5 of 5 simulations pass, 10,365 cycles on each, and
STATUS and BIST_FAIL read after each of the case's 16 runs.
``make exception-table`` (with EXCEPTION_RUNS naming top-27 and flow-14)
counted 3,544 excepted of 29,708 timed endpoints at the top, as signoff
does. ``make pad-list`` matched the 55 pads of the final database to the
pinout of the interface specification by side, order, direction and pad
cell, as on top-26.

8. Not done
===========

``make handoff`` and ``make manifest`` were not run on this build, so
runs/release/manifest.rst and manifest.csv are release 1.0's; the pad list,
BIST, stuck-at and exception reports are this run's.

Nothing was closed against the kit's 0.1.4 standard cell views, and the
kit's extra rule decks were not run on the top. The drop in timed endpoints
of the partitions since flow-13 was not traced. The routing top_layer check
was tried again on top-26 (a run of its own, ``--only routing``) and on
top-27, and read the same 41 bond-pad ports.
