Release run
===========

We ran ``make signoff`` once on a clean clone of commit 980dc6f, with an
empty build folder of its own and no ``build/`` link, on the 15-core
machine. It built both partitions side by side from synthesis, then the
top on their final views, ran ``signoff run --record`` at every level and
the project's own checks. Nothing was edited or restarted while it ran.

.. code-block:: text

   PASS ftm_bank build (14_views: done in 98 s, 2068 s)
   PASS ftm_migrate build (14_views: done in 67 s, 1684 s)
   PASS ftm_top build (14_views: done in 133 s, 3579 s)
   PASS ftm_bank signoff (SIGNOFF PASS)
   PASS ftm_migrate signoff (SIGNOFF PASS)
   PASS ftm_top signoff (SIGNOFF PASS)
   PASS xprop-reset (XCHECK PASS: no unknown control output in 400 cycles after reset; XCHECK FAIL: 398 unknown control outputs, req_ready seen high 0 times)
   PASS scan-sim-ftm_bank (SCAN PASS: 8 chains, 4562 scan flops, 1905 shift clocks; scan: ftm_bank in 63 s)
   PASS scan-sim-ftm_migrate (SCAN PASS: 8 chains, 3153 scan flops, 1377 shift clocks; scan: ftm_migrate in 39 s)
   PASS scan-sim-ftm_top (SCAN PASS: 8 chains, 23724 scan flops, 9102 shift clocks; scan: ftm_top in 220 s)
   PASS targets-ftm_bank (TARGET CHECK PASSED)
   PASS targets-ftm_migrate (TARGET CHECK PASSED)
   PASS targets-ftm_top (TARGET CHECK PASSED)
   PASS targets-ir-split (IR SPLIT CHECK PASSED)
   PASS pin-order-ftm_top (PASS pin_order: 327 pins from match_action.txt, 0 out of order; FLOORPLAN CHECK PASSED)
   OPEN flat-timing (flat timing slow func: FAIL, 14 port groups disagree; flat timing slow shift: FAIL, 13 port groups disagree; flat timing fast func: FAIL, 11 port groups disagree; flat timing fast shift: FAIL, 16 port groups disagree; pending: ...)
   signoff: 0 failed, 1 open, wall time 2 h 58 min (10716 s), logs in build/signoff-run

The XCHECK FAIL line is the reset check's bad input (an unknown reset),
which must fail and did.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time (s)
     - longest stages (s)
   * - ``ftm_bank`` build
     - 4 to placement, 8 after
     - 2,068
     - route 1,648, clock tree 102, views 98
   * - ``ftm_migrate`` build
     - 4 to placement, 8 after
     - 1,684
     - route 1,473, views 67
   * - ``ftm_top`` build
     - 4 to placement, 8 after
     - 3,579
     - route 2,125, ECO 1,110, views 134
   * - ``ftm_bank`` sign-off
     - ``-j 3``
     - 1,614
     - mutants 1,609 (in parallel with the rest)
   * - ``ftm_migrate`` sign-off
     - ``-j 3``
     - 1,143
     -
   * - ``ftm_top`` sign-off
     - ``-j 11``
     - 4,560
     - drc 4,550, routing 3,330
   * - flat timing
     - 15
     - 491
     -

The scan simulations, target checks and pin-order check took 5 minutes in
all beside the top's sign-off.

Figures
-------

