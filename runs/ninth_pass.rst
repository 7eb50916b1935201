Ninth pass
==========

The eighth pass's bank (record "Eighth pass") missed two limits that the
seventh pass's bank had met: hold at FF by 4.0 ps at one endpoint
(``scan_in[3]`` to ``u_cache.g_entry[0].g_way[1].key_word[94]/SI``) and
port skew at SS by 1.6 ps (43.6 ps against 42.0, ``fetch_key_words[330]``).
The walk change had changed the bank's netlist, its clock tree was built
again, and nothing in the bank's flow after the clock tree repaired either:
the bank's ECO swapped cells to SLVT for setup and slew only, and its own
timing already read -1.6 ps of hold at FF on that layout.

This pass mends the bank's flow so that every build of the bank repairs
both, builds the bank's ECO stage again on the eighth pass's routed bank
(the stages before it are unchanged), builds the top on the bank's new
views and signs off every level again. The RTL, the SDC, the limits and
the bench did not change.

The mend
--------

The bank's ECO stage gets the third session that the top's has had since
the fourth pass (``flow/scripts/eco_hold.tcl``, moved from the top's
folder and run by both levels; the migration partition's ECO is as it
was). It reads the saved routed database afresh, with the swaps applied,
and times it on the extraction that the stage's first session wrote.

Port register clocks
  Set by the bank's ECO settings (``eco_port_skew_target`` = 30 ps), every
  port register whose clock arrival at SS is more than 30 ps from the port
  registers' mean is moved toward it: a late one's clock driver (the split
  clock gate or leaf buffer that drives its clock pin), or failing that
  the driver above it, takes its SLVT twin, which keeps outline and pins;
  an early one gets a BUFx4 of its own ahead of its clock pin. A change
  that takes the worst setup at SS below zero is undone. The port
  registers are found by tracing the data ports through logic to the
  registers, leaving out ``clk`` and ``scan_en``; on the eighth pass's
  bank this gives 663, sign-off's count. The session's arrival is the late
  arrival with the input driver and the derate, so it reads differently
  from sign-off's (the latest register 49.4 ps after the mean here,
  43.6 ps in sign-off); the 30 ps target leaves that room below 42.0.

Hold
  The session repairs hold to 10 ps at both corners (``repair_timing
  -hold``, at most 2% buffers), and each endpoint that the repair leaves
  under ``eco_delay_hold`` (8 ps in the bank, 3 ps in the top, as before)
  gets the smallest delay cell, HB1 to HB3, that brings it there while
  10 ps of setup stays. The 8 ps leave room for the 2.4 ps by which
  sign-off read the eighth pass's worst hold endpoint below the ECO's own
  timing. The changed nets alone are then routed again, and a second round
  follows for any endpoint below zero on the new extraction.

On the eighth pass's routed bank the session did this (ECO log)::

   Port registers before round 0: 663, mean clock arrival 273.1 ps at SS,
     latest +49.4 ps (fetch_key_words[330]), earliest -34.8 ps (row_action[67])
   key_word[94] (+34.3 ps): u_key_gate.u_icg_split10 to ICGx4_ASAP7_75t_SL, now +27.8 ps
   pending_key_word[55] (+34.9 ps): u_pending_gate.u_icg to ICGx4_ASAP7_75t_SL, now +27.1 ps
   fetch_key_words[330] (+49.4 ps): u_fetch_gate.u_icg_split10 to ICGx4_ASAP7_75t_SL, now +41.1 ps
   row_action[67] (-34.8 ps): clock buffer port_clock_delay_03581, now -10.7 ps
   fetch_key_words[330] (+41.1 ps): clkbuf_leaf_144_clk to BUFx8_ASAP7_75t_SL, now +31.4 ps
   Port registers after the changes: latest +31.4 ps, earliest -24.9 ps
   Found 31 endpoints with hold violations. Inserted 29 hold buffers.
   key_word[94]/SI gets HB2xp67 (eco_hold_delay_03613), hold 1.0 to 11.9 ps, setup 110.2 ps
   pending_key_word[111]/SI gets HB1xp67 (eco_hold_delay_13615), hold 7.3 to 9.5 ps, setup 131.7 ps
   Hold ECO: 32 cells added, 76 nets to route again

