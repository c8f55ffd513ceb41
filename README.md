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
which the object level replayed. Every cut_children and arches case of specification 6.1 now passes at 80 MHz, and at
the CLK frequency every one but the arches with child pixels, whose folds need more pipeline slots than their runs
leave. The layouts were made again from commit 81f5d3f in record run rel20
(runs/chip_release_1_5.rst), with no flow or floorplan change: the partitions as flow-19 and the top as top-36.
object_labeler, whose band was still 181 rows high, filled 65.8% of the area beside its macros at placement against
the 50% to 60% planned and ends SIGNOFF FAIL on flow-19: setup -1.365 ns in func and mbist (791 endpoints, the worst
from the matcher's decision through the pop into the clock gates of the prefetch and operation queue entries), 20 of
30 mutants caught, and its size (18,264 cells against 15,000); the slack and size rows are now in `signoff/pending`.
defect_labeler ends SIGNOFF OPEN on its mutants (20 of 30). Commit 4265184 then grows the object band to 200 rows,
where it places at 55.4% with no setup miss at placement; no layout of the top has that band yet. The top was routed as top-36, but its ECO stopped at
its own global route with a router error (GRT-0183, heap underflow during 3D maze routing, on the net that the ECO
adds beside the CLK pad), so top-36 has no seal ring or sign-off, and the last top with a finished layout and sign-off
is top-35 of commit 0c4789a (record run rel19, release 1.4's RTL), and 115 MHz at the top is a miss: top-35 read
setup -0.013 ns at one endpoint in func and mbist, and object_labeler now misses by 1.365 ns on flow-19. After the
layouts, the partition cases of lines cut short found that two probes of absorbed labels in consecutive cycles gave
the first alias to the second label's runs (commit 40e5069); commit 84af221 mends it, so flow-19 and top-36 carry that
fault. The kit's antenna deck with a diode counted only from the layer that joins it, and the kit's recommended
rules, which signoff does not run, find nothing on flow-19 (`make antenna-strict-LEVEL`, `make drc-recommended-LEVEL`).
The figures below are those of rel20 for the partitions and rel19 for the top unless marked.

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
since top-29's ECO left -0.364 ns at u_event_output/count[5] through the count's adder. In commit 568e45a each rule unit sums its ratio product V x A in carry-save form in the cycle the record arrives and keeps the two rows, so that the evaluation cycle holds one carry-save sum and one compare, and every register of the event port that event_valid reaches takes its next state through one kept multiplexer, since top-30 missed setup by 0.747 ns from u_rule_evaluator/record_area through the product's compare and the reject decision into u_event_output/held_xmax (the record's inputs had 5.7 ns to spare). Release 1.3 changes the top's RTL for four defects found at the chip's pins: in commit 0fe4290 the tree manager holds a child close at its queue head until the object level has finished the parent line, in commits e9a26d3 and ae2bd12 the pixel FIFO ends a session by a four-phase handshake and counts every word that it discards at a datapath reset, and in commit a8c419a the SPI frame logic stays in reset after RSTN until CSN has been high. Release 1.4 changes the RTL for two losses found at the chip's pins: in commit 455faa8 run_dispatch's stream queues hold 16 items, and in commit 3ba00b1 the object level carries folds beside its runs (specification, sections 5.3, 5.6 and 6.1). Release 1.5 changes the RTL for the two losses that release 1.4 left: in commit 09c9f30 the object level probes the alias of every absorbed label ahead of its previous-line runs, in commit cfb416e each labeler retires a short line's leftover runs beside the next line in a late retire unit, over a run buffer whose lines follow each other around its 512 entries, in commits f013602 and 2d220ce a child region's label is free from the line after its close and a late close frees its label at once, and in commit 81f5d3f the prefetch queue forms its label compares before the pop and keeps its last-run flags as registers, since a trial layout of the merged RTL missed setup by 0.89 ns at global route through them (specification, sections 2.5, 4.2, 5.3 to 5.8 and 6.1). Cells from the flow's synthesis (flow-19, top-36): ccl_chip 22,828, object_labeler 20,441, defect_labeler 12,009 (used twice), 67,287 in all, with 12 SRAMs (flow-17 and top-34: 59,746). The outline fixed at RTL freeze, now a goal of the locked limits:
die 2,781 x 2,886 um (8,025,966 um2), core 2,060.64 x 2,162.16 um, aspect ratio 1.04:1, utilization 51.5%
(`make target-utilization`, top-35: 55.4%, a miss listed below).

![ccl_chip routed (top-35, with the ECO, rel19)](doc/images/ccl_chip.png)

![object_labeler routed (flow-18)](runs/images/object_labeler_flow18.png)

## Targets and results

The targets of the specification are listed below against the measured figures of the latest layouts (flow-18 and
top-35 in rel19, see runs/chip_antenna_ring.rst; release 1.4's runs in runs/chip_release_1_4.rst), with the kit's 0.1.4
cell views. Bench figures are signoff's bench check in `make test` on the committed RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns) in every mode | release 1.5: object_labeler **-1.365 ns** in func and mbist (791 endpoints, band of 181 rows), defect_labeler +0.306 ns; no signed top of release 1.5. Release 1.4: object_labeler +0.326 ns, defect_labeler +0.520 ns, ccl_chip **-0.013 ns** in func and mbist (one endpoint, from u_defect's prog_line[3] into u_tree_manager), +0.567 ns in shift | flow-19 (rel20); flow-18, top-35 (rel19) |
| Hold, fast corner | no violation | release 1.5: object_labeler +0.012 ns, defect_labeler +0.018 ns. Release 1.4: object_labeler +0.025 ns, defect_labeler +0.025 ns; ccl_chip +0.101 ns in every mode (+0.186 ns in shift at the slow corner) | flow-19 (rel20); flow-18, top-35 (rel19) |
| Throughput | at most 2,100 CLK cycles per line | 2,100 with no loss counter moved on the sustained workload; dense object texture with child closes, every short line (cut_children) case and the arches of the pin bench with no QUEUE_FULL at 80 MHz, and at the CLK frequency all but the arches with child pixels (QUEUE_FULL 151 and 195), within the limits that specification 6.1 states | CI's `make test` on 4265184 (bench test=workload); pin bench on 81f5d3f and 84af221 |
| Close latency | at most 24 CLK cycles | 24, with the worst case of 18 objects closing at x = 2047 in the bench | signoff's bench on 81f5d3f (test=latency) |
| Memory BIST | at most 16,000 CLK cycles, every macro clean | 10,365 cycles, all 12 macros clean, on the RTL (`make test` on 21987f9) and on top-35's final netlist (signoff gatesim) | 21987f9, top-35 (rel19) |
| Size | about 31,000 cells, RULE_COUNT 4 to 12 | 67,287 cells from the flow's synthesis with RULE_COUNT = 4 (59,746 on release 1.4) | flow-19, top-36 (rel20) |
| Core utilization | 52% at the start, outline fixed at RTL freeze | 55.4% at the top's floorplan (`make target-utilization`, **miss**; top-35 keeps top-34's floorplan) | top-35 (rel19) |
| Macro clock lead | 0.9 to 1.1 ns at the slow corner | against the registers of their own level: 1.047 to 1.058 ns (object), 1.060 to 1.070 ns (defect) on flow-19 (1.026 to 1.039 and 1.031 to 1.050 ns on flow-18); against their own band's registers on top-35 1.027 to 1.051 ns; against all register leaves of the chip **0.994 to 1.160 ns** (`make target-clock-lead-ccl_chip`) | flow-18, top-35 (rel19) |
| Static IR drop, sustained workload | 3% per rail, shared as 1% in each partition and 2% at the top | object_labeler 0.102% (VDD) and 0.089% (VSS), defect_labeler 0.106% and 0.103%; the top 1.77% (21.2 mV, signoff's worst rail) | flow-18, top-35 (rel19) |
| Supply pads | within DC electromigration limits | worst supply pad at 2.07% of its DC limit (`make target-pad-current`) | top-35 (rel19) |
| DRC and LVS | clean | both partitions clean, extra rules included, on flow-19 and flow-18; the top's LVS clean, its DRC (main rules) **265 markers**: 264 of NW.b1 along the object band's lower edge and global Metal2 density 33.9% against 35% (M2.j); the kit's recommended rules, which signoff leaves out, mark nothing on any level outside the pad ring's own cells (`make drc-recommended-LEVEL`; TM2.bR at the core ring on top-34) | flow-19 (rel20), flow-18, top-35 (rel19) |
| Antenna, kit deck counting a diode from the layer that joins it | ratio 200, up to 220 may stand | no gate shape over 200 in object_labeler or defect_labeler on flow-19, nor in the sealed top-35 (`make antenna-strict-LEVEL`; top-34 had 12 over 220) | flow-19 (rel20), top-35 (rel19) |
| Scan | four chains within 2% | 794 flip-flops (object), 527 or 528 flip-flops (defect) on flow-19 (688 or 689 and 491 or 492 on flow-18); chip: 2,872 to 2,876 flip-flops a chain (0.14%); every chain flushes in simulation with the SRAM port rules | flow-18, top-35 (rel19) |
| Coverage | 90% of lines and branches | ccl_chip 99.1% / 98.1% (chip bench alone, `make test` on commit 21987f9; 99.3% / 98.6% with its extra benches, top-35), object_labeler 99.4% / 98.5%, defect_labeler 96.8% / 94.6% (lines / branches, each partition by its own bench alone) | flow-17; `make test` on 21987f9; top-35 (rel19) |
| Mutants | 85% over all modules, 70% in control | see the table below | flow-17; `make test` on 21987f9 |

The mutant figures of each level on release 1.5's RTL are listed below: for the partitions from signoff's runs on
flow-19 (rel20) and from its mutant runs with the partition cases of lines cut short (commits ff7c301 to 40e5069, run at
commit 90ba7db's tree), and for the top from CI's `make test` on commit 4265184. At a release only a level's
own design bench counts. Each partition's design bench is the partition testbench (tests/bench/labeler_tb.sv), with the
cut-line cases, the chip bench (and for defect_labeler the progress handover testbench) as extra benches. Every survivor
is listed with its reason in `signoff/pending`.

| Level | All, with the extra benches | Control, with the extra benches |
|---|---|---|
| ccl_chip | 24 of 30 (80%, **miss**; 70% by the chip bench alone) | 17 of 20 (85%) |
| object_labeler | 20 of 30 on flow-19 (**miss**); 25 of 30 with the cut-line cases (**miss**) | 14 of 20; 18 of 20 |
| defect_labeler | 20 of 30 on flow-19 (**miss**); 25 of 30 with the cut-line cases (**miss**) | 16 of 20; 18 of 20 |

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
| Previous-line runs whose labels were absorbed more than eight label changes earlier: each was found stale in the modify stage and replayed with the operations behind it, so 85 arches whose middle column absorbs each arch overflowed the object stream (QUEUE_FULL 2 to 7 at 80 MHz, 146 at the CLK frequency with no child pixels) | The object level marks every absorbed label, and the prefetch queue probes the alias of a marked label on node table port A in a slot that the pipeline leaves, ahead of the run's turn in the matcher (commit 09c9f30; specification 5.3 and 6.1) | pin bench arches a, b and c, once and three times: fail on the RTL of commit 203cf60 (QUEUE_FULL 2 to 438), pass at the rates of specification 6.1 |

The tests were added ahead of the mends (commit 203cf60). The layouts of commit 81f5d3f (record run rel20) gave the
verdicts below (signoff 1.6d). The top was routed as top-36, and its ECO stopped at its global route with a router
error (GRT-0183), so the seal ring and sign-off of top-36 were not run.

| Level | signoff | What keeps it open |
|---|---|---|
| object_labeler (flow-19) | SIGNOFF FAIL, 24 passed | failed: slack (setup -1.365 ns in func and mbist), mutants (20 of 30); open: size (18,264 cells) |
| defect_labeler (flow-19) | SIGNOFF OPEN, 26 passed | open: mutants (20 of 30) |
| ccl_chip (top-36) | not run | its ECO stopped with a router error (GRT-0183), so seal ring and sign-off were not run |

The slack and both partitions' mutants now stand in `signoff/pending`. object_labeler's band of 181 rows held 65.8% of
the area beside its macros at placement, against the 50% to 60% planned, so commit 4265184 grows it to 200 rows, where
it places at 55.4% with no setup miss at placement. That band has not been routed, and no top has been laid out with
it. The object level's worst paths on flow-19 end at clock gates that take the matcher's decision: each prefetch
entry's gate opens on the pop, and each operation queue entry's gate on the push. A gate opened for the free entry at
the queue's tail whatever is pushed passed the pin testbench and the labeler unit testbenches in a trial, but is not
in this release. The partition cases of lines cut short (commits ff7c301 to 40e5069) found, after the layouts, that two
probes of absorbed labels granted in consecutive cycles gave the first alias to the second label's runs; commit
84af221 mends it, and the layouts of rel20 carry the fault. At the CLK frequency the arches with child pixels still count
QUEUE_FULL (151 and 195), since their folds into absorbed parents need about seven pipeline slots for every six
pixels, beyond the budget that interface specification 3.4 states.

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

Every miss of signoff's checks stands in `signoff/pending` with its figure. The checks of the kit that signoff does not
run (the antenna deck counting a diode from the layer that joins it, and the recommended rules) find nothing on rel19; a
miss of theirs would be listed here by its own name and not in `signoff/pending`. In short (top-35 and flow-18,
runs/chip_antenna_ring.rst):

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
- Absorbed labels: a previous-line run whose label was absorbed costs one probe on node table port A, one for each
  hop of a chain of absorbed labels, and runs of one label that do not meet in the four-entry prefetch queue each take
  their own probe. A probe that has not returned when its run reaches the matcher leaves that run to the modify
  stage's replay. The arches with child pixels count QUEUE_FULL at the CLK frequency (specification 6.1).
- Size: the probes and the late retires bring object_labeler to 18,264 cells at signoff's synthesis (flow-19), over its
  size check's 15,000 (`signoff/pending`), and defect_labeler to 10,988, within its 13,500.
- Core utilization: the top's floorplan holds 55.4% of its core in cells and SRAMs (`make target-utilization`,
  top-35, whose floorplan is top-34's), against the 52% at which the specification starts it. The outline was fixed at
  RTL freeze, and the mends since then added about 4,200 cells to object_labeler and about 1,140 flip-flops to
  run_dispatch.
- Top timing (top-35, rel19): signoff reads -0.013 ns of setup at one endpoint in func and mbist, from u_defect's
  prog_line[3], whose band pin drives 368 fF through eight loads with a slew of 2.32 ns, into u_tree_manager's
  fold_peak[1]. Hold is met in every mode (+0.101 ns), and every clock pin is within its slew limit. Seven loads of
  u_defect's close_x[0] exceed the slew limit (2.552 ns against 2.507 ns). Both come from band output pins that drive
  long nets unbuffered, which no ECO step buffers (top-34 had the same kind of miss, -0.191 ns from close_x[10], with
  the ECO of commit 18b9cd7). The flat check of every level together reads -0.099 ns of setup and +0.037 ns of hold
  (`make flat-timing`).
- Top DRC, main rules (top-35, as top-34): 264 markers of NW.b1 in one line along the lower edge of u_object, where the
  floorplan snaps the band to 0.42 um instead of the 3.78 um row pitch, so the top's last row of fill cells ends 2.1 um
  below it; and global Metal2 density 33.9% against 35% (M2.j) after the fill at the kit's least filler space. The
  first needs the bands on the row pitch, which is a new floorplan of the top.
- Macro clock lead against every register leaf of the chip: 0.994 to 1.160 ns on top-35 (rel19), against 0.9 to
  1.1 ns (32 of 48 SRAM clock pins out of range). The ECO sizes its band clock trim on its source, before its own clock
  steps move the bands' and the top's registers. Against their own band's registers the leads are 1.027 to 1.051 ns.
- Mutants (release 1.5): the top catches 24 of 30 over all modules with its extra benches, and each partition 25 of 30
  with the cut-line cases (20 of 30 on flow-19), against 26 needed. Of the new survivors, the late retire unit's start
  index bit is always 0, and a relabel of an unlabeled prefetch entry changes a label that nothing reads;
  `signoff/pending` gives every survivor with its reason.
- Tests of the specification written before release 1.5: their partition cases and labeler unit reference hold a
  closed child region's label until two lines after its close, and release 1.5 frees it at the next line start
  (specification 2.5), which the limit of 256 open nodes a level needs after a short line. The partition case
  defect_speckle therefore fails at its 258th close (`signoff/pending`), and the labeler unit case defect_exhaust
  fails its 4 runs of `tests/unit/labeler/run.sh` (54 of 58 pass on release 1.5's RTL). The cut-line unit cases
  of `run_cut.sh` pass, 16 of 16. The specification's partition cases also hold a random end field in each LINE_END,
  which is now the cut mark; every other partition case passes with them.
- Routing top_layer: signoff counts the chip's ports, which are the bond pads on TopMetal2, so the check cannot
  pass on a pad-ring chip (tried again with signoff 1.6d on top-26, top-27, top-30, top-31, top-32, top-33, top-34 and top-35: the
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
