Rhea-FTM verification
=====================

The top testbench ``ftm_tb`` is written from the interface specification,
independently of the RTL, and tests every level where it stands: the
banks and the migration partition are checked through the top's ports. Its
scoreboard holds its own Toeplitz function and table, checks every response
at exactly ``L`` = 10 cycles, asserts the match-action rules on its own
stimulus, and checks export records against the expected set with their
sequence numbers. The reference model (``model/ftm_model.py``) writes the
directed cases that the ``cases`` run replays.

Runs
----

All twelve runs pass, and take 5.3 s together in Verilator, one after
another beside a layout run (commit 161d5ea). ``signoff run
signoff/ftm_top.toml --only bench`` passes on the same commit.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - one operation per cycle over every bank during a full walk with
       write-backs and re-export, DMA always ready; prints the three figures
   * - ``one_flow``
     - one flow at full rate in one bank during a walk, consecutive packets of
       one flow building on the latest state, imports into the hammered bank
   * - ``two_flows``
     - two full-rate rows in one bank, the row cache's load and merge cases,
       imports into each bank beside two rows looked up in every cycle
   * - ``three_flows``
     - three full-rate rows in one bank: the walk waits and then completes,
       also a walk of flagged rows for each bank held in turn
   * - ``import_reject``
     - full buckets, duplicate keys, NONE records, a 3,000-entry table walked
       and then re-exported row by row
   * - ``backpressure``
     - ``exp_ready`` and ``imp_valid`` toggling, the staging buffer's limit
       under a stalled stream, end of walk behind returned records, a DMA
       engine that raises ``exp_ready`` only after it sees ``exp_valid``
   * - ``config``
     - every register, BUSY during walks, clears in mid-traffic, imports at
       each distance from a clearing CONFIG
   * - ``reexport``
     - updates after the main pass, flagged-only walks, a closed entry sent
       as state NONE, empty walks ending with their end-of-walk record, and
       the export bound with all 256 rows of one bank flagged by write-backs
       at one operation per cycle, a quarter to each bank; write-backs to
       every row of one bank ahead of its main pass, which flag no row, and
       a write-back at each distance from four edges before to four after a
       WALK_START of flagged rows; in each bank, a walk of flagged rows
       during a write-back in every cycle whose last write flags a row above
       the pass's first row zero to three cycles before the pass reads it
   * - ``scrub``
     - idle entries across a stamp wrap at short ticks
   * - ``parity``
     - ``ERROR_INJECT`` on key and action words
   * - ``reset``
     - reset alone, in mid-traffic, at the 4-cycle minimum, from a random
       start, with an access in the first cycle after each
   * - ``cases``
     - the reference model's 262 directed requests and responses

Each check of the bench was seen to fail on a faulty copy of the RTL: a
response one cycle late, a wrong status code, a wrong field in returned
records, ``imp_ready`` rising early or falling late around a clear. The
four-state reset check (``tests/xprop/run.sh``) fails from an unknown
reset.

Mutants
-------

Measured in the release run (record "Release run"), the full sign-off run
of every level at commit 980dc6f.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - ``ftm_top``
     - 26
     - 18
   * - ``ftm_bank``
     - 26
     - 16
   * - ``ftm_migrate``
     - 28
     - 19

The release run's survivors, by the tool's numbers, are 9, 15, 22, 23, 91,
92, 98 and 103 in the bank, 11, 26 and 107 in the migration partition, and
3, 25, 30, 33, 97 and 108 at the top. After the release, three runs were
made stronger. With them, ``signoff run --only mutants`` at each level
caught 29 of 30 and 19 of 20 in the migration partition, 27 of 30 and 19
of 20 at the top, and 26 of 30 and 16 of 20 in the bank.

