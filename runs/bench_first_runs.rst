================================
First bench runs on the full RTL
================================

1. Result
=========

The first run of the chip bench on the complete RTL passed 8 of its 12 runs.
It was made with ``signoff run signoff/ccl_chip.toml --only design,bench``.
The failing runs are listed below with the lines that the bench printed.

============== ==================================================================
Run            Failure
============== ==================================================================
bist_traffic   BIST_OBJECTS_LOST read 0, expected 1
thresholds     160 of 162 events; OBJECTS 173 against 291, CHILDREN_DROPPED 0
               against 2
limits         1 of 258 events; OBJECTS and REJECTS 1 against 258,
               RUNS_DROPPED 2 against 4, SATURATED 13 against 254
registers      OBJECTS read 3 where 256 was expected after 257 specks
latency        passed, but FIGURE close_latency 30 against the target of 24
============== ==================================================================

2. Causes and fixes
===================

A burst of closes deadlocked the object level. A labeled RETIRE entered the
4-entry operation queue and then waited at issue for a place in the close
queue. The operation queue filled with such RETIREs, so no FOLD or EVAL could
enter it. The tree manager's EVALs wait for those folds, so it stopped taking
object closes and the close queue never drained. Probes showed the stall
starting at the 256-speck close burst of line 41 in ``limits`` and at the
130-speck burst of line 25 in ``thresholds``. A RETIRE now takes its place in
the close queue when the matcher pushes it, and the matcher stalls when there
is no place, which leaves the operation queue free for FOLD and EVAL. The
``registers`` run failed on the same deadlock.

SATURATED was counted once per field update. The specification counts once
per record write (a current run with all its merges is one write, each fold
is one), and the labeler now does the same.

BIST_OBJECTS_LOST had no source. The object partition now reports the number
of open labeled objects on ``stat_open_objects``, and the BIST controller adds
it to the counter once the drain has finished.

The close path lost its pipeline registers in the tree manager, the rule
units and the event register, an EVAL with nothing ahead of it now skips the
fold translation, and one register was put back at the rule evaluator's input
so that the wire from the object band has a cycle of its own.

3. Figures before and after
===========================

The figures below are the bench's own FIGURE lines.

=================== ======= ========
Figure              Before  After
=================== ======= ========
runs passing        8 of 12 12 of 12
close_latency       30      23
bist_cycles         10,369  10,365
line_cycles         2,100   2,100
=================== ======= ========

The figures after come from commit c8142ac. Only six events are measured in
the latency run, so a phase that the run does not try could reach 24, and a
close at x = 2047 with two children proved by the same pixel reaches 25
(specification, section 6.2). That case is not in the bench yet.

4. Mutants
==========

The mutant check first ran on commit 1258042 with
``signoff run signoff/ccl_chip.toml --only mutants -j 6`` in 6 minutes 45
seconds. It caught 16 of the 30 mutants drawn over all modules (85% needed)
and passed the draw over control logic. New cases and bench actions were then
written for each survivor (line-length counts, defect-level label exhaustion,
threshold writes swept across a line start, ratio rules at their boundaries,
alias chains two merges deep, a test-mode SPI frame after RSTN), which raised
the figure to 25 of 30 (83%) and the control draw to 16 of 20. The bench time
went from 16.8 s to 21.0 s.

The five survivors below change no output that a test could find at the
pins, by the reasoning given. They stay open in ``signoff/pending``.

======== ======================================================================
Mutant   Why no output changes
======== ======================================================================
1        The BIST drain needs 16 idle cycles in a row, and the dispatch queue
         cannot hold an item that long while the defect labeler is idle.
3        In the port B half of March C- port A repeats the same write, its
         reads go only to A_DOUT, and the collar compares B_DOUT then.
9        An early severe progress report is covered by the tree manager's own
         check of its queue heads.
24       At the first SCK edge after RSTN the read holding register loads a
         value that RSTN has already cleared to its own reset value.
25       The object core makes no memory access while BIST_EN is high.
======== ======================================================================
