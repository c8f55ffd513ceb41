=================================================
top-09 to top-12: chip top timing at global route
=================================================

1. Runs
=======

From top-08 on the top routes globally without overflow, and the runs below
close timing there. Each mode and corner is timed in a session of its own
with the global router's parasitics (timing.tcl at 5_1_grt). mbist reads the
functional constraints unchanged, so it is not listed. top-09 to top-11 use
the bands' views from their global route, top-12 those from their routed and
extracted databases, both with the LEF pins made reachable (see top-05).

The slack at global route is listed below. Hold is the worse of the two
corners.

======== ======================================== ========== ========== ========== ========== ==========
Run      Change                                   func WNS   func TNS   func hold  shift WNS  shift hold
======== ======================================== ========== ========== ========== ========== ==========
top-08   channel blockages, reset trees           -0.80      -6.91      -0.00      +0.15      -0.88
top-09   latches at band pins, band pin buffers   +0.19      0.00       -0.24      -0.02      -1.21
top-10   crossing delay, hold margin 0.15 ns      -0.87      -2.95      0.00       -0.30      0.00
top-11   setup margin 0.3 ns                      +0.06      0.00       +0.02      -0.17      +0.02
top-12   routed band views                        -0.09      -0.09      -0.09      -0.41      -0.09
======== ======================================== ========== ========== ========== ========== ==========

Every run has zero overflow. top-12 used 6.8% of the Metal2 to Metal5
resources with 1,902 mm of wire, after 12 congestion iterations (350 s).
The top's standard cells cover 502,433 um2 at global route, 27.4% of the
core outside the bands.

2. Causes and fixes
===================

A lockup latch placed halfway to its band drove the long wire on the
half-cycle path from the latch into the band, which the band's view times
in func mode::

   scan_lockup_1_4/Q (sg13g2_dllrq_1)      1.47   10.72 ^
   u_defect/scan_in[1] (defect_labeler)    0.38   11.10 ^      -0.23 (VIOLATED)

The latch ahead of a band now sits at the band's scan_in pin (top-09).
Nets that joined band pins in two channels crossed the band between them,
so each band's rst_n, test_mode and scan_en pin gets a buffer of its own in
the strip level with its channel (band_pins.tcl).

In test mode the PCLK and SCK domains take CLK through the test clock
muxes, about 1.2 ns behind the CLK tree, and every crossing from CLK into
them became a hold path in shift::

   u_spi_port/u_ack_sync.stage$_DFF_PN0_/D     4.90    3.69   -1.21 (VIOLATED)

flow.sdc gives those crossings 2 ns of data delay, which the functional
constraints leave free (top-10). The same run raised the hold margin at the
tree to 0.15 ns, because hold read up to 0.3 ns worse at global route and
repair there left 441 endpoints. top-11 took a setup margin of 0.3 ns at the
tree for the same reason.

3. Open paths of top-12
=======================

The paths still failing at global route are listed below.

================================================= ============ ============ ===============================================
Endpoint                                          Mode, corner Slack        Cause
================================================= ============ ============ ===============================================
u_event_output/held_xmax[4] D                     func, slow   -0.09 ns     event queue read mux of 32 entries, one cycle
u_event_output/g_slot[17].slot_data[0] SCD        func, fast   -0.09 ns     scan hold between gated branches, 9 endpoints
MISO                                              shift, slow  -0.41 ns     falling-edge launch through the SCK test mux
================================================= ============ ============ ===============================================

MISO in shift leaves the MISO register on the falling edge, 5.9 ns into
the cycle through the test clock mux, and the 16 mA pad takes 5.2 ns into
10 pF, against the 12 ns output delay of the shift constraints. The queue
read and the scan hold paths met in the flow's own two-corner view at
global route (+0.105 ns setup, +0.150 ns hold), and read worse one corner
at a time.

4. Clock balance and scan
=========================

The bands' registers were within 0.13 ns of the top's mean clock arrival
after repair at the tree. With the global route's parasitics the leads of
u_defect, u_object and u_severe are +0.47, +0.13 and -0.16 ns at the slow
corner and +0.73, +0.25 and -0.04 ns at the fast corner, so the trim should
be repeated on routed parasitics.

The four chains run through the top's segment and then u_defect, u_object
and u_severe. The chain check traces them in the top and in each band's own
database::

   PASS chain balance: lengths {2427 2429 2427 2429}, spread 0.08% of the longest, limit 2.0%
   PASS top flip-flops on chains: 3514 of 3514 scan flip-flops of the top

Each chain has a lockup latch ahead of every band, and chains 0 and 3 one
more where the top's segment changes from the PCLK to the CLK tree and from
the CLK to the SCK tree. The MISO register heads chain 3. With the latch
ahead of u_object bypassed, the check failed as it must (chain 1 did not
reach SCAN_OUT[1]).

5. Not checked
==============

Nothing was routed in detail, so antennas, DRC and extracted timing are
open, and the band pins reach the router only through edited LEF copies.
The scan shift simulation was not run on these netlists, and the power grid
was not analysed for drop. The early sign-off run on the placed top of
top-12 with the bands' Liberty views passed lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL).
