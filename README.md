# bajada-ccl

bajada-ccl is a line-scan defect labeler for nut and fruit sorters, in IHP SG13G2 at 115 MHz. It takes one
2,048-pixel, 8-bit NIR line at a time from a camera on the west pads, labels the connected regions of three nested pixel
classes (object, defect, severe defect) with 8-connectivity, and keeps each open region's totals in SRAM node records.
When an object closes, its folded defect totals are tested against programmable ratio rules, and a rejected object
leaves the east pads as a two-beat event with its x-extent. A mode 0 SPI port sets thresholds and rules, reads counters
and runs a March C- memory BIST over all twelve two-port SRAMs. The chip has three levels: the top `ccl_chip` with the
pad ring, and the hardened labeler partitions `object_labeler` (u_object) and `defect_labeler` (u_defect, u_severe).

The chip is not signed off. Release 1.3 (section below) mends four defects that were found at the chip's pins after
release 1.2 and lays the top out again, with the partitions of release 1.2 (flow-16). Its top is top-33, top-32's
routed database with the ECO of commit 8c24502 (runs/chip_top33.rst, record run rel14a), after the first record run
rel13a (runs/chip_release_1_3.rst). object_labeler signs off (SIGNOFF PASS) with +0.049 ns of setup slack, and
defect_labeler ends SIGNOFF OPEN with mutant coverage its only miss (25 of 30). The top ends SIGNOFF OPEN: it meets
setup and hold in every mode (+0.153 ns and +0.076 ns), and only the tool row of routing top_layer and defect_labeler's
verdict keep it open. Its strict antenna check still finds 6 gate shapes over a ratio of 220. The fifth defect, a queue
overflow under dense object texture at the camera's rate, is not mended, and the specifications state it as a limit of
this release.

The RTL after release 1.3 (section below) deepens the top's dispatch queues, which carries the runs that wait while
the labelers retire a short line's leftover runs, within limits that the specification states (section 6.1). That
change is in the top's RTL only, and the top has not been laid out with it. The layout figures in this README are
therefore release 1.3's, whose RTL is unchanged up to commit ea2e79b.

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
since top-29's ECO left -0.364 ns at u_event_output/count[5] through the count's adder. In commit 568e45a each rule unit sums its ratio product V x A in carry-save form in the cycle the record arrives and keeps the two rows, so that the evaluation cycle holds one carry-save sum and one compare, and every register of the event port that event_valid reaches takes its next state through one kept multiplexer, since top-30 missed setup by 0.747 ns from u_rule_evaluator/record_area through the product's compare and the reject decision into u_event_output/held_xmax (the record's inputs had 5.7 ns to spare). Release 1.3 changes the top's RTL for four defects found at the chip's pins: in commit 0fe4290 the tree manager holds a child close at its queue head until the object level has finished the parent line, in commits e9a26d3 and ae2bd12 the pixel FIFO ends a session by a four-phase handshake and counts every word that it discards at a datapath reset, and in commit a8c419a the SPI frame logic stays in reset after RSTN until CSN has been high. Cells from the flow's synthesis (flow-16, top-31): ccl_chip 19,081, object_labeler 11,770, defect_labeler
10,533 (used twice), 51,917 in all, with 12 SRAMs. The outline fixed at RTL freeze, now a goal of the locked limits:
die 2,781 x 2,886 um (8,025,966 um2), core 2,060.64 x 2,162.16 um, aspect ratio 1.04:1, utilization 51.5%
(`make target-utilization`, top-33: 51.7%).

![ccl_chip routed (top-33)](doc/images/ccl_chip.png)

## Targets and results

