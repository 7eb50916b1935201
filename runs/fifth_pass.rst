Fifth pass
==========

The release run (record "Release run") signed off every level, but flat
timing disagreed with the partition budgets in 14, 13, 11 and 16 port
groups (SS func, SS shift, FF func, FF shift). This pass derived the
budgets again from that run's placed and routed top, corrected how the flat
check counts a lockup latch's capture, and rebuilt everything from a clean
checkout on the new budgets (commit b69cd8e on the branch ``fifth-pass``,
not merged). The rebuild stopped in the top's global route, so the new
budgets did not land; the check's correction did (section Latch capture
in the flat check).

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

Flat timing with the corrected check (``flow/flat_timing.sh``, as ``make flat-timing`` runs it) on the fourth pass's layouts, whose figures the release run matched exactly (record "Release run", section Figures); the groups that disagree at SS in mode ``func``:

.. code-block:: text

   slow  func  u_bank0   input  breq,cfg,rst            386   386    117.1   350.9/336       406.9/479.3       68.0    -13.3  TOP,EARLY
   slow  func  u_bank0   output brsp                    196   196    300.2   342.2/336       276.9/479.3      114.8      9.7  TOP
   slow  func  u_bank1   input  breq,cfg,rst            386   386    138.1   326.4/336       404.7/479.3       82.8    -20.1  EARLY
   slow  func  u_bank2   input  breq,cfg,rst            386   386     44.0   451.7/336       422.8/479.3       80.1     17.5  TOP
   slow  func  u_bank2   output brsp                    196   196    200.8   469.4/336       280.3/479.3      147.6     76.3  TOP
   slow  func  u_bank3   input  breq,cfg,rst            386   386     67.7   444.6/336       416.3/479.3       95.2     16.8  TOP
   slow  func  u_migrate input  cfg,mrsp,rst            374   358    186.4   463.0/336       463.6/479.3       75.8     -6.5  TOP,EARLY
   slow  func  u_migrate input  exp,imp,stream          260   259    -16.6   644.3/520       297.8/295.3       60.5    -34.2  TOP,PARTITION,EARLY,SLACK
   slow  func  u_migrate output exp,imp                 259   259    101.1   451.4/560       266.4/255.3      141.7     95.9  PARTITION
   slow  func  u_migrate output mins,mwalk              188   188    250.2   363.2/336       292.1/479.3       93.1     21.5  TOP
   flat timing slow func: FAIL, 10 port groups disagree
   flat timing slow shift: FAIL, 9 port groups disagree
   flat timing fast func: FAIL, 7 port groups disagree
   flat timing fast shift: FAIL, 12 port groups disagree

The one group left is the migration partition's stream inputs (TOP,
PARTITION, EARLY and SLACK at SS; TOP and EARLY at FF; EARLY in shift).
These are figures of the old layouts against the new budgets; the
partitions must be closed on the new budgets before they count.

Rebuild on the new budgets
--------------------------

``make signoff`` on a clean clone of b69cd8e with an empty build folder,
nothing edited while it ran:

.. code-block:: text

   ftm_bank build      PASS, 2,343 s
   ftm_migrate build   PASS, 2,728 s
   ftm_top build       FAIL after 336 s, in 11_route:
     [INFO RSZ-0094] Found 11 endpoints with setup violations.
          0* | ... | -118.043 | -17751.7 | -712.6 | 11 | u_bank0/scan_in[2]
     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (521, 147) usage=65535 limit=3300
   ftm_bank signoff    SIGNOFF PASS: 27 passed (setup +5.7 ps, hold +6.0 ps)
   ftm_migrate signoff SIGNOFF FAIL: 26 passed; failed: routing
     fail rules/Metal_Spacing/M4: 1 ... VDD and u_import.read_data[198] at 101.995 31.764 um
     fail rules/Short/M4: 1 ... inst:u_import.u_staging.u_ram and u_import.read_data[198] at 101.965 31.740 um

Diagnosis:

- The bank closed on its new budgets and passed sign-off.
- The migration partition's detailed route left one M4 short of a data
  net against the staging RAM's pin area, which the release run's route
  of the same RTL did not have.
- The top's timing at the clock tree already missed by 97.0 ps, from the
  top's ``scan_in`` pins into ``u_bank0``'s scan inputs: the
  implementation times these at the functional period (its SDC leaves
  ``scan_en`` free), with the specification's 420 ps outside and the
  bank view's scan input arcs. The repair on global route then inserted
  buffers, and the router's incremental update stopped with an edge usage
  of 65,535, a wrapped counter (OpenROAD issue 10254, "grt: routing
  congestion with 3D edge usage underflow", reports an edge usage
  underflow in incremental routing during ``repair_timing``).
- Nothing after the top's build ran (the top's sign-off, the scan
  simulation of the top, flat timing).

Next: keep the top's functional implementation off the scan inputs' paths
into the banks (they shift at 10 ns), route the staging RAM's data pins
clear of the M4 supply, and run the rebuild again. The stream inputs need
more than budgets (signoff/pending, row ``flat-timing``).
