.. Written by scripts/atpg/atpg.py (make atpg) from the final netlists.

The collapsed stuck-at faults of the chip's final netlists are counted below.

================================ =======
Item                              Faults
================================ =======
all collapsed faults             269,091
detected by the capture patterns 209,650
detected in shift only            33,439
untestable, macro shadow           8,575
untestable, clock gating             593
untestable, scan lockups              14
untestable, asynchronous resets    8,924
untestable, tied logic             6,254
untestable, other                  1,642
aborted                                0
================================ =======

Fault coverage is 90.34% and test coverage 100.00% (86.24% from the capture patterns alone). The 2,782 patterns take 2,439 x (2,782 + 1) + 2,782 = 6,790,519 tester cycles, 271.62 ms at 25 MHz.
