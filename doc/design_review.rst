==========================================
bajada-ccl design review
==========================================

The architecture plan was reviewed before any design work by working concrete
cases through it. The plan was then fixed as listed. The fixes to the cases of
the second review changed the architecture, and those changes were reviewed
in the same way. Each row gives the failing case, its severity, the fix and
the test or run that covers it. Section numbers refer to the specification
(doc/plan.rst). The results of the covering runs are recorded in the run
table in runs/.

===== ============================================= ====== ======================================== ======================
Id    Failing case                                  Sev.   Fix                                      Covered by
===== ============================================= ====== ======================================== ======================
DR-01 Run [100,110] is retired at x = 111 while     high   Runs and marks share one queue, a mark   bench run test=shapes
      run [98,115] below it is still open, so a            stops before an open run, RETIRE waits
      live object is closed.                               for the mark past q + 1 (5.1, 5.4).
DR-02 EXTEND(7) and RETIRE(7) three cycles apart    high   Forwarding from the held record and the  bench run test=hazards
      read one record, and RETIRE closes a live            three older operations, youngest first,
      object on the old parity.                            and no same-address read and write
                                                           (5.2).
DR-03 A defect run held in dispatch until x = 601   high   Marks travel with their runs, and        bench run test=shapes
      lets its progress pass x = 506, so every             dispatch holds nothing (SR-2).
      line of a spot is a new defect.
DR-04 A nut's only defect closes 40 lines before    high   Progress on ``prog_``, every close       bench run test=clean
      the nut, and its EVAL waits for defect               carries its line, EVAL waits on both
      progress that never comes.                           defect levels (5.6).
DR-05 BIST starts with a close in flight, the       medium Drain before MEN falls, refusal after    bench run
      EVAL reads March data and a false event              8,192 cycles, datapath reset after the   test=bist_traffic
      leaves.                                              run (7).
DR-06 Thresholds rewritten one at a time make a     high   Nesting by construction, shadow          bench run
      defect pixel outside every object, and the           thresholds, dropped and unlabeled        test=thresholds
      defect levels stop.                                  parents counted (2.1, 8).
DR-07 CAM_EN cleared mid-line leaves the FIFO       high   Both pointers reset by handshake,        bench run test=resets
      pointers apart, stale pixels are read and            intake at the next LVAL rise, cut line
      the line never ends.                                 delivered and counted (9.3).
DR-08 The first SPI write after RSTN loses two      high   Frame logic reset by RSTN low or CSN     bench run test=resets
      bits to an SCK reset synchronizer.                   high, no SCK synchronizer (9.3).
DR-09 BIST stops intake while ``u_severe`` is       high   Drain and refusal as DR-05.              bench run
      behind, so EVAL(17) waits forever or reads                                                    test=bist_traffic
      a reused label.
DR-10 A kept soft-reset bit cannot be cleared       high   Self-clearing pulse, register file       bench run test=resets
      because SPI access is refused in reset.              reachable, no access refused (9.3).
DR-11 The registers on the close path add up to     high   Compare in the FIFO read cycle, budget   bench run test=latency
      25 to 26 cycles against 24.                          at 80 MHz, every register listed (6.2).
DR-12 The alternating speckle needs 767             high   Root record held in a register, one      bench run test=speckle
      operations in 512 cycles.                            slot per run (5.3, 6.1).
DR-13 SRAM input hold fails by 0.25 ns on about     medium Macro clock lead of 0.9 to 1.1 ns,       routed timing at both
      2,300 pins with a 0.5 ns clock lead.                 checked at both corners (10.5).          corners, skew report
DR-14 Strips and bands need 2,180 um plus the       medium Cells 0.73 mm2, core 2,215 x 1,780 um,   first synthesis, CI
      ring margin in a 2,170 um core.                      recomputed at first synthesis (10.1).    floorplan check
DR-15 127 merged labels held through the next       medium Capacity rule stated exactly,            bench run
      line let 128 new specks exhaust a level              exhaustion counted (2.5).                test=thresholds
      with 129 regions open.
SR-1  Folded defect and severe areas of 14 and 12   high   Both folded areas 16 bits, alias over    bench run test=shapes
      bits saturate far below the object area.             an absorbed node's totals (4.3).
SR-2  ``run_dispatch`` must hold a whole line of    high   Child runs go at once with the object    bench runs
      child runs and has no memory for them.               run index as parent (AC-1).              test=workload,
                                                                                                    test=limits
SR-3  A FOLD to the root held during run matching   high   An operation on the held root works on   bench run test=shapes
      is overwritten by the held record.                   the held register itself (5.3).
SR-4  An EVAL overtakes a FOLD that is being        high   One in-order channel, EVAL waits for     bench run test=shapes
      redirected through an alias.                         earlier FOLDs (AC-2, 5.6).
SR-5  A merged object label is reused while a       high   Line M's merged labels freed only after  bench run test=shapes
      child close into it is inside a defect               LINE_DONE(M + 1) (5.7).
      partition.
AC-1  Label port replaced by the object run         high   LINE_START(M + 2) waits for              bench runs
      index. A child proved on line M + 1 names            LINE_DONE(M + 1) at the object level     test=shapes,
      a run of line M, whose half is overwritten           (5.7).                                   test=workload
      at line M + 2.
AC-2  Fold and EVAL ports merged into one           high   None in this revision. An EVAL with no   bench run test=latency
      in-order channel with LINE_DONE. Every EVAL          item ahead could skip the translation
      passes the channel's translation stages,             stages (up to 4 cycles). The measured
      and the close path counts 27.44 cycles               figure decides, and a miss stays listed
      (28.44 with a same-pixel child) against 24.          as pending with its figure (6.2).
AC-3  ``run_dispatch`` holds nothing. A child run   low    Dropped at dispatch and counted in       bench run test=limits
      whose object run index is 256 or more has            CHILDREN_DROPPED (8).
      no object run to name.
===== ============================================= ====== ======================================== ======================
