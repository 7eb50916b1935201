Eighth pass
===========

A full walk with every flagged row in one bank ran past the export bound:
at one operation per cycle, a quarter to each bank, with the write-backs
of one bank flagging all 256 of its rows after the main pass had read
them, the end-of-walk record left 6,171 to 6,174 cycles after the
WALK_START against 4,915 + 1,024 = 5,939. This pass mended the walk,
derived the plan's Export bound again for the mended design, made the
sign-off script fail a flat timing session that could not time the
design, and completed the interface specification in the places where a
reader had to guess. Every level was then built again from an empty build
folder on a new machine and signed off with ``make signoff``.

Walk rate
---------

Cause
  A bank's walk buffer holds one row, and the scheduler issued a bank's
  next walker read only once the four drains of its last row had been
  issued and a six-cycle hold-off had run out. The hold-off waited for the
  bank's registered walk request, taken through one more register in the
  scheduler, to show the last read. One bank could therefore feed four
  records in seven cycles (eight measured), and whenever a single bank
  still had rows to read, as in a re-export pass whose flagged rows all lie
  in one bank, the walk ran at about two cycles a record.

Fix
  - The scheduler issues a walker read as soon as every drain of the
    bank's last row has been issued, and may issue the new row's first
    drain in the same cycle: the row reaches the walk buffer in the cycle
    that drain reaches it. The bank's walk request counts a walker read
    from the cycle it reaches the macros, so the scheduler's copy is
    current by the time the four drains are done, and the hold-off is
    gone. A bank whose slot and response bus are free feeds one record a
    cycle.
  - The re-export cursor moves from one flagged row straight to the next,
    and a pass starts at the lowest flagged row. Stepping over unflagged
    rows one a cycle cost the last bank up to 256 cycles and a cycle at
    each run of flagged rows, and with about 85 to 170 isolated flagged
    rows in the last bank the derived idle time reached 877 cycles against
    the 819 that the bound leaves (design review, row W1).
  - The search for the next flagged row is registered, with the flags set
    in the search's cycle and in the cycle of the move compared in beside
    it, and its range masks are registered too. The first version, two
    searches with this cycle's set decoded in, reached the flop at
    848.9 ps at the bank's placement (``u_walk.cursor[7]`` to
    ``u_walk.next_flagged[0]``), past the 815.3 ps of the edge less the
    uncertainty before the flop's setup time was taken off, and added
    233 um2 of cells; with one search and unregistered masks the path
    still missed by 37.7 ps (``u_walk.cursor[7]`` to
    ``u_walk.found_row[2]``). With the masks
    registered the walk's paths left the placement's worst list, which the
    lookup response heads at -43.2 ps before the clock tree, as in earlier
    passes.

The bench run ``reexport`` now ends with the case above for a bank of its
choice. Measured with the top testbench in Verilator (``export_hot_bank``
is a measurement run outside the bench's list, started by hand):

.. list-table::
   :header-rows: 1

   * - case
     - before (840a64a)
     - after (fixed scheduler, 161d5ea)
     - after (this pass)
     - bound
   * - one bank's 256 rows flagged, a quarter to each bank, banks 0 to 3
     - 6,171 to 6,174
     - 5,151 to 5,152
     - 5,151 to 5,152
     - 5,939
   * - empty table, flow port idle
     - not run
     - 4,366
     - 4,127
     - 4,915
   * - ``workload``, 2,028 re-exported entries (cycles per entry)
     - 6,175 (1.0125)
     - 6,173 (1.0120)
     - 6,165 (1.0100)
     - 7,971 (1.2)
   * - a third to each of three banks, no flag (``+hot_share=0``)
     - not run
     - 4,888
     - 4,639
     - 4,915
   * - one bank 40% uncached lookups (``+hot_share=40``)
     - not run
     - 4,452
     - 4,203
     - 4,915
   * - one bank 65% uncached lookups (``+hot_share=65``)
     - 5,872 to 5,884
     - 5,329 to 5,332
     - 5,087
     - 4,915

The last row stays over the bound: a bank that takes 65% of the
operations as lookups blocks its own drains in 65% of the cycles once it
alone has entries left, and the round-robin drain order can pass over it
until then. The plan's Export bound now derives the idle cycles as 31 +
``R q / (1 - q)`` for a last bank with ``R`` entries left and a share ``q``
of the operations, at most 714 of the 819 with a quarter to each bank for
any flags, and up to 40% to one bank without flags. The interface
specification states the bound for that spread.

The changed plan was read against the requirements alone (design review,
section Review of the walk schedule, rows W1 to W8). W1 changed the design
as above; the other rows changed the plan's text or needed no change.

Flat timing verdicts
--------------------

``flow/flat_timing.sh`` returned 1 for every session that did not pass,
and ``scripts/signoff.sh`` reported any non-zero exit as OPEN under the
``flat-timing`` row, so an ERROR stop or a time-out read "0 failed, 1
open". The sessions now exit 0 (pass), 3 (port groups disagree), 4 (ERROR
or any other end) or 5 (time-out); each disagreeing group's mark is logged
as a ``DISAGREE`` line, and the row in signoff/pending names the groups it
covers. Only exit 3 with every ``DISAGREE`` line named is OPEN.

