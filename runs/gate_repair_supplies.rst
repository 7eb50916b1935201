Supply pins of repair buffers
=============================

The first run of the placement gate on the bank's global placement failed
on the supply scan. Every buffer that ``repair_design`` and
``repair_timing`` added after the power grid stage had its VDD and VSS pins
on no net:

.. code-block:: text

   FAIL supply_pins: 3076 supply pins off a supply net of their kind:
     load_slew1/VDD, load_slew1/VSS, load_slew2/VDD, load_slew2/VSS, load_slew3/VDD
   PASS grid_VSS: every shape and instance connected
   PASS grid_VDD: every shape and instance connected

``check_power_grid`` passed, because it judges the grid's shapes and the
instances that touch them, not the logical connection of each pin. The
migration partition showed the same fault with 764 pins.

Fix
---

The global placement stage now runs ``global_connect`` after repair, with the
rules that the power grid stage stored in the database. The next gate runs
passed on both partitions:

.. code-block:: text

   PASS supply_pins: 0 supply pins off a supply net of their kind
   GATE PASSED

Later stages that add cells (clock tree, hold repair, fill) need the same
step. They are not written yet.
