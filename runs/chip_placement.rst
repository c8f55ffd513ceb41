================================
Chip top floorplan and placement
================================

1. Runs
=======

The chip top was first built on a stand-in of its own (the pads, three black
box bands and a few registers per unit) and then on the real RTL. The real
top was placed before the partitions had written their hand-off views, so its
bands use views derived from the partitions' own placed databases, or a
rough abstract written from the fixed port list. Every slack below is
therefore an estimate. Each corner is timed in a session of its own.

The runs are listed below with the columns of the run table.

======= ========= ================== ========= ========= ========= ======== ===== ============== ================
Run     Level     Stage              WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)     Band views
======= ========= ================== ========= ========= ========= ======== ===== ============== ================
top-01  stand-in  floorplan          n/a       n/a       n/a       n/a      n/a   n/a            rough
top-02  ccl_chip  clock tree         -1.42     -10.47    +0.05     0.10     n/a   n/a            rough
top-03  ccl_chip  detailed placement -5.87     -799.37   +0.02     0.10     n/a   n/a            derived, rough
top-03  ccl_chip  clock tree         -1.40     -5.00     +0.05     0.10     n/a   493,502        derived, rough
top-04  ccl_chip  clock tree         -3.06     -168.04   -1.47     0.10     n/a   511,579        derived
======= ========= ================== ========= ========= ========= ======== ===== ============== ================

2. Floorplan
============

The die is 2,781 x 3,075 um and the core 2,060.64 x 2,351.16 um
(4.845 mm2). The three bands of 1,480.32 x 737.10 um are stacked north to
south (u_defect, u_object, u_severe) with 40 um channels, 240 um from the
west edge of the core, which leaves an east strip of 340 um. Standard cells
of all levels and the SRAMs fill 58% of the core after the clock tree
(0.494 mm2 at the top, 1.003 mm2 in the bands, 1.318 mm2 of SRAM). Counted
as placement counts it, with the bands' whole outlines, the core is 77.8%
full.

3. Causes and fixes
===================

The flow's macro placer runs after the band script and rejected the
floorplan, because it counts the pad ring as movable cells::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The bands are placed and locked by the floorplan script, which replaces the
macro placer with a no-op.

Unit regions stopped global placement. The placer charges every fixed band to
every region, so each region's utilization came out negative::

    [INFO GPL-0019] Utilization:                    -1.497 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With the band outlines added to each region, the units were placed on top of
the bands, and detailed placement then refused other cells inside a region
(DPL-0036). The units are now placed without regions. The bands fill the
middle of the core, so the pads pull each unit to its side. The placement
script reports the share of each unit's cells in its strip. After top-03,
between 82% (run_coder) and 100% (rule_evaluator, event_output) of each
unit's cells lie in its strip. spi_port and register_file are placed in the
upper half of the east strip, not in the north-east corner.

Timing-driven global placement stopped on an assertion in the timer once
ECLK_DIV existed (RequiredCmp::requiredsSave), with or without the
exceptions. Global placement runs without timing, and repair follows the
clock tree.

With both corners loaded, the generated clock ECLK took the fast corner's
latency against the slow corner's data, and ED read -3.70 ns in the flow's
own report. Timed one corner at a time, the worst event output has +0.88 ns
(slow) and +0.87 ns (fast), and its hold slack is above 5 ns.

In top-04 the object band's view came from its placement database, whose
clock net has no tree yet. The view's clock pin then carries the whole net,
and u_object/clk saw a 7.8 ns slew::

    u_object/bist_en (object_labeler)      19.20    4.00  -15.20 (VIOLATED)

Views are taken from a clocked database only, so top-03 stands as the
reference run.

4. Open paths of top-03
=======================

The remaining misses at the slow corner after the clock tree are listed
below.

===================================================== ========= ===============================================
Endpoint                                              Slack     Cause
===================================================== ========= ===============================================
IRQ                                                   -1.40 ns  4 mA pad, 9.4 ns into 10 pF against 8.696 ns
u_tree_manager/fold_line[6]                           -0.21 ns  defect band ``close_`` output to fold queue 
u_run_dispatch/g_child[1].u_queue.out_data[49]        -0.12 ns  run_coder to dispatch queue in one cycle
===================================================== ========= ===============================================

With the derived object view, ``rec_`` through rule_evaluator to the event queue
misses by 3.06 ns (top-04), since the rule evaluation and the queue write
share one cycle.

5. Not checked
==============

Nothing was routed, so congestion rests on the placer's estimate, which
marked 38% of its tiles as overflowed at the bands. Scan chains are replaced
but not stitched at the top. The power grid was built but not analysed for
drop. The object band's view is a rough abstract with assumed delays.

6. Later runs
=============

The top's runs on the bands' own views continue as top-05 to top-12 in the
records *top-05: the chip top on the bands' own views*, *top-06 to top-08:
global route overflow over the bands* and *top-09 to top-12: chip top timing
at global route*.
