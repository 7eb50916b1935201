Fourth pass
===========

The fourth pass answers the review of the third pass (design review,
section Review of the third pass, rows T1 to T4). It was built from an
empty build folder on a new machine: both partitions from synthesis, side
by side, then the top on their final views. Stages up to placement ran at
four threads and the rest at eight.

Partitions
----------

The bank's RTL did not change, and its rebuilt layout signed off with the
third pass's figures. The migration partition gained the ``stream_rst_n``
input and the kept port registers of ``exp_valid``, ``exp_last`` and
``imp_ready`` (row T1), and its stream budgets widened to 520 ps on inputs
and 560 ps on outputs. Synthesis first merged each unkept internal copy
into its kept port copy; with the keep attribute on both, the netlist has
``u_export.exp_valid``, ``u_export.output_valid``, ``u_export.exp_last``,
``u_export.output_last``, ``u_import.imp_ready`` and ``u_import.ready`` as
flops of their own.

Its route stage repaired setup from -120.5 ps at global route to +17.6 ps
(hold +9.8 ps at FF), and its ECO read:

.. code-block:: text

   Timing on the routed layout    slow setup -8.11   slow hold 8.42   fast hold 6.16
   Vt swap round 0: 2 cells to SLVT, 0 undone for hold; setup 5.4 ps at slow, hold 6.2 ps at fast
   Vt swap for slew: 19 drivers within 40 ps of the 320 ps limit at slow swapped, 0 undone for hold

