# bajada-ccl

bajada-ccl is a line-scan defect labeler for nut and fruit sorters, in IHP SG13G2 at 115 MHz. It takes one
2,048-pixel, 8-bit NIR line at a time from a camera on the west pads, labels the connected regions of three nested pixel
classes (object, defect, severe defect) with 8-connectivity, and keeps each open region's totals in SRAM node records.
When an object closes, its folded defect totals are tested against programmable ratio rules, and a rejected object
leaves the east pads as a two-beat event with its x-extent. A mode 0 SPI port sets thresholds and rules, reads counters
and runs a March C- memory BIST over all twelve two-port SRAMs. The chip has three levels: the top `ccl_chip` with the
pad ring, and the hardened labeler partitions `object_labeler` (u_object) and `defect_labeler` (u_defect, u_severe).

The chip is not signed off. Release 1.2 (section below) re-closes the levels on the kit's own standard cell views
(revision 0.1.4), which every flow stage, the ECO, the partition views, the own checks and signoff now read in place
of the flow platform's 0.1.3 copy. Its record run is one `make signoff THREADS=7` on commit eeec4b5 from an empty
build folder (rel12d, runs/chip_release_1_2.rst), which built flow-16 for the partitions and top-31 for the top.
object_labeler signs off (SIGNOFF PASS, also with `--release`), with +0.049 ns of setup slack. defect_labeler ends
SIGNOFF OPEN with mutant coverage its only miss, with +0.142 ns of setup slack. The top fails setup by 0.310 ns in func
and mbist, on paths that carry hold delay cells, two of them added by the ECO's shift-mode hold pass after the FIFO's
read multiplexer (u_pixel_input/u_fifo.read_binary[0] into u_run_coder/compare_class[2]). top-30's miss behind the
reject decision (-0.747 ns) and its lockup latch clock slew are fixed. Hold is positive in every mode at every level.
18 of the project's 19 own checks pass, and flat timing misses with the top. Release 1.1 (commit e221637, top-27 and
flow-14) remains the last release with positive setup slack at every level, measured with the 0.1.3 views.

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
since top-29's ECO left -0.364 ns at u_event_output/count[5] through the count's adder. In commit 568e45a each rule unit sums its ratio product V x A in carry-save form in the cycle the record arrives and keeps the two rows, so that the evaluation cycle holds one carry-save sum and one compare, and every register of the event port that event_valid reaches takes its next state through one kept multiplexer, since top-30 missed setup by 0.747 ns from u_rule_evaluator/record_area through the product's compare and the reject decision into u_event_output/held_xmax (the record's inputs had 5.7 ns to spare). Cells from the flow's synthesis (flow-16, top-31): ccl_chip 19,081, object_labeler 11,770, defect_labeler
10,533 (used twice), 51,917 in all, with 12 SRAMs. The outline fixed at RTL freeze, now a goal of the locked limits:
die 2,781 x 2,886 um (8,025,966 um2), core 2,060.64 x 2,162.16 um, aspect ratio 1.04:1, utilization 51.5%
(`make target-utilization`, top-31: 51.6%).

![ccl_chip routed (top-31)](doc/images/ccl_chip.png)

## Targets and results