The targets of the specification are listed below against the measured figures of the release 1.3 run (flow-16 and
top-33, see runs/chip_top33.rst, with the kit's 0.1.4 cell views). Bench figures are signoff's bench check in
that run. Figures marked top-31 were not measured again on top-33.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns) in every mode | routed and extracted setup slack: object_labeler +0.049 ns, defect_labeler +0.142 ns (func); ccl_chip +0.153 ns in func and mbist, +0.978 ns in shift; flat across the hierarchy +0.043 ns (`make flat-timing`) | flow-16, top-33 |
| Hold, fast corner | no violation | object_labeler +0.027 ns, defect_labeler +0.045 ns; ccl_chip +0.107 ns in func and mbist, +0.076 ns in shift (slow corner); flat across the hierarchy +0.040 ns | flow-16, top-33 |
| Throughput | at most 2,100 CLK cycles per line | 2,100 with no loss counter moved on the sustained workload; **missed** on dense object texture with child closes (QUEUE_FULL counts, pin bench dense_texture) and after a short line with many child regions past its end (pin bench cut_children); the RTL after release 1.3 carries dense_texture at 80 MHz and cut_children at both rates, with the limits of specification 6.1, but is not laid out | top-33, bench test=workload; pin bench on 455faa8 |
| Close latency | at most 24 CLK cycles | 24, with the worst case of 18 objects closing at x = 2047 in the bench | top-33, bench test=latency |
| Memory BIST | at most 16,000 CLK cycles, every macro clean | 10,365 cycles, all 12 macros clean, on the RTL and the final netlist (signoff bench and gatesim) | top-33 |
| Size | about 31,000 cells, RULE_COUNT 4 to 12 | 52,252 cells from the flow's synthesis with RULE_COUNT = 4 | flow-16, top-33 |
| Macro clock lead | 0.9 to 1.1 ns at the slow corner | against the registers of their own level: 1.011 to 1.057 ns (object), 1.025 to 1.035 ns (defect); against all register leaves of the chip: 1.022 to 1.074 ns (`make target-clock-lead-ccl_chip`) | flow-16, top-33 |
| Static IR drop, sustained workload | 3% per rail, shared as 1% in each partition and 2% at the top | VDD: top 0.696%, object_labeler 0.106%, defect_labeler 0.093%; VSS: top 0.813%, object_labeler 0.103%, defect_labeler 0.107%; worst rail with its partition 0.920% (VSS) | flow-16, top-33 |
| Supply pads | within DC electromigration limits | worst supply pad at 1.88% of its DC limit; I/O pads 5 mA each from the output load estimate (`make target-pad-current`) | top-33 |
| DRC and LVS | clean | both partitions clean, extra rules included; top clean with the main rules, the extra rules left out as at a release (see below) | flow-16, top-33 |
| Antenna, kit deck counting a diode from the layer that joins it | ratio 200, up to 220 may stand | object_labeler none over 200, defect_labeler 2 gate shapes between 200 and 220 (worst 201); top: **6 gate shapes over 220** (worst 307), 2 between 200 and 220 (`make antenna-strict-LEVEL`) | flow-16, top-33 |
| Scan | four chains within 2% | 543 or 544 flip-flops (object), 491 (defect); chip: 2,441 to 2,443 flip-flops (0.08% spread), every chain flushes in simulation with the SRAM port rules | flow-16, top-33 |
| Coverage | 90% of lines and branches | ccl_chip 99.2% / 98.5% (chip bench alone), object_labeler 99.8% / 99.2%, defect_labeler 99.7% / 99.1% (lines / branches) | flow-16, top-33 |
| Mutants | 85% over all modules, 70% in control | see the table below | flow-16, top-33 |

The mutant figures of each level are listed below, from signoff's record run of each level (flow-16, top-33). At a
release only a level's own design bench counts. Each partition's design bench is the partition testbench
(tests/bench/labeler_tb.sv), with the chip bench as an extra bench.

| Level | Binding bench alone, all | Binding bench alone, control |
|---|---|---|
| ccl_chip | 25 of 30 (83.3%, **miss**; 26 of 30 with the extra benches, rule_slots and the pin testbench) | 16 of 20 (80%) with the extra benches |
| object_labeler | 27 of 30 (90%) | 18 of 20 (90%) |
| defect_labeler | 25 of 30 (83.3%, **miss**) | 19 of 20 (95%) |

Power with the chip bench's sustained workload (test=workload, typical corner, func) is 76.3 mW for the chip (top-33), of
which the pads take 7.2 mW and the partitions are counted with their own workload runs: object_labeler 17.7 mW and
defect_labeler 14.7 mW, each from the chip's workload scene at its ports with no stall (+test=object_workload and
+test=defect_workload of the partition testbench).

Cells at the first synthesis of each level were 18,399 (object_labeler), 14,586 (defect_labeler) and 29,743 (top,
RULE_COUNT = 8). A free list linked through the node records, smaller queues and a shared rule datapath brought them to
the figures above. Each rule costs about 670 cells, so RULE_COUNT = 4 is the count nearest to 31,000 cells in all, and
the design is still about 20,000 cells over it. The queues and the node-record forwarding network of the labelers, and
the scan flip-flops that every register becomes, take most of the difference (specification, section 10.1).

## Release 1.3

