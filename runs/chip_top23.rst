=====================================================================
top-22 and top-23: top DRC, chip clock lead and the ECO's long nets
=====================================================================

1. What was run
===============

Both runs start from top-21's routed base variant, which was not rebuilt,
and change only the ECO stage and the seal and fill step
(``make -o build/ccl_chip/stamps/final.done ccl_chip-sealed THREADS=8``,
about 30 minutes each). ``make signoff-ccl_chip`` judged each, and the
project's own checks ran on top-23. The partitions' GDS and views are those
of flow-13. Their sign-off ran again with the current partition bench
(``make signoff-object_labeler THREADS=3`` and the same for defect_labeler,
side by side, about 25 minutes): both end SIGNOFF OPEN with mutants as the
only miss, and slack, DRC and LVS pass as in flow-13.

.. image:: images/ccl_chip_top23.png

2. Top DRC
==========

top-21's decks had found 925 minimum-area markers (M2.d, M3.d, M4.d, M5.d)
and one M2.b marker. All 926 lie inside the partitions, at least 6 um from
their edges. The sealed GDS is correct there: at the first marker
(1896.48, 1450.45 um) it holds u_object's wire with a Via1 below and a Via2
above, as the partition's own GDS does. The deck, however, reads signoff's
flattened copy of the chip (drc/checked.gds), and that copy keeps a
partition's metal but not its vias. In u_object's outline it holds none of
the 883,807 Via1 cuts and 14 of the 507,217 Via2 cuts of the sealed GDS, so
a short wire between two stacked vias is left as a stub of 0.135 um2
against the 0.144 um2 that M2.d requires. Both partitions' own sign-off
runs passed all 862 rules, extra rules included, on the same GDS files
(their reports list the same sha256).

Two changes follow. The extra rule decks, which hold the minimum-area rules,
are left out of the top's run, as signoff does at a release over 10,000
cells (``[decks] extra_rules = false`` in signoff/ccl_chip.toml). On top-21
two of them had run for over 90 minutes on one thread each without an end.
A new own check, ``make partition-gds``, holds each partition cell in the
chip's GDS, shape by shape and instance by instance, to the GDS whose own
sign-off passed DRC, and it fails on a missing shape, a failed drc or a
GDS that its report did not sign off (``make partition-gds-selftest``).

While reading the GDS, every via cell, standard cell and SRAM cell that a
partition shares with the top was found to hold three copies of each shape,
one from each GDS that the flow's stream merge reads. The geometry is the
same, but the copies cost every reader of the chip. seal_fill.py now keeps
one copy (28,592 shapes and 4 instances in 316 cells), which made
signoff's flattened copy 249 MB instead of 324 MB. The minimum-area
markers were the same on a GDS without the copies.

With the main rules, top-22's and top-23's sealed GDS pass::

   PASS  drc          4 of 4 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: not counted: 663 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

3. ECO changes
==============

**Chip clock lead.** In top-21 u_object's SRAM clock pins led the chip's
mean register leaf by up to 1.127 ns (1.1 allowed), because u_object's
registers are clocked about 0.1 ns ahead of the other bands'. A trial on
top-21 measured u_object's clock pin against three remedies:

============================================ =============== =============
Change at band_clock_leaf_u_object            Slow arrival    Leaf slew
============================================ =============== =============
none (buf_8)                                  2.403 ns        0.085 ns
buf_8 made a buf_4                            2.447 ns        not measured
buf_8 made a buf_2                            2.502 ns        0.280 ns
buf_1 inserted ahead of the buf_8             2.485 ns        0.085 ns
============================================ =============== =============

The ECO now inserts the buf_1, which keeps the band's clock slew.

**Weak fanout buffers.** Flat timing had read -0.107 ns from u_defect's
run_ready into u_run_dispatch, through seven buf_1 and buf_2 fanout buffers,
where the top's sign-off read +0.136 ns with the band's Liberty view. Before
its setup repair the ECO makes every buf_1 and buf_2 on a path within
0.45 ns of slack a buf_4 (85 in top-22 and top-23).