The targets of the specification are listed below against the measured figures of the release 1.2 run (flow-16 and
top-31, see runs/chip_release_1_2.rst, with the kit's 0.1.4 cell views). Bench figures are signoff's bench check in
that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns) in every mode | routed and extracted setup slack: object_labeler +0.049 ns, defect_labeler +0.142 ns (func); ccl_chip **-0.310 ns** in func and mbist (**miss**), +2.479 ns in shift; flat across the hierarchy: see the own checks in the run record | flow-16, top-31 |
| Hold, fast corner | no violation | object_labeler +0.027 ns, defect_labeler +0.045 ns; ccl_chip +0.078 ns in func and mbist, +0.025 ns in shift | flow-16, top-31 |
| Throughput | at most 2,100 CLK cycles per line | 2,100 with no loss counter moved | top-31, bench test=workload |
| Close latency | at most 24 CLK cycles | 24, with the worst case of 18 objects closing at x = 2047 in the bench | top-31, bench test=latency |
| Memory BIST | at most 16,000 CLK cycles, every macro clean | 10,365 cycles, all 12 macros clean, on the RTL and the final netlist (signoff bench and gatesim) | top-31 |
| Size | about 31,000 cells, RULE_COUNT 4 to 12 | 52,026 cells from the flow's synthesis with RULE_COUNT = 4 | flow-16, top-31 |
| Macro clock lead | 0.9 to 1.1 ns at the slow corner | against the registers of their own level: 1.011 to 1.057 ns (object), 1.025 to 1.035 ns (defect); against all register leaves of the chip: 1.007 to 1.060 ns (`make target-clock-lead-ccl_chip`) | flow-16, top-31 |
| Static IR drop, sustained workload | 3% per rail, shared as 1% in each partition and 2% at the top | VDD: top 0.693%, object_labeler 0.106%, defect_labeler 0.093%; VSS: top 0.993%, object_labeler 0.103%, defect_labeler 0.107%; worst rail with its partition 1.100% (VSS) | flow-16, top-31 |
| Supply pads | within DC electromigration limits | worst supply pad at 1.89% of its DC limit; I/O pads 5 mA each from the output load estimate (`make target-pad-current`) | top-31 |
| DRC and LVS | clean | both partitions clean, extra rules included; top clean with the main rules, the extra rules left out as at a release (see below) | flow-16, top-31 |
| Antenna, kit deck counting a diode from the layer that joins it | ratio 200, up to 220 may stand | object_labeler none over 200, defect_labeler 2 gate shapes between 200 and 220 (worst 201); top: see the run record (`make antenna-strict-LEVEL`) | flow-16, top-31 |
| Scan | four chains within 2% | 543 or 544 flip-flops (object), 491 (defect); chip: 2,438 to 2,439 flip-flops (0.04% spread), every chain flushes in simulation with the SRAM port rules | flow-16, top-31 |
| Coverage | 90% of lines and branches | ccl_chip 99.3% / 98.5%, object_labeler 99.8% / 99.2%, defect_labeler 99.7% / 99.1% (lines / branches) | flow-16, top-31 |
| Mutants | 85% over all modules, 70% in control | see the table below | flow-16, top-31 |

The mutant figures of each level are listed below, from signoff's record run of each level (flow-16, top-31). At a
release only a level's own design bench counts. Each partition's design bench is the partition testbench
(tests/bench/labeler_tb.sv), with the chip bench as an extra bench.

| Level | Binding bench alone, all | Binding bench alone, control |
|---|---|---|
| ccl_chip | 25 of 30 (83.3%, **miss**; 26 of 30 with the rule_slots extra bench) | 15 of 20 (75%) |
| object_labeler | 27 of 30 (90%) | 18 of 20 (90%) |
| defect_labeler | 25 of 30 (83.3%, **miss**) | 19 of 20 (95%) |

Power with the chip bench's sustained workload (test=workload, typical corner, func) is 76.3 mW for the chip, of
which the pads take 7.2 mW and the partitions are counted with their own workload runs: object_labeler 17.7 mW and
defect_labeler 14.7 mW, each from the chip's workload scene at its ports with no stall (+test=object_workload and
+test=defect_workload of the partition testbench).

Cells at the first synthesis of each level were 18,399 (object_labeler), 14,586 (defect_labeler) and 29,743 (top,
RULE_COUNT = 8). A free list linked through the node records, smaller queues and a shared rule datapath brought them to
the figures above. Each rule costs about 670 cells, so RULE_COUNT = 4 is the count nearest to 31,000 cells in all, and
the design is still about 20,000 cells over it. The queues and the node-record forwarding network of the labelers, and
the scan flip-flops that every register becomes, take most of the difference (specification, section 10.1).

## Release 1.2

Release 1.2 re-closes the levels on the kit's own standard cell views (revision 0.1.4, about 3% slower at the slow
corner than the platform's 0.1.3 that release 1.1 was timed with). flow/lib/kit.mk points the flow, the ECO and the
partition views at the kit's cell Liberty of every corner, its technology and cell LEF and its pad ring, and the own
checks and signoff's corners (`lib` in each level's `[[corner]]`) read the same files. Its record run
(rel12d, runs/chip_release_1_2.rst) was one `make signoff THREADS=7` on commit eeec4b5 from an empty build folder,
from 05:59 to 08:57 UTC, which built flow-16 and top-31. `signoff run --release` and the hand-off package followed on
commit 84a7a8c in the same folder, which changes only the pending list, two hand-off report scripts and the review
table. signoff and `signoff run --release` on that build gave:

