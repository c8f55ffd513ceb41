.. Written by scripts/atpg/atpg.py (make atpg) from the final netlists.

The collapsed stuck-at faults of the chip's final netlists are counted below.

================================ =======
Item                              Faults
================================ =======
all collapsed faults             269,305
detected by the capture patterns 210,161
detected in shift only            33,196
untestable, macro shadow           8,565
untestable, clock gating             607
untestable, scan lockups              14
untestable, asynchronous resets    8,877
untestable, tied logic             6,235
untestable, other                  1,650
aborted                                0
================================ =======

Fault coverage is 90.36% and test coverage 100.00% (86.36% from the capture patterns alone). The 2,953 patterns take 2,436 x (2,953 + 1) + 2,953 = 7,198,897 tester cycles, 287.96 ms at 25 MHz.
