=====================================================================
top-24 and top-25: band edge diodes, weak drivers and SRAM port rules
=====================================================================

1. What was run
===============

Both runs start from top-21's routed base variant, which was not rebuilt,
and change only the ECO stage and the seal and fill step
(``make -o build/ccl_chip/stamps/final.done ccl_chip-sealed THREADS=8``,
about 30 minutes each). ``make signoff-ccl_chip`` judged each (THREADS=8 on
top-24, 12 on top-25), and ``make own-checks`` ran on top-25. The
partitions' GDS and views are those of flow-13. Their sign-off ran again
with the new SRAM models of section 4 (``make signoff-object_labeler
THREADS=3`` and the same for defect_labeler, side by side, about
25 minutes). object_labeler now ends SIGNOFF PASS.

The kit's antenna deck was also run, with a diode counted only from the
layer that joins it to the net, on the sealed GDS of top-23 and top-25 and
on each partition's GDS (KLayout, three or four threads, about 20 minutes on
the chip). The deck is made at run time from the kit's antenna.drc::

   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
       -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' $DECKS/antenna.drc > strict.drc

.. image:: images/ccl_chip_top25.png

2. Band edge diodes (top-24)
============================

signoff's antenna check and the flow's check_antennas pass top-23, but
neither sees the gates at the two ends of a net that crosses a band edge.
The band abstracts carry no antenna values, and the kit's own deck counts
a diode that only a higher metal joins. The stricter deck found 72 gate
markers on such nets in top-23, 54 of them over a ratio of 220 (limit
200). The worst were partition gates behind u_severe's east inputs (1,159)
and top hold buffers on partition outputs, such as hold8311 on
u_defect/scan_out[2] (785).

The ECO now puts an sg13g2_antennanp just outside each band input pin and
beside each top gate that a band output drives, before legalization, and
routes those nets again. A pin that one diode serves is marked in the
database, so that the shift pass adds none where legalization has moved a
diode away. top-24's functional pass::

   eco: 592 band diodes added
   eco: 762 new or resized cells legalized
   eco: 761 nets to route again

The second routing of the diode nets moved a neighbour. Setup in func and
mbist missed by 0.053 ns at a clock gate in u_tree_manager, behind an
o21ai_1 that drove 126 fF with 1.89 ns of slew (1.48 ns of delay). top-23
had the same gate at 122 fF and 1.83 ns, left by the base flow's
repair_design, and still met by 0.114 ns::

   1  125.8296  1.8870  1.4844  6.9518 ^ u_tree_manager/_2065_/Y (sg13g2_o21ai_1)
   ...
                                 -0.0528  slack (VIOLATED)

3. Weak drivers of long nets (top-25)
=====================================

Before the setup repair, the ECO now buffers every output of a gate of
strength 1 or 2 (not a buffer or a delay cell) that lies on a path within
the upsize slack of 0.45 ns and drives a net over 200 um. top-25's
functional pass found five::

   eco: u_tree_manager/_0139_, 384 um from sg13g2_o21ai_1 u_tree_manager/_2065_/Y, buffered
   eco: u_tree_manager/u_defect_queue.g_entry\[1\].u_gate.enable, 307 um from sg13g2_nor2b_2 u_tree_manager/_2740_/Y, buffered
   eco: counter_add\[21\], 313 um from sg13g2_nor2b_1 _097_/Y, buffered
   eco: u_tree_manager/u_defect_queue.g_entry\[0\].u_gate.enable, 299 um from sg13g2_nor2_2 u_tree_manager/_2739_/Y, buffered
   eco: u_tree_manager/_1534_, 222 um from sg13g2_a21oi_1 u_tree_manager/_1938_/Y, buffered
   eco: 5 weak drivers of long nets buffered

The same clock gate path is now the worst in func mode, at +0.175 ns.

4. SRAM port rules
==================

