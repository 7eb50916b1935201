Fifth pass
==========

The release run (record "Release run") signed off every level, but flat
timing disagreed with the partition budgets in 14, 13, 11 and 16 port
groups (SS func, SS shift, FF func, FF shift). This pass derives the
budgets again from that run's placed and routed top, corrects how the flat
check counts a lockup latch's capture, and rebuilds everything from a
clean checkout on the new budgets.

Budgets
-------

Flat timing (``flow/flat_timing.tcl``) was run on the release layouts, at
both corners in both modes, with every port's figures written out: the
top's share of the period on its side of the pin, the partition's share on
its own side, and the earliest input change against the mean clock
arrival. Worst figures over the four banks at SS, mode ``func``, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - budget then
     - top
     - partition
     - budget now
   * - bank ``breq_insert_entry`` (from the top's one insert register to all banks)
     - 336
     - 451.7
     - 211.0
     - 490
   * - bank ``breq_insert_row``, ``cfg_age_now``, ``cfg_walk_flagged``
     - 336
     - 396.6, 411.1, 387.3
     - 214.4, 198.9, 182.6
     - 490
   * - bank request crossbar (``breq_key``, ``breq_action``, ...)
     - 336
     - 231.2 to 368.3
     - 193.4 at most
     - 490
   * - bank ``rst_n``
     - 336
     - 348.6
     - 422.8
     - 375
   * - bank ``brsp_data``
     - 336
     - 469.4
     - 276.4
     - 500
   * - bank ``brsp_`` flags
     - 336
     - 201.2 at most
     - 286.7
     - 500
   * - bank ``scan_out``, to the lockup latches' closing
     - 336
     - 248.4
     - 344.8
     - 420
   * - migration ``cfg_hash_key``
     - 336
     - 463.0
     - 216.6
     - 500
   * - migration ``mrsp_walk_data``
     - 336
     - 315.4
     - 202.7
     - 500
   * - migration ``rst_n``
     - 336
     - 164.5
     - 463.6
     - 320
   * - migration ``mins_valid``, ``mwalk_enable``
     - 336
     - 363.2, 172.7
     - 201.8, 292.1
     - 400
   * - migration ``exp_data`` and the other stream outputs
     - 560
     - 451.4
     - 266.4
     - 520
   * - migration ``imp_data``
     - 520
     - 644.3
     - 297.8
     - 520
   * - migration ``exp_ready``
     - 520
     - 559.9
     - 279.7
     - 520

The partition's share is held to the period less 25 ps less the budget,
so a budget of 490 ps leaves a bank 325.3 ps. The earliest input change
at FF came down to 3.9 ps before a bank's mean clock arrival
(``breq_action``) and 7.2 ps before the migration partition's
(``mrsp_walk_data``); the budgets are now 15 ps and 20 ps before it, where
they were 30 ps after. The banks' outputs are held until 15 ps after the
mean arrival, where the top asked 1.9 ps over zero at FF.

In mode ``shift`` a scan input reached its partition at 5,092 ps at SS,
since the lockup latch that feeds it opens at the falling edge; the
budget is 6,000 ps. ``scan_en`` reached a bank at 3,880 ps and the
migration partition at 2,310 ps through the top's buffer chain (4,500 and
2,600 ps now), and the streams took up to 2,218 ps against 2,000 ps
(2,300 ps now).

The stream inputs keep 520 ps: the top's share (644.3 ps) and the
partition's (297.8 ps) together exceed the 815.3 ps left for both, so no
split of that budget agrees with this layout. The worst flat path,
``exp_ready`` into the export output register's clock gate, missed setup
by 16.6 ps at SS. Its 0 ps earliest change needs hold buffers for FF: the
top added an HB3 and an HB2 (122.3 ps at SS) and the partition its own,
and those take about 2.4 times their FF delay at SS.

Latch capture in the flat check
-------------------------------

The flat check read the opening edge of the top's lockup latches as their
setup requirement, so every scan output group showed the top taking about
half a period (542.3 ps of 336 in ``func``, 5,088.2 ps of 2,000 in
``shift``). The timer's own report of such a path reads:

.. code-block:: text

   Endpoint: scan_hop[1].chain_lockup[0].u_latch
             (negative level-sensitive latch clocked by clk)
     93.30  993.04   time borrowed from endpoint
   max time borrow                       372.82
   actual time borrow                     93.30

The check now adds each latch's maximum borrow, read from that report, to
the requirement of a load whose every path forward ends on latch inputs,
and stops if the report lacks the line. It also reads a negative delay in
a partition SDC as a value (the first session with the new budgets failed
on ``-min -15``, which the SDC reader had taken for an option). On the
release layouts:

.. list-table::
   :header-rows: 1

   * - budgets
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - release run's, check as released
     - 14
     - 13
     - 11
     - 16
   * - release run's, latch capture corrected
     - 10
     - 9
     - 7
     - 12
   * - this pass's, latch capture corrected
     - 1
     - 1
     - 1
     - 1

The one group left is the migration partition's stream inputs (TOP,
PARTITION, EARLY and SLACK at SS; TOP and EARLY at FF; EARLY in shift).
These are figures of the old layouts against the new budgets; the
partitions must be closed on the new budgets before they count.

RUNRESULTS
