==========================================
bajada-ccl design review
==========================================

The architecture plan was reviewed before any design work by working concrete
cases through it. The plan was then fixed as listed. The fixes to the cases of
the second review (SR) changed the architecture, and those changes (AC) were
reviewed in the same way. Each row gives the failing case, its severity, the
fix and the test or run that covers it. Section numbers refer to the
specification (doc/plan.rst). The results of the covering runs are recorded in
the run table in runs/.

The review cases are listed below.

===== ============================================= ====== ========================================== ======================
Id    Failing case                                  Sev.   Fix                                        Covered by
===== ============================================= ====== ========================================== ======================
DR-01 Run [100,110] is retired at x = 111 while run high   Runs and marks share one queue, a mark     bench run test=shapes
      [98,115] below it is still open, so a live           stops before an open run, RETIRE waits for
      object is closed.                                    the mark past q + 1 (5.1, 5.4).
DR-02 EXTEND(7) and RETIRE(7) three cycles apart    high   Forwarding from the held record, the write bench run test=hazards
      read one record, and RETIRE closes a live            register and one history register,
      object on the old parity.                            youngest first. A read that would meet the
                                                           write of its address waits a cycle in
                                                           issue (5.2).
DR-03 A defect run held in dispatch until x = 601   high   Marks travel with their runs, and dispatch bench run test=shapes
      lets its progress pass x = 506, so every line        holds nothing (SR-2).
      of a spot is a new defect.
DR-04 A nut's only defect closes 40 lines before    high   Progress on ``prog_``, every close carries bench run test=clean
      the nut, and its EVAL waits for defect               its line, EVAL waits on both defect levels
      progress that never comes.                           (5.6).
DR-05 BIST starts with a close in flight, the EVAL  medium Drain before MEN falls, refusal after      bench run
      reads March data and a false event leaves.           8,192 cycles, datapath reset after the run test=bist_traffic
                                                           (7).
DR-06 Thresholds rewritten one at a time make a     high   Nesting by construction, shadow            bench run
      defect pixel outside every object, and the           thresholds, dropped and unlabeled parents  test=thresholds
      defect levels stop.                                  counted (2.1, 8).
DR-07 CAM_EN cleared mid-line leaves the FIFO       high   A four-phase session handshake clears both bench run test=resets,
      pointers apart, stale pixels are read and the        pointers, intake restarts at a later LVAL  pin bench fifo_stop
      line never ends.                                     rise, and the cut line is delivered and
                                                           counted (9.3).
DR-08 The first SPI write after RSTN loses two bits high   Frame logic reset by CSN high, or by RSTN  bench run test=resets,
      to an SCK reset synchronizer.                        until CSN has been high, with no SCK       pin bench spi_rstn
                                                           synchronizer (9.3).
DR-09 BIST stops intake while ``u_severe`` is       high   Drain and refusal as DR-05.                bench run
      behind, so EVAL(17) waits forever or reads a                                                    test=bist_traffic
      reused label.
DR-10 A kept soft-reset bit cannot be cleared       high   Self-clearing pulse, register file         bench run test=resets
      because SPI access is refused in reset.              reachable, no access refused (9.3).
DR-11 The registers on the close path add up to 25  high   Compare in the FIFO read cycle, budget at  bench run test=latency
      to 26 cycles against 24.                             80 MHz, every register listed (6.2).
DR-12 The alternating speckle needs 767 operations  high   Root record held in a register, one slot   bench run test=speckle
      in 512 cycles.                                       per run (5.3, 6.1).
DR-13 SRAM input hold fails by 0.25 ns on about     medium Macro clock lead of 0.9 to 1.1 ns, checked routed timing at both
      2,300 pins with a 0.5 ns clock lead.                 at both corners (10.5).                    corners, skew report
DR-14 Strips and bands need 2,180 um plus the ring  medium Cells 0.73 mm2, core 2,215 x 1,780 um,     first synthesis, CI
      margin in a 2,170 um core.                           band size and die recomputed from          floorplan check
                                                           synthesis in the flow (10.1).
DR-15 127 merged labels held through the next line  medium Capacity rule stated exactly, exhaustion   bench run
      let 128 new specks exhaust a level with 129          counted (2.5).                             test=thresholds
      regions open.
