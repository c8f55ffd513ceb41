# bajada-ccl

bajada-ccl is a line-scan defect labeler for nut and fruit sorters, in IHP SG13G2 at 115 MHz. It takes one
2,048-pixel, 8-bit NIR line at a time from a camera on the west pads, labels the connected regions of three nested pixel
classes (object, defect, severe defect) with 8-connectivity, and keeps each open region's totals in SRAM node records.
When an object closes, its folded defect totals are tested against programmable ratio rules, and a rejected object
leaves the east pads as a two-beat event with its x-extent. A mode 0 SPI port sets thresholds and rules, reads counters
and runs a March C- memory BIST over all twelve two-port SRAMs. The chip has three levels: the top `ccl_chip` with the
pad ring, and the hardened labeler partitions `object_labeler` (u_object) and `defect_labeler` (u_defect, u_severe).

The chip is not signed off. Release 1.1 (section below) is every level rebuilt from an empty build folder by
`make signoff THREADS=7` on commit e221637 in 2 hours 48 minutes: flow-14 for the partitions (again, with the same figures), top-27
for the top, with its scripted ECO on the routed database and its seal ring and fill. object_labeler signs off
(SIGNOFF PASS, also with `--release`). defect_labeler ends SIGNOFF OPEN with mutant coverage the only miss. The top
ends SIGNOFF OPEN on defect_labeler's verdict and on one check that cannot serve a pad-ring chip (routing top_layer).
All 18 of the project's own checks pass. The ECO now trims each band's clock from flat timing of the routed top, which brought the chip-wide SRAM
clock lead of u_object from 0.793 ns (release 1.0, top-26) to 1.003 ns. Details are in `signoff/pending` and
runs/chip_release_1_1.rst.

RTL freeze: the RTL was frozen at commit 88a7617. Two changes followed, each for a reason from a report or a failing
check. In commit d573e2d MISO leaves a rising-edge copy of its falling-edge register in test mode, since it missed its
shift budget by 0.212 ns on top-19. In commit 46ca947 every SRAM wrapper holds MEN and BIST_MEN low in test mode,
since the scan shift check with the kit's port rules failed on BIST_EN moving under selected macros while the chains
shift. Two more came with the kit's 0.1.4 cell views. In commit b0bef1d the tree manager's close queues enable each
entry's clock gate from the queue's count and the offered close alone, since top-27's worst path (+0.011 ns) ran from
the defect queue's count through the pop decision into those gates. In commit a658b81 the labeler run queue's item
clock gates open whenever the queue holds or is offered an item, and each item holds its value unless stored or
shifted, since object_labeler's worst path at the tree (-0.48 ns before repair, 0.1.4 views) ran from the matcher
through pop into those gates. Cells from the flow's synthesis (flow-14, top-27): ccl_chip 19,068, object_labeler 11,939, defect_labeler
10,213 (used twice), 51,433 in all, with 12 SRAMs. The outline fixed at RTL freeze, now a goal of the locked limits:
die 2,781 x 2,886 um (8,025,966 um2), core 2,060.64 x 2,162.16 um, aspect ratio 1.04:1, utilization 51.5%
(`make target-utilization`, top-27).

![ccl_chip routed (top-27)](doc/images/ccl_chip.png)

## Targets and results

The targets of the specification are listed below against the measured figures of the release run (flow-14 and
top-27, make signoff on commit e221637, see runs/chip_release_1_1.rst). Bench figures are signoff's bench check in that
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns) in every mode | routed and extracted setup slack: object_labeler +0.080 ns, defect_labeler +0.441 ns (func), ccl_chip +0.011 ns in func and mbist and +2.000 ns in shift; flat across the hierarchy +0.011 ns (own check) | flow-14, top-27 |
| Hold, fast corner | no violation | object_labeler +0.044 ns, defect_labeler +0.059 ns; ccl_chip +0.100 ns in func and mbist, +0.087 ns in shift (slow corner); flat +0.049 ns (own check) | flow-14, top-27 |
| Throughput | at most 2,100 CLK cycles per line | 2,100 with no loss counter moved | top-27, bench test=workload |
| Close latency | at most 24 CLK cycles | 24, with the worst case of 18 objects closing at x = 2047 in the bench | top-27, bench test=latency |
| Memory BIST | at most 16,000 CLK cycles, every macro clean | 10,365 cycles, all 12 macros clean, each injected fault reported on its own BIST_FAIL bit, on the RTL and on the final netlist from four starting states (`make bist-report`) | top-27 |
| Size | about 31,000 cells, RULE_COUNT 4 to 12 | 51,433 cells from the flow's synthesis with RULE_COUNT = 4 | flow-14, top-27 |
| Macro clock lead | 0.9 to 1.1 ns at the slow corner | against the registers of their own level: 0.993 to 1.039 ns (object), 1.060 to 1.069 ns (defect); against all register leaves of the chip: 0.949 to 1.049 ns (`make target-clock-lead-ccl_chip`) | flow-14, top-27 |
| Static IR drop, sustained workload | 3% per rail, shared as 1% in each partition and 2% at the top | VDD: top 0.562%, object_labeler 0.077%, defect_labeler 0.077%; VSS: top 0.768%, object_labeler 0.123%, defect_labeler 0.097%; worst rail with its partition 0.891% (VSS) | flow-14, top-27 |
| Supply pads | within DC electromigration limits | worst VDD pad 49.2 mA (1.80% of its 2,730 mA limit), worst VSS pad 48.4 mA (1.77%); I/O pads 5 mA each from the output load estimate (`make target-pad-current`) | top-27 |
| DRC and LVS | clean | both partitions clean, extra rules included; top clean with the main rules, the extra rules left out as at a release (see below) | flow-14, top-27 |
| Antenna, kit deck counting a diode from the layer that joins it | ratio 200, up to 220 may stand | no gate shape over 220 at any level; 4 gate shapes in defect_labeler at 200 and 201, none in object_labeler (`make antenna-strict-LEVEL`) | flow-14, top-27 |
| Scan | four chains within 2% | 567 or 568 flip-flops (object), 491 (defect); chip: 2,434 to 2,436 flip-flops (0.08% spread), every chain flushes in simulation with the SRAM port rules | flow-14, top-27 |
| Coverage | 90% of lines and branches | ccl_chip 99.3% / 98.5%, object_labeler 99.8% / 99.2%, defect_labeler 99.7% / 99.1% (lines / branches) | flow-14, top-27 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | see the table below | flow-14, top-27 |

