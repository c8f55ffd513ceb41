# bajada-ccl

bajada-ccl is a line-scan defect labeler for nut and fruit sorters, in IHP SG13G2 at 115 MHz. It takes one
2,048-pixel, 8-bit NIR line at a time from a camera on the west pads, labels the connected regions of three nested pixel
classes (object, defect, severe defect) with 8-connectivity, and keeps each open region's totals in SRAM node records.
When an object closes, its folded defect totals are tested against programmable ratio rules, and a rejected object
leaves the east pads as a two-beat event with its x-extent. A mode 0 SPI port sets thresholds and rules, reads counters
and runs a March C- memory BIST over all twelve two-port SRAMs. The chip has three levels: the top `ccl_chip` with the
pad ring, and the hardened labeler partitions `object_labeler` (u_object) and `defect_labeler` (u_defect, u_severe).

The chip is not signed off. Every level is placed on its designed floorplan at 115 MHz. Both partitions are routed to
GDS and their whole sign-off runs end SIGNOFF OPEN with mutant coverage the only miss (flow-11). The top is placed and
globally routed with no overflow, but not yet routed in detail. What is open is listed in `signoff/pending` and below.

![ccl_chip at global route](doc/images/ccl_chip.png)

## Targets and results

The targets of the specification are listed below against the measured figures, each with the run that gave it. Bench
figures come from `signoff run signoff/ccl_chip.toml --only design,bench` at commit 6da3279. Flow runs are recorded in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns) in every mode | object_labeler +0.62 ns, defect_labeler +0.69 ns placed; routed and extracted, every mode: object_labeler +0.190 ns, defect_labeler +0.511 ns; ccl_chip at global route -0.09 ns (top-12; +0.06 ns in top-11, before the shift-mode fixes) | flow-06, flow-11, top-11, top-12 |
| Hold, fast corner | no violation | object_labeler +0.033 ns, defect_labeler +0.050 ns (extracted); ccl_chip -0.09 ns at global route, nine endpoints (top-12) | flow-11, top-12 |
| Throughput | at most 2,100 CLK cycles per line | 2,100 with no loss counter moved | bench test=workload |
| Close latency | at most 24 CLK cycles | 23 over the six measured events; 25 for a close at x = 2047 with two children proved by the same pixel, which the bench does not contain yet (specification, section 6.2) | bench test=latency |
| Memory BIST | at most 16,000 CLK cycles, every macro clean | 10,365, all 12 macros clean, each injected fault reported on its own macro | bench test=bist |
| Size | about 31,000 cells, RULE_COUNT 4 to 12 | 51,776 cells from the flow's synthesis with RULE_COUNT = 4 (top 19,023, object_labeler 11,945, defect_labeler 10,404 twice) | flow-06, top-03 |
| Macro clock lead | 0.9 to 1.1 ns at the slow corner | 1.063 ns (object), 1.049 ns (defect) | flow-11 |
| Static IR drop | 1% in each partition, 2% at the top | 0.094% (object), 0.118% (defect); top not run | flow-09 |
| DRC and LVS | clean | clean at both partitions; top not routed | flow-09 |
| Scan | four chains within 2% | 567 or 568 flip-flops (object), 491 (defect); chip: four chains of 2,427 to 2,429 stages (0.08% spread) through the bands with 14 lockup latches, not yet flushed in simulation | flow-06, top-12 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `--only coverage`, commit 6da3279 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 25 of 30, 16 of 20 | `--only mutants`, commit 4c1c76a |

Cells at the first synthesis of each level were 18,399 (object_labeler), 14,586 (defect_labeler) and 29,743 (top,
RULE_COUNT = 8). A free list linked through the node records, smaller queues and a shared rule datapath brought them to
the figures above. Each rule costs about 670 cells, so RULE_COUNT = 4 is the count nearest to 31,000 cells in all, and
the design is still about 21,000 cells over it. The queues and the node-record forwarding network of the labelers, and
the scan flip-flops that every register becomes, take most of the difference (specification, section 10.1).

## Open items

- ccl_chip is globally routed on the partitions' views with no overflow (die 2,781 x 2,886 um, 51.6% core
  utilization) but misses by 0.09 ns in setup and hold in func and by 0.41 ns on MISO in shift (top-12). It is not
  routed in detail, so there is no top GDS, seal ring or fill, and no top sign-off run. The band LEF views bury their
  pins under the obstruction, and top-12 was run on edited copies of them (runs/chip_band_views.rst).
- Mutants: 25 of 30 caught at the top, where the five survivors change no output found at the pins
  (runs/bench_first_runs.rst); the partitions' own draws, run on the same chip bench, catch 21 of 30 (object) and
  17 of 30 (defect).
- The top's `[[crossing]]` names are not yet matched on a final netlist.
- The close latency case above, and the size above the estimate.
- Not run yet: the chip-level scan flush, flat timing across the hierarchy, the top's IR drop and pad currents.

## Using the repository

The commands below are the ones that a user of this repository needs.

| Command | What it does |
|---|---|
| `make test` | The test command, called by CI: signoff's lock, design, bench and mutant checks of `ccl_chip`, and the reference model's self-test |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-grt` | The flow of a partition up to that stage (LEVEL is object_labeler or defect_labeler; the top's targets are in flow/ccl_chip/rules.mk) |
| `make check-floorplan-LEVEL` | The floorplan and scan targets of a placed level |
| `make early-LEVEL` | `signoff run --early` on a level |
| `make -f scripts/rules.mk own-checks` | The project's own checks: four-state reset check, scan shift, targets, flat timing |
| `bash .ci/run` | Continuous integration (about 15 minutes) |

Required tools, as installed on the build machine: `signoff`, the project's sign-off, configured in `signoff/`;
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`); Yosys 0.69 with read_slang; Verilator 5; Icarus Verilog 13;
KLayout; Python 3.11 with pytest; and the IHP SG13G2 kit in `$PDK_ROOT`. Results go to `build/`, which a fresh
checkout creates.

The documents are `doc/plan.rst` (the specification), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (the review table) and `runs/index.rst` (the run table and the run records). The reference
model is `model/ccl_model.py`, and `python3 model/make_cases.py` regenerates the bench cases in `tests/cases/`.
