======================================================
flow-06: band floorplan and placement on the fixed RTL
======================================================

1. Band size
============

The band of flow-03 (1,480.32 x 737.10 um) was sized for the first RTL. The
fixed RTL synthesizes to far fewer cells, so the band was computed again from
the flow's own synthesis (slow corner, ABC area script, buffers removed).

The counts are listed below. Cell area is without the four macros.

=============== ============ ========= =========== ========== =================
Level           Logic cells  Buffers   Flip-flops  Clock      Cell area (um2)
                                                   gates
=============== ============ ========= =========== ========== =================
object_labeler  10,757       1,188     2,270       19         198,793
defect_labeler  9,533        871       1,964       17         171,009
=============== ============ ========= =========== ========== =================

Scan replaces each flip-flop (49.0 um2) by a scan flip-flop (63.5 um2), which
adds 32,900 um2 at the object level, and placement repair adds about 3%. The
object band therefore needs about 0.24 mm2 of cells after placement and about
0.27 mm2 after the clock tree. The macros take 0.439 mm2. A band of 3,084
sites by 156 rows (1,480.32 x 589.68 um) has 0.433 mm2 outside its macros, so
the object level fills 55% of it after placement and about 62% after the
tree. The width stays set by the macro rows, and the floorplan keeps its
structure: run buffer and one node table above in R0 with pins down, two node
tables below in MX with pins up, datapath in the channel between them.

The channel under the run buffer is 589.68 - 219.77 - 136.97 = 232.9 um high
and under the upper node table 315.8 um, against 163 um in the plan,
section 10.2. Both partitions keep one outline, so the defect level fills
less of its band (48%) and the three bands stack alike. With two 40 um
channels they take 1,849 um of the core's height, against 2,291 um before.

2. Placement density
====================

The placer counts the hard keep-outs around the macros as fixed area, so the
object band's rows outside them are 65% full:

.. code-block:: text

   [INFO GPL-0016] Core area:                  872915.098 um^2
   [INFO GPL-0017] Fixed instances area:       503753.645 um^2
   [INFO GPL-0018] Movable instances area:     238893.883 um^2
   [INFO GPL-0019] Utilization:                    64.713 %

The target density was raised from 0.65 to 0.70 so that it stays above that
figure. The placer's timing-driven mode then raised it to 0.74 on its own.

3. Results
==========

Slack is at the slow corner with ideal clocks. Overflow is the global
placer's final overflow, and utilization is the cell area over the band
outside the macros.

The two placements are compared with flow-03 below.

=============== ========= ========== ========= ========= ========= ========== ========== ============
Level           Run       Stage      WNS (ns)  TNS (ns)  Hold (ns) Overflow   Area (um2) Utilization
=============== ========= ========== ========= ========= ========= ========== ========== ============
object_labeler  flow-03   det. pl.   -0.03     -0.09     -0.640    0.194      348,726    54%
object_labeler  flow-06   glob. pl.  +0.62     0.00      -0.65     0.193      239,396    55.2%
object_labeler  flow-06   det. pl.   +0.62     0.00      -0.65     0.193      239,607    55.3%
defect_labeler  flow-03   det. pl.   -0.65     -26.30    -0.670    0.193      275,215    42%
defect_labeler  flow-06   glob. pl.  +0.82     0.00      -0.62     0.194      209,312    48.3%
defect_labeler  flow-06   det. pl.   +0.69     0.00      -0.62     0.194      209,537    48.3%
=============== ========= ========== ========= ========= ========= ========== ========== ============

The hold misses are the macro input holds with ideal clocks, which the macro
clock lead of the clock tree step covers (flow-07).

Both placed bands pass the floorplan and scan check (16 items), now against
a utilization of 50% to 60% at the object level and 45% to 55% at the defect
level. The scan chains hold 567 or 568 flip-flops at the object level and 491
at the defect level. ``signoff run --early`` passes lock, sdc, constrained and
exceptions in all three modes at both levels. Pictures of the placed bands
are ``build/LEVEL/LEVEL_placed.png``.
