Tenth pass
==========

The ninth pass's top (record "Ninth pass"), built again on the mended
bank's views with its RTL, SDC, budgets and settings unchanged, failed
flat timing in groups that the eighth pass's top had met: flat setup
slack -6.4 ps at SS in mode func (``imp_data[73]`` into
``u_migrate/u_import.arrive_data[73]``), the top's path into
``u_migrate``'s stream inputs 527.5 ps at FF against 520, and the reset
into ``u_bank2`` and ``u_bank3`` 394.8 and 388.0 ps at SS against 375.
This pass finds the causes on that top's layout, adds a session to the
top's ECO stage that works on both kinds of path, builds the top again from
its ECO stage (the stages before it, the bank and the migration partition
unchanged) and signs off every level again. The RTL, the SDC, the budgets,
the limits and the bench did not change.

Causes
------

Both kinds of path are ones where the top's own timing, which times each
partition through its views, reads positive setup while the top's side
takes more than its share of the period: a view's setup arc is the
partition's side as it stands, not as budgeted.

Stream inputs
  Read on the ninth pass's routed top with its sign-off extraction
  (``report_checks`` through ``u_migrate/imp_data[73]``): the path from
  the port runs through two HB4 hold buffers of the top, ``hold6324`` and
  ``hold3672`` (85.6 and 89.6 ps at SS, 32.0 and 34.3 ps at FF), and the
  input buffer, and holds at +42.8 ps at FF against the view's hold arc.
  One of the two came from the hold repair on global route, which aims
  35 ps above zero on the clock stage's estimate; the routed layout left
  the pin at about +8.8 ps, under the hold ECO's 10 ps margin, and the
  hold ECO's repair, free to choose its buffer, put a second HB4 there.
  The ninth pass's hold ECO inserted 91 hold buffers in all. Each pin
  that stood a few ps short got some 85 ps at SS where a few ps were
  missing, and its path came to 640.2 ps at SS.

  The routed layout needs hold buffers there because ``u_migrate``'s
  registers stand late against the top's flops: on the ninth pass's routed
  top, ``flow/ftm_top/clock_arrivals.tcl`` gives them +33.3 ps (SS) and
  +42.8 ps (FF, on the same extraction) after the top's flops, where the
  clock stage's placement estimate gave -11.6 / +9.8 ps; the banks stood
  at -20.5 to -0.7 ps (SS). One hop of the branch, from
  ``partition_clock_buffer_4_repeater0`` to ``_repeater1``, takes 84.6 ps
  at SS.

Reset into the banks
  The reset reaches ``u_bank2`` and ``u_bank3`` from
  ``u_reset.bank_reset_n[0]`` over an INVx3 and three wire repeaters
  (BUFx6f, BUFx6f, and a BUFx3 for ``u_bank2``), the last of which took
  115.4 ps at SS driving 10.5 fF of wire; ``u_bank3``'s pin is driven by
  an HB1 delay cell (``load_slew1643``, 101.9 ps with its input wire) that
  the slew repair had put there. The top's own setup slack at these pins
  was +60.9 and +65.2 ps.

The port path session
---------------------