The kit's two-port SRAMs have no conflict handling, and the RTL wrapper's
assertion on same-address reads and writes is left out of netlist and
mutant simulations. signoff's design check also counts a bind into a macro
as a bench reaching inside the design. The sign-off configurations
therefore name the project's own models of the two macros
(tb/sram_macro_models.sv), which instantiate the kit's behavioural core as
the kit's functional model does, and tb/sram_port_rules.sv. These fail a
run when both ports access one address at one edge with either writing,
when MEN or BIST_MEN is high on either side of a BIST_EN change, or when a
DLY pin is not 1. Each rule failed the chip bench once on a bad input (a
collar that selects both ports, a controller that skips the BIST entry or
exit cycle, and a node table with B_DLY at 0); those inputs were copies
outside the repository.

The BIST collar's port select mutant, which drives both ports of a macro at
one address in the port B half of the March run, is now caught at every
level by test=bist_traffic:

=============== ================ ================ ==================
Level           All, before      All, after       Control, after
=============== ================ ================ ==================
ccl_chip        25 of 30         26 of 30         15 of 20
object_labeler  25 of 30         26 of 30         18 of 20
defect_labeler  23 of 30         24 of 30         19 of 20
=============== ================ ================ ==================

With the chip bench alone, which binds at a release, the partitions catch
73% and 60%.

5. Results
==========

The two sign-off runs against top-23:

=============================== ================ ================ ================
Figure                          top-23           top-24           top-25
=============================== ================ ================ ================
Setup, func and mbist, slow     +0.114 ns        -0.053 ns        +0.175 ns
Hold, func, fast                +0.104 ns        +0.110 ns        +0.109 ns
Setup, shift, slow              +2.719 ns        +2.086 ns        +2.107 ns
Hold, shift, fast               +0.104 ns        +0.109 ns        +0.112 ns
DRC (main rules)                pass             pass             pass
LVS                             25 of 25         see below        25 of 25
Mutants, all                    25 of 30         26 of 30         26 of 30
Band edge markers over 200      72               not run          2
Band edge markers over 220      54               not run          2
Cell area                       521,716 um2      524,906 um2      524,968 um2
=============================== ================ ================ ================

top-24's LVS and levels checks ran while both partitions' sign-off runs
were rewriting their reports, and failed for that reason alone ("nothing
shows that this macro is clean"). top-25 ran after them.

top-25 ends SIGNOFF OPEN with 28 checks passed::

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  routing      4 of 5 items passed (top_layer: the 41 signal ports on TopMetal2)
   OPEN  levels       1 of 2 items passed (defect_labeler OPEN on mutants)
   SIGNOFF OPEN ccl_chip (not signed off): 28 passed; open: routing, levels

Every own check passed on top-25 (``make own-checks THREADS=8``, 14 steps)::

   PASS flat_timing: worst setup 0.162 ns, worst hold 0.042 ns over 6 mode and corner sessions
   PASS clock_lead: 48 SRAM clock pins lead the register leaves by 0.953 to 1.054 ns, limits 0.90 to 1.10 ns
   PASS scan_balance: 0.08% between the longest (2436) and the shortest (2434) chain, limit 2%
   PASS partition_gds: object_labeler (327 cells, placed 1 times, its drc passed), defect_labeler (327 cells, placed 2 times, its drc passed)

After these runs the two macro models were rewritten with implicit port
connections, which leaves their function as it was. ``signoff run --only
design,bench,gatesim`` on the top and ``--only design,bench`` on each
partition passed with the rewritten file.

The stricter antenna deck on top-25 leaves two markers on nets that cross a
band edge, both on hold8311 at u_defect/scan_out[2] (ratio 275, from a
Metal2 wire that reaches the gate before the net joins its diode). Inside
the partitions it finds 40 markers in object_labeler (24 over 220, worst
244) and 6 in defect_labeler (4 over 220, worst 269), all on gates inside
node tables 0 and 2, behind their address pins. The kit's 256x32 macro
alone shows none, so the partition's own routing to those pins adds the
area. The partitions were not changed.

6. Not done
===========

The partitions' address nets into node tables 0 and 2 keep their antenna
ratios of up to 269 under the stricter deck. The two markers at hold8311
remain. The extra rule decks were not run on top-24 or top-25. Nothing was
closed against the kit's 0.1.4 standard cell views.
