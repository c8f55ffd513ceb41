# bajada-ccl

bajada-ccl is a line-scan defect labeler for nut and fruit sorters, in IHP SG13G2 at 115 MHz. It takes one
2,048-pixel, 8-bit NIR line at a time from a camera on the west pads, labels the connected regions of three nested pixel
classes (object, defect, severe defect) with 8-connectivity, and keeps each open region's totals in SRAM node records.
When an object closes, its folded defect totals are tested against programmable ratio rules, and a rejected object
leaves the east pads as a two-beat event with its x-extent. A mode 0 SPI port sets thresholds and rules, reads counters
and runs a March C- memory BIST over all twelve two-port SRAMs. The chip has three levels: the top `ccl_chip` with the
pad ring, and the hardened labeler partitions `object_labeler` (u_object) and `defect_labeler` (u_defect, u_severe).

The chip is not signed off. Release 1.5 (section below) mends the two losses at the chip's pins that release 1.4
mended only in part: a short line's leftover child closes, which overflowed the stream queues while the labelers
retired them in one burst, and previous-line runs whose labels were absorbed more than eight label changes earlier,
which the object level replayed. Every cut_children and arches case of specification 6.1 passes at 80 MHz and at the
CLK frequency on the RTL of commit 7d88885. Two limits that specification 6.1 states remain: a next line waits while
three lines hold more than 512 runs of a level, and a second short line in a row waits at the next line start.
The layouts of record run rel22 (runs/chip_release_1_5_layout.rst) hold the RTL of commit 2505c36, which has every
mend but the last two of the arches at the CLK frequency (commits 20190f8 and 7d88885), with the object band of 200
rows, the flow's repair buffer chains cut back and the bands on the core's row grid. object_labeler (flow-20) meets
setup by 0.300 ns, where flow-19 missed by 1.365 ns, and both partitions end SIGNOFF OPEN on listed items.
The top was routed as top-37 and repaired by two ECOs, each sealed and signed off. The second (the committed ECO
script, commit acc54db) ends SIGNOFF FAIL: setup -0.259 ns at 9 endpoints behind band output pins, hold -0.015 ns
in shift at 3 endpoints, signal slew at 5 pins and capacitance at 2 outputs, with open rows for the mutants, the routing tool row, the static drop on VSS (2.40%
against the top's 2%), M2.j and the levels. NW.b1 no longer marks anything, now that the bands sit on the row grid.
The last top with a finished layout and sign-off is therefore top-37 of commit acc54db (RTL of commit 2505c36), and
115 MHz at the top is a miss by 0.259 ns.
The object level of commit 7d88885, laid out alone (flow-21, rel24), misses setup by 0.148 ns at two endpoints. The
specification's locked tests are restored (commit 14432cd). Two of them were written when a closed defect region kept
its label until two lines after its close, and fail under release 1.5's rule, which frees it at the next line start:
the partition case defect_speckle and the labeler unit case defect_exhaust (listed below and in `signoff/pending`).
The figures below are those of rel22 unless marked.

RTL freeze: the RTL was frozen at commit 88a7617. Two changes followed, each for a reason from a report or a failing
check. In commit d573e2d MISO leaves a rising-edge copy of its falling-edge register in test mode, since it missed its
shift budget by 0.212 ns on top-19. In commit 46ca947 every SRAM wrapper holds MEN and BIST_MEN low in test mode,
since the scan shift check with the kit's port rules failed on BIST_EN moving under selected macros while the chains
shift. Four more came with the kit's 0.1.4 cell views. In commit b0bef1d the tree manager's close queues enable each
entry's clock gate from the queue's count and the offered close alone, since top-27's worst path (+0.011 ns) ran from
the defect queue's count through the pop decision into those gates. In commit a658b81 the labeler run queue's item
clock gates open whenever the queue holds or is offered an item, and each item holds its value unless stored or
shifted, since object_labeler's worst path at the tree (-0.48 ns before repair, 0.1.4 views) ran from the matcher
through pop into those gates. In commit da1e249 object_labeler's tree channel compares every item's line with the
finished line beside its FOLD search, since flow-15 missed setup by 0.077 ns from head_ptr through the search and
one compare into the run buffer's A_MEN. In commit 34c02fa the event queue's count is selected by event_valid,
since top-29's ECO left -0.364 ns at u_event_output/count[5] through the count's adder. In commit 568e45a each rule unit sums its ratio product V x A in carry-save form in the cycle the record arrives and keeps the two rows, so that the evaluation cycle holds one carry-save sum and one compare, and every register of the event port that event_valid reaches takes its next state through one kept multiplexer, since top-30 missed setup by 0.747 ns from u_rule_evaluator/record_area through the product's compare and the reject decision into u_event_output/held_xmax (the record's inputs had 5.7 ns to spare). Release 1.3 changes the top's RTL for four defects found at the chip's pins: in commit 0fe4290 the tree manager holds a child close at its queue head until the object level has finished the parent line, in commits e9a26d3 and ae2bd12 the pixel FIFO ends a session by a four-phase handshake and counts every word that it discards at a datapath reset, and in commit a8c419a the SPI frame logic stays in reset after RSTN until CSN has been high. Release 1.4 changes the RTL for two losses found at the chip's pins: in commit 455faa8 run_dispatch's stream queues hold 16 items, and in commit 3ba00b1 the object level carries folds beside its runs (specification, sections 5.3, 5.6 and 6.1). Release 1.5 changes the RTL for the two losses that release 1.4 left: in commit 09c9f30 the object level probes the alias of every absorbed label ahead of its previous-line runs, in commit cfb416e each labeler retires a short line's leftover runs beside the next line in a late retire unit, over a run buffer whose lines follow each other around its 512 entries, in commits f013602 and 2d220ce a child region's label is free from the line after its close and a late close frees its label at once, and in commit 81f5d3f the prefetch queue forms its label compares before the pop and keeps its last-run flags as registers, since a trial layout of the merged RTL missed setup by 0.89 ns at global route through them (specification, sections 2.5, 4.2, 5.3 to 5.8 and 6.1). In commit 2505c36 the entry clock gates of the object level's operation and prefetch queues open without the matcher's push and pop decision, since flow-19 missed setup by 1.365 ns through them. In commit 20190f8 the object level writes the run-buffer entries of a line's last four runs again when a merge absorbs their label, and lets a run or RETIRE whose label the held root has absorbed go on with the held record, since the arches with child pixels counted QUEUE_FULL at the CLK frequency. In commit 7d88885 the side and late reads of the run buffer wait on any such rewrite, since a trial layout of commit 20190f8's object level (rel23) missed setup by 1.395 ns through an address compare into the run buffer's A_MEN. Cells at signoff's synthesis (flow-20, top-37): ccl_chip 22,811, object_labeler 20,452, defect_labeler 12,111 (used twice), 67,485 in all, with 12 SRAMs (flow-19 and top-36: 67,287; flow-17 and top-34: 59,746). The outline fixed at RTL freeze, now a goal of the locked limits:
die 2,781 x 2,886 um (8,025,966 um2), core 2,060.64 x 2,162.16 um, aspect ratio 1.04:1, utilization 51.5%
(`make target-utilization`, top-37: 57.6%, a miss listed below).