SR-1  Folded defect and severe areas of 14 and 12   high   Fixed. Both folded areas 16 bits, alias    bench run test=shapes
      bits saturate far below the object area.             over an absorbed node's totals (4.3).
SR-2  ``run_dispatch`` must hold a whole line of    high   Fixed. Child runs go at once with the      bench runs
      child runs and has no memory for them.               object run index as parent (AC-1).         test=workload,
                                                                                                      test=limits
SR-3  A FOLD to the root held during run matching   high   Fixed. An operation on the held root works bench run test=shapes
      is overwritten by the held record.                   on the held register itself (5.3).
SR-4  An EVAL overtakes a FOLD that is being        high   Fixed. One in-order channel, only its head bench run test=shapes
      redirected through an alias.                         goes on, EVAL waits for earlier FOLDs
                                                           (AC-2, 5.6).
SR-5  A merged object label is reused while a child high   Fixed. Line M's given-up labels return to  bench run test=shapes
      close into it is inside a defect partition.          the free stack only after LINE_DONE(M + 1)
                                                           (5.5, 5.7).
AC-1  Label port replaced by the object run index.  high   LINE_START(M + 2) waits for                bench runs
      A child proved on line M + 1 names a run of          LINE_DONE(M + 1) at the object level       test=shapes,
      line M, whose half is overwritten at line            (5.7).                                     test=workload
      M + 2.
AC-2  Fold and EVAL ports merged into one in-order  high   Fixed. EVAL and LINE_DONE are ready on     bench run test=latency
      channel with LINE_DONE. Every EVAL passes the        arrival and only FOLDs read the run
      channel's translation stages, and the close          buffer, so an EVAL with nothing ahead
      path counts 27.44 cycles (28.44 with a               skips the translation. The path as built
      same-pixel child) against 24.                        is counted in 6.2, which also gives a case
                                                           still over the target.
AC-3  ``run_dispatch`` holds nothing. A child run   low    Dropped at dispatch and counted in         bench run test=limits
      whose object run index is 256 or more has no         CHILDREN_DROPPED (8).
      object run to name.
===== ============================================= ====== ========================================== ======================

No review of this kind is recorded for the changes made later, while the RTL
was brought to its targets. These are the label free list linked through the
node records (5.5), the fold channel as one queue that translates in place
(5.6), the record input register of the rule evaluator (6.2) and
``RULE_COUNT`` = 4 (10.1).

Findings during implementation
------------------------------

The findings of the implementation runs that changed the design or its flow,
or that stay open, are listed below in the same form.

===== ============================================= ====== ========================================== ======================
Id    Failing case                                  Sev.   Fix                                        Covered by
===== ============================================= ====== ========================================== ======================
IM-1  While the chains shift, the collar's enable   high   Each SRAM wrapper holds MEN and BIST_MEN   scan shift check with
      flip-flop moves BIST_EN under each SRAM and          of both ports low in test mode (5.2).      the port rules
      MEN follows the shifted data, which the kit
      forbids (1,144, 835 and 5,135 port-rule
      errors in the flow-13 and top-25 netlists).
IM-2  Node tables 0 and 2 share their address and   medium A diode in front of each SRAM input        own check
      enable nets across the band on about 285 um          whose net reaches beyond 40 um, before     antenna-strict-LEVEL
      of Metal4. The strict antenna deck reads             global routing.
      ratios up to 244 and 269 at the SRAM gates,
      which signoff's antenna check passes.
IM-3  A band output between two SRAMs leaves the    medium The ECO puts a diode outside each band     own check antenna-stri
      partition on 140 um of Metal2, and the top           output on a north or south edge.           ct-ccl_chip
      gate behind it reads a ratio of 275
      (u_defect/scan_out[2], top-25).
IM-4  At a release only a level's design bench      medium Each partition's own testbench is its      signoff mutants on
      counts for the mutant bars, and the chip             design bench, the chip bench an extra      each partition
      bench alone catches 73% and 60% of the               bench.
      partitions' mutants.
