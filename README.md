# bajada-ccl

bajada-ccl is a line-scan defect labeler for nut and fruit sorters, in IHP SG13G2 at 115 MHz. It takes one
2,048-pixel, 8-bit NIR line at a time from a camera on the west pads, labels the connected regions of three nested pixel
classes (object, defect, severe defect) with 8-connectivity, and keeps each open region's totals in SRAM node records.
When an object closes, its folded defect totals are tested against programmable ratio rules, and a rejected object
leaves the east pads as a two-beat event with its x-extent. A mode 0 SPI port sets thresholds and rules, reads counters
and runs a March C- memory BIST over all twelve two-port SRAMs. The chip has three levels: the top `ccl_chip` with the
pad ring, and the hardened labeler partitions `object_labeler` (u_object) and `defect_labeler` (u_defect, u_severe).

The chip is not signed off. Every level is routed to GDS from the committed files by `make` (flow-13 for the
partitions; top-25 for the top, with a scripted ECO on its routed database and its seal ring and fill,
`make ccl_chip-sealed`). object_labeler signs off (SIGNOFF PASS). defect_labeler ends SIGNOFF OPEN with mutant
coverage the only miss. The top's run on top-25 ends SIGNOFF OPEN: slack in every mode and corner, the electrical and
clock checks, crossings, equivalence with the RTL, gate-level simulation, mutants, DRC, LVS and IR drop pass, and it
stays open on defect_labeler's verdict and on one check that cannot serve a pad-ring chip (routing top_layer, see
below). Every one of the project's own checks passes on top-25. Details are in `signoff/pending`,
runs/chip_top25.rst, runs/chip_top23.rst and runs/chip_eco.rst.

RTL freeze: the RTL was frozen at commit 88a7617. One change followed, in commit d573e2d, for a reason from the
top-19 report: MISO missed its shift budget by 0.212 ns, so in test mode it now leaves a rising-edge copy of its
falling-edge register. Cells from the flow's synthesis: ccl_chip 19,068, object_labeler 11,945, defect_labeler 10,404
(used twice), 51,821 in all, with 12 SRAMs. The outline that 52% core utilization gives: die 2,781 x 2,886 um, core
2,060.64 x 2,162.16 um, aspect ratio 1.04:1, utilization 51.6% at the floorplan (`make target-utilization`, top-21).
After freeze an RTL change needs a reason from a report, a review or a failing test.

![ccl_chip routed (top-25)](doc/images/ccl_chip.png)

## Targets and results

The targets of the specification are listed below against the measured figures, each with the run that gave it. Bench
figures come from `signoff run signoff/ccl_chip.toml --only design,bench` with the bench of commit c45607c. Flow runs are recorded in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns) in every mode | routed and extracted, every mode: object_labeler +0.280 ns, defect_labeler +0.494 ns (flow-13); ccl_chip +0.175 ns in func and mbist, +2.107 ns in shift; flat across the hierarchy +0.162 ns (own check) | flow-13, top-25 |
| Hold, fast corner | no violation | object_labeler +0.038 ns, defect_labeler +0.052 ns (flow-13); ccl_chip +0.109 ns in func, +0.112 ns in shift; flat +0.042 ns (own check) | flow-13, top-25 |
| Throughput | at most 2,100 CLK cycles per line | 2,100 with no loss counter moved | bench test=workload |
| Close latency | at most 24 CLK cycles | 24, with the worst case of 18 objects closing at x = 2047 in the bench | bench test=latency, commit 88a7617 |
| Memory BIST | at most 16,000 CLK cycles, every macro clean | 10,365, all 12 macros clean, each injected fault reported on its own macro | bench test=bist |
| Size | about 31,000 cells, RULE_COUNT 4 to 12 | 51,821 cells from the flow's synthesis with RULE_COUNT = 4 (top 19,068, object_labeler 11,945, defect_labeler 10,404 twice) | flow-13, top-20 |
| Macro clock lead | 0.9 to 1.1 ns at the slow corner | 1.068 to 1.080 ns (object), 1.017 to 1.051 ns (defect); across the chip 0.953 to 1.054 ns | flow-13, top-25 |
| Static IR drop | 1% in each partition, 2% at the top | partitions and top pass signoff's IR check; figures in each run's ir folder | flow-13, top-25 |
| DRC and LVS | clean | both partitions clean, extra rules included; top clean with the main rules, the extra rules left out as at a release (see below) | flow-13, top-25 |
| Scan | four chains within 2% | 567 or 568 flip-flops (object), 491 (defect); chip: four chains of 2,434 to 2,436 flip-flops (0.08% spread) through the bands with 14 lockup latches, every chain flushes in simulation | flow-13, top-25 |
| Coverage | 90% of lines and branches | ccl_chip 99.3% / 98.5%, object_labeler 99.8% / 99.2%, defect_labeler 99.7% / 99.1% (lines / branches) | top-25, flow-13 sign-off with the current benches |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30 at the top; 26 and 24 of 30 in the partitions with their own bench (73% and 60% with the chip bench alone, which binds at a release); control 15 of 20 at the top, 18 and 19 of 20 in the partitions | top-25, flow-13 sign-off with the current benches |