Release 1.3 mends four defects that were found at the chip's pins on the RTL of release 1.2, with legal input at the
rated clocks, and lays the top out again (top-32, and top-33 with its ECO made again). The partitions keep release 1.2's RTL and databases (flow-16).

| Defect | Mend | Test, before and after |
|---|---|---|
| A short line followed by a line at least blanking stopped every labeler (OBJECTS 124 of 256, then nothing) | A child close waits at its queue head in the tree manager until the object level has finished the parent line (commit 0fe4290) | pin bench short_line, short_line_random: fail on release 1.2, pass |
| A datapath reset with PCLK stopped or slow restarted the pixel FIFO on stale pointers (an event from pixels that came after the reset) | Four-phase session handshake; the read side drains the old session in order (e9a26d3, ae2bd12) | pin bench fifo_stop, fifo_idle_reset, fifo_slow_reset; unit bench pixel_fifo_restart_tb |
| Pixels in flight at a datapath reset were not counted (PIXELS_DROPPED 2,043 for 2,048) | Every word that the drain discards is counted (e9a26d3) | pin bench inflight_bist, inflight_reset |
| RSTN during an SPI frame let the frame's tail be written | A flag set by RSTN and cleared by CSN high holds the frame logic (a8c419a); the RSTN crossing waiver names the registers and the reason, and an assertion covers it | pin bench spi_rstn; unit bench spi_reset_tb |
| Dense object texture with child closes overflows a queue at the camera's rate | **not mended**: stale FOLDs are redirected and take the matcher's slots; the specifications state the limit | pin bench dense_texture, dense_random: fail on release 1.2 and on 1.3 (`make pin-bench`, a listed miss) |

The pin testbench (tb/ccl_chip_pin_tb.sv) drives only the chip's pins and checks every counter and event against a
reference labeler of its own. Its passing runs are an extra bench of the top's coverage and mutant checks. The short
line's 131 rejects are proved in one burst, and 17 of their events are dropped where the interface specification
(section 3.1) lets more than 32 events in one line time drop. Each drop is counted in EVENTS_DROPPED and every reject
in REJECTS. A datapath reset also counts the pixel that was held in the capture register when it started (interface
specification, section 7.2).

The top's ECO was changed for the setup miss of release 1.2 (commit 644e746). Its func pass lists the nets with less
than 2.0 ns of func setup slack, and the shift pass keeps its hold cells off them. The unhold step takes the flow's
hold cells off every path under the 0.3 ns setup margin, not only off failing ones. On top-32 that guard left six
synchronizer first stages of the pixel FIFO 0.155 ns short of shift hold, because their nets also feed func critical
logic of the write side. Since commit 8c24502 the shift pass puts delay cells on the input pin of each endpoint that
still misses and has func slack to spare (7 cells on those six endpoints in top-33).

rel14a gave the top's verdict below, and rel13a the partitions' (signoff 1.6d, `--record`). `signoff run --release`
was not run on these builds.

| Level | signoff | What keeps it open |
|---|---|---|
| object_labeler | SIGNOFF PASS, 27 passed | nothing |
| defect_labeler | SIGNOFF OPEN, 26 passed | 25 of 30 mutants caught by its own bench |
| ccl_chip (top-33) | SIGNOFF OPEN, 27 passed; open: routing, levels | routing top_layer (a tool row), defect_labeler's verdict |

Slack against release 1.2, with signoff's extracted parasitics and 5% OCV (setup at the slow corner, hold at the
worse corner):

| Level and mode | Setup 1.2 | Setup 1.3 | Hold 1.2 | Hold 1.3 |
|---|---|---|---|---|
| object_labeler, worst of func, mbist, shift | +0.049 | +0.049 | +0.027 | +0.027 |
| defect_labeler, worst | +0.142 | +0.142 | +0.045 | +0.045 |
| ccl_chip, func and mbist | **-0.310** | +0.153 | +0.078 | +0.107 (fast) |
| ccl_chip, shift | +2.479 | +0.978 | +0.025 (slow) | +0.076 (slow) |

## After release 1.3

One defect found at the chip's pins on release 1.3, with legal input at the rated clocks, is mended in the RTL. The
top has not been laid out with it, and the partitions do not change.

| Defect | Mend | Test, before and after |
|---|---|---|
| A short line after a line with 108 child regions past its end overflowed the stream queues (QUEUE_FULL 30 at 80 MHz, 226 at the CLK frequency), since the labelers retire those regions in one burst of about 227 cycles before they take the next line | run_dispatch holds 16 items a stream instead of 8 (commit 455faa8) | pin bench cut_children at both rates: fails on ea2e79b, passes |