![ccl_chip routed (top-37, after the second ECO, rel22)](runs/images/ccl_chip_top37.png)

![object_labeler routed (flow-20)](runs/images/object_labeler_flow20.png)

## Targets and results

The targets of the specification are listed below against the measured figures of the latest layouts (flow-20 and
top-37 in rel22, see runs/chip_release_1_5_layout.rst; release 1.4's top-35 in runs/chip_antenna_ring.rst), with the
kit's 0.1.4 cell views. Bench figures are signoff's bench check in `make test` on the committed RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns) in every mode | object_labeler +0.300 ns, defect_labeler +0.420 ns; ccl_chip **-0.259 ns** in func and mbist (9 endpoints, behind band output pins), +1.305 ns in shift; object_labeler of commit 7d88885 alone **-0.148 ns** (2 endpoints, flow-21) | flow-20, top-37 (rel22); flow-21 (rel24) |
| Hold, fast corner | no violation | object_labeler +0.014 ns, defect_labeler +0.006 ns; ccl_chip +0.110 ns in func and mbist, **-0.015 ns** in shift at the slow corner (3 endpoints, D[7] into u_capture) | flow-20, top-37 (rel22) |
| Throughput | at most 2,100 CLK cycles per line | 2,100 with no loss counter moved on the sustained workload; dense object texture with child closes, every short line (cut_children) case and every arches case of the pin bench with no QUEUE_FULL at 80 MHz and at the CLK frequency, within the limits that specification 6.1 states | CI's `make test` on 3ffb24b (bench test=workload); pin bench on 7d88885 |
| Close latency | at most 24 CLK cycles | 24, with the worst case of 18 objects closing at x = 2047 in the bench | signoff's bench on top-37 (test=latency) |
| Memory BIST | at most 16,000 CLK cycles, every macro clean | 10,365 cycles, all 12 macros clean, on the RTL (`make test` on 21987f9) and on top-35's final netlist (signoff gatesim) | 21987f9, top-35 (rel19) |
| Size | about 31,000 cells, RULE_COUNT 4 to 12 | 67,485 cells at signoff's synthesis with RULE_COUNT = 4 (59,746 on release 1.4) | flow-20, top-37 (rel22) |
| Core utilization | 52% at the start, outline fixed at RTL freeze | 57.6% at the top's floorplan (`make target-utilization`, **miss**, with the object band of 200 rows) | top-37 (rel22) |
| Macro clock lead | 0.9 to 1.1 ns at the slow corner | against the registers of their own level: 1.020 to 1.063 ns (object), 0.996 to 1.018 ns (defect) on flow-20; against all register leaves of the chip **1.040 to 1.129 ns** (`make target-clock-lead-ccl_chip`, 16 of 48 pins out of range) | flow-20, top-37 (rel22) |
| Static IR drop, sustained workload | 3% per rail, shared as 1% in each partition and 2% at the top | partitions within 1% (signoff's ir check passes on flow-20); the top **2.40%** on VSS (28.8 mV, 1.77% on top-35) | flow-20, top-37 (rel22) |
| Supply pads | within DC electromigration limits | worst supply pad at 2.40% of its DC limit (`make target-pad-current`) | top-37 (rel22) |
| DRC and LVS | clean | both partitions clean, extra rules included, on flow-20; the top's LVS clean, its DRC (main rules) **1 marker**: global Metal2 density (M2.j); NW.b1 marks nothing now that the bands sit on the row grid; the kit's recommended rules, which signoff leaves out, mark nothing on any level outside the pad ring's own cells (`make drc-recommended-LEVEL`) | flow-20, top-37 (rel22) |
| Antenna, kit deck counting a diode from the layer that joins it | ratio 200, up to 220 may stand | **2 gate shapes at 241** inside object_labeler's node table g_node[2] (flow-20 and in the chip; 246 on flow-21), none over 200 in defect_labeler, the top's own at most 201 (`make antenna-strict-LEVEL`) | flow-20, top-37 (rel22) |
| Scan | four chains within 2% | 796 flip-flops (object), 527 or 528 flip-flops (defect) on flow-20; chip: 3,053 to 3,055 flip-flops a chain (0.07%); every chain flushes in simulation with the SRAM port rules | flow-20, top-37 (rel22) |
| Coverage | 90% of lines and branches | ccl_chip 99.0% / 97.9% with its extra benches (top-37), object_labeler and defect_labeler pass their coverage check on flow-20 (defect_labeler's run of the specification's speckle case pending) | top-37, flow-20 (rel22) |
| Mutants | 85% over all modules, 70% in control | see the table below | flow-20, top-37 (rel22); CI on 3ffb24b |

The mutant figures of each level on release 1.5's RTL are listed below, from signoff's runs in rel22 (RTL of commit
2505c36) and CI's `make test` on commit 3ffb24b. At a release only a level's own design bench counts. Each partition's
design bench is the partition testbench (tests/bench/labeler_tb.sv), with the cut-line cases, the chip bench (and for
defect_labeler the progress handover testbench) as extra benches. Every survivor is listed with its reason in
`signoff/pending`.

| Level | All, with the extra benches | Control, with the extra benches |
|---|---|---|
| ccl_chip | 24 of 30 (80%, **miss**; 70% by the chip bench alone), the same six survivors in CI on 3ffb24b | 17 of 20 (85%) |
| object_labeler | 25 of 30 on flow-20 (**miss**; 80% by its own bench alone), and on flow-21 | 75% by its own bench alone |
| defect_labeler | not counted: the mutant run stops on the specification's speckle case, which fails with no mutant on (25 of 30 before the specification's cases were restored) | not counted |

