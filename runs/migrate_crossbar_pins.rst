Migration partition crossbar pins
=================================

The migration partition had its crossbar, configuration and control pins
spread along the north edge between the two staging macros, with the export
macro at the west end. In the top, u_migrate sits at the east end of the
south strip, so the crossbar column lies to its north-west and those pins
faced the bottom of ``u_bank1`` instead. Inside the partition the walk and
insert logic was pulled along the whole north edge.

Global placement, legalized in the gate's session, before the change:

.. code-block:: text

   tns max -362.94
   wns max -22.24
   worst slack min -10.09
   Design area 4983 um^2 55% utilization.

Fix
---

We moved both staging macros to the east end, flush with the north edge and
turned west (R0), export nearer the logic because its read data goes to the
stream pins in one cycle. The crossbar pins (``mrsp_``, ``mwalk_``, ``mins_``)
are now on the west edge on M4, which faces the column across the top's port
region, and the configuration, clock, reset and scan pins take the west part
of the north edge. The stream pins stay on the south edge, west of the
macros. The floorplan check's pin sides and orientations follow.

.. code-block:: text

   tns max -8.35
   wns max -4.22
   worst slack min -11.71
   Design area 5033 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - final overflow
     - HPWL (um)
   * - pins north, export macro west
     - -22.24
     - -362.9
     - 0.099
     - 84,376
   * - crossbar pins west, macros east
     - -4.22
     - -8.4
     - 0.099
     - 126,252

The wire length grew, mostly on the stream pins, which now run under the
logic to the macros, while the crossbar paths got shorter. Hold is not
repaired before the clock tree, so the hold figures only show the
unrepaired port paths. Routing was not run, and the top has not yet been
placed against the new pins, so the top's port region wiring to the west
edge is unchecked.
