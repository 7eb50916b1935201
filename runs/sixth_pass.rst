Sixth pass
==========

The fifth pass (record "Fifth pass") derived the partition budgets again
from the release run's routed top, but its rebuild stopped in the top's
global route and left one short in the migration partition. This pass
took those budgets (the plan, section Timing budgets) with three fixes at
the causes that stopped the rebuild, and ran ``make signoff`` on them.

Changes
-------

- The top's scan inputs have no setup path in mode ``func``
  (``constraints/ftm_top.sdc``, section SCAN INPUTS IN FUNCTIONAL MODE).
  The fifth pass's top timed ``scan_in`` into ``u_bank0``'s scan inputs at
  the functional period, since the partitions' timing views keep their
  ``scan_in`` setup arcs (a Liberty model carries no case condition):
  -97.0 ps at SS on the clock tree and -118.0 ps on global route, where
  the repair stopped on GRT-0228. The proof that the path is false is the
  flat check's own: with ``scan_en`` at 0 on every scan flop's SE pin it
  finds no path from any partition's scan inputs that ends elsewhere than
  on a scan flop's SI (its rows "not timed, scan_en 0", in every session
  of mode ``func``).
- The top's sign-off lists those inputs as a crossing of scheme
  ``other`` with that reason (``signoff/ftm_top.toml``). The false path
  makes them asynchronous inputs to the crossings check, which failed the
  first top sign-off of this pass on "8 crossings with no [[crossing]]
  entry: scan_in[7] (asynchronous) to u_bank0.scan_in[7] (clk)"; run
  alone on the same layout with the entry (``signoff run --only
  crossings``), the check passed, "listed with a reason, and not
  verified: other/scan_in".
- The migration partition's detailed route has M5 blocked over each
  staging SRAM's pin column, from 0.1 um outside the macro's west edge to
  0.2 um inside it (``flow/ftm_migrate/routing.tcl``). The fifth pass's
  route ended on two markers at ``u_import.read_data[198]`` (101.92, 31.74
  um): the router ran M5 down the pin column and dropped a via onto the
  M4 pin, whose pad reached the SRAM's VDD bar 24 nm above it. The route
  now ends with none (7,865 markers after the first iteration, 22 after
  the 13th, 0 after the 17th).

Run
---

The layouts were built in a fresh clone of 8a5d7be on the branch
``sixth-pass``: the partitions by ``make -j2 bank-views migrate-views``,
the top inside a first ``make signoff``. The clone's build folder was a
copy of the fifth pass's, but the stage digests include the clone's path,
so every flow stage of every level ran again (every stage log line says
"done"). That first ``make signoff`` failed the top's crossings check as
above and was stopped during the top's sign-off run. The clone then moved
to 2364215, which changes only ``signoff/ftm_top.toml``, and ``make
signoff`` ran again: every build step found its inputs unchanged, and
every sign-off run and own check ran in full. Its summary:

.. code-block:: text

   PASS ftm_bank signoff (SIGNOFF PASS)
   PASS ftm_migrate signoff (SIGNOFF PASS)
   PASS ftm_top signoff (SIGNOFF PASS)
   PASS xprop-reset (XCHECK PASS: no unknown control output in 400 cycles after reset; XCHECK FAIL: 398 unknown control outputs, req_ready seen high 0 times)
   PASS scan-sim-ftm_bank (SCAN PASS: 8 chains, 4562 scan flops, 1905 shift clocks; scan: ftm_bank in 89 s)
   PASS scan-sim-ftm_migrate (SCAN PASS: 8 chains, 3153 scan flops, 1377 shift clocks; scan: ftm_migrate in 54 s)
   PASS scan-sim-ftm_top (SCAN PASS: 8 chains, 23724 scan flops, 9102 shift clocks; scan: ftm_top in 327 s)
   PASS targets-ftm_bank (TARGET CHECK PASSED)
   PASS targets-ftm_migrate (TARGET CHECK PASSED)
   PASS targets-ftm_top (TARGET CHECK PASSED)
   PASS targets-ir-split (IR SPLIT CHECK PASSED)
   PASS pin-order-ftm_top (PASS pin_order: 327 pins from match_action.txt, 0 out of order; FLOORPLAN CHECK PASSED)
   OPEN flat-timing (flat timing slow func: FAIL, 2 port groups disagree; flat timing slow shift: FAIL, 1 port groups disagree; flat timing fast func: FAIL, 1 port groups disagree; flat timing fast shift: FAIL, 1 port groups disagree; ...)
   signoff: 0 failed, 1 open, wall time 1 h 53 min (6820 s), logs in build/signoff-run

The wall time is the second run's, without the builds. The build stages'
times in the first clone: bank route 1,775 s, migration partition route
2,259 s (the two side by side), top 3,708 s in all (route 2,128 s, ECO
1,211 s); the top's sign-off run took 4,332 s.

Figures
-------

From ``scripts/figures.py`` on the run's reports, SIGNOFF PASS at every
level (bank and migration partition 27 checks passed, top 28; the rest
N/A with signoff's reasons, ``lock`` among them in a clone without the
locked limits beside it):

