Clock gate split and leaf balance
=================================

The first bank tree (record "Bank clock tree and first route") left the
flops behind the 24 clock gates on branches of their own. Counted in 10 ps
bins at SS from the placed estimate, the flops then arrived from 320 to
440 ps, with the free flops the latest, and hold repair needed 3,116 cells,
most of them between the gated and the free branches. The skew that
``report_clock_skew`` gave for that tree (285 ps) mixes the two corners of
the session and is not used here.

Cause
-----

Each gate drove 64 to 713 flops, so the tree builder built a tree of 120 to
180 ps below every gate and put the gates on a tree of their own, which it
balanced against the free flops with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 24 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 617 sinks.
   [INFO CTS-0010]  Clock net "u_walk_gate.gated_clk" has 713 sinks.

Trials
------

Each trial ran in a scratch session from the placed database up to the tree,
with the arrivals read at SS before any repair.

.. list-table::
   :header-rows: 1

   * - level
     - tree
     - flop arrivals (ps)
   * - bank
     - gates split to 16 flops, gates on their own tree (macro clusters of 16)
     - 270 to 400, 95% from 300 to 350
   * - bank
     - gates split to 16 flops, gates as sinks (``-no_insertion_delay``)
     - free 240 to 270, gated 310 to 360
   * - migration
     - as above, trees below the gates removed
     - free 190 to 220, gated 240 to 280
   * - migration
     - as above, each free leaf net delayed to the gated mean
     - 220 to 290, 94% from 250 to 280

The stage now splits every gate into copies of at most 16 flops (ICGx4,
whose clock slew at SS read 29 to 60 ps on the reported paths, where ICGx2
gave 111 ps on the same gate), builds one register tree with the gates as sinks, removes the
tree builder's small trees below the gates, and moves the flops of each
free leaf net behind one more buffer a round until they are within 8 ps of
the gated flops' mean. The plan's section Clock trees gives the steps.

Scan reorder and input hold budget
----------------------------------

With the tree balanced, hold repair still inserted 996 cells in the bank and
1,293 in the migration partition. In the migration partition 604 of them
fed a D pin straight from an input port, because the partitions took 0 ps
as the earliest change of an input. The partitions now take 30 ps from the
top's registers, whose clock-to-output and wire give that much, and the
top's timing holds that minimum (plan, section Timing budgets). The chains
are restitched after the tree leaf net by leaf net in order of falling
arrival, so that no shift path runs from an early clock into a later one.

Results
-------

After the tree and its repair, at SS (setup) and FF (hold), with placement
parasitics, from ``make bank-cts`` and ``make migrate-cts`` at eight threads:

.. list-table::
   :header-rows: 1

   * - figure
     - bank, first tree
     - bank, now
     - migration, now
   * - flop arrivals at SS (ps)
     - 320 to 440
     - 270 to 370, 95% from 280 to 340
     - 240 to 310, 95% from 250 to 280
   * - hold cells
     - 3,116
     - 427
     - 941
   * - setup WNS at SS (ps)
     - -17.7
     - -27.5
     - -0.2
   * - hold WNS at FF (ps)
     - +0.05
     - +10.0
     - +10.0
   * - area (um2, utilization)
     - 12,424 (56%)
     - 12,092 (54%)
     - 5,220 (57%)

Of the migration partition's hold cells, 593 still drive a D pin, most of
them on the 256 import data bits, which come from the top's pins through a
port buffer only and keep the 0 ps minimum.

Not checked
-----------

- The clock slew at the typical corner, which sign-off limits to 60 ps, was
  not read in these sessions.
- The arrivals are from placement parasitics with the clock wire estimated
  on M5; the routed figures come from sign-off.