The top's ECO stage gets a session between the Vt swaps and the hold
session (``flow/ftm_top/eco_ports.tcl``; the bank's and the migration
partition's ECO stages are as they were). It reads the stage's routed
database with the swaps applied, times it on the stage's own extraction,
and:

- brings every stream pin of ``u_migrate`` that stands under the hold
  ECO's 10 ps at either corner to 15 ps, with the smallest delay cell,
  HB1 to HB4, that gets there while 10 ps of setup at SS stays (or the
  largest that keeps that setup), after first trying the sizes of the
  hold buffers already on the path. The 5 ps over the hold ECO's margin
  leave room for the routing of the new cells, so that the hold ECO's
  repair, with its own choice of buffer, does not come to these pins. A
  pin with 25 ps or more gives its hold buffers the smallest size that
  keeps 15 ps. The rest are left as they are, with their routing;
- gives every buffer, inverter and delay cell on the chain that drives
  each partition's reset pin its SLVT twin, and then, among its family's
  SLVT sizes (a delay cell tries the buffers'), the drive that gives the
  reset pin the most setup slack at SS;
- routes the nets on new, resized or moved cells again, as the hold
  session does, and writes the extraction that the hold session reads.

Trials on the ninth pass's databases
  Run with the routing left out on copies of that top's ECO output and,
  once the stage had been started, of its route stage's database after
  the Vt swaps, in the project's probe folder:

  - Taking a hold buffer out altogether was tried first and kept none. A
    net whose pins change loses its extracted parasitics in the timer, so
    each pin so tried read lower than it would routed, and took a delay
    cell instead. The session therefore only resizes and adds.
  - Bringing every stream pin to 15 ps put in 158 delay cells; bringing
    only the pins under 10 ps there, 95. The second is what the session
    does.
  - The session's first version ran on the ECO output, where the second
    HB4s were already in. Started in the stage, it changed only 9 pins,
    since at that point the pins under 10 ps had one HB4 each and the hold
    ECO would have added the second again; that run was stopped before
    its hold session and the session was changed to the form above.
  - The pins' arrival properties read some 20 ps below the path reports,
    and the timer's path ends have no arrival property (and reading a
    path's points crashed OpenROAD), so the reset paths are judged by the
    pin's setup slack.

In the stage
------------

``make signoff`` of 6deca75 on the ninth pass's build folder ran the top's
ECO stage and everything after it; the bank and the migration partition
were up to date. The ECO log (``build/ftm_top/12_eco.log``)::

   Port path ECO: 118 of the 260 stream inputs of u_migrate changed, 95 delay cells added
   Port path ECO: u_bank0/rst_n setup slack 198.3 ps at SS, was 168.5 (3 cells; ...)
   Port path ECO: u_bank2/rst_n setup slack 102.2 ps at SS, was 77.9 (4 cells; wire1642
     BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, wire1644 BUFx6f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL)
   Port path ECO: u_bank3/rst_n setup slack 101.0 ps at SS, was 90.7 (4 cells; load_slew1643
     HB1xp67_ASAP7_75t_L to BUFx3_ASAP7_75t_SL)
   Port path ECO: 8 cells on the reset paths changed
   Port path ECO: 245 nets to route again
   ...
   Timing before the hold ECO: hold -17.27 ps at SS, -7.00 ps at FF
   Hold ECO: u_migrate/exp_ready left at 1.8 ps, no delay cell keeps 10 ps of setup
   Hold ECO: 3 cells added, 32 nets to route again
   Hold ECO: u_reset.pin_reset_n$_DFF_P_/D gets HB1xp67_ASAP7_75t_L (eco_hold_delay_06484), hold -17.7 to 42.0 ps

(the slack figures of ``u_bank0`` and ``u_bank2`` count the cells they
share: ``_15295_`` to INVx4, ``wire1645`` to BUFx12f, both SLVT). With the
stream pins at 15 ps the hold ECO's repair added 3 hold buffers, where the
ninth pass's added 91, and left ``u_migrate/exp_ready`` at +1.8 ps in its
own timing (-1.1 ps in the ninth pass), and its second round gave
``u_reset.pin_reset_n`` a delay cell, as in the ninth pass. The detailed
route of the session's 245 nets ran four iterations to 0 violations, those
of the hold session's rounds four each. After the stage the ECO's own
timing read setup 0.0 ps at SS (the lockup latches), hold +10.36 ps at SS
and +1.76 ps at FF (``u_migrate/exp_ready``); 66 cells are SLVT (58 in the
ninth pass). The stage took 6,202 s (ninth pass 4,106 s), the final stage
110 s.

Sign-off
--------

``make signoff`` of 6deca75 ran the top's ECO stage and the stages after
it (``build-ftm_top`` 6,686 s) and every level's sign-off run again; the
bank's and the migration partition's stages were all up to date, and their
sign-off figures are the ninth pass's to the figure.

Bank and migration partition
  SIGNOFF PASS with 28 checks passed each (bank: setup +10.0 ps at SS,
  hold +8.2 ps at FF, port skew 27.5 ps; migration partition: +10.5,
  +10.1 and 33.1 ps).

Top
  SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna,
  rebuilt, faults, record) in 7,033 s. Setup 0.0 ps at SS (the lockup
  latches' borrowing; every setup item passes), hold +7.7 ps at FF in both
  modes (``exp_ready`` to ``u_migrate/exp_ready``; ninth pass +3.4 ps),
  +14.2 ps at SS; port skew 33.0 ps at SS; clock slew 47.3 ps at TT; IR
  1.263% (VDD) and 1.503% (VSS), with the bank 1.590% and 1.891% of the 3%
  (``make ir-split``); 17,264 cells, 66 SLVT (0.4%); outline 555.4 x
  287.8 um as before, 0 DRC violations (265,204 stock markers), mutants
  86.7% / 90.0%, power 306.8 mW at TT. Its ``levels`` check passed on the
  partitions' PASS reports.

Every own check passed: the scan shift simulation at every level (the top
8 chains, 23,968 scan flops, 448 s), the four-state reset check, the
target checks with the IR split and the top's floorplan check with the
pin order. The run ended::

   PASS ftm_bank signoff (SIGNOFF PASS)
   PASS ftm_migrate signoff (SIGNOFF PASS)
   PASS ftm_top signoff (SIGNOFF PASS)
   OPEN flat-timing (... flat timing: exit 3, port groups disagree; pending: open groups: ...)
   signoff: 0 failed, 1 open, wall time 4 h 00 min (14420 s), logs in build/signoff-run

``make handoff -o bank-views -o migrate-views -o top-views`` then built
its 34 files on the same build. ``make ci`` on a clean clone with an
empty HOME passed on 85672ce (the flow of 6deca75 and the plan) and on
933b697 (this record), "ci: 6 passed, 0 failed" each.

Flat timing
-----------

The flat sessions read the same tables as a run of ``make flat-timing``
made on the top's sign-off results while the top's sign-off run still
went on (its summary identical). Five
``DISAGREE`` lines, the eighth pass's five::

   DISAGREE slow func u_migrate input exp,imp,stream TOP
   DISAGREE slow func u_migrate input exp,imp,stream EARLY
   DISAGREE slow shift u_migrate input exp,imp,stream EARLY
   DISAGREE fast func u_migrate input exp,imp,stream EARLY
   DISAGREE fast shift u_migrate input exp,imp,stream EARLY

.. code-block:: text

   slow  func  u_bank2   input  rst        1     1    129.2   327.2/375    358.9/440.3    319.4    217.8
   slow  func  u_bank3   input  rst        1     1    132.1   327.0/375    356.1/440.3    320.5    220.4
   slow  func  u_migrate input  exp,imp,stream   260   259    3.5   588.5/520   287.5/295.3   56.6   -44.2  TOP,EARLY
   fast  func  u_migrate input  exp,imp,stream   260   259  173.5   502.5/520   160.2/295.3   17.5   -31.5  EARLY

(columns trimmed). Worst flat setup slack 0.0 ps at SS (the lockup
latches' borrowing; ninth pass -6.4 ps), worst flat hold +9.8 ps at FF
(both modes). The top's path into the stream inputs takes 588.5 ps at SS
(``imp_data[154]``; ninth pass 640.2, eighth 580.6, seventh 568.8) and
502.5 ps at FF (ninth 527.5); the earliest change comes 44.2 / 48.6 ps
(SS, func / shift) and 31.5 / 33.7 ps (FF) before the 0 ps budget, at
``imp_data[115]``, a pin with no hold buffer of the top (ninth pass 43.4,
47.6, 31.0, 33.9; eighth 21.7 and 10.5 in func). The reset into
``u_bank2`` and ``u_bank3`` takes 327.2 and 327.0 ps at SS against 375
(ninth pass 394.8 and 388.0). Every other group agrees.

``u_migrate``'s registers arrive 34.2 ps (SS) and 24.2 ps (FF) after the
mean over every register (581.3 against 547.1 ps at SS, 371.1 against
346.9 ps at FF), where the seventh pass's top had them 21.9 and 13.0 ps
after it. The earliest-change figure at an unbuffered stream pin moves
with that offset alone, which the port path session does not change; the
clock stage's estimate of the branch, 45 ps (SS) earlier than the routed
layout, is where it comes from (section Causes). The flat-timing row of
signoff/pending now names these five groups alone, with the tenth pass's
figures and the session among the attempts.

Not run or not checked
----------------------

- The session ran on one routed top, this pass's. Its trials on the
  ninth pass's databases were run without the routing.
- The session's stream pins are judged in the top's own timing against
  ``u_migrate``'s views; how much of each delay cell flat timing then
  reads as the top's side was read only from the flat sessions below.
- The stream inputs' earliest change and the top's side at SS remain
  bound by ``u_migrate``'s late clock: no change to the clock stage, the
  partition's budgets or the migration partition was made.
- The reset paths were sped up with the cells on them; the wires were not
  buffered again.