IM-5  Six timing exceptions have no proof or        medium None in this release. Listed in the        none
      testbench assertion: the Gray-coded FIFO             exception table (doc/exceptions.rst,
      pointers, the SPI request and read data held         section 6).
      across their crossings, TEST_MODE and SCAN_EN
      held low, the disabled test clock mux arcs,
      SCK low at a CSN or RSTN change, and the IRQ
      bound.
IM-6  The partitions' delivered SDC files source    low    make delivered-sdc resolves the helper's   make delivered-sdc
      the sign-off tool's clock arrival helper by          reference pin on the routed netlist,       and its selftest
      its installed path, so they do not stand             inlines sourced files and reads each file
      alone outside this machine.                          back alone against the committed slacks.
IM-7  The chip's hand-off views had no typical      low    The top's typical library list holds the   make manifest
      Liberty file.                                        partitions' typical views, and make
                                                           handoff writes all three corners.
IM-8  The ECO's fixed band clock trim (a buf_1      medium The ECO trims each band's tree-step delay  own check
      ahead of u_object's band clock, chosen for           cells from flat timing of its source,      target-clock-lead-
      top-21) delayed u_object on the rebuilt tree,        centring each band's SRAM clock leads      ccl_chip
      whose SRAM pins then led the chip's register         against the chip's register mean.
      mean by 0.793 ns (top-26, 0.9 required).
IM-9  Every level was timed with the platform's     high   Every flow stage, view, own check and      signoff corners (lib),
      standard cell Liberty 0.1.3, while the kit           signoff corner reads the kit's views.      release 1.2 run
      carries 0.1.4 with about 3% more cell delay
      at the slow corner (flat -0.056 ns, top-23).
IM-10 A clock gate enable formed through the pop    medium Queue entries and run queue items load     signoff slack,
      decision: the tree manager's close queues            from the count and the offered input, and  release 1.2 run
      (+0.011 ns, top-27) and the labeler run              hold their value otherwise, so the gate
      queue (-0.48 ns at the tree, flow-15).               enables come from registers and ports.
IM-11 object_labeler's FOLD search fed one          medium Each item's line is compared beside the    signoff slack on
      selected item's line into a subtract and             search and the result selected.            object_labeler
      compare ahead of the run buffer's A_MEN
      (-0.077 ns, flow-15).
IM-12 The tree step balances gated clock branches   high   The ECO measures each branch on sign-off's signoff slack on
      on placement estimates, which read the gate          parasitics and puts delay cells ahead of   ccl_chip
      tree's long wires up to 0.7 ns slow. Gated           every gate 0.10 ns or more early.
      registers captured up to 0.77 ns early once
      extracted (-1.21 ns setup, top-28).
IM-13 The flow's hold buffers on partition output   medium The ECO removes the flow's hold buffers on signoff slack on
      paths (1.4 ns from u_defect into                     setup-failing paths before its setup       ccl_chip
      u_tree_manager) made them miss setup by              repair, and its hold repair on sign-off's
      0.95 ns (top-29 base).                               parasitics puts back what hold needs.
IM-14 The event queue's count took event_valid      medium Both next counts are formed ahead and      signoff slack on
      through its adder (-0.364 ns after the ECO,          event_valid selects one.                   ccl_chip
      top-29).
IM-15 The reject decision took each rule's Booth    high   Each rule unit sums V x A in carry-save    signoff slack on
      products, their sum and a 26-bit compare in          form as the record arrives and keeps two   ccl_chip
      the evaluation cycle, and u_event_output             rows; every event register behind
      folded event_valid into its start decision           event_valid takes its next state through
      (-0.747 ns, top-30).                                 one kept multiplexer.
IM-16 A lockup latch behind an SPI port flip-flop   medium A latch behind a flip-flop of the SPI or   signoff clocks on
      sat at u_defect's scan input, 1.1 mm away,           camera tree sits beside that flip-flop.    ccl_chip
      and stretched the SCK tree over the band (230
      ps of clock slew, top-30).
IM-17 No chip case held a peak or ratio rule in the medium Bench case rule_slots judges the third     signoff mutants on
      third rule slot, so a mutant of that slot's          slot alone, as a peak rule and then as a   ccl_chip (extra bench)
      kind or product survived.                            ratio rule at its edge.