Power with the sustained workload of each partition's own testbench (+test=object_workload and +test=defect_workload,
the chip's workload scene at its ports with no stall, typical corner, func) is 23.2 mW for object_labeler and 14.8 mW
for defect_labeler (flow-18; 23.2 and 14.8 mW on flow-17). The chip's power with the chip bench's sustained workload
is 83.8 mW (top-35, rel19; 84.2 mW on top-34, of which 52.7 mW was in the three partitions, each counted with its own
run's figure, and 16.4 mW in the top's clock network).

Cells at the first synthesis of each level were 18,399 (object_labeler), 14,586 (defect_labeler) and 29,743 (top,
RULE_COUNT = 8). A free list linked through the node records, smaller queues and a shared rule datapath brought them to
the figures above. Each rule costs about 670 cells, so RULE_COUNT = 4 is the count nearest to 31,000 cells in all, and
the design is about 36,000 cells over it on release 1.5 (about 29,000 on release 1.4). The queues and the node-record forwarding network of the labelers, and
the scan flip-flops that every register becomes, take most of the difference (specification, section 10.1).

## Release 1.5

Release 1.5 mends the two losses at the chip's pins that release 1.4 mended only in part. Both counted QUEUE_FULL with
legal input at the rated clocks, and both were traced to work that a labeler did in the run stream's cycles.

