Seventh pass
============

The sixth pass (record "Sixth pass") left flat timing open at ``u_migrate``
alone: its ``cfg`` and ``mrsp`` inputs took 316.1 ps of the partition's
315.3 ps share, and its stream inputs both took too long on the top's side
(575.2 ps at SS against 520) and changed too early (26 to 30 ps before the
0 ps budget). This pass looked for the causes on the sixth pass's layouts
and on four top rebuilds, all on the branch ``seventh-pass`` in the clone
that built the sixth pass, so that the partitions' flow stages found their
inputs unchanged and only their view stages and the top ran again.

Causes found
------------

Input edges at the partitions' pins
  Flat timing of the sixth pass's layouts, read in sessions of the flat
  check's own setup with the paths reported with slews, put
  ``u_migrate/cfg_age_threshold[10]`` behind an x1 inverter of the top's
  at 170.6 ps of transition at SS. The partition's hold buffer behind
  the pin took 149.5 ps where the next one on the same path, on a 45 ps
  edge, took 92.1 ps. A partition's view has scalar arcs, taken with an
  ideal edge at the pin, and no transition limit, so the top's resizer
  held those pins to the kit's 320 ps only: at SS, 118 of
  ``u_migrate``'s inputs reached their first cell at over 100 ps, up to
  255.9 ps (``scan_in[6]``; 242.2 ps among the ``cfg_`` inputs, at
  ``cfg_hash_key[0]``).

Views without derates
  ``write_timing_model`` leaves the SDC's timing derates out of the arcs
  it writes. Written from the migration partition's final database at SS
  with its SDC's derates and again with every derate at 1.0, the view's
  arcs were identical to the last digit (``exp_ready``: hold 109.06679 /
  93.75990 ps, setup 39.11475 / 32.53533 ps, rise / fall). Sign-off and
  flat timing take the data path late and the capture clock early for
  setup, and the reverse for hold, so the top, timing on the views, saw
  every partition input's window wider than it is. On the first rebuild
  below, the top's own timing gave ``exp_ready`` +8.6 ps of setup at SS
  where flat timing on the same files gave -24.0 ps: 20.8 ps of it at the
  capture (the view's 32.5 ps arc against 53.3 ps from the flat path's
  data, setup time and clock) and 12.2 ps at the launch, since the top's
  port delays count from a register near the mean of the top's own
  registers (609.8 ps) and flat timing's from one near the mean of every
  register (622.0 ps).

Window of the stream inputs
  The stream ports reach ``u_migrate`` over an input buffer and a wire,
  about 16 ps at FF, and the port's earliest change is 0 ps from the mean
  clock arrival. Measured on the sixth pass's layouts, the budgets at
  ``u_migrate`` hold only if its registers arrive earlier against the
  rest of the design than they do: the stream inputs' earliest change
  needs them some 27 ps (SS) and 26 ps (FF) earlier, while the
  ``mins_`` and ``mwalk_`` outputs, which the top captures in registers
  right behind the pins, allow at most 14.0 ps (SS) and 19.9 ps (FF)
  earlier (their earliest-change margin in flat timing), and the
  ``cfg_`` inputs' top side at most 36 ps (SS) (463.8 ps of 500). No
  offset of the partition's clock alone satisfies all three; the
  partition's output hold budget of 0 ps would have to change with it.

Estimate of the migration partition's clock branch
  The top's clock stage balances on placement parasitics. On every routed
  top so far ``u_migrate``'s registers came 29 to 40 ps (SS) and 20 to 28
  ps (FF) later against the top's flops than that estimate. On the third
  rebuild below, stage by stage at SS, every hop of the branch came within
  5 ps of its estimate but one: the net from the first repeater (308.6,
  137.4 um, beside the tap) to the second (362.5, 79.7 um) took 83.3 ps
  against 62.8 ps estimated. The second repeater was placed on the
  straight line to the pin buffer, inside ``u_bank1``, and legalized into
  the channel below it; the net's ends are 112 um apart, and its
  extraction holds 25.0 fF and 2,303 ohm (0.22 fF per um of that
  distance), where a bank's branch net with ends 95 um apart holds 13.9 fF
  and 1,893 ohm (0.15 fF per um). Whether the difference is a detour,
  lower layers or coupling was not read from the route. The sixth pass's
  slow hop (87.6 ps routed against 66.1 ps) joined the same two places,
  the column beside ``u_bank1`` and the channel below it.

Changes
-------

On the branch ``seventh-pass``, in this order:

