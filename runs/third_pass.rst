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
