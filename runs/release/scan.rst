.. Written by scripts/atpg/atpg.py (make atpg) from the final netlists.

The collapsed stuck-at faults of the chip's final netlists are counted below.

================================ =======
Item                              Faults
================================ =======
all collapsed faults             269,784
detected by the capture patterns 210,331
detected in shift only            33,472
untestable, macro shadow           8,575
untestable, clock gating             584
untestable, scan lockups              14
untestable, asynchronous resets    8,911
untestable, tied logic             6,306
untestable, other                  1,591
aborted                                0
================================ =======

Fault coverage is 90.37% and test coverage 100.00% (86.27% from the capture patterns alone). The 2,776 patterns take 2,443 x (2,776 + 1) + 2,776 = 6,786,987 tester cycles, 271.48 ms at 25 MHz.