| Defect | Mend | Test, before and after |
|---|---|---|
| A short line after a line with many child regions past its end: each labeler retired the leftover previous-line runs in one burst at the short line's LINE_END and took the next line only after it, and the object level waited for the short line's LINE_DONE, so the next line's runs overflowed the stream queues (216 child regions and a next line of one severe pixel in 36: QUEUE_FULL 48 at 80 MHz, 436 at the CLK frequency) | A late retire unit in each labeler retires the leftover runs in slots that the matcher leaves while the matcher takes the next line. Lines follow each other around the 512 run-buffer entries, a run is taken only while its entry stays clear of the entries still needed, and the object level starts a line on LINE_DONE of the line two back (commit cfb416e; specification 4.2, 5.4, 5.5, 5.7, 5.8 and 6.1). A child region's label is free from the line after its close, and a late close frees its label at once (commits f013602 and 2d220ce; specification 2.5 and 5.5) | pin bench cut_children, every spacing of specification 6.1 (child regions every 8, 6, 4, 3 and 2 pixels past the cut, next lines of one run in 36 to 8 pixels, +split, +cut_child_step, +next_length and +comb) at both rates: the cut runs added in commit 203cf60 fail on its RTL, that of release 1.4 (QUEUE_FULL 16 to 436, and 8 of 25 objects rejected with 216 regions and one pixel in 36, where the child labels were not yet free), all pass |
| Previous-line runs whose labels were absorbed more than eight label changes earlier: each was found stale in the modify stage and replayed with the operations behind it, so 85 arches whose middle column absorbs each arch overflowed the object stream (QUEUE_FULL 2 to 7 at 80 MHz, 146 at the CLK frequency with no child pixels) | The object level marks every absorbed label, and the prefetch queue probes the alias of a marked label on node table port A in a slot that the pipeline leaves, ahead of the run's turn in the matcher (commit 09c9f30). The run-buffer entries of a line's last four runs are written again with the root when a merge absorbs their label, and a run or RETIRE whose label the held root has absorbed goes on with the held record (commits 20190f8 and 7d88885; specification 5.3 and 6.1) | pin bench arches a, b and c, once and three times, at both rates: fail on the RTL of commit 203cf60 (QUEUE_FULL 2 to 438); with the probes alone a and b still counted 151 and 195 at the CLK frequency (commit 84af221); all pass on commit 7d88885 |

The tests were added ahead of the mends (commit 203cf60), and the arches at the CLK frequency joined the pin bench's
default set and signoff's extra bench with commit 20190f8 (54 runs in all, every one passing on commit 7d88885).

The layouts of rel22 hold the RTL of commit 2505c36 and gave the verdicts below (signoff 1.6d). The partitions were
signed off again after `signoff/pending` dropped object_labeler's setup rows, which had nothing under them, and listed
the gate-level runs of the specification's speckle case (commit 7cfa518). The top is top-37 after the second ECO
(runs/chip_release_1_5_layout.rst, section 4); its slack and electrical misses were listed in `signoff/pending` after
that run.

| Level | signoff | What keeps it open |
|---|---|---|
| object_labeler (flow-20) | SIGNOFF OPEN, 25 passed | mutants (25 of 30), size (18,304 cells against 15,000) |
| defect_labeler (flow-20) | SIGNOFF OPEN, 23 passed | the specification's speckle case in bench, coverage and gate-level runs, and the mutant run that it stops |
| ccl_chip (top-37, ECO of acc54db) | SIGNOFF FAIL, 22 passed | failed: slack (setup -0.259 ns at 9 endpoints, hold -0.015 ns in shift at 3), electrical (slew at 5 pins, capacitance at 2); open: mutants (24 of 30), routing (tool row), ir (VSS 2.40%), drc (M2.j), levels |

The changes of the layouts are the object band of 200 rows (commit 4265184), the entry clock gates (commit 2505c36),
the repair buffer chains cut back to their first buffer after the clock tree's repair (commit ea6eee3: up to eight
buf_1 in a row stood on flow-19's worst paths), the bands on the core's row grid (commit 5f2f7ac, which clears NW.b1)
and no non-default rule on the ECO's CLK pad net (commit 5f2f7ac). The first ECO of top-37 (commit 5f2f7ac's script) read setup -0.310 ns at
24 endpoints and 475 ps of clock slew at a lockup latch. The second buffers band outputs and splits the latch's clock
wire (commits e7db6b0 and acc54db): setup improves to -0.259 ns and the clock slew passes, but the band-output step
leaves a net's antenna diodes on the band's side, so the band still drives wire to diodes up to 900 um away, which
gives the new slew misses. The strict antenna deck marks two gate shapes at 241 inside one of object_labeler's node
tables, on flow-20 and in the chip, and two at 246 on flow-21, so it is a miss of these layouts.