Both full ``signoff run --record`` passes (``-j 4`` and ``-j 5``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``ftm_bank``
     - ``ftm_migrate``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS / hold at FF (ps)
     - +12.8 / +7.9
     - +2.4 / +6.2
   * - clock slew at TT / port skew at SS (ps)
     - 53.6 / 35.4
     - 45.4 / 32.0
   * - static IR drop of VDD
     - 0.431%
     - 0.242%
   * - power (mW)
     - 68.77
     - 19.02
   * - die area (um2), utilization
     - 22,900, 55.4%
     - 9,564, 58.6%
   * - mutants caught, all / control
     - 90% / 80%
     - 93.3% / 95%

Static drop of the top's grid
-----------------------------

The third pass's top read 5.642% of VDD at ``u_bank2``. OpenROAD's static
analysis (``analyze_power_grid``, sources on the M9 supply pins, M8 and M9
at the extraction rules' resistance) of the placed top, with each bank's
69 mW and the migration partition's 19 mW set on their instances, read
5.50% at ``u_bank2`` on the same grid. Each variant was laid by the top's
grid script on the placed top and analysed the same way; this is a probe,
not a sign-off figure:

.. list-table::
   :header-rows: 1

   * - M7 (width, pitch, um; over the whole core unless stated)
     - M8 and M9 pitch (um)
     - drop
   * - 0.544, 10.8 (the third pass)
     - 27
     - 5.50%
   * - 0.544, 5.4
     - 27
     - 3.12%
   * - 1.088, 10.8
     - 27
     - 4.51%
   * - 0.544, 10.8
     - 13.5
     - 3.81%
   * - 0.544, 5.4
     - 13.5
     - 1.99%
   * - 0.544, 5.4
     - 9
     - 1.65%
   * - 0.544, 3.6
     - 9
     - 0.94%
   * - 0.544, 5.4 over the banks only (bank grid)
     - 9
     - 1.31%
   * - 0.544, 10.8 over the banks only (bank grid)
     - 9
     - 3.48%

The bank grid's own M7 at 5.4 um with M8 and M9 at 9 um was kept: it
leaves the core grid's M7 at 10.8 um outside the banks, where the
crossbar column routes north to south. Global route of the placed top on
it had no overflow and used 2.4% of M7.

Top
---

The top was rebuilt on both partitions' final views. The partitions'
clock pins are now balanced on a mix of SS and FF arrival (row T2); at
the tree the banks came 14 to 19 ps early at SS and 13 to 16 ps late at
FF, ``u_migrate`` 24 ps early and 12 ps late. Three routed runs, each
judged at global route and in the ECO session (its own extraction, SS and
FF, 5% derate):

.. list-table::
   :header-rows: 1

   * - run
     - global route, after repair: setup SS / hold SS / hold FF (ps)
     - routed: hold SS / hold FF (ps)
     - kept
   * - branches 100 um, hold margin 25 ps
     - -6.7 / +25.6 / +24.9
     - -10.3 / -8.2
     - no
   * - branches 40 um, hold margin 35 ps
     - -45.7 / +37.8 / +22.5
     - not routed (stopped)
     - no
   * - branches 100 um, hold margin 35 ps
     - -6.7 / +39.9 / +27.7
     - -9.1 / -10.0
     - yes

The first run's routed clock arrivals (mean of the top's flops, and each
partition's pin plus its views' latency) showed the migration partition's
branch about 37 ps later at SS and 23 ps later at FF than the tree's
estimate; its registers sat 13.5 ps after the top's flops at SS and
35.3 ps after them at FF:

.. code-block:: text

   top flops mean 615.0 SS 345.6 FF (2323)
   u_bank0 clk pin 362.9 SS (max) 207.2 FF (min)
   u_migrate clk pin 444.1 SS (max) 266.0 FF (min)

A 40 um repeater spacing on the branches from the tap did not change the
balance at the tree and grew the top's tree by 70 ps, and its global
route read -45.7 ps of setup (``u_bank0/scan_in[5]`` in the lead), so it
was stopped before detailed route. A larger hold margin on global route
bought little: the routed hold came out alike in the first and third runs,
led by ``u_migrate/exp_ready`` at FF (a single HB3 behind the port
buffer, +68.3 ps of setup at SS) and by ``req_data`` into
``u_request.stage1_data`` at SS. The resizer's hold repair left
``u_migrate/exp_ready`` at -10.0 ps (RSZ-0064) in every session.

ECO
---

The ECO stage's own repair (``eco.tcl``, REPAIR) was tried on a copy of
the first routed run. Its hold repair inserted 55 buffers and left
``u_migrate/exp_ready`` at -8.2 ps, ``repair_design`` stopped on
RSZ-0074, and its detailed route climbed to 735,163 markers at 80% of the
first iteration, since that session's database has been through
extraction. The top's ECO now has a third session (``eco_hold.tcl``) on
the saved routed database, which on the kept run read:

.. code-block:: text

   Timing before the hold ECO     slow hold -9.08   fast hold -9.95
   [INFO RSZ-0032] Inserted 54 hold buffers.
   Hold ECO: u_migrate/exp_ready gets HB2xp67_ASAP7_75t_L (eco_hold_delay_05500), hold -10.0 to 9.9 ps, setup 18.1 ps
   Slew ECO round 0: 20 drivers of pins over 300 ps, 19 sized up
   Slew ECO round 1: 7 drivers of pins over 300 ps, 6 sized up
   Slew ECO round 2: 2 drivers of pins over 300 ps, 1 sized up
   Slew ECO round 3: 2 drivers of pins over 300 ps, 1 sized up
   Hold ECO: 55 cells added, 148 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   Timing after the hold ECO      slow setup 0.00   slow hold 23.56   fast setup 54.87   fast hold 3.10
   _08297_/A2                     320.00  333.40  -13.40 (VIOLATED)

(The slow setup figure of 0.00 is the lockup latches' time borrowing.)
The ECO stage took 837 s.

Sign-off run
------------

``make signoff`` ran on the build above (every step's build said "inputs
unchanged"). Its closing summary was not printed: ``scripts/signoff.sh``
was edited while the run was under way, and bash stopped on the shifted
text ("syntax error near unexpected token") after the flat-timing step.
Every step had ended by then; their own exit codes and logs
(build/signoff-run):

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - time (s)
     - result
   * - signoff-ftm_bank
     - 0
     - 1,635
     - SIGNOFF PASS, 28 checks
   * - signoff-ftm_migrate
     - 0
     - 1,089
     - SIGNOFF PASS, 28 checks
   * - signoff-ftm_top
     - 1
     - 3,043
     - SIGNOFF FAIL, 27 passed; failed electrical, levels
   * - xprop-reset
     - 0
     - 2
     - XCHECK PASS; fails from an unknown reset
   * - scan-sim-ftm_bank / -ftm_migrate / -ftm_top
     - 0 / 0 / 0
     - 63 / 44 / 223
     - SCAN PASS; the top: 8 chains, 23,724 scan flops, 9,102 shift clocks
   * - targets-ftm_bank / -ftm_migrate / -ftm_top
     - 0 / 0 / 0
     - 4 / 2 / 21
     - TARGET CHECK PASSED (SLVT 0.3%, 0.2%, 0.3%; the top's outline 1.918,
       widest channel 5.51 um)
   * - targets-ir-split
     - 0
     - 1
     - VDD 1.233% + 0.431% = 1.664%, VSS 1.295% + 0.284% = 1.579%, limit 3%
   * - pin-order-ftm_top
     - 2
     - 3
     - FAIL flops_swapped and scan_chains, on the check's own fault (below)
   * - flat-timing
     - 2
     - 366
     - FAIL in all four sessions (pending row ``flat:timing``)

The top's sign-off misses:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1939 s
           fail slew/func/SS: 1 pins over; worst _08297_/A2 0.3334 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _08297_/A2 0.3334 ns (at most 0.32)
   FAIL  levels       1 of 2 items passed, 0 s
           fail ftm_bank: no run of its own has judged this GDS; see 'signoff help levels'

``_08297_/A2`` is driven by an INVx1 (``_08293_``) 100 um away. The ECO's
sizing rounds each left one driver as it was, since a step up moved the
design's worst setup or hold; this is likely that driver, but the ECO log
does not name it. The bank item of levels failed although the bank's
report says PASS on the same GDS (the views' and the final GDS have the
same SHA-256): the top's run had started beside the bank's, whose run
empties and rewrites its folder. ``signoff run --only levels`` after both
had ended passed (2 of 2), and ``make signoff`` now starts the top's run
once the partitions' runs have ended. The floorplan check counted the 32
lockup latches as latches without scan and stopped its chain trace at
them; fixed, it passes on the same placed top (8 chains through 2,323 of
2,323 flops) and a copy with a cut chain and a stray latch fails it.

The top's passing figures: hold +10.6 ps at FF and +32.8 ps at SS, setup
items all passed (worst 0.0 ps at SS, the lockup latches' time borrowing;
+54.9 ps at FF), clock slew 52.6 ps at TT, port skew 26.0 ps, static IR
drop 1.233% of VDD and 1.295% of VSS (limit 2%) over the 61 M9 pin
shapes of each net, DRC and LVS clean, gate simulation 24 of 24, mutants
86.7% (control 90%), utilization 66.0%, 16,513 placed cells.

Flat timing (``make flat-timing`` within the run, 15 threads):

.. code-block:: text

   slow_func: Worst setup slack -16.6 ps (total -165.9 ps), worst hold slack 32.5 ps (total 0.0 ps)
   fast_func: Worst setup slack 58.6 ps (total 0.0 ps), worst hold slack 6.2 ps (total 0.0 ps)
   slow_shift: Worst setup slack 4269.7 ps (total 0.0 ps), worst hold slack 28.0 ps (total 0.0 ps)
   fast_shift: Worst setup slack 4638.5 ps (total 0.0 ps), worst hold slack 6.2 ps (total 0.0 ps)
   flat timing slow func: FAIL, 14 port groups disagree
   flat timing fast func: FAIL, 11 port groups disagree

Hold is positive everywhere in flat timing now (third pass: -13.1 ps at
FF). The worst setup path enters ``u_migrate``'s stream inputs, where the
top's path took 644.3 ps against the 520 ps budget and the partition's
297.8 ps against 295.3 ps: the top's sign-off, which times the partition
by its Liberty view, passed the same path (``exp_ready`` +68.3 ps at SS on
the routed layout before the ECO).

Top sign-off after the last slew swap
-------------------------------------

The hold ECO's session now ends with the SLVT slew swap on its own
extraction (review row T6). The top's ECO stage ran again (901 s) with
the same hold ECO and one more swap, ``_08293_`` to its SLVT twin:

.. code-block:: text

   Vt swap for slew: 1 drivers within 40 ps of the 320 ps limit at slow swapped, 0 undone for hold
   Timing after the last slew swaps   slow setup 0.00   slow hold 23.56   fast setup 54.87   fast hold 3.10
   ECO: 54 cells swapped to their SLVT twins

The top's own ``signoff run --record -j 14``, started after both
partitions' runs had ended, took 2,636 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 910 s
   PASS  slack        30 of 30 items passed, 911 s
   PASS  ir           2 of 2 items passed, 2299 s
   PASS  drc          3 of 3 items passed, 2469 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS ftm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +54.9 ps at FF and 0.0 ps at SS (the lockup latches'
time borrowing; every setup item passes), hold +10.6 ps at FF and +32.8 ps
at SS, clock slew 52.6 ps at TT, port skew 26.0 ps, static IR drop 1.349%
of VDD and 1.295% of VSS, power 305.5 mW with the partitions' own runs
counted, mutants 86.7% (control 90%), utilization 66.0%, SLVT 0.3% (54 of
16,513 cells). ``make ir-split``: VDD 1.349% + 0.431% = 1.780%, VSS
1.295% + 0.284% = 1.579%, limit 3%. ``make top-targets``,
``make top-check`` and ``make top-scan-sim`` pass on this layout.

In the first top run above, the levels race also left the banks' power
out of the top's figures: it reported 30.4 mW and 1.233% of VDD, against
305.5 mW and 1.349% here, where every partition's own run is counted.

``make flat-timing NUM_CORES=15`` on the signed-off top and both
partitions' runs gave the same figures as above in all four sessions
(setup -16.6 ps at SS in mode func, hold +6.2 ps at FF; 14, 13, 11 and
16 port groups disagree), so the pending row ``flat:timing`` stands.
