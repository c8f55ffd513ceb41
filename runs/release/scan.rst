.. Written by scripts/atpg/atpg.py (make atpg) from the final netlists.

The collapsed stuck-at faults of the chip's final netlists are counted below.

================================ =======
Item                              Faults
================================ =======
all collapsed faults             268,502
detected by the capture patterns 209,717
detected in shift only            32,897
untestable, macro shadow           8,575
untestable, clock gating             571
untestable, scan lockups              14
untestable, asynchronous resets    8,774
untestable, tied logic             6,266
untestable, other                  1,687
aborted                                1
================================ =======

Fault coverage is 90.36% and test coverage 100.00% (86.44% from the capture patterns alone). The 2,923 patterns take 2,412 x (2,923 + 1) + 2,923 = 7,055,611 tester cycles, 282.22 ms at 25 MHz.