The specification's locked tests came back with commit 14432cd: the partition cases, the labeler unit reference and
its run script. Their partition case defect_speckle and their unit case defect_exhaust expect the labels exhausted
as they were when a closed defect region kept its label until two lines after its close. Release 1.5 frees it at the
next line start, which the limit of 256 open nodes a level needs after a short line (case 1a of the cut_children
table, specification 6.1, rejects 8 of 25 objects under the older rule). Both fail on release 1.5's RTL and stay in:
the first as pending rows of defect_labeler's bench, coverage, gate-level and mutant checks, the second as 4 failing
runs of `tests/unit/labeler/run.sh`. The unit cases of lines cut short moved to `tests/unit/labeler/run_cut.sh` and
`cut_ref.py`, which extends the specification's reference with release 1.5's rules.

## Release 1.4

Release 1.4 mended, in part, the two losses at the chip's pins that release 1.3 left, and laid out every level again
(flow-17 and top-34). Both losses came from work that a labeler could not carry beside its run stream, and both counted QUEUE_FULL
with legal input at the rated clocks.

| Defect | Mend | Test, before and after |
|---|---|---|
| Dense object texture with child closes overflowed the object level's stream queue (QUEUE_FULL 1,866 in dense_texture at 80 MHz on release 1.3) | The object level carries folds beside its runs: a stale FOLD waits in a redirect register for a free slot, recent merges and the held-root map send most stale labels to their root at issue, folds of one object travel as one operation with one translation, and the fold channel keeps its last translation (commit 3ba00b1; specification 5.3, 5.6 and 6.1) | pin bench dense_texture at both rates, dense_random seed 4, dense_limit 0, 2, 3 and 4: fail on ea2e79b (QUEUE_FULL 4 to 4,243, and at the CLK frequency a node table's port rule broken), pass |
| A short line after a line with 108 child regions past its end overflowed the stream queues (QUEUE_FULL 30 at 80 MHz, 226 at the CLK frequency) | run_dispatch holds 16 items a stream instead of 8 (commit 455faa8), and the fold channel's kept translation moves a burst of folds into one parent run at one a cycle | pin bench cut_children at both rates: fails on ea2e79b, passes |

The labelers still retire a short line's leftover runs in one burst before they take the next line. Specification 6.1
lists, with the pin bench's cut_children cases, the child regions past the end and next-line densities that still count
in QUEUE_FULL. The limit of 256 runs a level and line does not bound that burst within the blanking.

The layout changes with the RTL:

- object_labeler grows from 11,770 to 15,954 cells (signoff's synthesis), and its band from 156 to 181 rows (684.18 um),
  where the mend filled 71.7% of the old band's area beside the macros at placement (50 to 60% planned) and left long
  detoured wires on weak drivers after routing. At 181 rows it places at 54.1%. Its west and east gaps are 10 and 50 um,
  and its flow repairs setup to 0.75 ns above zero, since signoff read a first layout of the taller band 0.60 ns worse
  than the flow on one path (-0.044 ns, flow-17a). The top stacks the bands at their own heights in the same core.
- The top's clock tree stage finds the register tree's root behind the repeaters that the tree builder's clock net
  repair put after the CLK pad (commit 8cecfda).
- A lockup latch ahead of a band takes CLK itself, not the gated branch of the flip-flop before it, whose wire to the
  band's pin had cost the half cycle into the band 1.2 ns (commit ea9c3c9).
- The ECO puts a buf_16 beside the CLK pad, which falls slowly into a long net, ahead of the latches that launch on that
  edge (commit 21987f9).

rel17b and rel18 gave the verdicts below (signoff 1.6d, `--record`; rel18 gave the partitions the same figures as
rel17b). `signoff run --release` was not run.

| Level | signoff | What keeps it open |
|---|---|---|
| object_labeler | SIGNOFF PASS, 28 passed | nothing |
| defect_labeler | SIGNOFF OPEN, 27 passed | 24 of 30 mutants caught by its own bench |
| ccl_chip (top-34, ECO of 21987f9, rel18) | SIGNOFF FAIL, 25 passed | failed: drc, slack, clocks; open: routing (tool row), levels (defect_labeler) |
| ccl_chip (top-34, ECO of 18b9cd7, rel18g) | SIGNOFF FAIL, 25 passed | failed: drc, slack, electrical; open: routing, levels; setup -0.191 ns, shift hold -0.007 ns, clocks pass |

The layouts were made again after the release for antenna diodes and the core ring's space (runs/chip_antenna_ring.rst,
rel19, commit 759a449), with the verdicts below. signoff's first run on top-35 read the pending rows of top-34 and
ended SIGNOFF FAIL, on the slack check alone: the shift hold row had nothing left under it, which signoff fails. With
signoff/pending rewritten for top-35's figures, a second full run on the same build ended SIGNOFF OPEN.

