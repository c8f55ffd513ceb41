=========================================
flow-04: clock tree with the macro lead
=========================================

With one tree for all sinks the SRAM clock pins and the register leaves
arrive together, and every macro input misses its hold time. After detailed
placement with ideal clocks the object band showed:

.. code-block:: text

   corner slow   CLK   -0.64   (hold)
   corner fast   CLK   -0.26   (hold)

The plan, section 10.5, asks for the macro clock pins to lead the register
leaves by 0.9 to 1.1 ns at the slow corner. The flow now takes the sixteen
SRAM clock pins off ``clk`` before clock tree synthesis and, once the
register tree is built, feeds them from the ``clk`` port through one
sg13g2_buf_16 and one sg13g2_buf_8 per macro beside its pin edge. The lead
is then measured from the registers' mean arrival, and a delay cell would be
added ahead of the register tree (lead too short) or on the macro trunk (too
long). Neither band needed one. Timing repair follows.

The slow-corner lead and the slack of the built trees (propagated clocks,
placement parasitics, both corners) are listed below.

================ ============ ============ ========= ============ ============
Level            Lead before  Lead after   Setup WNS Hold WNS     Hold WNS
                 repair (ns)  repair (ns)  slow (ns) slow (ns)    fast (ns)
================ ============ ============ ========= ============ ============
object_labeler   1.047        1.103        +0.01     +0.23        +0.05
defect_labeler   0.990        1.046        +0.01     +0.23        +0.04
================ ============ ============ ========= ============ ============

Both bands were synthesized again from newer RTL before this run, so their
cell counts differ from flow-03. The object band ends 3 ps above the 1.1 ns bound, because repair resized
buffers after the lead was set. The lead should be measured and trimmed once
more after repair.

The object band was then routed globally (flow-05) from this tree. Global
routing used 28.9% of the Metal2 to Metal5 resources with no overflow, and
after repair and antenna repair (86 diodes, then none left) setup was at
-0.039 ns (TNS -0.32 ns) and hold at +0.053 ns. The step took 25 minutes,
most of it in antenna repair.

Not checked yet: the shift mode, whose scan paths get no hold repair from the
functional constraints, the mbist mode, and timing with extracted parasitics.