The burst itself remains: denser cases, with more child regions past the end or more runs early in the next line,
still count in QUEUE_FULL (specification, section 6.1, lists them). The deeper queues also carry the pin bench's
dense_texture at 80 MHz, but not at the CLK frequency, and the fold limit patterns dense_limit 0, 2, 3 and 4 fail at
80 MHz as well (a listed miss of `make pin-bench`). The top gains about 1,140 flip-flops. The next layout of the top
carries this change.

## Earlier releases

Release 1.2 (commit 84a7a8c, runs/chip_release_1_2.rst) re-closed every level on the kit's own standard cell views,
revision 0.1.4, which every flow stage, the ECO, the partition views, the own checks and signoff read. Its top (top-31)
missed setup by 0.310 ns on paths that carried hold delay cells. Release 1.1 (commit e221637,
runs/chip_release_1_1.rst, top-27 and flow-14) is the last release with positive setup slack at every level, measured
with the flow platform's 0.1.3 views. Release 1.0 is commit 1413841 (runs/chip_release.rst).

## Open items

Every miss stands in `signoff/pending` with its figure. In short (top-33 and flow-16, runs/chip_top33.rst):

- Dense texture: a dense object texture with child closes overflows the object level's stream queue at the camera's
  rate (QUEUE_FULL 1,866 in the pin bench's dense_texture on release 1.3), and after a long overflow a free-map link
  read in u_object can meet a port B write of the same node-table address. The RTL after release 1.3 carries that
  input at 80 MHz only, and the fold limit patterns dense_limit 0, 2, 3 and 4 still overflow. Throughput is met on the
  sustained workload and the alternating speckle (interface specification, section 3.4; specification, section 6.1).
  A mend at the cause in the object level (a redirect register for stale folds, a recent-merge table and held-root
  map, folds of one object carried as one operation) passes every dense run in simulation, but took object_labeler
  from 11,770 to about 16,000 cells, 72% of its band's free area at placement against the 60% planned. Of its three
  trial layouts one failed global routing and two missed setup at signoff's slack check by 1.94 and 3.03 ns, so it is
  not in this repository.
- Short line: the labelers retire a short line's leftover runs in one burst before they take the next line, so more
  child regions past its end, or a denser next line, than specification 6.1 lists count in QUEUE_FULL. The 256-run
  limit does not bound that work within the blanking.
- Layout: the RTL after release 1.3 (commit 455faa8) is not laid out; the top must be laid out again for it.
- Mutants: defect_labeler catches 25 of 30 (85% needed) with its own bench. No port shows any of the five survivors
  under legal input (the fifth, an op.y bit into max_run, only changes x_max, which no defect port carries).
- Top antenna, strict deck: 6 gate shapes of the top's sealed GDS lie over a ratio of 220 (worst 307 at Metal2,
  top-32 and top-33), where top-31 had none. Three band diodes do not protect their gates: one joins its net only
  through Metal3, and two were legalized 76 to 98 um from their band pins into the crowded channel west of u_severe
  (runs/chip_top33.rst, section 5). Space kept beside the band pins, or diodes inside the partitions, needs a new
  layout.
- Routing top_layer: signoff counts the chip's ports, which are the bond pads on TopMetal2, so the check cannot
  pass on a pad-ring chip (tried again with signoff 1.6d on top-26, top-27, top-30, top-31, top-32 and top-33: the same 41
  ports). The row is a tool row, and the own check `make target-top-layer` stands in for it.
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
  of func setup slack to hold cells for all its loads (6,733 nets on top-33), and only endpoints with func slack to
  spare get delay cells of their own; the ECO's long-net rule
  covers only the nets that it changes; the ECO's band clock trim has the steps of the delay cells that it may choose
  or bypass; the ECO's gated branch step balances each branch's mean against the register tree's, not the pairs of
  registers that a path joins; `make handoff` reruns the ECO whenever the ECO's files have changed since the build.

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
| `tests/unit/resets/run.sh` | The unit testbenches of the pixel FIFO restart and the SPI frame reset (`RTL=folder` runs them on another copy of `rtl/`) |
| `make own-checks`, `make own-selftests` | The project's own checks (four-state reset check, pin testbench, scan shift, targets, top routing layer, partitions in the chip GDS, flat timing, strict antenna deck), and each check failing on a bad input |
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
