=====================================================================
flow-14 and top-26: release 1.0 from an empty build folder
=====================================================================

1. What was run
===============

Every level was rebuilt from a fresh clone with an empty build folder by one
``make signoff THREADS=7``, started on commit 46ca947 at 08:08:45 UTC. Both
partitions ran to GDS side by side (flow-14), then their views, the top to
GDS, its ECO on the routed database and its seal ring and fill (top-26).
While the top's seal ring and fill ran, the top-level make was held for 48 s
and the clone's checkout moved to commit 1413841, so every ``signoff run --record`` and every
own check read 1413841. The commits between them change the partition and
chip benches, the bench cases, the partitions' ``[power]`` workload, the
hand-off report scripts and documents. None of them changes a file that a
flow stage reads, so the stage stamps, which hash their inputs' content, are
those of 1413841 as well.

The strict antenna check failed in that run on a path fault of its own (its
report was written relative to the layout's folder, section 6). The fault
was fixed in commit 9dd9934, and the three strict antenna checks were run
again on the same build from a worktree of that commit. ``signoff run
--release`` then ran on every level of the same build, each into a folder of
its own, and ``make handoff`` and the hand-off reports followed.

.. image:: images/ccl_chip_top26.png

The steps of the run and their wall times are listed below, from the step
table that ``make signoff`` writes.

================================ ======= ======== ==========================================
Step                             Verdict Minutes  Detail
================================ ======= ======== ==========================================
object_labeler-final             PASS    18       side by side with defect_labeler-final
defect_labeler-final             PASS    13
object_labeler-views             PASS    1
defect_labeler-views             PASS    1
ccl_chip-final                   PASS    30       synthesis to routed GDS, 16 min 38 s of
                                                  detailed routing, no violation
ccl_chip-eco                     PASS    23
ccl_chip-sealed                  PASS    5
signoff-object_labeler           PASS    10       SIGNOFF PASS, 27 passed
signoff-defect_labeler           OPEN    11       open: mutants
signoff-ccl_chip                 OPEN    21       open: routing, levels
own checks, 18 steps             see 5   42       one fails, three failed on the check's own
                                                  fault (section 6); the chip's strict
                                                  antenna deck took 16
Whole run                        FAIL    144      08:08:45 to 10:32:54 UTC, 6 of 27 steps
                                                  not passed
================================ ======= ======== ==========================================

The release runs, the hand-off and its reports took the times below, on the
same build and partly side by side.

================================================= ======== =====================================
Command                                           Minutes  Result
================================================= ======== =====================================
``signoff run --release``, both partitions, -j 4  5        object_labeler PASS, defect_labeler
                                                           FAIL on mutants
``signoff run --release`` on ccl_chip, -j 10      about 17 ccl_chip FAIL on routing and levels
``make handoff THREADS=2``                        2        every level's views and files
``make atpg atpg-selftest``, four threads         9        section 7
``make exception-table``                          1        doc/exceptions.rst
``make bist-report bist-report-selftest``         1        section 7
================================================= ======== =====================================

2. Partitions (flow-14)
=======================

Both partitions were synthesized again, since the SRAM wrappers changed
(commit 46ca947). object_labeler now signs off, also at the release bars.
defect_labeler ends open on its mutants alone::

   SIGNOFF PASS object_labeler: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN defect_labeler (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, ...
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The figures of both partitions against flow-13 are listed below.

=============================== ================ ================ ================ ================
Figure                          object flow-13   object flow-14   defect flow-13   defect flow-14
=============================== ================ ================ ================ ================
setup slack, func, slow (ns)    +0.280           +0.080           +0.494           +0.441
hold slack, fast (ns)           +0.038           +0.044           +0.052           +0.059
synthesis cells                 11,945           11,939           10,404           10,213
registers                       2,270            2,270            1,964            1,964
cell area (um2)                 274,169          278,556          238,472          237,960
timed endpoints                 24,917           24,267           21,638           20,994
clock arrival, slow (ns)        1.612            1.753            1.506            1.597
power, typical (mW)             11.63            18.17            11.31            13.50
IR drop VDD / VSS (%)           0.082 / 0.095    0.077 / 0.123    0.093 / 0.121    0.077 / 0.097
mutants all / control           26 / 18          26 / 18          24 / 19          24 / 19
=============================== ================ ================ ================ ================

Four figures move by more than signoff's record tolerance (2%, or 2% of the
period for a slack):

* object_labeler's setup slack falls by 0.200 ns. The worst path now runs
  from the input run_type[0] into the run queue's count, through a string of
  16 rebuffer cells that repair_timing left on it (slow corner, 9.685 ns of
  arrival against 9.765 ns required). Synthesis mapped both partitions
  afresh after the wrapper change (the mix of a21oi, and22oi, buf and
  buffer sizes shifts throughout synth_stat.txt), and the repair took a
  different course from there.
* Power rises because each partition's power now comes from the chip's
  workload scene at its ports with no stall (``+test=object_workload`` and
  ``+test=defect_workload`` of the partition testbench), where flow-13 took
  the chip bench's workload run with its stalls.
* Timed endpoints fall by 650 and 644 with the same register count. The
  drop was not traced pin by pin.

3. Top (top-26)
===============

The top was synthesized, placed, given its tree and routed from the
committed files, where top-25 had kept top-21's routed base. Detailed
routing ended with no violation in 16 min 38 s, and the ECO added 601 band
diodes, buffered 16 far clock sinks, 85 weak fanout buffers, 11 weak long
drivers and 19 long nets, and legalized 813 cells::

   SIGNOFF OPEN ccl_chip (not signed off): 27 passed; open: routing, levels; not applicable: lock, ...
   top_layer: 41 nets above Metal5: CLK on TopMetal2 at 1205.000 2781.000 um, ...
   levels: defect_labeler: build/signoff/defect_labeler/report.json says OPEN

The figures of the top against top-25 are listed below.

=============================== ============== ==============
Figure                          top-25         top-26
=============================== ============== ==============
setup slack, func, slow (ns)    +0.175         +0.012
setup slack, shift, slow (ns)   +2.107         +2.008
hold slack, func, fast (ns)     +0.109         +0.100
hold slack, shift (ns)          +0.112         +0.098
flat setup / hold (ns)          +0.162 / +0.042 +0.012 / +0.049
cell area (um2)                 524,968        523,168
IR drop VDD / VSS (%)           0.514 / 0.641  0.562 / 0.768
power, typical (mW)             62.66          73.52
excepted endpoints              3,538 / 29,705 3,544 / 29,708
mutants all / control           26 / 15        26 / 15
coverage lines / branches (%)   99.3 / 98.5    99.3 / 98.5
DRC (main rules) / LVS          3 / 25 passed  3 / 25 passed
=============================== ============== ==============

The setup slack falls by 0.163 ns, inside the record tolerance of
0.174 ns. The worst path now starts at u_tree_manager's defect queue count
and ends at the clock gates of its first two entries (+0.012 and
+0.078 ns). Power rises with the partitions' own workload runs, which the
top counts for each band (18.17 mW and 13.50 mW against 11.63 and 11.31).

4. Release runs
===============

``signoff run --release`` on each level of this build gave::

   SIGNOFF PASS object_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL defect_labeler (not signed off): 27 passed; failed: mutants; not applicable: lock, ...
   SIGNOFF FAIL ccl_chip (not signed off): 28 passed; failed: routing, levels; not applicable: lock, ...

At the release bars an open item fails. The top fails on the routing
top_layer tool row and on defect_labeler's release verdict. Its notes say
that the kit's extra rules were not run, as at every release over 10,000
cells. signoff found no ``../shared`` lock folder in the clone, so its lock
check was not applicable there. ``make test`` runs it in CI.

5. Own checks
=============

The own checks of the run are listed below. The strict antenna checks are
those of the rerun with commit 9dd9934.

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
target-clock-lead-ccl_chip       FAIL    0.793 to 1.068 ns, u_object's 16 pins at 0.793 to 0.840 ns
target-pad-current               PASS    worst supply pad at 1.80% of its DC limit
target-top-layer                 PASS    none of 28,395 signal nets above Metal5
partition-gds                    PASS    each partition in 6_sealed.gds equals its own signed-off GDS
flat-timing                      PASS    setup +0.012 ns, hold +0.049 ns over 6 mode and corner sessions
antenna-strict, partitions       PASS    object_labeler none over 200; defect_labeler 4 shapes at 200
                                         and 201
antenna-strict-ccl_chip          PASS    no gate shape over 220; 2 at 200, inside u_defect
================================ ======= =================================================================

The chip-wide clock lead fails on u_object. Its registers are clocked
0.20 ns after the chip's register mean (4.067 against 3.868 ns; u_defect
3.914, u_severe 3.870, the top's own 3.700), and the ECO's band trim, a
fixed buf_1 ahead of u_object's band clock that suited top-21 (where that
band was 0.1 ns early), delays it further. Against u_object's own
registers, which launch every SRAM input and capture every SRAM output, the
same pins lead by 0.993 to 1.039 ns. The trim has to follow the built tree,
which the ECO does not do yet.

