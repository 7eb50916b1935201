Bank clock tree and first route
===============================

We took the bank from detailed placement through the clock tree, timing
repair at both corners, global route and the first pass of detailed route
with the new stages (``make bank-cts`` and ``bank-route``, four threads),
from a netlist synthesized afresh from the current RTL. ``make bank-final``
was not reached. The tree trials below ran in scratch sessions on the same
placed database, up to the report after the tree.

Clock tree
----------

The tree is built from the bank's ``clk`` port with BUFx4 to BUFx12 and the
clock wires estimated on M5. The eight SRAM clock pins are taken off the
clock net before the tree is built and hung on the register tree after it.
The nearest leaf buffer stands 25 to 80 um from each SRAM. Hung on that
leaf net, the SRAMs were clocked at up to 600 ps, and behind a copy of the
leaf buffer on the same net at 510 ps, against 170 to 460 ps for the flops.
The copy is now driven from the net one level above the leaf, and the far
action macro is clocked at 417 ps.

The first hold repair stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5101 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the HB delay cells freed for hold repair and a limit of 40% the stage
completes, with 3,116 hold cells (3,114 of them HB4xp67).

Skew is the open problem. The tree builder puts the 24 clock gates on a
tree of its own and balances it against the free registers with 20 delay
buffers, and the flops behind the gates come out up to 285 ps apart from
the free ones:

.. code-block:: text

    170.65         network latency row_action[11]$_DFF_P_/CLK
            455.83 network latency action_source[2]$_DFF_P_/CLK
   ---------------
    170.65  455.83 latency
            285.18 skew

Most hold cells sit on scan paths between those branches. Two trials
did not help: ``-no_insertion_delay`` gave 330 ps of skew and a hold
slack of -179 ps, and removing the 20 delay buffers gave 275 ps and -129 ps.
``-balance_levels`` changed nothing.

Results
-------

SS is 0.63 V and 100 C with the SDC's derates, and FF is the fast library.
Both corners are loaded in the clock tree session. Parasitics are estimated
from placement after the tree and from the global route after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
     - after global route
   * - setup WNS at SS (ps)
     - -104.7
     - -17.7
     - -133.9
   * - setup TNS at SS (ps)
     - -8,193
     - -95
     - -8,255
   * - hold WNS at SS (ps)
     - -90.2
     - +19.8
     - +0.4
   * - hold WNS at FF (ps)
     - -66.8
     - +0.05
     - not timed
   * - setup WNS at FF (ps)
     - +223.9
     - +216.5
     - not timed
   * - clock latency, flops (ps)
     - 171 to 456
     - 171 to 456
     -
   * - skew, report_clock_skew (ps)
     - 275
     - 275
     -
   * - area (um2, utilization)
     -
     - 12,424 (56%)
     -

After repair the worst setup path is a clock gate's enable
(``u_pending_gate.u_icg``), which the early gate tree shortens. At global
route the worst paths run from ``key_source`` flops on the delayed free
branch into ``row_first`` flops behind ``u_row_gate``, where 137 ps of the
miss is skew. No repair runs after global route yet.

Global route
------------

With the platform's layer adjustment of 0.25 the router was still removing
overflow after 23 extra rounds and six minutes, and we stopped it. At 0.10
it cleared the overflow in two extra rounds:

.. code-block:: text

   Total          2466253        569845           23.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 373829 um

``check_antennas`` found no violations, as expected for a kit without
antenna rules, and ``repair_antennas`` found no diode cell to use.

Detailed route
--------------

The router's first pass took 26 minutes on four threads and left 10,889
violations, most of them on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10889.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   1332     54    486     20    200     18     75     11     66
   eolKeepOut           0   2634      0    695      0    445      0     39      0      6
   Total wire length = 329804 um.

We stopped the run early in the second pass at the end of the time set for
this work, so no routed database, final GDS or DRC report exists yet.
The finish script has only been tried in a scratch session on a copy of
the placed database, where fill, DEF and the GDS merge ran with the
fakeram cells left empty. The first pass count alone does not tell whether
the router will converge. We suspect that the 0.10 layer adjustment, taken
to clear the global route's overflow, leaves too little room on M2, where
most violations are, so the next trial is a higher adjustment on M2 alone.

Not checked
-----------

- Sign-off has not been run on this layout. The final GDS holds empty
  fakeram cells, because the platform ships no GDS for them, so the DRC
  and LVS decks cannot judge the SRAMs.
- Timing after detailed route, with extracted parasitics, and hold at FF
  after global route were not measured.
- The shift mode was not timed. The flow leaves ``scan_en`` free, so shift
  paths got hold repair along with the functional ones.
- No metal fill was added, only filler cells.
