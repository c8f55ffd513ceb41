============================
ccl_chip memory BIST results
============================

Written by scripts/handoff/bist_report.py from signoff's logs of test=bist in build/signoff/ccl_chip.
Every line of each log was read.

1. Runs
=======

The simulations that were read are listed below. Each holds all of the case's BIST runs. The netlist is the final routed one, which gatesim runs from each of four starting states.

============= ===================================== ======= =========== ======== =============
Design        Log                                   Verdict bist_cycles CLK (ns) Wall time (s)
============= ===================================== ======= =========== ======== =============
RTL           bench/run.test=bist.log               PASS    10365       8.696    11.0
netlist seed1 gatesim/final/run.test=bist.seed1.log PASS    10365       8.696    15.8
netlist seed2 gatesim/final/run.test=bist.seed2.log PASS    10365       8.696    15.3
netlist seed3 gatesim/final/run.test=bist.seed3.log PASS    10365       8.696    14.7
netlist ones  gatesim/final/run.test=bist.ones.log  PASS    10365       8.696    16.5
============= ===================================== ======= =========== ======== =============

2. Cycle count
==============

FIGURE bist_cycles is 10,365 on every simulation, against the specification's limit of 16,000 CLK cycles. It counts from the 32nd SCK rising edge of the clean run's BIST_START write. The bench notes: bist_cycles taken from the IRQ rise.

3. Macros
=========

The case runs March C- on all twelve macros with no fault (line 3, 19), once with each macro's expected data inverted through BIST_INJECT, and once with TEST_MODE raised over each port's March phase (line 17, 18), in which every wrapper deselects its macro, so every macro must fail. After each run the bench reads STATUS and BIST_FAIL over SPI, prints both, and fails the simulation unless they hold exactly the case's values. The readings of each simulation are listed below.

=== ========= =============================== ==== =========== ================== ======================= ======================= ======================= ======================= =======================
Bit Partition Macro                           Line BIST_INJECT Expected BIST_FAIL RTL                     netlist seed1           netlist seed2           netlist seed3           netlist ones
=== ========= =============================== ==== =========== ================== ======================= ======================= ======================= ======================= =======================
all all       no fault                        3    0x0000      0x0000             PASS=1 BIST_FAIL=0x0000 PASS=1 BIST_FAIL=0x0000 PASS=1 BIST_FAIL=0x0000 PASS=1 BIST_FAIL=0x0000 PASS=1 BIST_FAIL=0x0000
all all       no fault                        19   0x0000      0x0000             PASS=1 BIST_FAIL=0x0000 PASS=1 BIST_FAIL=0x0000 PASS=1 BIST_FAIL=0x0000 PASS=1 BIST_FAIL=0x0000 PASS=1 BIST_FAIL=0x0000
all all       TEST_MODE over the port A phase 17   0x0000      0x0fff             PASS=0 BIST_FAIL=0x0fff PASS=0 BIST_FAIL=0x0fff PASS=0 BIST_FAIL=0x0fff PASS=0 BIST_FAIL=0x0fff PASS=0 BIST_FAIL=0x0fff
all all       TEST_MODE over the port B phase 18   0x0000      0x0fff             PASS=0 BIST_FAIL=0x0fff PASS=0 BIST_FAIL=0x0fff PASS=0 BIST_FAIL=0x0fff PASS=0 BIST_FAIL=0x0fff PASS=0 BIST_FAIL=0x0fff
0   u_defect  run buffer                      4    0x0010      0x0001             PASS=0 BIST_FAIL=0x0001 PASS=0 BIST_FAIL=0x0001 PASS=0 BIST_FAIL=0x0001 PASS=0 BIST_FAIL=0x0001 PASS=0 BIST_FAIL=0x0001
1   u_defect  node table 0                    5    0x0011      0x0002             PASS=0 BIST_FAIL=0x0002 PASS=0 BIST_FAIL=0x0002 PASS=0 BIST_FAIL=0x0002 PASS=0 BIST_FAIL=0x0002 PASS=0 BIST_FAIL=0x0002
2   u_defect  node table 1                    6    0x0012      0x0004             PASS=0 BIST_FAIL=0x0004 PASS=0 BIST_FAIL=0x0004 PASS=0 BIST_FAIL=0x0004 PASS=0 BIST_FAIL=0x0004 PASS=0 BIST_FAIL=0x0004
3   u_defect  node table 2                    7    0x0013      0x0008             PASS=0 BIST_FAIL=0x0008 PASS=0 BIST_FAIL=0x0008 PASS=0 BIST_FAIL=0x0008 PASS=0 BIST_FAIL=0x0008 PASS=0 BIST_FAIL=0x0008
4   u_object  run buffer                      8    0x0014      0x0010             PASS=0 BIST_FAIL=0x0010 PASS=0 BIST_FAIL=0x0010 PASS=0 BIST_FAIL=0x0010 PASS=0 BIST_FAIL=0x0010 PASS=0 BIST_FAIL=0x0010
5   u_object  node table 0                    9    0x0015      0x0020             PASS=0 BIST_FAIL=0x0020 PASS=0 BIST_FAIL=0x0020 PASS=0 BIST_FAIL=0x0020 PASS=0 BIST_FAIL=0x0020 PASS=0 BIST_FAIL=0x0020
6   u_object  node table 1                    10   0x0016      0x0040             PASS=0 BIST_FAIL=0x0040 PASS=0 BIST_FAIL=0x0040 PASS=0 BIST_FAIL=0x0040 PASS=0 BIST_FAIL=0x0040 PASS=0 BIST_FAIL=0x0040
7   u_object  node table 2                    11   0x0017      0x0080             PASS=0 BIST_FAIL=0x0080 PASS=0 BIST_FAIL=0x0080 PASS=0 BIST_FAIL=0x0080 PASS=0 BIST_FAIL=0x0080 PASS=0 BIST_FAIL=0x0080
8   u_severe  run buffer                      12   0x0018      0x0100             PASS=0 BIST_FAIL=0x0100 PASS=0 BIST_FAIL=0x0100 PASS=0 BIST_FAIL=0x0100 PASS=0 BIST_FAIL=0x0100 PASS=0 BIST_FAIL=0x0100
9   u_severe  node table 0                    13   0x0019      0x0200             PASS=0 BIST_FAIL=0x0200 PASS=0 BIST_FAIL=0x0200 PASS=0 BIST_FAIL=0x0200 PASS=0 BIST_FAIL=0x0200 PASS=0 BIST_FAIL=0x0200
10  u_severe  node table 1                    14   0x001a      0x0400             PASS=0 BIST_FAIL=0x0400 PASS=0 BIST_FAIL=0x0400 PASS=0 BIST_FAIL=0x0400 PASS=0 BIST_FAIL=0x0400 PASS=0 BIST_FAIL=0x0400
11  u_severe  node table 2                    15   0x001b      0x0800             PASS=0 BIST_FAIL=0x0800 PASS=0 BIST_FAIL=0x0800 PASS=0 BIST_FAIL=0x0800 PASS=0 BIST_FAIL=0x0800 PASS=0 BIST_FAIL=0x0800
=== ========= =============================== ==== =========== ================== ======================= ======================= ======================= ======================= =======================

4. Not in the logs
==================

The bench measures bist_cycles on the first clean run alone, so the cycle count of the other 15 runs is known only from the STATUS poll that saw each end, which the logs give with the poll's granularity.
