=============================================
top-05: the chip top on the bands' own views
=============================================

1. Run
======

The top was floorplanned again for the smaller bands (1,480.32 x 589.68 um)
and run through placement, clock tree and global routing on the views that
the partition flows wrote from their globally routed bands (slow, typical
and fast Liberty, one session each, and an abstract LEF). The die is
2,781 x 2,886 um (1.04:1) and the core 2,060.64 x 2,162.16 um. Standard
cells of all levels after scan replacement (0.979 mm2) and the twelve SRAMs
(1.318 mm2) fill 51.6% of the core, as the project's utilization script
reports at the floorplan::

   PASS utilization: 51.6% (979219 um2 of cells and 1318350 um2 of SRAM in a core of 4455433 um2), limit 52.0%
   PASS aspect_ratio: 1.038:1 (die 2781.0 x 2886.0 um), limit 1.30:1

2. Band clock insertion
=======================

The stock tree treated each band's clk pin as one more sink and clocked it
together with the top's registers. The views give 1.54 ns (defect band) and
1.57 ns (object band) from clk to the band's registers at the slow corner,
so the registers inside the bands ran 1.5 ns behind the top's::

   Clock CLK  rise -> rise
      2.33         network latency u_run_dispatch/u_object_queue.g_entry[4].entry_data[10]$_DFF_P_/CLK
              2.42 network latency u_severe/clk
      0.00    1.54 internal clock latency
      2.33    3.96 latency

The band clock pins are now taken off CLK before the tree is built
(band_clock_split.tcl). Afterwards a trunk from the CLK pad feeds one buffer
north of each band's clk pin, and a delay cell is chosen by trial ahead of
a leaf (band early) or ahead of the register tree (band late) until each
band's registers arrive within 0.1 ns of the mean arrival at the top's
registers (band_clock.tcl). With that, the leads after repair in top-11 were
+0.10, +0.07 and +0.03 ns at the slow corner. With the global route's
parasitics the same tree reads +0.72, +0.17 and -0.10 ns (slow) and +0.80,
+0.26 and -0.04 ns (fast) for u_defect, u_object and u_severe, so the trim
has to be repeated on routed parasitics.

3. Pin access
=============

Global routing stopped in pin access::

   [ERROR DRT-0073] No access point for u_defect/clk (defect_labeler).
   [ERROR DRT-0073] No access point for u_object/clk (object_labeler).

The abstract LEF covers each band on Metal1 to TopMetal1 with one
obstruction from -0.22 um to 0.22 um beyond its outline, so every pin lies
inside an obstruction on its own layer. The router names only the first pin
of each band type. A test block with one band and only rst_n and test_mode
connected failed on rst_n in the same way, and passed once the obstruction
was pulled 1 um back from the edges. Every later run used copies of the two
LEFs with that change (outside the repository, under
build/ccl_chip/views_pinfix), while the Liberty views are unchanged. The
views must keep their pins reachable before the top can be routed from the
repository's own flow.

4. Figures
==========

The clocked top of this run is compared below with top-03, whose bands were
rough abstracts. Slack is per corner with placement parasitics and the
functional constraints.

========== =========== =========== ============ =========== ============
Run        WNS slow    TNS slow    Hold slow    Hold fast   Global route
========== =========== =========== ============ =========== ============
top-03     -1.40 ns    -5.00 ns    +0.05 ns     n/a         not run
top-05     -0.08 ns    -0.24 ns    +0.15 ns     +0.05 ns    DRT-0073
========== =========== =========== ============ =========== ============

IRQ, now on a 16 mA pad, meets its 8.696 ns bound with 2.40 ns to spare.

5. Not checked
==============

The bands' views come from globally routed bands with placement parasitics,
so every top figure rests on estimated band timing. The mbist mode was not
timed separately, since its constraints are the functional ones.