**Long nets of the repair.** top-22 failed setup by 0.169 ns (flat timing
0.359 ns) at a clock gate in u_tree_manager. repair_design had put a new
buffer among its loads, 640 um from the nand2_1 that drives it (197 fF and
1.8 ns of slew). The repair times the nets that it changes with wire load
models, which see no wire. For top-23 every changed net longer than 200 um
that a cell of strength 1 or 2 drives gets a buf_4 beside its driver
(19 nets). top-23's passes::

   eco: 11 far clock sinks buffered
   eco: band clock of u_object trimmed by sg13g2_buf_1
   eco: 85 weak fanout buffers made buf_4
   eco: u_tree_manager/_0080_, 665 um from sg13g2_nand2_1 u_tree_manager/_2006_, buffered
   eco: 19 long nets buffered at their drivers
   eco: 170 new or resized cells legalized
   eco: 268 nets to route again
   eco: after repair, estimated        worst slack max 0.20    min 0.11   (func)
   eco: after repair, estimated        worst slack max 2.11    min 0.10   (shift)

4. Results
==========

The two sign-off runs and the own checks, against top-21:

=============================== ================ ================ ================
Figure                          top-21           top-22           top-23
=============================== ================ ================ ================
Setup, func and mbist, slow     +0.136 ns        -0.169 ns        +0.114 ns
Hold, func, fast                +0.107 ns        +0.132 ns        +0.104 ns
Setup, shift, slow              +2.049 ns        +2.743 ns        +2.719 ns
Hold, shift, fast               +0.106 ns        +0.106 ns        +0.104 ns
DRC (main rules)                one M2.b         pass             pass
LVS                             25 of 25         25 of 25         25 of 25
Chip clock lead (own check)     0.934-1.127 ns   0.956-1.057 ns   0.955-1.056 ns
Flat setup (own check, 0.1.4)   -0.107 ns        -0.359 ns        -0.056 ns
Flat setup (own check, 0.1.3)   not run          not run          +0.114 ns
Flat hold (own check, 0.1.3)    not run          not run          +0.042 ns
Cell area                       not recorded     521,400 um2      521,716 um2
=============================== ================ ================ ================

top-23 ends SIGNOFF OPEN with 27 checks passed::

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   OPEN  routing      4 of 5 items passed (top_layer: the 41 signal ports on TopMetal2)
   OPEN  mutants      1 of 2 items passed (25 of 30)
   OPEN  levels       0 of 2 items passed (both partitions OPEN on mutants)

Every other own check passed on top-23 (``make own-checks``): xprop, the
scan flush of all three levels (chip chains of 2,434 to 2,436 flip-flops),
scan balance 0.08%, utilization 51.6%, aspect ratio 1.038, the clock lead of
each level, pad currents 1.5% of their limit, the top layer and the new
partition-gds check. Flat timing first failed by 0.056 ns inside u_object
(forward_held to held_data[7] through a clock gate), a path that u_object's
own sign-off times at +0.280 ns. Its data path read 0.30 ns slower, about
3% on each cell, because the own checks read the kit's standard cell
Liberty (revision 0.1.4), while the flow and signoff read the flow
platform's copy (0.1.3). With the platform's views, as signoff uses them,
flat timing and the clock lead read::

   PASS flat_timing: worst setup 0.114 ns, worst hold 0.042 ns over 6 mode and corner sessions
   PASS clock_lead: 48 SRAM clock pins lead the register leaves by 0.956 to 1.057 ns, limits 0.90 to 1.10 ns

The own checks now read the platform's views. Against the kit's newer
views the chip would miss setup by about 0.06 ns at the slow corner.

The partitions with the current bench: object_labeler 25 of 30 mutants
(the close queue acceptance is now caught), defect_labeler 23 of 30, and
with the chip bench alone, which is what binds at a release, 70% and 57%.

5. Not done
===========

The extra rule decks were not run on top-22 or top-23. Nothing was timed
or closed against the kit's 0.1.4 standard cell views beyond the flat run
above. The stricter antenna deck of the kit's notes was not run, and the
band inputs still have no antenna diodes. The ECO's long-net rule looks
only at nets that the ECO changes, and 938 nets over 200 um with a weak
driver remain from the base flow, most of them hold buffers.