The mutant figures of each level are listed below. At a release only a level's own design bench counts. Each
partition's design bench is the partition testbench (tests/bench/labeler_tb.sv), with the chip bench as an extra bench.

| Level | Binding bench alone, all | Binding bench alone, control | All benches, all | All benches, control | Chip bench alone, all |
|---|---|---|---|---|---|
| ccl_chip | 26 of 30 (86.7%) | 15 of 20 (75%) | the same (one bench) | the same | the same |
| object_labeler | 26 of 30 (86.7%) | 17 of 20 (85%) | 26 of 30 (86.7%) | 18 of 20 (90%) | 73% (top-25 draw) |
| defect_labeler | 24 of 30 (80%, **miss**) | 17 of 20 (85%) | 24 of 30 (80%) | 19 of 20 (95%) | 60% (top-25 draw) |

Power with the chip bench's sustained workload (test=workload, typical corner, func) is 73.5 mW for the chip, of
which the pads take 7.2 mW and the partitions are counted with their own workload runs: object_labeler 18.2 mW and
defect_labeler 13.5 mW, each from the chip's workload scene at its ports with no stall (+test=object_workload and
+test=defect_workload of the partition testbench).

Cells at the first synthesis of each level were 18,399 (object_labeler), 14,586 (defect_labeler) and 29,743 (top,
RULE_COUNT = 8). A free list linked through the node records, smaller queues and a shared rule datapath brought them to
the figures above. Each rule costs about 670 cells, so RULE_COUNT = 4 is the count nearest to 31,000 cells in all, and
the design is still about 20,000 cells over it. The queues and the node-record forwarding network of the labelers, and
the scan flip-flops that every register becomes, take most of the difference (specification, section 10.1).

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

Every miss stands in `signoff/pending` with its figure. In short (top-27 and flow-14, runs/chip_release_1_1.rst):

- Mutants: defect_labeler catches 24 of 30 (85% needed) with its own bench alone and with the chip bench beside it.
  Each survivor is listed with the reason that no port shows it under legal input.
- Routing top_layer: signoff counts the chip's ports, which are the bond pads on TopMetal2, so the check cannot
  pass on a pad-ring chip (tried again with signoff 1.6d on top-26 and top-27: the same 41 ports). The row is a tool
  row, and the own check `make target-top-layer` stands in for it: none of 28,391 signal nets of the top is wired
  above Metal5.
- Top DRC: signoff's flattened copy of the chip keeps a partition's metal but not its vias, and the kit's extra rule
  decks then mark the stubs left inside the partitions. The top's run therefore leaves the extra rules out, as signoff
  does at a release over 10,000 cells (`extra_rules = false` in signoff/ccl_chip.toml), and the own check
  `make partition-gds` stands in for the partitions: each partition in the chip's GDS must equal, shape for shape,
  the GDS that its own sign-off passed DRC on, extra rules included.
- Standard cell views: the flow and signoff time with the flow platform's copy of the standard cell Liberty
  (revision 0.1.3), and so do the own timing checks. The kit's own copy (0.1.4) reads about 3% more cell delay at
  the slow corner, which the top's 0.011 ns of setup slack does not cover. Nothing was closed against 0.1.4.
- Stuck-at test: 2,953 patterns reach 86.36% test coverage with the capture patterns alone (95% is the usual aim).
  Faults that only the chain flush shows are credited to it without a simulation of their own, which gives 100.00%
  (no fault aborted). Asynchronous resets (8,877 faults) and the SRAMs' shadow (8,565) are the largest untestable
  classes (`make atpg`).
- Known weaknesses: six timing exceptions have no proof or assertion (doc/exceptions.rst, section 6); the partitions'
  delivered SDC files source the sign-off tool's clock arrival helper by its installed path; the views target always
  rewrites the views; `make ccl_chip-*` rebuilds stale partitions, so partition targets must not run beside it; the
  partitions' fill is laid at the top over the bands; the ECO's timing estimates read up to 0.3 ns better than
  sign-off, which its margins allow for; the ECO's long-net rule covers only the nets that it changes; the ECO's band
  clock trim has the steps of the delay cells that it may choose (u_object shifted by -0.148 ns for -0.114 wanted,
  u_defect's -0.060 ns not reached by any choice and left as it was), and it is measured on the ECO's source, before
  the repair that follows it.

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
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of every level in build/handoff |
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