| Level | signoff | What keeps it open |
|---|---|---|
| object_labeler (flow-18) | SIGNOFF PASS, 27 passed | nothing |
| defect_labeler (flow-18) | SIGNOFF OPEN, 26 passed | mutants, as flow-17 |
| ccl_chip (top-35) | SIGNOFF OPEN, 24 passed | open: routing (tool row), drc, slack (setup -0.013 ns at one endpoint), electrical, levels (defect_labeler) |

Setup and hold slack of the partitions at sign-off, against release 1.3 (ns, signoff's extraction and 5% OCV, setup at
the slow corner in func and mbist, hold at the fast corner):

| Level | Setup 1.3 | Setup 1.4 | Hold 1.3 | Hold 1.4 |
|---|---|---|---|---|
| object_labeler | +0.049 | +0.310 | +0.027 | +0.024 |
| defect_labeler | +0.142 | +0.326 | +0.045 | +0.027 |

## Earlier releases

Release 1.3 (commit ea2e79b, runs/chip_release_1_3.rst and runs/chip_top33.rst, flow-16 and top-33) mended four defects
found at the chip's pins: the hang after a short line, the pixel FIFO restart on stale pointers, the pixels in flight at
a datapath reset and RSTN during an SPI frame. It laid out the top only. object_labeler signed off there with +0.049 ns
of setup slack, and the top met setup and hold in every mode (+0.153 ns and +0.076 ns).
Release 1.2 (commit 84a7a8c, runs/chip_release_1_2.rst) re-closed every level on the kit's own standard cell views,
revision 0.1.4, which every flow stage, the ECO, the partition views, the own checks and signoff read. Its top (top-31)
missed setup by 0.310 ns on paths that carried hold delay cells. Release 1.1 (commit e221637,
runs/chip_release_1_1.rst, top-27 and flow-14) is the last release with positive setup slack at every level, measured
with the flow platform's 0.1.3 views. Release 1.0 is commit 1413841 (runs/chip_release.rst).

## Open items

Every miss of signoff's checks stands in `signoff/pending` with its figure. Of the checks of the kit that signoff does
not run, the recommended rules find nothing on rel22, and the antenna deck counting a diode from the layer that joins
it marks object_labeler (below); their misses are listed here by their own name and not in `signoff/pending`. In short
(top-37 and flow-20, runs/chip_release_1_5_layout.rst):

- Dense texture limits: one pixel a CLK cycle is carried within the limits and cases of specification 6.1. The
  random texture of about 500 object runs a line passes with the twelve seeds that were run, but has no bound of its
  own, and content whose folds need more pipeline slots than its runs leave can still count in QUEUE_FULL.
- Short line: each labeler's late retire unit retires a short line's leftover runs beside the next line
  (specification 5.8), and every cut_children case of specification 6.1 passes at both rates. A next line still waits
  while three lines hold more than 512 runs of a level and the line two back is kept (the labeler unit case cut holds
  the object stream for up to about 170 cycles), and a second short line in a row waits at the line start after it.
  The object level's worst case after a short line (all 256 leftover RETIREs with their folds, beside a dense next line
  with its own folds) needs about 2,300 slots in 2,100 cycles and is not shown to drain. After a short line, labels
  absorbed on the line before it, and the child labels that share their list, can be free a line late (specification
  2.5); the reference models of the benches do not hold that exception, and no test reaches it.
- Absorbed labels: a previous-line run whose label was absorbed more than four runs after its entry was written, and
  not into the held root, costs one probe on node table port A, one for each hop of a chain of absorbed labels, and
  runs of one label that do not meet in the four-entry prefetch queue each take their own probe. A probe that has not
  returned when its run reaches the matcher leaves that run to the modify stage's replay, and a FOLD into such a run
  still takes two slots. Every arches case of specification 6.1 passes at both rates on the RTL of commit 20190f8,
  which no layout holds yet.
- Size: the probes and the late retires bring object_labeler to 18,304 cells at signoff's synthesis (flow-20; 19,203
  on flow-21 with the arches mends), over its size check's 15,000 (`signoff/pending`), and defect_labeler to 10,988
  on flow-19, within its 13,500.
- Core utilization: the top's floorplan holds 57.6% of its core in cells and SRAMs (`make target-utilization`,
  top-37), against the 52% at which the specification starts it. The outline was fixed at RTL freeze, and the mends
  since then added about 4,200 cells to object_labeler, whose band grew from 181 to 200 rows, and about 1,140
  flip-flops to run_dispatch.
