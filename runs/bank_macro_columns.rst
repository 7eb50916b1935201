Bank macro columns
==================

The bank stands its eight macros in six columns west of the logic, all MY
so that their pins face east: four key macros nearest the logic, then the
action macros in two stacked pairs at the west end, with a 10 um channel
east of each column for the hold buffers that the macro inputs will need.
With the earlier bank RTL the placed WNS was -58.7 ps, and the worst paths
ran from the walk cursor to the far action macros:

.. code-block:: text

   Startpoint: u_walk.cursor[0]$_SDFFE_PP0P_
   Endpoint: g_macro[1].u_action_ram.u_ram
                                   -58.66   slack (VIOLATED)

The bank RTL then changed (new netlist at 21:33), and with the same column
plan the worst paths moved into the logic itself:

.. code-block:: text

   Startpoint: row_action_error[3]$_DFF_P_
   Endpoint: brsp_data[72]$_DFF_P_
                           -14.74   slack (VIOLATED)

Trials
------

We placed one netlist four ways, from one floorplan, and judged each at
global placement after legalization in the gate's session.

.. list-table::
   :header-rows: 1

   * - columns, west to east
     - channel (um)
     - WNS (ps)
     - TNS (ps)
     - HPWL (um)
   * - action pairs, then keys (as built)
     - 10
     - -19.02
     - -107.8
     - 203,216
   * - action pairs, then keys
     - 7
     - -27.06
     - -369.9
     - 205,830
   * - keys, then action pairs
     - 7
     - -71.76
     - -982.6
     - 235,861
   * - action pairs, then keys
     - 13
     - -17.94
     - -744.5
     - 205,149

Putting the action pairs nearest the logic cost 50 ps, because the key words
(128 bits each, with the compare behind them) then cross the action columns.
Narrower channels cost 8 ps of WNS and tripled TNS. Wider channels moved the
key columns west, gained 1 ps of WNS and made TNS seven times worse. We kept the plan as built: keys nearest the
compare logic, pins facing it, 10 um channels. Once the action columns no
longer held the worst path, no column order gained on it.

Hold is not repaired before the clock tree, so the hold column only shows
the port paths (-9.8 ps throughout). Routing was not run, so neither the
channel width for hold buffers nor congestion over the far columns has been
checked.