- bb057e0: every partition view's input pins but the clock carry a 90 ps
  transition limit (``flow/scripts/input_slew_limit.tcl``, applied by the
  view stage and the hand-off).
- 5a19a96: the views' setup and hold arcs are taken again from the view
  session's own timer with the derates on (``flow/scripts/view_derates.tcl``):
  for each edge at each input pin, the worst path's data delay, capture
  clock delay and setup or hold time. The top's SDC gives the partitions'
  scan inputs no setup path in mode ``func`` (section SCAN INPUTS IN
  FUNCTIONAL MODE; the proof is the flat check's rows "not timed, scan_en
  0"), and its implementation takes the input ports' latest arrival 10
  ps later (section PORT BUDGETS).
- 541b049: the migration partition's pin buffer is fed from the trunk's
  last repeater ahead of the tap (``clock_trunk_fed`` in the top's
  settings), 169 um away instead of 247 um back from the tap.
- a1e8087: the top's hold ECO runs a second round after routing for any
  endpoint still below zero at either corner.

Runs
----

Each run is ``make signoff`` in that clone.

bb057e0, input slew limit only
  The views stage wrote the limit on 397 of the bank's and 645 of the
  migration partition's input pins. The top's design repair at global
  placement found 860 slew violations and inserted 2,628 buffers (the
  release run's: 611 and 1,420). The hold repair on global route inserted
  2,080 buffers (the sixth pass's: 22), and setup on global route read
  -32.5 ps at SS after it. After the ECO the top read -39.57 ps at SS on
  the scan hop from ``scan_hop[3]``'s lockup latch into
  ``u_migrate/scan_in[0]``, behind a 60.9 ps slew buffer; the run was
  stopped in the top's sign-off. ``ftm_bank`` and ``ftm_migrate`` were
  SIGNOFF PASS (27 checks each). Flat timing of these layouts, in four
  sessions of the flat check with the scan-hop false path of 5a19a96 in
  the top's SDC: 1, 1, 1 and 1 disagreeing groups (SS func, SS shift, FF
  func, FF shift). The ``cfg`` and ``mrsp`` group agreed (the partition's
  side 288.0 ps of 315.3), and the stream group was the only one left,
  now with flat setup -24.0 ps at SS on ``exp_ready`` behind 126.7 ps of
  the top's hold padding (the sixth pass: +2.3 ps behind 104.3 ps).

5a19a96, derated views, scan hops, input allowance
  The views stage widened the bank's arcs by up to 26.7 ps (setup) and
  25.8 ps (hold) at SS, the migration partition's by up to 29.2 and 23.3
  ps. Global route now read ``exp_ready`` at -6.6 ps of hold at FF, and the
  hold repair stopped there after 21 buffers (RSZ-0064), its worst
  endpoint still -6.6 ps; the routed layout read -40.57 ps of hold at FF
  before the hold ECO. The run was stopped there.

541b049, migration partition fed from the trunk
  The clock stage's balance put ``u_migrate`` at -14.9 / +8.2 ps (SS /
  FF) from the top's flops, behind three 25 ps buffers beside its pin.
  Global route read -9.4 ps of setup (``u_migrate/imp_valid``) and +3.7
  ps of hold at FF; its hold repair stopped after 27 buffers at
  ``exp_ready`` (+6.5 ps). Detailed route ended with no marker. Before the
  hold ECO the routed top read 0.00 ps of setup at SS (the lockup
  latches' borrowing), -10.2 ps of hold at SS and -15.1 ps at FF; the ECO
  gave ``exp_ready`` an HB2 (FF hold -15.1 to +5.1 ps, setup +40.5 ps at
  SS) and left ``u_reset.pin_reset_n`` at -0.57 ps of hold at SS after
  routing. ``flow/ftm_top/clock_arrivals.tcl`` on the routed database
  and its extraction: ``u_migrate`` at +14.7 / +29.1 ps from the top's
  flops, against -14.1 / +8.5 ps on the stage's estimate (the sixth pass:
  +7.1 / +33.4 routed). The run was stopped for the next change.

a1e8087, second hold round
  The build found every partition stage unchanged and ran the top's ECO
  stage again: the first round gave ``exp_ready`` its HB2 as above, and
  the second round found one endpoint below zero after routing,
  ``u_reset.pin_reset_n``, which took an HB3 (its trial, on parasitics
  that the inserted cell had cut off the net, read -2.8 ps). After
  routing the second round's two nets the top read 0.00 ps of setup at
  SS (the lockup latches' borrowing), +28.27 ps of hold at SS and +5.53
  ps at FF on its own extraction. Its summary:

  .. code-block:: text

     PASS ftm_bank signoff (SIGNOFF PASS)
     PASS ftm_migrate signoff (SIGNOFF PASS)
     PASS ftm_top signoff (SIGNOFF PASS)
     PASS xprop-reset (XCHECK PASS: no unknown control output in 400 cycles after reset; ...)
     PASS scan-sim-ftm_bank (SCAN PASS: 8 chains, 4562 scan flops, 1905 shift clocks; ...)
     PASS scan-sim-ftm_migrate (SCAN PASS: 8 chains, 3153 scan flops, 1377 shift clocks; ...)
     PASS scan-sim-ftm_top (SCAN PASS: 8 chains, 23724 scan flops, 9102 shift clocks; ...)
     PASS targets-ftm_bank (TARGET CHECK PASSED)
     PASS targets-ftm_migrate (TARGET CHECK PASSED)
     PASS targets-ftm_top (TARGET CHECK PASSED)
     PASS targets-ir-split (IR SPLIT CHECK PASSED)
     PASS pin-order-ftm_top (PASS pin_order: 327 pins from match_action.txt, 0 out of order; FLOORPLAN CHECK PASSED)
     OPEN flat-timing (flat timing slow func: FAIL, 1 port groups disagree; ...)
     signoff: 0 failed, 1 open, wall time 1 h 35 min (5744 s), logs in build/signoff-run

  From ``scripts/figures.py`` on the run's reports: the top's setup slack
  0.0 ps at SS (the lockup latches' borrowing, ``u_bank0/scan_out[0]``
  into ``scan_hop[0]``'s latch), hold +30.5 ps at SS and +8.4 ps at FF
  (``exp_ready`` into ``u_migrate``), clock slew 55.0 ps at TT, port skew
  29.0 ps, static IR drop 1.349% of VDD, utilization 66.0%, 17,436 cells
  (53 SLVT), DRC clean (264,955 stock markers), mutants 90.0% / 95.0%.
  The partitions' figures are the sixth pass's but for the bank's
  mutants, 86.7% / 80.0% (the sixth pass's run: 90.0%). ``make handoff``
  on the same build wrote its 34 files, the views' Liberty with the limit
  and the derated arcs.

Flat timing of a1e8087
----------------------

``make flat-timing`` in the same run (the same tables as four sessions run by hand on its exports beforehand), against the sixth pass:

.. list-table::
   :header-rows: 1

   * - layouts
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - sixth pass (2364215)
     - 2
     - 1
     - 1
     - 1
   * - seventh pass (a1e8087)
     - 1
     - 1
     - 1
     - 1

Worst flat setup slack 0.0 ps at SS (the lockup latches' borrowing) and
44.1 ps at FF; worst hold slack 31.6 ps at SS and 8.3 ps at FF, positive
in every session. The group left, from the reports:

.. code-block:: text

   slow  func  u_migrate input  exp,imp,stream   260   259     18.4   568.8/520   287.8/295.3   42.2   -33.7  TOP,EARLY
   slow  shift u_migrate input  exp,imp,stream   260   259   7603.8  2143.0/2300  287.8/7675    40.6   -35.3  EARLY
   fast  func  u_migrate input  exp,imp,stream   260   259    168.0   497.3/520   160.1/295.3   14.5   -20.8  EARLY
   fast  shift u_migrate input  exp,imp,stream   260   259   7749.7  2075.2/2300  160.1/7675    13.0   -22.3  EARLY

The ``cfg`` and ``mrsp`` inputs agree (the partition's side 289.4 ps of
315.3 at SS, the top's 469.0 of 500). The ``mins_`` and ``mwalk_``
outputs keep 7.9 ps (SS) and 2.9 ps (FF) of their earliest-change
margin. ``u_migrate``'s registers arrive 21.9 ps (SS) and 13.0 ps (FF)
after the mean over every register (the sixth pass: 15.3 and 17.9).

Next attempt
------------

The stream inputs need ``u_migrate``'s registers earlier against the rest
of the design, and the ``mins_`` and ``mwalk_`` outputs then need the
partition's output hold budget to promise more than 0 ps (their
registers drive the pins directly): both at once, with the partition
rebuilt on the new output budget. The branch to ``u_migrate`` should be
placed along the column and the channel that its route takes, so that the
clock stage's estimate holds, and the top's balance should then set
``u_migrate`` ahead of the top's flops by the offset that the budgets
need. The hold repair on global route stops at its worst endpoint when
that endpoint cannot be fixed within setup (RSZ-0064 after 21 and 27
buffers on the last two rebuilds), leaving the others to the ECO; none of
this was run.