- Top timing (top-37, rel22): signoff reads -0.259 ns of setup at 9 endpoints in func and mbist, the worst from
  u_defect's close_line[2] into u_tree_manager's object queue count, and -0.015 ns of hold in shift at 3 endpoints
  (D[7] into u_capture). The ECO's band-output step (commit e7db6b0) buffers a band output's loads but leaves the
  net's antenna diodes on the band's side, up to 900 um away, so five diode pins are over the slew limit (2.712 ns
  against 2.507 ns), and two BIST broadcast outputs carry 322.6 and 304 fF against 300 fF. The first ECO of top-37,
  without that step, read -0.310 ns at 24 endpoints. The static drop on VSS is 2.40% against the top's 2%.
- Top DRC, main rules (top-37): global Metal2 density 33.9% against 35% (M2.j) after the fill at the kit's least
  filler space. NW.b1 marks nothing since the bands sit on the core's row grid (commit 5f2f7ac).
- Macro clock lead against every register leaf of the chip: 1.040 to 1.129 ns on top-37 (rel22), against 0.9 to
  1.1 ns (16 of 48 SRAM clock pins out of range). Against their own level's registers the leads are 1.020 to 1.063 ns
  (object) and 0.996 to 1.018 ns (defect) on flow-20.
- Mutants (release 1.5): the top catches 24 of 30 over all modules with its extra benches, and object_labeler 25 of
  30 on flow-20, against 26 needed; defect_labeler's mutant run stops on the specification's speckle case. Of the new
  survivors, the late retire unit's start index bit is always 0, and a relabel of an unlabeled prefetch entry changes
  a label that nothing reads; `signoff/pending` gives every survivor with its reason.
- Strict antenna deck: two gate shapes inside object_labeler's node table g_node[2] reach a ratio of 241 on flow-20
  (246 on flow-21) at Metal4, near the address pins of both ports; the band's diode in front of each SRAM input does
  not count for them. signoff's own antenna check passes.
