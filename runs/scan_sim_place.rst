Scan shift simulation of the placed levels
==========================================

We ran the scan shift simulation on the detailed-placement database of
every level (``make bank-scan-sim migrate-scan-sim top-scan-sim
SCAN_STAGE=9_place``, four threads) in the main build.
Each run writes the netlist from the database with OpenROAD, traces the
eight chains in the same session, and shifts a pseudo-random sequence and
flushes of zeros and ones through them in Verilator with ``scan_en`` held
at 1. Cell models come from the kit's Liberty through Yosys, the clock gates
from our own ICG model, whose latch and output agree with the Liberty's
state table (the latch takes ``ENA | SE`` while ``CLK`` is low, and
``GCLK`` is ``CLK`` and the latch).
The top links the partitions' netlists, so each top chain is simulated from
``scan_in`` through all five partitions to ``scan_out``.

Both partitions pass. The top fails on every chain:

.. code-block:: text

   TRACE chain 0: 2967 flops, 0 inverters, 11 buffers, through u_bank0:0 u_bank1:0 u_bank2:0 u_bank3:0 u_migrate:0
   TRACE net scan_out[0] is not on port scan_out[0] but takes its name in the netlist
   FAIL chain 0: 2967 flops, inverting, measured 2676 non-inverting, 4342 of 6126 bits wrong, first after 2968 clocks
   SCAN FAIL: 8 of 8 chains failed

Cause
-----

The stitch in global placement takes ``scan_out[i]`` off its net, hangs the
top's own flops behind that net and puts the port on the last flop. The net
it leaves still joins ``u_migrate``'s ``scan_out[i]`` to the first top flop,
and it keeps the name ``scan_out[i]``. ``write_verilog`` writes that name
as the port bit, and adds ``assign scan_out[i]`` for the port's real net,
so every netlist written from the top's database joins the partitions'
chain end to the top's output. The measured length of 2,676 is exactly the
partitions' share (4 x 571 + 392), and the top's 291 flops are skipped. The
database itself is stitched correctly. The partitions do not show the
fault, because the tie-off nets that their ports leave are removed with
their tie cells.

The hand-off netlist, LVS and equivalence will see the same short, so the
fault must be fixed in the flow and not in the simulation. We propose that
the stitch renames the net that the port leaves (for example to
``scan_partitions_N``) before it connects the port elsewhere. This was not
changed here, because it reruns global placement for every level.

Check of the fix
----------------

In a scratch copy of the top's database, with the eight nets renamed and
nothing else changed, every chain passes at its traced length:

.. code-block:: text

   PASS chain 0: 2967 flops, inverting, measured 2967 inverting, 6126 bits compared
   PASS chain 7: 2937 flops, inverting, measured 2937 inverting, 6156 bits compared
   SCAN PASS: 8 chains, 23706 scan flops, 9093 shift clocks

Results
-------

Times are wall-clock on four threads over two runs, with other jobs on the
machine. The Verilator build takes nearly all of it, since the shift
itself runs 0.1 s in the bank and 3 s at the top.

.. list-table::
   :header-rows: 1

   * - level
     - flops per chain
     - polarity
     - as placed
     - nets renamed
     - time
   * - ``ftm_bank``
     - 571 (chain 7: 565)
     - inverting
     - pass, 4,562 flops
     -
     - 71 to 98 s
   * - ``ftm_migrate``
     - 392 (chain 7: 391)
     - non-inverting (chain 7 inverting)
     - pass, 3,135 flops
     -
     - 42 to 60 s
   * - ``ftm_top``
     - 2,967 (chain 7: 2,937), of them 291 (286) top flops
     - inverting
     - fail, 2,676 measured
     - pass, 23,706 flops
     - 250 to 277 s

The simulation was also shown to reject two edited bank databases (``make
scan-sim-cases``): a flop's scan input moved to its functional input, which
the trace finds, and a flop's scan enable tied low, which only the shift
finds.

Not checked
-----------

- No final database exists yet, so the chains after the clock tree, hold
  repair and routing have not been simulated. The bank's first clock tree
  put most of its hold cells on scan paths.
- The simulation has no delays, so it shows connectivity and polarity and
  not shift timing. The shift mode is not timed in the flow either.
- No chain holds an inverter today, so an inverting repair cell on a chain
  has not been seen by the trace or the simulation.
- Verilator is two-state, so an unknown value is not seen as such. A chain
  that reaches an undriven or unknown net still fails on the random
  sequence.