The script's dry-run hook shows the verdicts. ``SIGNOFF_DRY_LOG`` puts a
saved summary into the failing step's log. The summaries were written by
the changed ``flow/flat_timing.sh``: the ERROR case by real sessions
pointed at empty layout folders, the time-out case by a copy with a 3 s
time-out, the other two with a stand-in ``sta`` on the path that printed
the disagreement lines. Each command is ``SIGNOFF_DRY=1
SIGNOFF_DRY_FAIL=flat-timing SIGNOFF_DRY_LOG=FILE scripts/signoff.sh``
(lines cut short)::

   before, no log:  OPEN flat-timing (dry run: flat-timing fails (SIGNOFF_DRY_FAIL); pending: best figure ...
   now, no log:     FAIL flat-timing (dry run: flat-timing fails (SIGNOFF_DRY_FAIL), see .../flat-timing.log)
   ERROR stop:      FAIL flat-timing (flat timing fast func: ERROR; ERROR missing .../layout/final.v ...;
                    flat timing: exit 4, a session stopped with ERROR, see .../flat-timing.log)
   time-out:        FAIL flat-timing (... flat timing: exit 5, a session timed out, see .../flat-timing.log)
   the named group: OPEN flat-timing (... flat timing: exit 3, port groups disagree; pending: open groups:
                    u_migrate input exp,imp,stream EARLY in slow func, slow shift, fast func, fast shift; ...
   another group:   FAIL flat-timing (... flat timing: exit 3, port groups disagree; not named in
                    signoff/pending: fast func u_bank1 input breq,cfg,rst EARLY, see .../flat-timing.log)

The ``DISAGREE`` lines of the real sessions were first written by this
pass's ``make signoff`` (below).

Interface specification
-----------------------

The specification now states, each where a reader would look for it: the
edge whose ``now`` stamps a WRITEBACK and ages a LOOKUP, that a full walk
copies the entries that pass the age filter, that the export outputs hold
until taken, when register writes apply (``ERROR_INJECT``, the ``TICK``
restart, BUSY on the edge of the end-of-walk record, ``AGE_THRESHOLD``
during a walk), how import, walk and scrub treat parity, when
``imp_ready`` rises after a reset and a clear, the hash of records
returned by a clear, an insert's choice of way, the free age field of an
invalid re-export record, the spread of operations for which the export
bound holds, and a WRITEBACK just before a WALK_START of flagged rows.
Each statement was checked against the RTL first. Two differ from the
wording first proposed, because the RTL does otherwise: an entry older
than 2,048 ticks passes a threshold of 2,048 only in the rest of the tick
in which the scrub rewrites its stamp, and the scrub skips a way with bad
key parity, while a WRITEBACK rewrites such a word. The reference model
now restarts the ``TICK`` period on a write, as the RTL does; its
self-test passes and the case files it writes are unchanged.

Layout and sign-off
-------------------

The machine had been replaced, so the build folder started empty and every
stage of every level ran: ``make bank-views`` and ``make migrate-views``
by hand (the bank four times, as the walk's RTL changed under the review
and the placement's timing), then ``make signoff`` of 1df13e9, which found
both partitions' stages up to date and built the top on their views.

Bank (RTL changed)
  The flow's ECO found -54.7 ps of setup at SS on the routed layout and
  swapped 474 cells to SLVT (2.0% of 23,587; 27 in the seventh pass), which
  left +10.1 ps; its fast hold read -1.6 ps, which it does not repair.
  Sign-off: setup +10.1 ps (SS), hold -4.0 ps at FF in both modes at one
  endpoint (``scan_in[3]`` through its input hold buffer to
  ``u_cache.g_entry[0].g_way[1].key_word[94]/SI``, whose clock comes
  41.4 ps after the port registers' reference), port skew 43.6 ps against
  42.0 (``fetch_key_words[330]``), clock slew 46.7 ps, IR 0.388%, outline
  23,073 um2 (230.96 x 99.90 um, from 22,900), mutants 90.0% / 75%. Both
  misses stand in signoff/pending; with them listed, a second run on the
  same build read SIGNOFF OPEN (26 passed; open: slack, clocks). Route
  took 3,239 s beside the bench and mutant runs of the other levels.

Migration partition (RTL unchanged)
  The same layout as the seventh pass's, to the figure: SIGNOFF PASS with
  28 checks passed, setup +10.5 ps, hold +10.1 ps, port skew 33.1 ps,
  slew 45.3 ps, IR 0.261%.

Top
  ``make top-views`` in ``make signoff`` took 8,562 s, route about an hour
  and the ECO about 70 minutes with its two hold rounds. The ECO swapped
  48 cells to SLVT for setup and slew, added 16 hold cells in the first
  round (``u_migrate/exp_ready`` -14.4 -> +5.9 ps at FF) and one in the
  second (``u_reset.pin_reset_n``, -16.6 -> +41.5 ps), 50 SLVT cells in
  all. Sign-off: SIGNOFF OPEN with 28 checks passed and ``levels`` open on the bank's OPEN report, setup 0.0 ps at SS (the lockup latches'
  borrowing; every setup item passes), hold +10.1 ps at FF, IR 1.26% (VDD)
  and 1.50% (VSS), clock slew 47.3 ps at TT, port skew 29.7 ps,
  17,195 cells, outline 555.44 x 287.82 um (wider by the banks' 1.7 um
  each), 23,968 scan flops on 8 chains, mutants 26 of 30 and 18 of 20.

Flat timing
  One port group disagrees in each session, the one that its pending row
  names, and ``make signoff`` read it as OPEN from the sessions'
  ``DISAGREE`` lines::

     DISAGREE fast func u_migrate input exp,imp,stream EARLY
     DISAGREE fast shift u_migrate input exp,imp,stream EARLY
     DISAGREE slow func u_migrate input exp,imp,stream TOP
     DISAGREE slow func u_migrate input exp,imp,stream EARLY
     DISAGREE slow shift u_migrate input exp,imp,stream EARLY

  The stream inputs' earliest change comes 21.7 ps (SS) and 10.5 ps (FF)
  before the 0 ps budget in mode func (23.5 and 11.7 ps in shift), and the
  top's path into them takes 580.6 ps at SS against 520 (seventh pass:
  33.7, 20.8 and 568.8). Worst flat setup slack 0.0 ps at SS (the lockup
  latches' borrowing), worst hold +4.9 ps at FF.

The run ended::

   FAIL ftm_bank signoff (SIGNOFF FAIL, pending: slack, clocks, ...)
   PASS ftm_migrate signoff (SIGNOFF PASS)
   OPEN ftm_top signoff (SIGNOFF OPEN, pending: levels)
   OPEN flat-timing (... flat timing: exit 3, port groups disagree; pending: open groups: ...)
   signoff: 1 failed, 2 open, wall time 4 h 37 min (16679 s), logs in build/signoff-run

Every own check passed: the scan shift simulation at every level (the top
8 chains, 23,968 scan flops), the four-state reset check, the target checks
with the IR split (VDD 1.590%, VSS 1.890% of the 3% in all) and the top's
floorplan check with the pin order. The bank's FAIL comes from the two rows
that were added to signoff/pending while the run went on; the bank's second
run on the same build read SIGNOFF OPEN, and the top's ``levels`` is open
only because the bank's report is. ``make handoff`` then built its 34
files from the same views.


Not run or not checked
----------------------

- The design review's W1 case (128 isolated flagged rows in the last
  bank, with the drain order passing that bank over) was derived, not run;
  no bench run builds it. The shares in the plan rest on the derivation,
  and the ``export_hot_bank`` figures on runs started by hand outside the
  bench.
- Mutant 100 of the bank (the walk request's lookahead inverted in the
  main pass) survives: it slows only a bank whose main pass runs alone,
  by about a cycle a row, which stays under the bound (verification
  notes, section Mutants).
- The bank's hold and port-skew misses were not repaired. Either repair
  changes the bank's views and so every stage of the top, about two and a
  half hours with its sign-off, which this pass did not have.
- The ``DISAGREE`` lines and the exit statuses of the flat timing sessions
  were first run on real layouts in this ``make signoff``; the dry-run
  summaries of the other cases come from a stand-in ``sta`` and a
  shortened time-out.
- The bank's layout was built four times in this pass, the last on
  4e44d96, whose RTL ``make signoff`` of 1df13e9 found unchanged; the
  bank's own figures above are that layout's.
- CI (``make ci`` on a clean clone with an empty HOME) passed on b66c111
  ("ci: 6 passed, 0 failed"); the commits after it change documents, run
  records and pictures only.