``scripts/figures.py`` read the three reports. Every figure equals the
fourth pass's, which was built by the same flow from an empty folder, and
the ECO logs read the same lines (bank: 73 cells to SLVT, setup 12.8 ps,
hold 7.2 ps at the ECO's own extraction; migration partition: 2 cells,
setup 5.4 ps, hold 6.2 ps). The flat timing summary is the same file, line
for line.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ftm_bank``
     - ``ftm_migrate``
     - ``ftm_top``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS / FF (ps)
     - +12.8 / +238.6
     - +2.4 / +135.4
     - 0.0 / +54.9
   * - hold at SS / FF (ps)
     - +8.0 / +7.9
     - +16.4 / +6.2
     - +32.8 / +10.6
   * - clock arrival SS / TT / FF (ps)
     - 256.4 / 191.0 / 154.2
     - 205.4 / 152.7 / 122.6
     - 574.6 / 442.9 / 366.4
   * - port skew at SS (ps)
     - 35.4
     - 32.0
     - 26.0
   * - clock slew at TT (ps)
     - 53.6
     - 45.4
     - 52.6
   * - static IR drop, VDD / VSS
     - 0.431% / 0.284%
     - 0.242% / 0.237%
     - 1.349% / 1.295%
   * - power at TT (mW)
     - 68.8
     - 19.0
     - 305.5
   * - die area (um2), utilization
     - 22,900, 55.4%
     - 9,564, 58.6%
     - 158,873, 66.0%
   * - placed cells
     - 22,408
     - 13,277
     - 16,513
   * - mutants caught, all / control
     - 86.7% / 80%
     - 93.3% / 95%
     - 86.7% / 90%
   * - DRC errors / stock-class markers
     - 0 / 26,141
     - 0 / 11,829
     - 0 / 265,287

The top's setup figure is 0.0 ps on the lockup latches' time borrowing
(``u_bank0/scan_out[0]`` to ``scan_hop[0].chain_lockup[0].u_latch/D``);
every setup item passes. Its worst hold path is ``rst_n`` to
``u_migrate/stream_rst_n`` at FF.

Against the fourth pass, two things differ:

- The bank's mutant check caught 26 of 30 (86.7%, bar 85%) where its run
  in the fourth pass caught 27. Its survivors are listed in the
  verification notes.
- ``lock`` is N/A at every level ("there is no ../shared/lock, so nothing
  was compared"), because the clone stands in a folder without the locked
  limits beside it. ``signoff lock`` in the working checkout passed
  ("0 of 3 locked files are missing or changed"). The count of checks is
  one lower for that reason.

``--record`` wrote the same 15 figures per level to runs/signoff.csv,
which did not change.

Flat timing
-----------

.. code-block:: text

   slow_func: Worst setup slack -16.6 ps (total -165.9 ps), worst hold slack 32.5 ps (total 0.0 ps)
   fast_func: Worst setup slack 58.6 ps (total 0.0 ps), worst hold slack 6.2 ps (total 0.0 ps)
   slow_shift: Worst setup slack 4269.7 ps (total 0.0 ps), worst hold slack 28.0 ps (total 0.0 ps)
   fast_shift: Worst setup slack 4638.5 ps (total 0.0 ps), worst hold slack 6.2 ps (total 0.0 ps)

The row ``flat-timing`` in signoff/pending stands. In mode ``func`` at SS
the groups disagree for two reasons. The top takes more than the 336 ps
budget into the far banks' inputs (451.7 ps into ``u_bank2``, 444.6 ps
into ``u_bank3``) and 644.3 ps against 520 ps into ``u_migrate``'s stream
inputs; the banks' own paths leave room for the first, and the second
misses setup by 16.6 ps. And some inputs of ``u_bank0``, ``u_bank1`` and
``u_migrate`` change earlier than the budgets that the partitions were
closed against allow (by up to 34.2 ps at SS, into ``u_migrate``'s stream
inputs), which hold still covers (+6.2 ps at FF at worst).

Release runs and hand-off
-------------------------

After ``make signoff``, on the same clone and build, we ran ``signoff run
signoff/LEVEL.toml --release`` at every level into a folder of its own
(``--out build/signoff-release/LEVEL``, so that the top's levels check
still read the partitions' reports of the run above), the partitions at
``-j 2`` and the top at ``-j 10``, side by side:

.. code-block:: text

   SIGNOFF PASS ftm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ftm_migrate: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ftm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at each level ("17 of 17 items passed"), and the
top's levels check passed ("2 of 2 items passed"). The top's DRC took
3,811 s of its run.

``make handoff -o bank-views -o migrate-views -o top-views`` then wrote
34 files (568 MB) under ``build/handoff`` in about 9 minutes, with a
``MANIFEST`` that names commit 980dc6f. The top's Liberty sessions read a
mean clock arrival of 569.2 ps at SS, 439.3 ps at TT and 363.7 ps at FF.
The same target had been run once on the working build before the release
run, with the same file sizes.

Not run
-------

- Gate-level simulation with timing, and scan test patterns.
- DRC outside the sampled windows, antennas (the kit has no rules) and
  current density.
