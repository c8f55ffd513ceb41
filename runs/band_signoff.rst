===================================================
flow-09 to flow-11: routed bands and their sign-off
===================================================

1. First routed bands (flow-09)
===============================

The globally routed bands of flow-08 were routed in detail, filled and
streamed to GDS. Detailed routing converged in four iterations at both levels
with no violation left and no antenna violation, in 14 and 11 minutes on four
threads. The flow's own final report (both corners in one session, extracted
with nominal RC) gave -0.06 ns (TNS -0.18 ns, 5 endpoints) at the object
level and +0.13 ns at the defect level.

The whole sign-off run took 15 minutes a level and failed in three groups
that belong to the flow:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.46622 ns (at least 0), head_ptr[0]$_DFFE_PN0P_/Q to
        u_memories.u_run_buffer.u_macro/A_ADDR[2]; 17 of 5209 endpoints miss, by 3.783 ns in all
   fail setup/shift/slow_1p08V_125C: -15.115 ns (at least 0), scan_en to
        u_core.u_close_queue.prog_line[2]$_DFFE_PN1P_/SCE; 1775 of 7479 endpoints miss
   fail slew/func/slow_1p08V_125C: 2271 pins over; worst u_core.u_close_queue.prog_x[3]$_DFFE_PN0P_/SCE
        46.89 ns (at most 2.507)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_en 1.426e+04 fF (at most 1200)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_g_record[0].record_clk/X 16 (at most 8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The defect level failed alike, at -0.292 ns into a node table's ``B_BM[0]``,
and with two SRAM outputs over their 64 fF limit (``A_DOUT[7]`` at 73.6 fF).

2. Causes and fixes (flow-10)
=============================

The functional modes hold ``scan_en`` at 0 by case analysis. Port buffering
skips such an input, and repair_design leaves its net alone, so one net from
the port reached all 2,270 scan flip-flops. In a scratch session repair_design
still left that net at a fanout of 2,270 with the case analysis lifted and a
buffer inserted at the port. The scan stitch step now builds the enable tree
itself: a port buffer, then at each level as few strips across the longer
side as the levels below can carry, each with an ``sg13g2_buf_4`` at its
centre, so that no net drives more than eight pins. The object band gets 361
buffers and the defect band 293.

The tree builder left one gated branch of the object band with 16 sinks on
one buffer. After the tree is built, the clock step now splits every clock net
with more than eight sinks among new buffers of eight sinks each.

Sign-off extracts the slow corner with 12% more wire capacitance than the
flow's estimate, and read the register paths into the SRAM address and mask
pins about 0.5 ns worse than the flow's global route. Setup is now repaired to
0.4 ns above zero after the tree and at global route, and repair_design keeps
20% below the slew and capacitance limits.

3. Results of flow-10
=====================

The scan enable, fanout and port buffer misses are gone at both levels, and
the defect band meets setup and hold in every mode and corner. The object band
misses setup by 24 ps at four endpoints of the record path
(``u_core.modify_slot[0]`` to ``u_core.write_data[40]``). Three SRAM data
pins still exceed their limits by at most 4%:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_memories.g_node[2].u_table.u_macro/B_DIN[10]
        0.6178 ns (at most 0.5952)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_memories.g_node[1].u_table.u_macro/B_DIN[17]
        0.621 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_memories.g_node[1].u_table.u_macro/A_DOUT[10]
        64.18 fF (at most 64)

The first line is the object band's and the others the defect band's. The
margins were therefore raised once more, to 0.55 ns for setup, 35% for slew
and 30% for capacitance (flow-11).

4. Results of flow-11
=====================

With the wider margins both bands meet every timing and electrical check of
the sign-off run in all three modes and all three corners. Repair after the
tree reached +0.51 ns at the object level against the 0.55 ns it aimed at,
and sign-off read +0.19 ns.

Slack below is the flow's own at each stage and sign-off's at the end, setup
at the slow corner and hold at the fast one. Overflow is that of the global
router, and area is the cell area without the macros.

The stages of both bands are listed below.

=============== ============== ========= ========= ========= ======== ===== ========== ============
Level           Stage          WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2) Utilization
=============== ============== ========= ========= ========= ======== ===== ========== ============
object_labeler  det. placement n/a       n/a       n/a       n/a      n/a   245,410    56.6%
object_labeler  clock tree     +0.51     0.00      +0.05     n/a      n/a   272,554    62.9%
object_labeler  global route   +0.56     0.00      >= +0.05  0        n/a   274,198    63.3%
object_labeler  final          +0.49     0.00      >= +0.05  0        0     274,214    63.3%
object_labeler  sign-off       +0.190    0.00      +0.033    0        0     274,210    63.3%
defect_labeler  det. placement n/a       n/a       n/a       n/a      n/a   214,776    49.5%
defect_labeler  clock tree     +0.58     0.00      +0.06     n/a      n/a   237,409    54.8%
defect_labeler  global route   +0.54     0.00      >= +0.05  0        n/a   238,487    55.0%
defect_labeler  final          +0.82     0.00      >= +0.05  0        0     238,503    55.0%
defect_labeler  sign-off       +0.511    0.00      +0.050    0        0     238,500    55.0%
=============== ============== ========= ========= ========= ======== ===== ========== ============

The slow-corner macro clock lead is 1.063 ns at the object level and
1.049 ns at the defect level after repair. Detailed routing ended with no
violation in 12 and 10 minutes. The sign-off checks of placement, routing,
antennas, the grid, static drop, DRC, LVS, equivalence, crossings and the
bench pass at both levels. The timing views for the top were written again
from the final databases, with their extracted parasitics. Pictures of the
routed bands are ``build/LEVEL/LEVEL_routed.png``.

5. What remains
===============

In the runs of flow-09 to flow-11, gate simulation failed from one of its four
starts (seed1) in every run: the bench read 0000 from THRESH_OBJECT right
after a datapath reset that this start brought at 29 us and the others at
411 us. The top's SPI request tracking and the bench's resets were changed
after those runs, and the recorded run of the flow-11 databases
(``--record``) passes gate simulation from every start at both levels. Its
verdict is open on the mutant runs alone, which catch 70% (object) and 57%
(defect) of the drawn mutants against 85%, and which stand in
``signoff/pending`` with their survivors. Hold at the fast corner is
+0.033 ns at the object level, close to zero.