| Level | signoff | `--release` | What keeps it open |
|---|---|---|---|
| object_labeler | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed | nothing |
| defect_labeler | SIGNOFF OPEN, mutants | SIGNOFF FAIL, mutants | 25 of 30 mutants caught by its own bench |
| ccl_chip | SIGNOFF FAIL, 25 passed (clocks failed only on top-30's stale slew rows; again with the updated pending list: 27 passed, failed: levels, open: routing, slack) | SIGNOFF FAIL, 26 passed | setup -0.310 ns (func, mbist), routing top_layer (a tool row), defect_labeler's verdict; at a release also the chip bench's mutants (25 of 30) |

Slack against release 1.1, with signoff's extracted parasitics and 5% OCV (setup at the slow corner, hold at the
fast one):

| Level and mode | Setup 1.1 | Setup 1.2 | Hold 1.1 | Hold 1.2 |
|---|---|---|---|---|
| object_labeler, worst of func, mbist, shift | +0.080 | +0.049 (func) | +0.044 | +0.027 |
| defect_labeler, worst | +0.441 | +0.142 (func) | +0.059 | +0.045 |
| ccl_chip, func and mbist | +0.011 | **-0.310** | +0.100 | +0.078 |
| ccl_chip, shift | +2.000 | +2.479 | +0.087 (slow) | +0.025 (slow) |
| flat across the hierarchy (own check) | +0.011 | **-0.310** | +0.049 | +0.025 |

Closed in 1.2: every reader on the kit's 0.1.4 views, the partitions' timing on them, hold in every mode at every
level and flat, the clock slew at every pin (118 ps at worst), the chip's SRAM clock lead (1.007 to 1.060 ns), DRC
(main rules at the top, all rules in the partitions), LVS, static IR drop, supply pads, scan and BIST, delivered SDC
files that stand alone (`make delivered-sdc`), and the hand-off package of this build with its manifest (`make
handoff`). Five RTL changes and three ECO steps came from the worst paths (RTL freeze paragraph above, and section 3
of the record). Open in 1.2: the top's setup, on paths that carry hold delay cells of the flow and of the ECO's
shift-mode hold pass, and the items below.

## Release 1.1

Release 1.1 is commit e221637 for the design, its benches, its flow and its sign-off configuration, with the records
and documents that follow it. It differs from release 1.0 (commit 1413841, runs/chip_release.rst) in the top's ECO
alone: the ECO measures its routed source flat with each band's netlist and parasitics, as the clock lead check does,
and trims each band's tree-step delay cells so that the band's SRAM clock leads come out centred in their limits
(section 2 of runs/chip_release_1_1.rst). Its figures are those of the table above, from one
`make signoff THREADS=7` on an empty build folder, and `signoff run --release` on each level of that build gave:

| Level | `--record` (make signoff) | `--release` | What keeps it open |
|---|---|---|---|
| object_labeler | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed | nothing |
| defect_labeler | SIGNOFF OPEN, mutants | SIGNOFF FAIL, mutants | 24 of 30 mutants caught by its own bench, six survivors that no legal input at its ports shows |
| ccl_chip | SIGNOFF OPEN, 27 passed, routing and levels | SIGNOFF FAIL, 28 passed, routing and levels | routing top_layer (a tool row), defect_labeler's verdict |

Closed in 1.1: timing in every mode and corner at every level with positive slack, flat timing across the hierarchy,
the SRAM clock lead against the chip's register mean, DRC (main rules at the top, all rules in the partitions), LVS,
static IR drop and supply pad currents, the strict antenna deck, scan chains and their flush, the BIST results on RTL
and netlist, coverage, equivalence, crossings and the hand-off package (`make handoff`, `make handoff-reports`). Open
in 1.1: defect_labeler's mutants, the routing top_layer row of signoff, the top's setup margin of 0.011 ns, and the
items below.

## Open items

Every miss stands in `signoff/pending` with its figure. In short (top-31 and flow-16, runs/chip_release_1_2.rst):

- Mutants: defect_labeler catches 25 of 30 (85% needed) with its own bench. No port shows any of the five survivors
  under legal input (the fifth, an op.y bit into max_run, only changes x_max, which no defect port carries). The top's
  chip bench alone catches 25 of 30; the bench case rule_slots, an extra bench since the locked bench has signoff's
  twelve runs, brings it to 26, which counts for the record but not at a release.
