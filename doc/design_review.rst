Rhea-FTM design review
======================

The plan was reviewed before design work by reviewers who had no part in it
and who had the requirements and the plan alone. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan against the requirements added cases S1 to S6. Each row names the
bench run (``+test=NAME`` of the top testbench) or model check that covers
it. A high finding is covered by a run that fails on the plan as first
written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Every record is written into and read back from the single-port export
       staging macro, so 4,096 records need 8,192 accesses, 2.0 cycles an
       entry against the 1.2 bound. The import buffer has the same limit.
     - Records pass the macro through a bypass register while the stream is
       ready. The macro is written only under back-pressure, and new drains
       stop while it empties. Import alike.
     - ``workload`` (export figure), ``backpressure``
   * - R2
     - high
     - Two flows in one bank at half rate each miss a one-row register on
       every lookup, so lookups and write-backs fill every slot and the walk
       never ends.
     - Row cache of two rows per bank, least recently used, tags kept by the
       top. Three or more full-rate rows leave no free slot, so the walk waits
       and this is a stated limit.
     - ``one_flow``, ``two_flows``, ``three_flows``
   * - R3
     - high
     - A row read by walk 1 and updated after walk 1 ends, or during a
       flagged-only walk 2, gets no flag, so its new state never leaves.
     - A row counts as passed from a full walk's read until the next full walk
       starts.
     - ``reexport``, Murphi walk model
   * - R4
     - medium
     - A write-back in the cycle after a lookup's read is lost when the row
       register then loads the old row.
     - The cache tag is set in the access stage and a write in the loading
       cycle is merged into the loaded row, the write winning.
     - Murphi bank pipeline model, ``one_flow``
   * - R5
     - medium
     - One free slot in sixteen leaves too few walker reads at three ways, and
       a long re-export pass overruns the allowance at four.
     - The free-slot share is derived in the plan for the chosen number of
       ways, with the re-export pass counted.
     - ``workload`` with many flagged rows
   * - R6
     - high
     - An import picks free way 3 of row 40, and the flow port writes a new
       flow into way 3 before the import's write lands.
     - Entries enter only through the import path. A write-back names the way
       that its own lookup hit, and the testbench asserts the rule.
     - Murphi bank pipeline model, ``import_reject``
   * - R7
     - medium
     - A new hash key with 3,000 entries and a pending import in the table
       makes entries unreachable and creates duplicates.
     - A hash-key or bucket-mask write clears the table and returns a pending
       import as rejected. It is answered busy during a walk.
     - ``config``
   * - R8
     - medium
     - An entry idle for 4,096 ticks reads as age 0 once the stamp wraps.
     - Each bank scrubs its rows in free slots. A write-back to the same way
       cancels a pending scrub write.
     - ``scrub``, Murphi bank pipeline model
   * - R9
     - medium
     - The migration partition's stream ports were budgeted at 40% of the
       period outside, while the top takes 420 ps there plus its own path.
     - Those ports carry 420 ps plus the top's measured pin-to-partition path.
     - flat timing across both levels
   * - R10
     - low
     - At five ways the macros alone fill half of a 210 x 100 um bank.
     - Partition outlines are derived from the synthesized area and the
       utilization targets.
     - floorplan checker
   * - S1
     - high
     - A connection closed after its row was exported is never reported when
       the re-export pass sends valid entries only.
     - Every record carries bank, row and way. The re-export pass sends every
       way of a flagged row, an invalid way as a record with state NONE.
     - ``reexport``
   * - S2
     - high
     - The scrub rewrote an old stamp to the oldest age, so one tick later the
       entry read as age 0.
     - The scrub rewrites the stamp to an age of exactly 2,048, and imported
       ages and the threshold are capped there.
     - ``scrub``
   * - S3
     - medium
     - A write-back sent after a clearing CONFIG, for a lookup made before it,
       writes a valid key word into the cleared table.
     - Interface rules: a clearing CONFIG follows the write-backs of all
       earlier lookups, and write-backs from before a reset are discarded.
       The testbench asserts both on its own stimulus.
     - ``config``, ``reset``
   * - S4
     - medium
     - Back-to-back packets of one flow both see the old state, and the second
       blind write-back undoes the first one's close.
     - Interface rule: each new state is computed from the latest state of the
       key, write-backs in flight included.
     - ``one_flow``
   * - S5
     - medium
     - A walk that exports no record never signals its end, and the last
       record leaves through the bypass before the walk knows it is last.
     - Every walk ends with a separate end-of-walk record that carries
       ``exp_last``.
     - ``reexport``
   * - S6
     - medium
     - An insert needs about 180 bits beside a lookup's key on the same
       request bus, so it cannot share a slot freed by a cached lookup.
     - Each insert is loaded into its bank beforehand over its own bus, and
       the insert read uses its own comparators, so its slot needs only a
       grant.
     - ``import_reject`` under single-flow traffic
