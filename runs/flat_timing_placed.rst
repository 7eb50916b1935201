Flat timing on the placed levels
================================

No level is routed yet, so there is no sign-off netlist or SPEF to time
flat. We wrote stand-ins with ``make flat-inputs``: for each level the
placed database (``9_place.odb``) gets the same session clock tree as the
partition views, and its netlist and placement-estimated parasitics go to
``build/flat/placed/LEVEL`` in the layout of a sign-off folder. Then
``make flat-timing FLAT_LAYOUTS=build/flat/placed/%`` ran the four sessions
(slow and fast corner, ``func`` and ``shift`` mode) with four threads each.
The parasitics are estimates from placement, not extraction, and the trees
exist only in those sessions, so every figure below is an estimate. The top
database was placed on earlier partition views than the partition databases
read here. The ports are the same, so the netlists link, but the crossings
mix two placements.

The four sessions took 129, 72, 98 and 50 s (about 6 minutes in all) for
107,166 instances, on a machine shared with other flow runs. The target is
not part of CI, because the final layouts are not built there.

Method
------

Each partition SDC is read for its port budgets, and each budget counts
from the mean clock arrival at that partition's registers in the flat
design. For every partition pin, the ``top`` column is the time the top
takes on its side: the arrival at the first cell inside for an input, and
the time from the pin to capture for an output. The net across the pin
counts to the top. ``partition`` is the same for the partition's side,
whose share is the period less the budget and the 25 ps setup uncertainty.
``early`` is the hold margin against the minimum delay of the partition
SDC. Each group shows its worst pin, and the report lists which pin that
is.

Results
-------

Both ``func`` sessions give a table and fail on budget disagreements. Both
``shift`` sessions stop as ERROR, because most registers get no clock (see
below). From ``build/flat/slow_func.rpt``:

.. code-block:: text

   Worst setup slack -115.8 ps (total -40521.1 ps), worst hold slack -181.8 ps (total -131409.7 ps)
   Registers: 23706 of 23706 clocked
   Mean clock arrival ftm_top     784.2 ps over 2323 registers
   Mean clock arrival u_bank0     793.2 ps over 4562 registers
   Mean clock arrival u_migrate   778.5 ps over 3135 registers
   The top's port delays count from 806.6 ps here, 22.4 ps later than the top's own registers
   corner mode  instance  dir    ports                  pins timed    setup      top/budget partition/budget     hold    early  marks
   slow  func  u_bank0   input  breq,cfg,rst            386   386    111.0   451.3/336       360.7/479.3       13.3      4.5  TOP
   slow  func  u_bank0   input  scan                      9     8    -77.0   719.6/336       189.0/479.3       80.1    101.3  TOP,SLACK
   slow  func  u_bank1   input  breq,cfg,rst            386   386    239.5   392.9/336       345.3/479.3      -80.2    -83.8  TOP,EARLY,SLACK
   slow  func  u_migrate input  exp,imp                 259   258     38.5   524.0/480       252.7/335.3      -99.2    -20.4  TOP,EARLY,SLACK
   slow  func  u_migrate output exp,imp                 259   259    132.4   376.3/480       316.8/335.3       67.6     25.4

What the figures say, within the limits above:

- The top's share on the bank crossbar ports is 380 to 505 ps against
  336 ps. The largest input is ``breq_insert_entry``, which the top
  drives to all four banks at once.
- ``exp_ready`` takes 524 ps of the 480 ps stream budget, so the 60 ps
  estimate for the top's own pin-to-partition path is short. Of this
  figure, 22 ps is the flat reference offset described below.
- Scan ports take 480 to 720 ps in ``func``. The chains run from partition
  to partition without a register, and ``scan_in`` goes from the top's pin
  straight into ``u_bank0`` after the top's 420 ps input delay, so a 336 ps
  budget cannot hold on them.
- Hold at the bank inputs misses by up to 84 ps (144 ps at FF), because
  the session trees clock the banks 9 to 38 ps (58 to 83 ps at FF) after
  the top's registers. This says little about the real trees, but the flat
  check will show the same if the top does not balance against the
  partitions' insertion delay.

Faults found on the way
-----------------------

The first stand-in netlist of the top shorted ``u_migrate/scan_out`` onto
the top's own chain ends. Scan stitching moved each ``scan_out`` port to a
new net and left the old net with the port's name. ``write_verilog``, also
used by the sign-off export, then joins the two by name. The database is
right, and the netlist is not:

.. code-block:: text

   ERROR 16 nets with more than one driver: _00180_ _01638_ _01643_ _01644_ _01666_ ...

For the stand-ins we rename such nets in the session. The top's own final
netlist will carry the same short until the scan stitching renames the old
net, and the flat check will refuse it.

The SDC sets the output loads after the parasitics are read, and they are
only timed right after the SPEF is read again. Reading the top's file again
alone dropped the partitions' half of every net that crosses a pin, so the
script reads all six files again.

.. list-table::
   :header-rows: 1

   * - input or step
     - before
     - after
   * - top stand-in netlist
     - 16 nets with two drivers, ERROR
     - links clean
   * - SPEF after the SDC
     - top file only: 3,179 loaded drivers not fully annotated
     - all files: 0

In ``shift``, with ``scan_en`` held at 1, OpenSTA disables the rising arc
from ``CLK`` to ``GCLK`` of every ICG (``report_disabled_edges`` gives
``CLK GCLK constant SE=1``). Every register behind a clock gate then sees no
rising clock:

.. code-block:: text

   ERROR 19701 of 23706 register clock pins see no rising clock, first: {u_bank0/brsp_data[0]$_DFF_P_/CLK} ...

The same holds in OpenROAD on the bank's clock tree database alone (625 of
4,570 register clock pins clocked in ``shift``, all 4,570 in ``func``). Shift
timing, scan hold included, is therefore not checked behind the gates at any
level, in sign-off either, until the mode is constrained so that the gates
pass the clock.

Not run or not checked
----------------------

- Extracted parasitics and the sign-off folders, which do not exist yet.
- The typical corner.
- The levels' own sign-off slacks, which the script reads from each
  folder's ``report.json``. None exist, so every negative flat slack is
  marked.
- Hold inside a block, flat against alone.
- The top's port delays count from the mean of all 23,706 registers, not
  the top's own 2,323, as the helper in the top SDC sees every register
  of a flat design. Top-port figures shift by that offset (22 ps at SS,
  62 ps at FF).