The walk change of the eighth pass moved the bank's draw. In that pass's
``make signoff`` (commit 1df13e9) the bank's check caught 27 of 30 and 15
of 20, with survivors 9, 20 and 30 in the first draw and 92, 93, 100, 102
and 108 in the control draw. They are the release run's 9, 15, 22, 92, 91,
98 and 103 below under their new numbers (20 is the address bit, 30 the
walk request's clearing guard, 92 and 102 the write-back's and flow read's,
93 the empty insert slot, 108 the idle bank's walk-done bit), and 100 is
the walk request's lookahead, listed with the survivors that the
specification does not bound. The migration partition caught 29 of 30 and
19 of 20 (survivors 26 and 107, as below), and the top 26 of 30 and 18 of 20 (survivors 27, 28, 31 and 34, and 97
and 104 in the control draw). Of the top's, 27 and 97 are the scrub cases
below and 34 is a clearing guard of the bank's walk slot. Three are in the
new walk logic:

- 28, one bit of the late-set row inverted, and 104, the late set's range
  compare stuck at 0, which the ``reexport`` run now catches (below): a
  flag set in the cycle before a re-export move, on a row between the
  cursor and the search's row, is passed over or sends the cursor to a row
  that is not flagged. The bench's walk check cannot see the cursor, so it
  accepts a row updated during a walk either in that walk or in the next.
- 31, the flag clear inverted in one row's copy, which no port shows, by
  reasoning on the RTL: that row's flag is cleared while the cursor waits
  on it for its read, which reads the row anyway, and an update in the
  same cycle wins over the clear. Between walks the cursor rests at row 0,
  where the ``reexport`` run catches the clear.

Survivors that a run now catches, with the sign-off tool's numbers. Each
check was seen to fail on a copy of the RTL with the mutant planted by hand
and to pass on the RTL:

- Migration partition: the export register's valid copy held high (11), so a
  record waits in the skid register until ``exp_ready`` is high. The
  specification puts no rule on ``exp_ready``, so the ``backpressure`` run
  ends with a DMA engine that raises it only after it has seen ``exp_valid``,
  and every walk must still end.
- Top: row-cache entry 1 of bank 1 never hitting (108). The specification
  leaves a bank at full rate without free slots only when the lookups go to
  three or more of its rows. The ``two_flows`` run looks up two rows of each
  bank in every cycle, each row twice in a row, and imports into the bank's
  other rows must finish meanwhile. With one entry both rows miss on every
  lookup.
- Top: the walk-done bit of one bank held high (33). The ``three_flows`` run
  flags one row in each bank in turn and holds that bank with three full-rate
  rows during a walk of flagged rows. The other banks finish within a few
  hundred cycles, and the walk must still wait for the held bank.

The bank's mutant check on the RTL of commit 4e44d96 left two survivors in
the walk that the ``reexport`` run now catches:

- A row's flag set by every write to that row (11), also one that comes
  before the main pass has read it. Right after a full WALK_START the run
  sends write-backs to every row of one bank, one per edge from row 255
  down. They hold the bank's slot, so the main pass reads each row after its
  write, and the re-export of row 159 fails the walk check.
- A flag set in the cycle of a walk start of flagged rows left out of the
  cursor's first move (13). With no other flag the cursor then goes to row
  0, which is not flagged, and sends it. A write-back accepted two edges
  before the CONFIG reaches the macros in that cycle, and the run places one
  write-back at each distance from four edges before to four after. A
  write-back accepted on the edge before a WALK_START of flagged rows may be
  re-exported by that walk or stay flagged for the next (interface
  specification, section Where requests meet), and the bench accepts either
  outcome for any write-back within 12 cycles before it.

With these cases the bank's check (``signoff run signoff/ftm_bank.toml
--only mutants``) catches 27 of 30, up from 25 (one of the three left is
equivalent), and still 15 of 20 in control logic.

A late flag in the re-export pass. The late-set register of
``ftm_bank_walk`` carries a flag set in the cycle before a cursor move into
that move, since the registered search sees it only a cycle later. With its
load left out (``last_set`` never set), every run of the bench of commit
1eed83a passed (Verilator, seed 1), and the top's mutants 28 and 104 above
survived it. The ``reexport`` run now starts, in each bank in turn, a walk
of flagged rows while write-backs take the bank's slot in every cycle: to
row 60 from four edges before the WALK_START and in the 16 edges after it,
then one to row 200, then zero to three more to row 60. The pass can read
no row of the bank before row 200's write, so row 200 is flagged before the
pass has passed it (interface specification, section Walk and export), and
the walk must re-export rows 60 and 200 and no other row. With no
write-back after row 200's, the pass reads row 60 in the next cycle, the
bank's first free slot (seen in a one-off run that printed the walk's slot
use). The run was seen to fail in every bank at that gap on a copy of the
RTL with the load left out in every bank (seeds 1 and 2), to fail on copies
with the range compare stuck at 0 and with bit 4 of the late-set row
inverted, and to pass on the RTL. ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants`` on commit 640b330 then read, at the
top, 27 of 30 and 19 of 20 (survivors 27, 31 and 34, and 97 in the control
draw; 28 and 104 caught by the ``reexport`` run), in the bank 27 of 30 and
15 of 20 and in the migration partition 29 of 30 and 19 of 20, with the
eighth pass's survivors in both.

Survivors that no port can show, by reasoning on the RTL and not by proof:

- Bank: a reject raised together with a dropped NONE insert, which the landed
  pulse overrides (9); bit 6 of one action macro's address inverted at every
  access but the clear's, which writes every row, so the macro only holds its
  words at other rows (15); three ``clearing`` guards, on the walk request,
  the write-back and the flow read, on paths that no operation reaches while
  the bank clears (22, 91, 98); the walk buffer's present bit set by a reset
  or clear (23), since a drain follows only a walker slot, which loads that
  bit, and no drain is in flight at a reset or a clear; an insert slot with
  nothing loaded, which the scheduler never issues (92); the walk-done bit of
  an idle bank, used only after a walk start (103).