.. list-table::
   :header-rows: 1

   * - figure
     - ``ftm_bank``
     - ``ftm_migrate``
     - ``ftm_top``
   * - setup slack, func, SS (ps)
     - +5.7
     - +10.5
     - 0.0 (lockup latches' borrowing)
   * - hold slack, func, FF (ps)
     - +6.0
     - +10.1
     - +14.2
   * - clock slew at TT (ps)
     - 50.4
     - 45.3
     - 57.5
   * - port skew at SS (ps)
     - 34.3
     - 33.1
     - 27.4
   * - static IR drop of VDD (%)
     - 0.417
     - 0.261
     - 1.349 (VSS 1.297); 1.766 with the bank
   * - utilization at sign-off (%)
     - 55.6
     - 59.1
     - 66.0
   * - SLVT cells
     - 27 of 22,783
     - 19 of 13,710
     - 41 of 16,516
   * - mutants caught, all / control (%)
     - 90.0 / 80.0
     - 96.7 / 95.0
     - 90.0 / 95.0
   * - DRC violations (stock markers)
     - 0 (26,669)
     - 0 (11,940)
     - 0 (264,630)

The top's global route read -25.8 ps of setup before its repair (worst
``u_migrate/exp_ready``) and 0.0 after it, with 22 hold buffers; its
detailed route ended with no marker after its fifth iteration, and the hold
ECO on the routed layout added 20 cells (FF hold -8.7 to +7.0 ps in that
session).

Flat timing
-----------

``make flat-timing`` in the same run, the release layouts' figures beside
(record "Fifth pass", with the corrected check):

.. list-table::
   :header-rows: 1

   * - layouts and budgets
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - release run, release budgets
     - 10
     - 9
     - 7
     - 12
   * - this pass, new budgets
     - 2
     - 1
     - 1
     - 1

Worst flat setup slack 0.0 ps at SS (the lockup latches' borrowing) and
40.7 ps at FF; worst hold slack 31.6 ps at SS and 8.3 ps at FF. The
groups left, from the reports:

.. code-block:: text

   slow  func  u_migrate input  cfg,mrsp                373   357     91.5   463.8/500       316.1/315.3      170.0     52.8  PARTITION
   slow  func  u_migrate input  exp,imp,stream          260   259      2.3   575.2/520       290.0/295.3       63.8    -27.2  TOP,EARLY
   slow  shift u_migrate input  exp,imp,stream          260   259   7585.9  2151.3/2300      290.0/7675        61.1    -29.9  EARLY
   fast  func  u_migrate input  exp,imp,stream          260   259    176.3   492.4/520       162.1/295.3       14.9    -26.0  EARLY
   fast  shift u_migrate input  exp,imp,stream          260   259   7758.0  2070.4/2300      162.1/7675        12.3    -28.6  EARLY

Every bank group now agrees: the top's share into the far banks is 444.1
ps of 490 at most, the banks' outputs 491.0 of 500. The migration
partition's ``cfg`` and ``mrsp`` inputs take 0.8 ps more than their share
on the flat netlist, though its own sign-off passes them. The stream
inputs remain: the earliest change reaches ``u_migrate`` 26 to 30 ps
before its budget, and the top's path takes 575.2 ps at SS, the hold
padding among it, against 520. The design is therefore still not signed
off (``signoff/pending``, row ``flat-timing``).

Clock arrival of the migration partition
----------------------------------------

The stream inputs' window (record "Fifth pass") comes from the migration
partition's registers arriving later than the top's. The top's clock
stage balances each partition's clock pin so that its registers (the pin's
arrival plus the mean arrival that the partition's views give) come
within 20 ps of the top's flops, on placement parasitics with the clock
wire's RC taken as M5's. On the routed top, with the extracted SPEF, the
migration partition came out later than that estimate.
``flow/ftm_top/clock_arrivals.tcl`` takes the same measure on a final
database, on the clock stage's estimate and on the extracted SPEF; each
row gives the mean arrival at the top's scan flops and each partition's
registers from them, SS / FF in ps:

.. list-table::
   :header-rows: 1

   * - layout, parasitics
     - top's flops
     - ``u_bank0`` to ``u_bank3``
     - ``u_migrate``
   * - release run, placement estimate, clock wire as M5
     - 628.5 / 347.8
     - -18.6 to -14.2 / +13.0 to +15.6
     - -23.9 / +12.3
   * - release run, extracted SPEF
     - 613.2 / 337.2
     - -22.0 to -9.1 / +11.2 to +21.3
     - +16.3 / +40.0
   * - this pass, placement estimate, clock wire as M5
     - 628.5 / 347.8
     - -16.9 to -12.6 / +14.6 to +17.2
     - -22.1 / +13.4
   * - this pass, extracted SPEF
     - 608.8 / 333.7
     - -20.9 to -13.1 / +13.0 to +19.0
     - +7.1 / +33.4

The banks land within 10 ps of the estimate; the migration partition
comes 29 to 40 ps later at SS and 20 to 28 ps later at FF. Its pin is fed
over three repeaters from the tap among the banks' pins, about 250 um
back towards the clock port, and on the release run the middle hop alone
took 87.6 ps at SS against 66.1 ps estimated (a net of 118 um between
pins, routed in 139 um on M6 and M7; read in a session of its own on the
same files). The global route's estimate, tried in another such session on
the release run's clock tree, was no closer (``u_migrate`` -33.6 / +5.9
ps).
The stream inputs' earliest change (0 ps from the mean arrival) then
reaches ``u_migrate``'s registers 20 to 30 ps early at FF, the top's hold
repair pads those inputs, and the padding takes about 2.4 times its FF
delay at SS, where the same inputs need setup. These sessions read one
extraction for both corners; flat timing, which reads each corner's
own, gave ``u_migrate`` +34.0 / +32.1 ps from the top's registers on the
release run.

Next attempt
------------

The stream inputs close only if the migration partition's registers
arrive with the top's on the routed layout. The clock stage balances on
an estimate that misses that branch by 29 to 40 ps at SS; balancing on
the routed layout (an ECO of the pin buffer's delay before the top's hold
repair), or feeding the partition's pin from a branch that the estimate
models better, would remove the early arrival and with it the padding.
Neither was run in this pass.
