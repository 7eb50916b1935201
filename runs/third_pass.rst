Third pass
==========

The third pass answers the review of the first full pass (design review,
section Review of the first full pass). The RTL changed at the stream
ports, the migration partition's export order and the scan hops between
partitions, so the migration partition and the top were built again from
synthesis. The bank's netlist came out of synthesis unchanged, and its
stages from the scan swap to the ECO gave the same databases (checked
byte for byte on the clock tree and ECO databases), so the bank keeps its
second-pass layout. Stages up to placement ran at four threads and the
rest at eight.

Migration partition
-------------------

The worst path of the first pass ran from ``u_walk.record_valid``, which
selected all 256 bits of the export order, through a buffer tree of six
stages (-42.1 ps at SS). The walk now keeps 16 copies of the register, each
selecting 16 bits, held apart in synthesis by a keep attribute. After the
clock tree the worst setup path started at ``rst_n`` instead:

.. code-block:: text

   Timing after the tree        slow setup -35.33   slow hold -23.66
   Timing after repair          slow setup  -0.39   slow hold  10.15   fast hold 10.04

Global route read -60.3 ps of setup before its repair and +41.6 ps after
it (margin 40 ps), with hold +10.0 ps at FF. The repair took minutes,
where the second pass's took over two hours. The soft blockage in front of
the export RAM's pins was kept. Detailed route converged in 3,168 s for
the whole stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7365.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The routed layout read +12.2 ps of setup at SS and +7.8 ps of hold at FF.
Its first sign-off failed one check:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst u_insert.g_hold[1].u_hold_gate.u_icg_split16/SE 0.3226 ns (at most 0.32)

The six pins are clock-gate SE pins on one ``scan_en`` branch, a BUFx8
driving 21 gates. The ECO's slew swap had looked each violating load up by
its reported name, which prints bus subscripts bare while the database
keeps them escaped, so it skipped these loads. With the names escaped, and
the migration partition's margin widened to 40 ps, the ECO swapped 16
drivers (the BUFx8 among them) to their SLVT twins. The bank's ECO gives
the same database with the fix.

Views
-----

The views session extracted parasitics but never read them back, so every
Liberty view and latency file had been timed with no wire at all. With the
SPEF read back:

.. list-table::
   :header-rows: 1

   * - mean clock arrival at the registers (ps)
     - SS before
     - SS after
     - FF after
   * - ``ftm_bank``
     - 150.8
     - 228.5
     - 144.2
   * - ``ftm_migrate``
     - 132.3
     - 184.1
     - 115.0

The top had balanced its tree against the old figures, which left the
banks' registers some 78 ps behind the top's flops at SS. That, and the
top's buffer chains scaling by about 0.55 from SS to FF against 0.63 to
0.71 for the partitions' trees, is where the first pass's flat hold
misses of up to 80 ps at the bank inputs came from (review rows P2 and
P3).

Top
---

The top's clock now runs over a trunk of four BUFx12 repeaters from the
clock pin to a tap among the banks' clock pins in the crossbar column, and
every partition pin buffer and the top's root are fed from the tap. The
top's leaf balance is no longer stubbed out, so its free flops are
delayed to the gated crossbar registers' mean. Tried on the partitions'
placed views and judged at global route:

.. list-table::
   :header-rows: 1

   * - placed views
     - hold buffers on global route
     - setup SS (ps)
     - hold SS / FF (ps)
     - port skew SS (ps)
   * - old tree
     - 2,224, then RSZ-0060
     - -70.4
     - -0.3 / +11.6
     - -74.4
   * - trunk
     - 2,180, then RSZ-0060
     - not reached
     - not reached
     - not reached
   * - trunk and leaf balance
     - 2,103, finished
     - -8.6
     - +25.3 / +6.8
     - -14.1

Registers of each crossbar placed in a region beside its bank's port
edge (a placement group per bank) moved the banks' control registers to
within 26 um of their pins but needed 3,099 hold buffers at the tree, and
global route read -24.1 and -39.4 ps of hold. That change was not kept.

The scan lockup latches first hung on the top's tree, which opened them
about 230 ps after the launching bank's clock pin. The half-period path
into the next bank's scan input then missed setup at global route:

.. code-block:: text

       0* |  ... |  -36.194 |   -16062.5 |     -122.8 |      6 | u_bank3/scan_in[0]

The latches of each hop now take a buffer of their own on the launching
bank's pin net. On the final views, hold repair on global route with a
25 ps margin again reached the resizer's buffer limit, with only two
endpoints below zero:

.. code-block:: text

   [INFO RSZ-0046] Found 2348 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -4.152 |  -4.730 | u_migrate/exp_ready
   [ERROR RSZ-0060] Max buffer count reached.

The repair goes through every endpoint below the margin, worst first,
before it reports the limit, so the top's settings now keep its buffers
and go on.

The routed top (detailed route converged in 4,151 s for the whole stage,
from 5,252 violations to none) lost much of that hold, and read as follows
in its ECO stage before and after the Vt swap (43 cells to SLVT):

