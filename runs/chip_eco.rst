=====================================================================
top-20 and top-21: MISO in test mode, the routed-top ECO, crossings
=====================================================================

1. What was run
===============

The build machine had lost its cache again, so both partitions were built
from the committed files first (``make LEVEL-views THREADS=7`` side by side,
flow-13 files, about 20 minutes) and signed off again with
``make signoff-LEVEL THREADS=3``. Both end SIGNOFF OPEN with mutants as the
only miss, as in flow-13. The testbenches changed after these two runs
(section 5), so their mutant figures below come from
``signoff run --only design,bench,coverage,mutants`` on the new benches.

top-20 is the top after the RTL change of section 2, built with
``make ccl_chip-sealed THREADS=8`` (synthesis to sealed GDS in about 35 minutes), then
repaired by the first version of the ECO stage (section 3). top-21 adds the
clock fanout split at the tree and the ECO's second version, and was built
from the tree onwards (``make ccl_chip-sealed THREADS=8``; the ECO took 21
minutes). ``make signoff-ccl_chip THREADS=12`` judged both, and
``make own-checks`` ran on top-21. ``make handoff`` then wrote every level's
GDS, LEF, Liberty, netlist, SPEF and constraints from top-21 and flow-13.

.. image:: images/ccl_chip_top21.png

2. MISO in test mode
====================

top-19 missed the MISO shift budget by 0.212 ns. MISO leaves the SPI
shifter's falling-edge register, and in test mode SCK is CLK, so the tester,
which samples every output 12 ns before the rising edge of CLK, left under
8 ns for the clock tree, the register and the pad into 10 pF. To give that
path a chance, top-19 fed the SCK test clock mux straight from the CLK pad,
which made the SCK domain 1.8 ns early in shift: 1.8 ns of port skew
against 1.2 and 1.48 ns of shift hold into CLK.

MISO now leaves a rising-edge copy of the falling-edge register in test mode
(``rtl/spi_port.sv``, commit d573e2d), which gives it 28 ns, and the SCK mux
branch is balanced to the CLK tree like the PCLK one. top-20's tree::

   gate clock: balanced register tree 3.891 ns over 940 flip-flops, 67 branches from 3.794 ns, gated ones up to 3.946 ns
   gate clock: u_pclk_mux.u_mux branch at 3.980 ns
   gate clock: u_sck_mux.u_mux branch at 3.927 ns

The MISO budget and the shift port skew passed on top-20. Functional mode is
unchanged, and the chip bench passes. The RTL change adds five cells to the
top's synthesis (19,068).

3. ECO on the routed top
========================

``flow/ccl_chip/eco.tcl`` (``make ccl_chip-eco``) reads the routed base
variant with signoff's own SPEF at the slow and fast corners, and runs two
passes. Each pass holds every cell that it does not change in place, routes
again only the nets whose pins changed, between ``global_route
-start_incremental`` and ``-end_incremental``, and repairs antennas after
routing. The functional pass (flow.sdc) buffers far clock sinks and repairs
slew, setup and hold. The shift pass (eco_shift.sdc) repairs hold only.

The first version used margins of 0.05 ns and stopped in the ECO's routing
with cells overlapping (DPL-0033), because repair_timing had resized cells
that were locked. The second try locked only unchanged cells around
legalization and ended cleanly. Its sign-off, top-20, then showed what the
estimates had missed:

============================== ================= ================= =================
top-20                         ECO estimate      Sign-off          Cause
============================== ================= ================= =================
Setup, func, slow              +0.04 ns          -0.250 ns         o21ai_1 into 106 fF
Hold, shift, slow              +0.06 ns          -0.127 ns         SCAN_IN input nets
Antenna                        n/a               5 nets            rerouted nets
Clock slew, typical            n/a               199.5 ps (2 pins) flip-flop on a trunk
============================== ================= ================= =================

The flip-flop with 200 ps of clock slew hung on a trunk net 1,046 um from
its driver. For top-21 the ECO takes a setup margin of 0.3 ns and a hold
margin of 0.1 ns, buffers each flip-flop that sits on a trunk net more than
300 um from its driver (11 in top-21), and runs check_antennas and another
routing round until no antenna violation is left. A hold margin of 0.3 ns in
the shift pass put 2,355 endpoints into repair and stopped the incremental
global route on congestion (GRT-0116). The shift pass therefore keeps
0.1 ns and repairs against tester data 0.3 ns earlier (eco_shift.sdc).

top-21's passes::

   eco: before                         worst slack max -0.26   min -0.02   (func, estimated)
   eco: 11 far clock sinks buffered
   eco: 81 new or resized cells legalized
   eco: 158 nets to route again
   eco: after repair, estimated        worst slack max 0.23    min 0.11
   eco: before                         worst slack max 2.05    min -1.43   (shift, eco_shift.sdc)
   eco: 40 new or resized cells legalized
   eco: 77 nets to route again
   eco: after repair, estimated        worst slack max 2.05    min 0.10