(names shortened). The second round was not needed. Swapping the clock
gate of ``key_word[94]`` alone took the worst hold at FF from -1.6 to
+0.4 ps in the session's timing, since that register captures earlier.
The detailed route of the changed nets ran five iterations to 0
violations in 22 minutes; the ECO stage took 1,652 s in all. After it the
session read setup +9.96 ps at SS and hold +9.79 ps at FF; 478 cells are
SLVT (474 for setup, and the four clock cells).

Sign-off
--------

``make signoff`` of b6ff1b4 on the eighth pass's build folder: the
migration partition's stages were all up to date; the bank's ran from the
ECO stage (the stages before it up to date); the top's ran from synthesis
on, since the bank's views changed.

Bank
  SIGNOFF PASS with 28 checks passed (not applicable: frozen, antenna,
  rebuilt, levels, faults, record). Setup +10.0 ps at SS, hold +8.2 ps at
  FF in both modes (``breq_insert_entry[30]`` to ``insert_entry[30]/D``;
  eighth pass -4.0 ps), hold +31.4 ps at SS. Port skew 27.5 ps at SS,
  22.9 ps at TT and 21.2 ps at FF (``fetch_key_words[330]``, clock at
  286.2 ps against a mean of 258.7 ps at SS; eighth pass 43.6 ps), none of
  663 port registers over 42.0. Clock slew 46.7 ps at TT, IR 0.388% (VSS)
  and 0.327% (VDD), 23,619 cells, outline 231.0 x 99.9 um (23,072.7 um2)
  as before, utilization 55.5%, 0 DRC violations (27,444 stock markers),
  mutants 90.0% / 75.0%, power 69.1 mW at TT.

Migration partition
  The same layout as the eighth pass's: SIGNOFF PASS with 28 checks
  passed, setup +10.5 ps, hold +10.1 ps, port skew 33.1 ps, IR 0.261%.