- Tests of the specification written before release 1.5: their partition cases and labeler unit reference hold a
  closed child region's label until two lines after its close, and release 1.5 frees it at the next line start
  (specification 2.5), which the limit of 256 open nodes a level needs after a short line. The partition case
  defect_speckle therefore fails at its 258th close (`signoff/pending`), and the labeler unit case defect_exhaust
  fails its 4 runs of `tests/unit/labeler/run.sh` (54 of 58 pass on release 1.5's RTL). The cut-line unit cases
  of `run_cut.sh` pass, 16 of 16. The specification's partition cases also hold a random end field in each LINE_END,
  which is now the cut mark; every other partition case passes with them.
- Routing top_layer: signoff counts the chip's ports, which are the bond pads on TopMetal2, so the check cannot
  pass on a pad-ring chip (tried again with signoff 1.6d on top-26, top-27, top-30, top-31, top-32, top-33, top-34, top-35 and top-37: the
  same 41 ports). The row is a tool row, and the own check `make target-top-layer` stands in for it.
- Top DRC: signoff's flattened copy of the chip keeps a partition's metal but not its vias, and the kit's extra rule
  decks then mark the stubs left inside the partitions. The top's run therefore leaves the extra rules out, as signoff
  does at a release over 10,000 cells (`extra_rules = false` in signoff/ccl_chip.toml), and the own check
  `make partition-gds` stands in for the partitions: each partition in the chip's GDS must equal, shape for shape,
  the GDS that its own sign-off passed DRC on, extra rules included.
- Stuck-at test: 2,776 patterns reach 86.27% test coverage with the capture patterns alone (95% is the usual aim,
  top-33). Asynchronous resets and the SRAMs' shadow are the largest untestable classes
  (`make atpg`).
- Top mutant 26 (u_spi_port.u_ack_sync.q inverted) survives every bench. It only changes one load of the SPI read
  register after RSTN, which the next read frame overwrites before MISO shows it. A model check of spi_port against the
  mutant with TEST_MODE tied low (Yosys clk2fflogic and ABC pdr, from the all-zero state, not part of `make test`) found
  no difference at its outputs, and 5 random simulations with RSTN pulses at random times found none at MISO. signoff's own
  equivalence proof of the mutant stopped at its time limit.
- A short RSTN: the SPI port's request synchronizer has no reset, so an RSTN pulse under about 3 CLK cycles after an odd
  number of register accesses makes the CLK side read register 0 once after the release. Reads have no side effects,
  and the interface specification gives no minimum RSTN width.
- Known weaknesses: six timing exceptions have no proof or assertion (doc/exceptions.rst, section 6); the FIFO's read
  side and the intake's counts take an OR of the datapath and PCLK resets, whose release from the PCLK side is waived
  on its reason (signoff/ccl_chip.toml) and timed by no check; the two tie cells of the SPI port's reset_seen flag
  drive nothing after the scan flow; flow.sdc's 5 ns reset tree bound reaches the flow only up to the floorplan;
  the views target always rewrites the views; `make ccl_chip-*` rebuilds stale partitions, so partition targets must
  not run beside it; the partitions' fill is laid at the top over the bands; the ECO's timing estimates read up to
  0.3 ns better than sign-off, which its margins allow for; the ECO's shift-mode guard closes every net under 2.0 ns
  of func setup slack to hold cells for all its loads (10,327 nets on top-34, rel18f), and an endpoint gets delay
  cells of its own only where each, counted as 0.8 ns, fits in its func slack over the margin; the ECO's long-net rule
  covers only the nets that it changes and that a top cell of strength 1 or 2 drives, not a band's output pin; the ECO's
  band clock trim has the steps of the delay cells that it may choose or bypass, and is sized before the ECO's other
  clock steps; the ECO's gated branch step balances each branch's mean against the register tree's, not the pairs of
  registers that a path joins; `make handoff` reruns the ECO whenever the ECO's files have changed since the build. Each band's twelve
  ports in the gaps between two SRAMs (clk, rst_n, test_mode, scan_en, scan_in, scan_out) have no row near them and get
  no diode of their own; the diodes beside the gates that they drive stand for them. A diode beside a gate protects it
  only where the router joins the two on a low layer, which no flow step checks; the strict antenna deck is the check.
  The ECO's diode outside a band input pin can be legalized about 45 um away, into the crowded channel west of the
  bands (rel19).

## Using the repository

The commands below are the ones that a user of this repository needs.

| Command | What it does |
|---|---|
| `make test` | The test command, called by CI: signoff's lock, design, bench, coverage and mutant checks of `ccl_chip`, each partition's design and bench, and the reference model's self-test |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-grt` | The flow of a partition up to that stage (LEVEL is object_labeler or defect_labeler; the top's targets are in flow/ccl_chip/rules.mk) |
| `make check-floorplan-LEVEL` | The floorplan and scan targets of a placed level |
| `make early-LEVEL` | `signoff run --early` on a level |
| `make ccl_chip-final`, `make ccl_chip-eco`, `make ccl_chip-sealed` | The top to GDS, its timing ECO on the routed database, and its seal ring and fill |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run --record` on each level, and the own checks |
| `make pin-bench` | The pin testbench of the chip, its standard set of runs (short lines, pixel FIFO restarts, in-flight pixels, SPI frames cut by RSTN, dense texture, fold traffic at the limits, child closes past a short line's end); the runs that pass are also an extra bench of signoff's coverage and mutant checks |
| `tests/unit/labeler/run.sh`, `tests/unit/labeler/run_cut.sh` | The labeler unit testbenches on the specification's unit cases (all lines full), and on the cases of lines cut short that `cut_ref.py` adds to the specification's reference |
| `tests/unit/resets/run.sh` | The unit testbenches of the pixel FIFO restart and the SPI frame reset (`RTL=folder` runs them on another copy of `rtl/`) |
| `make own-checks`, `make own-selftests` | The project's own checks (four-state reset check, pin testbench, scan shift, targets, top routing layer, partitions in the chip GDS, flat timing, strict antenna deck, the kit's recommended rules), and each check failing on a bad input |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and delivered SDC of every level in build/handoff |
| `make delivered-sdc`, `make delivered-sdc-selftest` | Each level's SDC of each mode made to stand alone on the routed netlist and read back against the committed slacks (part of `make handoff`), and the read-back failing on a bad file |
| `make mux-arc-trace` | The endpoints that func.sdc's disabled test clock mux arcs change on the top's signoff netlist |
| `make handoff-reports` | The pad list (`make pad-list`), the excepted endpoints (`make exception-table`), the BIST results (`make bist-report`), the stuck-at patterns and coverage (`make atpg`) and the manifest with checksums (`make manifest`), in build/scripts |
| `bash .ci/run` | Continuous integration (about 21 minutes; it installs make, PyYAML and pytest from Debian's packages where they are missing) |

Required tools, as installed on the build machine: `signoff`, the project's sign-off, configured in `signoff/`;
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`); Yosys 0.69 with read_slang; Verilator 5; Icarus Verilog 13;
KLayout; Python 3.11 with pytest, and python-sat for the stuck-at test generator (`make atpg`, which CI does not run);
g++; and the IHP SG13G2 kit in `$PDK_ROOT`. Results go to `build/`, which a fresh
checkout creates.

The documents are `doc/plan.rst` (the specification), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (the review table), `doc/handoff.rst` (the hand-off notes), `doc/exceptions.rst` (the
timing exceptions) and `runs/index.rst` (the run table and the run records). The reference
model is `model/ccl_model.py`, and `python3 model/make_cases.py` regenerates the bench cases in `tests/cases/`.