IM-18 The run queue's item gates open whenever the  low    None. No power target binds it, and the    signoff power on
      queue holds an item, so defect_labeler draws         trace is in section 6.4 of the release 1.2 defect_labeler
      1.07 mW more than with 1.1's gates (13.50 to         record.
      14.72 mW with the 0.1.4 views).
IM-19 After a short line, u_severe proved closes on high   A child close of line L waits at its queue pin bench short_line,
      the next line whose FOLDs stalled the object         head until the object level has finished   short_line_random
      level's in-order fold channel, the waiting           line L - 1, and a held head counts as its
      EVALs held u_object's close queue, and all           level's progress (5.6).
      levels stopped (OBJECTS 124 of 256).
IM-20 After a datapath reset with PCLK stopped or   high   The read side keeps its session through a  pin bench fifo_stop,
      slow, the reader ran against the writer's old        datapath reset, drains it in order, and    fifo_idle_reset; unit
      pointer and popped stale words (an object and        clears its pointer only after the writer   bench
      an event from pixels that came after the             has closed (9.3).                          pixel_fifo_restart_tb
      reset).
IM-21 Words in flight at a datapath reset were      medium The reader counts every word that it       pin bench
      discarded uncounted (PIXELS_DROPPED 2,043 for        discards, and a first pixel read in the    inflight_bist,
      2,048 across a BIST reset).                          reset's first cycle.                       inflight_reset
IM-22 RSTN released the SPI frame shifter while CSN high   A flag set by RSTN and cleared only by CSN pin bench spi_rstn;
      stayed low, so the tail of an aborted frame          high holds the frame logic (9.3).          unit bench
      was written.                                                                                    spi_reset_tb
IM-23 A dense object texture with child closes      high   A stale FOLD waits in a redirect register, pin bench
      overflows the object stream queue at the             recent merges and the held-root map send   dense_texture,
      camera's rate, because FOLDs of an absorbed          folds to their root at issue, folds of one dense_random,
      parent are redirected and take the matcher's         object travel as one operation, and a      dense_limit 0 to 4
      slots.                                               link read waits for a same-label write
                                                           (5.3, 5.6, 6.1).
IM-24 After a short line, the child regions past    high   Each labeler's late retire unit retires    pin bench
      its end close in one burst before the                the leftover runs beside the next line,    cut_children, every
      labelers take the next line, and the stream          the run buffer keeps the entries still     case listed in 6.1
      queues overflow (QUEUE_FULL 30 at 80 MHz and         needed, and a child label is free the line
      226 at the CLK frequency with 108 regions, 48        after its close (2.5, 4.2, 5.5, 5.8, 6.1).
      and 436 with 216).                                   The dispatch queues hold 16 items each.
IM-25 The top's wire into a band pin meets gates    high   Each band puts a diode inside each port    own check
      inside the band that the top's antenna               with a row within 10 um, beside each gate  antenna-strict-LEVEL
      repair cannot see, and a band output's pin           of its input ports and in front of each
      can join the band's driver only on a higher          SRAM input on a net longer than 40 um; the
      layer. Read on the GDS with the bands' own           ECO puts a diode beside each top gate
      gates and metal, four nets were over 200             that a band drives.
      (up to 281 at u_defect/run_sum[12], top-34).
IM-26 The core ring's TopMetal2 conductors, 12 um   low    The ring's conductors lie 5 um apart.      own check drc-recomm
      wide, lay 3 um apart over 2 mm, against the                                                     ended-ccl_chip
      kit's recommended 5 um (TM2.bR, top-34),
      which signoff's DRC leaves out.
IM-27 Previous-line runs whose labels were absorbed high   The object level marks every absorbed      pin bench arches a, b
      more than eight label changes before are             label, and the prefetch queue probes the   and c
      found stale in the modify stage and replayed,        alias of a marked label on port A in a
      so 85 arches whose middle column absorbs each        slot that the pipeline leaves, ahead of
      arch overflow the object stream (QUEUE_FULL          the run's turn. The entries of a line's
      146 at the CLK frequency with no child               last four runs are rewritten with the
      pixels).                                             root when a merge absorbs their label, and
                                                           a run whose label the held root absorbed
                                                           takes the held record (5.3, 6.1).
===== ============================================= ====== ========================================== ======================