Top (RTL and settings unchanged, built again on the bank's views)
  ``make top-views`` took 8,621 s: route 3,789 s, the ECO stage 4,106 s.
  The routed top read -32.1 ps of hold at FF (``u_migrate/exp_ready``)
  and -28.9 ps at SS before its hold ECO (eighth pass: -14.4 ps). The ECO
  swapped 58 cells to SLVT (one for setup, 57 for slew), inserted 91 hold
  buffers, gave ``u_migrate/stream_rst_n`` a delay cell (-10.6 ->
  +6.9 ps), sized up 15 drivers for slew, and in its second round gave
  ``u_reset.pin_reset_n`` one (-17.7 -> +42.0 ps). It left
  ``u_migrate/exp_ready`` at -1.1 ps, and -2.5 ps after the second round,
  in its own timing: every delay cell there took setup at SS under the
  10 ps that the ECO keeps (the path has 30.3 ps). Sign-off reads +3.4 ps
  there, 5.9 ps above the ECO; in the eighth pass it read 9.9 ps above
  (+15.8 against +5.9).
  Sign-off: SIGNOFF PASS with 29 checks passed (not applicable: frozen,
  antenna, rebuilt, faults, record). Setup 0.0 ps at SS (the lockup
  latches' borrowing; every setup item passes), hold +3.4 ps at FF in both
  modes (``exp_ready`` to ``u_migrate/exp_ready``), +17.1 ps at SS; port
  skew 32.9 ps at SS (``u_request_crossbar0.breq_row[7]``, early); clock
  slew 47.3 ps; IR 1.263% (VDD) and 1.503% (VSS), with the bank 1.590% and
  1.891% of the 3%; 17,259 cells (58 SLVT), outline 555.4 x 287.8 um,
  0 DRC violations, mutants 86.7% / 90.0%, power 306.8 mW at TT. Its
  ``levels`` check passed on the partitions' PASS reports.

Flat timing
  Worse than in the eighth pass, on the rebuilt top. The sessions'
  ``DISAGREE`` lines::

     DISAGREE slow func u_bank2 input rst TOP
     DISAGREE slow func u_bank3 input rst TOP
     DISAGREE slow func u_migrate input exp,imp,stream TOP
     DISAGREE slow func u_migrate input exp,imp,stream EARLY
     DISAGREE slow func u_migrate input exp,imp,stream SLACK
     DISAGREE slow shift u_migrate input exp,imp,stream EARLY
     DISAGREE fast func u_migrate input exp,imp,stream TOP
     DISAGREE fast func u_migrate input exp,imp,stream EARLY
     DISAGREE fast shift u_migrate input exp,imp,stream EARLY

  Flat setup slack is -6.4 ps at SS in mode func (-8.0 ps in all), from
  ``imp_data[73]`` to ``u_migrate/u_import.arrive_data[73]``: the path
  runs through two HB4 hold buffers of the top (85.6 and 89.6 ps at SS)
  and one of the partition's. The top's routed layout read -32.1 ps of
  hold at FF at the stream pins against the partition's views, and its
  hold ECO filled that in; the partition's view of those pins does not
  tell the top that the setup side inside the partition is as short. The
  top's path into the stream inputs takes 640.2 ps at SS and 527.5 ps at
  FF against 520 (eighth pass 580.6 at SS), their earliest change comes
  43.4 / 47.6 ps (SS func / shift) and 31.0 / 33.9 ps (FF) before the 0 ps
  budget, and the reset into ``u_bank2`` and ``u_bank3`` takes 394.8 and
  388.0 ps at SS against 375 (flat slack +52.1 and +68.9 ps). Worst flat
  hold +9.5 ps at FF (shift). Every bank port group agrees but the reset
  into ``u_bank2`` and ``u_bank3``.

The run ended::

   PASS ftm_bank signoff (SIGNOFF PASS)
   PASS ftm_migrate signoff (SIGNOFF PASS)
   PASS ftm_top signoff (SIGNOFF PASS)
   FAIL flat-timing (...; not named in signoff/pending: fast func u_migrate
     input exp,imp,stream TOP; slow func u_bank2 input rst TOP; slow func
     u_bank3 input rst TOP; slow func u_migrate input exp,imp,stream SLACK ...)
   signoff: 1 failed, 0 open, wall time 4 h 56 min (17809 s), logs in build/signoff-run

Every own check passed: the scan shift simulation at every level, the
four-state reset check, the target checks with the IR split and the top's
floorplan check with the pin order. The flat-timing row of signoff/pending
now names the new groups with these figures; ``SIGNOFF_DRY=1
SIGNOFF_DRY_FAIL=flat-timing SIGNOFF_DRY_LOG=build/signoff-run/flat-timing.log
scripts/signoff.sh`` on the same build then reads flat timing as OPEN
("signoff: 0 failed, 1 open"). ``make handoff -o bank-views -o
migrate-views -o top-views`` then built its 34 files from the same views.
``make ci`` on a clean clone with an empty HOME passed on b6ff1b4 and on
the merge into main, 12558e0 ("ci: 6 passed, 0 failed" each).

Not run or not checked
----------------------

- The port register step and the bank's delay-cell threshold were run on
  one routed bank only, the eighth pass's; a build in which a late port
  register's gate and the leaf buffer above it are both SLVT already, or
  in which a change is undone for setup, leaves that register where it
  stands, and the session then only reports it.
- The session's port-register arrival is its own figure (late arrival at
  SS against the port registers' mean), not sign-off's; sign-off's port
  skew was read only from the sign-off run.
- The top's ECO was not given the port register step; its port skew is
  32.9 ps in this run (29.7 in the eighth).
- The top's hold at ``u_migrate/exp_ready`` rests on sign-off reading
  5.9 ps above the ECO's own timing; the ECO left it at -2.5 ps.
- The flat setup miss and the new disagreeing groups were not worked on:
  any change to the top's hold repair at the stream pins, or to the
  partition's budgets there, rebuilds the top and its sign-off, about
  4.5 hours, which this pass did not have.