.. code-block:: text

   Timing on the routed layout    slow setup -29.64   slow hold -13.31   fast hold -32.69
   Timing after the Vt swap       slow setup -18.19   slow hold -13.31   fast hold -32.69

Both worst paths pass the stream gate at the migration partition's pins.
The setup path runs from ``u_migrate/exp_valid`` (492 ps behind the
partition's clock pin) through the AND gate and the port buffer to the
``exp_valid`` port, where the 420 ps budget leaves no room for the gate.
The hold path runs from the ``exp_ready`` port, held at 0 ps from the
top's mean clock arrival, through the port buffer and the AND gate into
``u_migrate``, whose registers sit 88 ps behind that mean at FF (the
partition's clock branch, three repeaters over 247 um of wire, scales less
from SS to FF than the top's tree of cells). The repair on global route
could not buffer it without breaking setup on the same path. Other hold
misses at FF, down to -10.6 ps, run from the response crossbar's walk data
registers into ``u_migrate``, for the same reason of clock arrival.

We see two changes for the next pass, neither tried yet: hold the stream
handshakes low from the partition's own registers (a pin reset input, as
``req_ready`` takes ``rst_n``), so that no gate stands between the
partition and the ports; and balance the partitions' clock branches
against the top's tree at FF as well as at SS.

The top's scan shift simulation passed on its final database, through the
lockup latches:

.. code-block:: text

   TRACE chain 6: 2969 flops, 0 inverters, 251 buffers, 4 lockup latches, through u_bank0:6 u_bank1:6 u_bank2:6 u_bank3:6 u_migrate:6
   SCAN PASS: 8 chains, 23722 scan flops, 9099 shift clocks

``make top-targets`` on the final top passed: 0.3% SLVT (43 of 16,244
cells), outline 551.99 x 287.82 um (1.918), widest plain channel 5.51 um.

Flat timing
-----------

``make flat-timing NUM_CORES=3`` read the sign-off folders of both
partitions' passing runs and of the top's third-pass run (its netlist and
parasitics). Against the first full pass:

.. list-table::
   :header-rows: 1

   * - mode func
     - first full pass
     - third pass
   * - worst setup at SS (ps)
     - -221.6
     - -2.3
   * - worst hold at SS (ps)
     - -69.6
     - +15.4
   * - worst hold at FF (ps)
     - -68.3
     - -13.1 (total -34.3)
   * - top registers / banks' registers, mean clock arrival at FF (ps)
     - 250.9 / 324.8 to 375.0
     - 345.9 / 360.6 to 368.8
   * - port groups that disagree with the budgets, SS / FF
     - 21 / 14
     - 13 / 10

The banks' registers now sit 15 to 23 ps behind the top's at FF, where
they sat 74 to 124 ps behind. Flat hold into the banks' request pins is
positive (+6.7 to +27.4 ps at FF), but their earliest input change is
still up to 50.4 ps earlier than the 30 ps that the bank was closed
against, so those groups still disagree. The migration partition's
registers sit 42 ps behind the top's at FF, and its input groups miss
hold (-5.0 ps in func mode, -18.4 ps in shift mode at FF). Every session
ends FAIL, as the flow's own check requires while any group disagrees.

Top sign-off
------------

The top's full ``signoff run`` (``-j 12``) read these on the third-pass
layout, while its DRC, clock, IR and levels checks were still running:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 436 s
   PASS  lvs          7 of 7 items passed, 2717 s
   FAIL  electrical   7 of 13 items passed, 3940 s
           fail slew/func/SS: 4 pins over; worst u_request.stage1_data[58]$_DFF_P_/D 0.3566 ns (at most 0.32)
   OPEN  slack        23 of 30 items passed, 3941 s
           fail output_setup/func/SS: -0.009877 ns (at least 0), u_migrate/exp_valid to exp_valid
           fail hold/func/SS: -0.002128 ns (at least 0), req_data[68] to u_request.stage1_data[68]$_DFF_P_/D
           fail hold/func/FF: -0.024445 ns (at least 0), exp_ready to u_migrate/exp_ready; 22 of 6950 endpoints miss

Gate simulation from all ones now passes with the bench's strict reset
check on every reset (review row P1). The slew misses sit behind the hold
buffers that the repair on global route put on the request inputs.

The run ended with the rest of the checks:

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 5172 s     (only the stale pending row)
   FAIL  ir           0 of 2 items passed, 5528 s
           fail drop/VDD: 5.642 % (at most 2), 39.5 mV at u_bank2 (115.695, 234.309)
   PASS  drc          3 of 3 items passed, 5893 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF FAIL ftm_top (not signed off): 25 passed; failed: ir, clocks, electrical; open: slack

Port skew (31.0 ps at SS, limit 42) and clock slew (55.7 ps at TT, limit
60) now pass at the top, with the trunk and the leaf balance. The IR drop
is new: the run counts 305.3 mW on the top's grid, the partitions'
included, and the worst drop sits inside ``u_bank2``'s outline. We have
not yet read its cause. ``make ir-split`` adds the bank's 0.431% to it
(6.073% of VDD against 3%).