6. Antenna diodes
=================

The partitions now place a diode in front of each SRAM input pin whose net
reaches a second SRAM (16 nets in object_labeler and 8 in defect_labeler on
flow-14's tree, shared by node tables 0 and 2; 32 and 16 diodes), before global routing
(``flow/lib/macro_diodes.tcl``). The ECO puts one outside each band output
on a north or south edge as well. The strict deck (``make antenna-strict-LEVEL``)
reads, against flow-13 and top-25::

   flow-13   object_labeler 24 gate shapes over 220 (worst 244), defect_labeler 4 (worst 269)
   top-25    2 top gate shapes at 275 (hold8311 at u_defect/scan_out[2])
   flow-14   object_labeler none over 200, defect_labeler 4 shapes at 200 and 201, none over 220
   top-26    no top gate shape over 200; 2 shapes of u_defect at 200

In the run itself the check failed with ``antenna.lyrdb cannot be read``:
KLayout saved the report relative to the layout's folder. The deck itself had
run to its last rule on each level, and the rerun with commit 9dd9934 took
its report.

7. Hand-off reports
===================

``make pad-list`` matched the 55 pads of the final database to the pinout
of the interface specification by side, order, direction and pad cell.
``make bist-report`` read the test=bist logs of the RTL bench and of the
four gate-level starts: 10,365 cycles on each, both clean runs pass, both
test-mode runs read BIST_FAIL 0x0FFF, and each of the twelve injected faults
reads on its own bit. ``make atpg`` on the final netlists::

   all collapsed faults                269,305
   detected by the capture patterns    210,161
   detected in shift only               33,196
   untestable, macro shadow              8,565
   untestable, clock gating                607
   untestable, scan lockups                 14
   untestable, asynchronous resets       8,877
   untestable, tied logic                6,235
   untestable, other                     1,649
   aborted                                   1
   test coverage of the capture patterns alone         86.36 %
   patterns                                             2,917
   tester cycles = 2436 x (2917 + 1) + 2917          7,111,165
   tester time at 25 MHz                              284.447 ms

The faults detected in shift only are credited to the chain flush without
a simulation of their own, so the test coverage of 100.00% with them is an
estimate. Eight sample patterns passed a gate-level simulation of the final
netlists (72,064 compared bits).

8. Not done
===========

Nothing was closed against the kit's 0.1.4 standard cell views, and the
kit's extra rule decks were not run on the top. The u_object band trim was
not changed, so the chip-wide clock lead stays a miss. The drop in timed
endpoints of the partitions was not traced.