Both passes routed with no marker. The shift pass found 6 antenna nets after
its first routing and none after the repair.

4. Sign-off of top-21
=====================

The tree now splits the two BIST gated-clock nets of 16 sinks ahead of the
branch balancing (``clock fanout: 2 nets split``). The crossings are listed
by the final netlist's names, the lockup latches are allowed, and the
partitions' scan inputs are held low for equiv and rtl. Excerpts of
``make signoff-ccl_chip`` on top-21::

   PASS  structure    7 of 7 items passed
   PASS  crossings    20 of 20 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       27 of 27 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          25 of 25 items passed
   OPEN  routing      4 of 5 items passed (top_layer: the 41 signal ports on TopMetal2)
   OPEN  mutants      1 of 2 items passed (25 of 30)

Slack from the same run, in ns:

====== ======================= ========== ========
Mode   Corner                  Setup      Hold
====== ======================= ========== ========
func   slow 1.08 V, 125 C      +0.136     +0.342
func   typical 1.2 V, 25 C     +1.151     +0.224
func   fast 1.32 V, -40 C      +1.244     +0.107
shift  slow 1.08 V, 125 C      +2.049     +0.301
shift  typical 1.2 V, 25 C     +4.718     +0.183
shift  fast 1.32 V, -40 C      +6.186     +0.106
====== ======================= ========== ========

mbist reads the functional constraints and gives the functional figures.

The project's own checks on top-21 (``make own-checks``)::

   PASS scan_shift: 4 chains of 2434 to 2436 flip-flops shift a pattern unchanged
   PASS scan_balance: 0.08% between the longest (2436) and the shortest (2434) chain, limit 2%
   PASS utilization: 51.6% (981013 um2 of cells and 1318350 um2 of SRAM in a core of 4455433 um2), limit 52.0%
   PASS aspect_ratio: 1.038:1 (die 2781.0 x 2886.0 um), limit 1.30:1
   PASS pad_current: 14 supply pads, the worst at 1.50% of its DC limit
   PASS top_layer: none of 28481 signal nets is wired above Metal5 (port pins left out)
   FAIL clock_lead: 48 SRAM clock pins lead the register leaves by 0.934 to 1.127 ns, limits 0.90 to 1.10 ns
   FAIL flat_timing: worst setup -0.107 ns, worst hold 0.011 ns over 6 mode and corner sessions

xprop, both partitions' scan flush and both partitions' clock lead passed as
in flow-13. The chip clock lead fails on u_object's 16 pins: its registers
arrive about 0.1 ns before the other bands' and the top's, so its SRAMs lead
the chip's mean leaf by up to 1.127 ns (1.080 inside the band). Flat timing
fails by 0.107 ns from u_defect's run_ready through seven buf_1 and buf_2
fanout buffers into u_run_dispatch, a path that the top's own sign-off,
with the band's Liberty view, reads at +0.136 ns.

5. Testbenches
==============

Gate-level runs start every register at random. The chip bench judged the
event port from time 0, so every run of the synthesized netlist from the
seed2 start failed at 0 ns. It now judges no output before RSTN has been
asserted. Two tests were added: a cut ID read before each cut write, which
checks that CSN high clears MISO and catches a lost MISO reset, and a
close-port hold in the partition bench (``+hold=24``), which fills the close
queues. Mutant figures with the new benches:

=============== ============ ============== ===============
Level           Mutants      Lines (%)      Branches (%)
=============== ============ ============== ===============
ccl_chip        25 of 30     99.3           98.5
object_labeler  24 of 30     99.8           99.2
defect_labeler  23 of 30     99.7           99.1
=============== ============ ============== ===============

A chip case to catch the severe close-queue survivor was tried and not
added: that mutant can only move an EVAL earlier, with the same folds ahead
of it, which no port shows.

6. DRC
======

The DRC decks on top-20's sealed GDS were stopped after 75 minutes with two
of them unfinished, to free the sign-off folder for top-21. The finished
ones found 663 markers of the recommended pad rule Pad.fR (metal exit
length under 7 um at the bond pads, Metal2 to TopMetal2), one M2.b marker,
and 925 minimum-area markers (M2.d 730, M3.d 180, M4.d 14, M5.d 1) on
shapes of about 0.2 by 0.6 um. The first ones read lie inside u_object's
outline. The one read lies on a Metal2 stub between stacked Via1 and Via2
in u_object's own routing, and the same deck found nothing in u_object's
own sign-off on the same GDS. The via cells of that name are the same in
both GDS files in geometry, though the top's held three copies of each shape. Their cause was found later, in signoff's flattened copy of the chip (runs/chip_top23.rst, section 2). top-21's run found the same markers: 663
Pad.fR, one M2.b and 925 minimum-area markers, with two decks, the main rule
set and latch-up, still running after 90 minutes when this record was written.

7. Not done
===========

No ECO round for the flat-timing path or the chip clock lead has been run.
The partitions' sign-off runs predate the bench change of section 5. The
stricter antenna deck of the kit's notes was not run.