Cells at the first synthesis of each level were 18,399 (object_labeler), 14,586 (defect_labeler) and 29,743 (top,
RULE_COUNT = 8). A free list linked through the node records, smaller queues and a shared rule datapath brought them to
the figures above. Each rule costs about 670 cells, so RULE_COUNT = 4 is the count nearest to 31,000 cells in all, and
the design is still about 21,000 cells over it. The queues and the node-record forwarding network of the labelers, and
the scan flip-flops that every register becomes, take most of the difference (specification, section 10.1).

## Open items

Every miss stands in `signoff/pending` with its figure. In short (top-25, runs/chip_top25.rst):

- Mutants: defect_labeler catches 24 of 30 (85% needed). Each survivor is listed with the reason that no port shows
  it under legal input. The top and object_labeler meet the bar with 26 of 30, since the SRAM models check the kit's
  port rules (runs/chip_top25.rst, section 4).
- Routing top_layer: signoff counts the chip's ports, which are the bond pads on TopMetal2, so the check cannot
  pass on a pad-ring chip (again so on signoff 1.6d). The row is a tool row, and the own check
  `make target-top-layer` stands in for it: no signal net of the top is wired above Metal5.
- Top DRC: signoff's flattened copy of the chip keeps a partition's metal but not its vias, and the kit's extra rule
  decks then mark the stubs left inside the partitions (925 minimum-area markers on top-21, none in the sealed GDS
  itself). The top's run therefore leaves the extra rules out, as signoff does at a release over 10,000 cells
  (`extra_rules = false` in signoff/ccl_chip.toml), and the own check `make partition-gds` stands in for the
  partitions: each partition in the chip's GDS must equal, shape for shape, the GDS that its own sign-off passed
  DRC on, extra rules included.
- Standard cell views: the flow and signoff time with the flow platform's copy of the standard cell Liberty
  (revision 0.1.3), and so do the own timing checks. The kit's own copy (0.1.4) reads about 3% more cell delay at
  the slow corner. Against it, flat setup on top-23 is -0.056 ns, inside u_object on a path that the platform's views
  time at +0.280 ns in the partition.
- Known weaknesses: the views target always rewrites the views; `make ccl_chip-*` rebuilds stale partitions, so
  partition targets must not run beside it; the partitions' fill is laid at the top over the bands; Metal2 density
  passes by 0.5 points; the kit's antenna deck, with a diode counted only from the layer that joins it, still marks one top gate on a band
  output (ratio 275) and the address pins of node tables 0 and 2 inside both partitions (ratios up to 244 and 269,
  limit 200); the ECO's timing estimates read
  up to 0.3 ns better than sign-off, which its margins allow for; the ECO's long-net rule covers only the nets that
  it changes.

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
| `make own-checks`, `make own-selftests` | The project's own checks (four-state reset check, scan shift, targets, top routing layer, partitions in the chip GDS, flat timing), and each check failing on a bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in build/handoff |
| `bash .ci/run` | Continuous integration (about 15 minutes) |

Required tools, as installed on the build machine: `signoff`, the project's sign-off, configured in `signoff/`;
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`); Yosys 0.69 with read_slang; Verilator 5; Icarus Verilog 13;
KLayout; Python 3.11 with pytest; and the IHP SG13G2 kit in `$PDK_ROOT`. Results go to `build/`, which a fresh
checkout creates.

The documents are `doc/plan.rst` (the specification), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (the review table) and `runs/index.rst` (the run table and the run records). The reference
model is `model/ccl_model.py`, and `python3 model/make_cases.py` regenerates the bench cases in `tests/cases/`.
