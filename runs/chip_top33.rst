=====================================================================
top-33: the top's ECO again, shift hold on the pixel FIFO
=====================================================================

1. What was run
===============

top-33 is top-32's routed database (release 1.3, runs/chip_release_1_3.rst)
with the ECO of commit 8c24502 in place of top-32's. The RTL, the flow up to
the routed top and the partitions (flow-16) are unchanged, so the run started
from a copy of rel13a's build folder, whose content stamps matched up to the
ECO. The record run is rel14a, in that copy with an empty HOME, through the
step script that ``make signoff`` uses (scripts/steps/step.sh) at eight
threads: the ECO on commit 8c24502, the seal, and the top's sign-off and own
checks on commit afbc5ed, which removes the three shift hold rows from
signoff/pending. The partitions' steps were not run again, and their
verdicts below are rel13a's.

================================ ======= ======== ==========================================
Step                             Verdict Minutes  Detail
================================ ======= ======== ==========================================
ccl_chip-final (top-32 base)     PASS    96       rel13a, commit e9df6ec
ccl_chip-eco                     PASS    64       commit 8c24502
ccl_chip-sealed                  PASS    10
signoff-object_labeler           PASS    23       rel13a, SIGNOFF PASS, 27 passed
signoff-defect_labeler           OPEN    24       rel13a, open: mutants
signoff-ccl_chip                 OPEN    38       open: routing (a tool row), levels
own checks, 18 steps             FAIL             16 pass; pin-bench and
                                                  antenna-strict-ccl_chip fail
================================ ======= ======== ==========================================

.. image:: images/ccl_chip_top33.png

(``flow/lib/layout_image.tcl`` with IMAGE_ROUTING set, on the ECO's final
database.)

2. Cause
========

top-32 missed shift hold by 0.155 ns on six endpoints, the first stages of
the pixel FIFO's synchronizers of write_gray, write_binary[4] and write_open.
In shift mode PCLK is taken from CLK through the test clock mux, and the
register tree's clock arrives about 0.8 ns after the PCLK tree's. The ECO's
shift pass marks every net whose driver has less than 2.0 ns of func setup
slack don't-touch, so that no hold cell lands on a func critical path. The
write pointer's nets were on that list, not because of the crossing, which
func.sdc bounds by set_max_delay and which had 7.8 ns to spare, but because
each net also feeds the write side's own logic in the PCLK domain (a nor2 and
an xor2 of the full and next-pointer logic), which had less than 2.0 ns. The
net was therefore closed to the repair for every load. Section 5 of the
release 1.3 record put the cause on the crossing's set_max_delay, which was
wrong.

3. Fix
======

The func pass now also writes the func setup slack of every load pin on a
guarded net. After the guarded hold repair, the shift pass takes each
endpoint that still has less than the hold margin (0.1 ns) and whose own
func setup slack is at least the guard, and puts up to three
dlygate4sd3_1 cells on its input pin, so that only the paths that end there
grow longer. The net stays guarded for its other loads::

    eco: u_pixel_input/u_fifo.u_sync_write_pointer.stage[2]$_DFF_PN0_/D, func setup slack 7.912 ns,
         2 delay cells, shift hold slack 0.335 ns
    eco: u_pixel_input/u_fifo.u_sync_writer.stage$_DFF_PN0_/D, func setup slack 7.822 ns,
         1 delay cells, shift hold slack 0.128 ns
    eco: 7 delay cells on 6 guarded endpoints

The func pass is the same as top-32's (+0.26 ns setup and +0.10 ns hold by
its own estimate). The step was first tried on top-32's final database with
sign-off's parasitics, outside the flow, where it placed 8 cells on the same
six endpoints. In the flow the shift pass placed 7, because its estimate
started from the ECO's own source. The synchronizer check of signoff
(crossings, 21 of 21) passes with the delay cells ahead of the first stages.

4. Sign-off
===========

The top's verdicts are given below against top-32.

============== ================================== ==============================================
Level          top-32                             top-33
============== ================================== ==============================================
ccl_chip       SIGNOFF FAIL, 26 passed; failed:   SIGNOFF OPEN, 27 passed; open: routing
               slack; open: routing, levels       top_layer (a tool row), levels (defect_labeler)
============== ================================== ==============================================

The top's slack is given below (ns, signoff's extraction and 5% OCV).

================================== ========== ==========
Mode and check                     top-32     top-33
================================== ========== ==========
func and mbist setup, slow         +0.153     +0.153
shift setup, slow                  +0.993     +0.978
func and mbist hold, fast          +0.107     +0.107
shift hold, slow                   -0.155     +0.076
flat timing, setup                 +0.058     +0.043
flat timing, hold                  -0.155     +0.040
================================== ========== ==========

The worst shift hold path is now D[5] into u_pixel_input/u_capture.data_pad[5]
(+0.076 ns), as on top-32. Other figures of the run: cell area 557,467 um2,
power 76.33 mW, clock slew 95 ps, IR drop 0.813% (VSS) and 0.696% (VDD),
timed and excepted endpoints 30,964 and 3,970, mutants 26 of 30 with the
extra benches (25 of 30 by the chip bench alone), coverage 99.2% of lines and
98.5% of branches, bench figures line_cycles 2,100, close_latency 24 and
bist_cycles 10,365. DRC, LVS, crossings, gatesim and equivalence pass.

The own checks that changed are listed below. The others pass with top-32's
figures (scan chains of 2,441 to 2,443 flip-flops, clock lead 1.022 to
1.074 ns, utilization 51.7%, supply pads at 1.88%).

================================ ======= =================================================================
Own check                        Verdict Detail
================================ ======= =================================================================
flat-timing                      PASS    worst setup +0.043 ns, worst hold +0.040 ns over 6 sessions
pin-bench                        FAIL    the dense texture runs (listed miss), all other runs pass
antenna-strict-ccl_chip          FAIL    the same 6 gate shapes over 220 as top-32 (section 5)
================================ ======= =================================================================

5. Strict antenna, traced
=========================

The three gates over a ratio of 220 were traced in the routed database:

================== ============================= ===================================================
Gate               Net                           Why the band diode does not protect it
================== ============================= ===================================================
hold9202/A, ratio  u_object scan_out[0], a south The diode stands 3 um away but joins the net only
307 at Metal2      edge output                   through Metal3, so at Metal2 the gate sees the
                                                 band's own Metal2 wire without it
u_severe inside,   severe_run_sum[0], a west     The diode was legalized 98 um from the pin, into the
234 at Metal3      edge input                    crowded channel west of the band, and joins through
                                                 Metal4 and Metal5
u_severe inside,   severe_run_start[4], a west   The diode was legalized 76 um south of the pin, joins
229 at Metal3      edge input                    through Metal4
================== ============================= ===================================================

The ECO's diode step therefore needs either space kept free beside the band
pins or the diodes inside the partitions at their input pins, and a check
after routing that each diode joins its pin below the layer at risk. Both
need a new partition or top layout, so they are left for the next one.

6. Not run
==========

``signoff run --release`` was not run on this build. ``make handoff`` and
``make handoff-reports`` ran afterwards in the same folder and passed
(runs/release and the counts of doc/exceptions.rst): stuck-at test coverage
86.27% from the capture patterns alone with 2,776 patterns (86.24% with
2,782 on top-31), the BIST run of 10,365 cycles clean on the RTL and on the
final netlist, and 50 hand-off files with no expected file missing.