- Routing top_layer: signoff counts the chip's ports, which are the bond pads on TopMetal2, so the check cannot
  pass on a pad-ring chip (tried again with signoff 1.6d on top-26, top-27, top-30 and top-31: the same 41 ports). The
  row is a tool row, and the own check `make target-top-layer` stands in for it: none of 29,906 signal nets of the top
  is wired above Metal5 (top-31).
- Top DRC: signoff's flattened copy of the chip keeps a partition's metal but not its vias, and the kit's extra rule
  decks then mark the stubs left inside the partitions. The top's run therefore leaves the extra rules out, as signoff
  does at a release over 10,000 cells (`extra_rules = false` in signoff/ccl_chip.toml), and the own check
  `make partition-gds` stands in for the partitions: each partition in the chip's GDS must equal, shape for shape,
  the GDS that its own sign-off passed DRC on, extra rules included.
- Top setup: -0.310 ns in func and mbist at the slow corner (top-31), 22 endpoints. The paths carry hold delay cells:
  two from the ECO's shift-mode hold pass after the FIFO's read multiplexer, which sees no func setup, and the flow's
  own on rec_area into the rule units and on the tree manager's queue count (runs/chip_release_1_2.rst, section 3).
  Flat timing fails with it.
- Stuck-at test: 2,782 patterns reach 86.24% test coverage with the capture patterns alone (95% is the usual aim,
  top-31). Faults that only the chain flush shows are credited to it without a simulation of their own, which gives
  100.00% (none aborted). Asynchronous resets (8,924 faults) and the SRAMs' shadow (8,575) are the largest
  untestable classes (`make atpg`).
- Known weaknesses: six timing exceptions have no proof or assertion (doc/exceptions.rst, section 6); the views target always
  rewrites the views; `make ccl_chip-*` rebuilds stale partitions, so partition targets must not run beside it; the
  partitions' fill is laid at the top over the bands; the ECO's timing estimates read up to 0.3 ns better than
  sign-off, which its margins allow for; the ECO's shift-mode hold pass sees no func setup, and the unhold step takes
  the flow's hold cells off failing paths only, not off those under the setup margin; the ECO's long-net rule covers only the nets that it changes; the ECO's band
  clock trim has the steps of the delay cells that it may choose or bypass (u_defect's -0.137 ns wanted on top-31, -0.066 ns
  reached), and it is measured on the ECO's source, before the repair that follows it; the ECO's gated
  branch step balances each branch's mean against the register tree's, not the pairs of registers that a path joins;
  `make handoff` reruns the ECO whenever the ECO's files have changed since the build, which deleted top-30's routed
  database once in the release run (runs/chip_release_1_2.rst, section 7).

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
| `make own-checks`, `make own-selftests` | The project's own checks (four-state reset check, scan shift, targets, top routing layer, partitions in the chip GDS, flat timing, strict antenna deck), and each check failing on a bad input |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and delivered SDC of every level in build/handoff |
| `make delivered-sdc`, `make delivered-sdc-selftest` | Each level's SDC of each mode made to stand alone on the routed netlist and read back against the committed slacks (part of `make handoff`), and the read-back failing on a bad file |
| `make mux-arc-trace` | The endpoints that func.sdc's disabled test clock mux arcs change on the top's signoff netlist |
| `make handoff-reports` | The pad list (`make pad-list`), the excepted endpoints (`make exception-table`), the BIST results (`make bist-report`), the stuck-at patterns and coverage (`make atpg`) and the manifest with checksums (`make manifest`), in build/scripts |
| `bash .ci/run` | Continuous integration (about 15 minutes) |

Required tools, as installed on the build machine: `signoff`, the project's sign-off, configured in `signoff/`;
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`); Yosys 0.69 with read_slang; Verilator 5; Icarus Verilog 13;
KLayout; Python 3.11 with pytest, and python-sat for the stuck-at test generator (`make atpg`, which CI does not run);
g++; and the IHP SG13G2 kit in `$PDK_ROOT`. Results go to `build/`, which a fresh
checkout creates.

The documents are `doc/plan.rst` (the specification), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (the review table), `doc/handoff.rst` (the hand-off notes), `doc/exceptions.rst` (the
timing exceptions) and `runs/index.rst` (the run table and the run records). The reference
model is `model/ccl_model.py`, and `python3 model/make_cases.py` regenerates the bench cases in `tests/cases/`.