- Migration partition: the end-of-walk record committed earlier than a
  returned record, an order that the specification leaves free. The
  end-of-walk record written above the shared limit of the export buffer, or
  in a cycle that wants a buffer read (26). No walk entry is in flight by then
  and the fill stays below 64 (49 at most in the bench). Returned records wait
  behind the end-of-walk record as before, so the export order is the same and
  only a buffer read moves by one cycle. The export register's end flag
  cleared by the ``rst_n`` pin alone (107). The partition's reset follows the
  pin by three edges, and in those edges every source of an export record is
  held in reset, so the flag loads zero either way.
- Top: a flag clear at a cursor row other than 0 outside the re-export read
  (3). Between walks the cursor rests only at row 0, where the ``reexport``
  run catches the clear. Elsewhere it stays on a row only while the main pass
  waits, when the row's flag is clear, or while the re-export pass waits to
  read a flagged row, whose read clears the flag anyway. A walk slot issued
  only when free by the same rule in the bank (30).

Survivors that the specification does not yet bound, so no test can catch
them:

- a scrub delayed by one tick, when the age bit 0 of one way is lost (25), or
  an old way skipped for one scrub pass, when an insert write marks it done
  (97), since no pass-time bound is tight enough for a short run.
- in the bank's check on commit 4e44d96, the walk request dropped after each
  main-pass read (100). Only a bank whose main pass runs alone slows, by
  about one cycle a row. In a one-off run, a bank held by three full-rate
  rows until the other banks had finished then walked alone through all 256
  rows, and the walk took 4,412 cycles against 4,153 on the RTL, below the
  export bound of 4,915. Under the bound's own traffic the banks keep pace,
  and the ``export_hot_bank`` case with 40% of the operations to one bank
  takes 4,203 cycles either way.

Model findings
--------------

The Murphi models' counterexamples (model/README.rst) are covered as
follows: a stale walk-done bit before a walk starts by the workload and
reexport runs (no record may follow ``exp_last``), a row passed by a bank
that finished while another still walks by the reexport run, the staging
limit under long stalls by the backpressure run, the loading lookup's
answer from macro data by the two_flows cache cases. The cancel and
single-scrub-read rules of the bank pipeline are checked by the scrub run
only indirectly, through ages, and have no directed sequence yet.

Coverage
--------

CI runs the sign-off coverage check at every level. In the eighth pass's
``make signoff`` (commit 1df13e9) it read:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``ftm_top``
     - 99.8%
     - 99.7%
   * - ``ftm_bank``
     - 100%
     - 100%
   * - ``ftm_migrate``
     - 99.3%
     - 99.1%

The lines not covered at the top are two lines of the insert path's case
statement in ``ftm_migrate_insert``.

Scan shift
----------

``make bank-scan-sim`` (and ``migrate-``, ``top-``) writes a level's netlist
from its database, traces the eight chains and shifts a pseudo-random
sequence and flushes of zeros and ones through them in Verilator with the
kit's cells. Each chain must return every bit after exactly its number of
flops, with the polarity its inverting stages give. CI runs it on the placed
bank, and shows that two edited bank databases (a cut chain and a scan
enable tied low) fail. The run record "Scan shift simulation of the placed
levels" gives the first results.

Gate level and equivalence
--------------------------

The full sign-off runs of the first full pass (record "First full pass")
ran the bench on the synthesized and final netlists from three random
starts and from all ones, and proved each final netlist equal to the
synthesized one and to the RTL with ``scan_en`` at 0. Both partitions pass.
The top passes equivalence and fails gate simulation from the all-ones
start in every run: the migration partition, reset through the top's reset
pipeline, sent an export record in the third cycle of the first reset,
which the bench rejected as a record outside a walk. The stream handshakes
now close on the first edge that samples ``rst_n`` low, as the flow port's
do (interface specification, section Reset), and the bench fails any
``exp_valid``, ``exp_last`` or ``imp_ready`` seen high from the second edge
of a reset on, on every reset, the first after power-up included. On RTL
the bench passes 15 of 15 items (``signoff run --only bench``), and a copy
of the RTL with the stream gate held open fails it in the ``reset`` run
("imp_ready high 2 edges into reset") and, from a random start, in the first
reset after power-up.

In the fourth pass the top's gate gave way to the migration partition's
own stream registers, which take the ``rst_n`` pin on ``stream_rst_n``
besides the partition's reset. The bench again passes 15 of 15 items on
that RTL, and a copy with ``stream_rst_n`` tied high fails its ``reset``
run (17 errors, the first "imp_ready high 2 edges into reset").

Not run
-------

Gate-level simulation with timing is not run. Shift-mode flat timing ended
in ERROR in the first full pass, because OpenSTA passes no rising edge
through a clock gate held open by ``scan_en``; the flat script now holds
``scan_en`` on the scan flops' own SE pins instead (record "Second pass").
