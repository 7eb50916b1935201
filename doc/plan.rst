Rhea-FTM plan
=============

Rhea-FTM is the flow-table slice of a SmartNIC, built in ASAP7 at 1.19 GHz.
It holds 1,024 buckets of four ways in four table banks around a central
crossbar, serves one flow operation per cycle from the match-action stage,
and streams the table to and from the host DMA engine while that traffic
runs. What is seen at the ports is in the Rhea-FTM interface specification.
This plan gives the structure, the pipeline, the partition ports and the
physical plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - top
     - ``ftm_top``
     - 1
     - 12,500
   * - bank partition
     - ``ftm_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,000 each
   * - migration partition
     - ``ftm_migrate``
     - ``u_migrate``
     - 20,000

Pipeline
--------

A request accepted on edge ``n`` passes these registers. Stage ``k`` is the
register loaded on edge ``n + k - 1``.

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - register and work
   * - 1
     - top, port region
     - request register at the pins
   * - 2
     - top, port region
     - op decode, CONFIG decode, Toeplitz hash
   * - 3
     - top, port region
     - bucket mask, bank and row
   * - 4
     - top, crossbar column
     - slot schedule and cache tags, request crossbar register per bank
   * - 5
     - bank, port edge
     - bank input register
   * - 6
     - bank
     - macro access (the macros' own input register), re-export flag
   * - 7
     - bank
     - row register after the 218 ps read, way compare
   * - 8
     - bank, port edge
     - hit select, bank output register
   * - 9
     - top, crossbar column
     - response crossbar register
   * - 10
     - top, port region
     - response register at the pins

The response register is loaded on edge ``n + 9``, so the match-action stage
takes the response on edge ``n + 10``.

Slot schedule
-------------

Every macro is single-port, so a bank has one slot per cycle. The top decides
the use of every bank's slot and response bus in stage 4.

- A flow op to bank ``b`` takes its slot, except a LOOKUP whose row is in the
  bank's row cache, which is answered from the cache and leaves the slot free.
- Every LOOKUP, cached or not, takes the response bus of its bank in stage 8.
- A free slot goes, in this order, to the bank's pending write (when the
  bank reports one), to an import insert read the bank has been loaded with,
  to a walker read (when the bank wants one, the migration partition allows
  it, and the bank's walk buffer has been drained), and otherwise to the bank
  as an idle slot, which the bank uses for its pending write or a scrub read.
- A walk drain puts one entry of a bank's walk buffer on that bank's response
  bus in stage 8. At most one drain is issued per cycle over all banks, and
  never to a bank whose response bus carries a lookup response in that
  stage.

The top keeps the row cache tags. Each bank's cache has two entries, replaced
least recently used. A LOOKUP that misses the tags reads the macros and loads
the least recently used entry (the request says which), a LOOKUP that hits
names the entry that holds its row. Both make their entry the most recently
used. A clear empties the tags.

Partition ports
---------------

Every partition port is registered inside the partition near its pin, and
every output of a partition comes from a register. All ports are sampled on
the rising edge of ``clk``.

Bank partition (``ftm_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs, driven by the top's request crossbar register in stage 4:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - clock, synchronous reset (active low, registered in the top)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8 (out)
     - scan
   * - ``breq_op``
     - 2
     - 0 none, 1 LOOKUP, 2 WRITEBACK
   * - ``breq_cached``
     - 1
     - LOOKUP answered from the row cache, slot not used
   * - ``breq_entry``
     - 1
     - cache entry hit (cached) or loaded (not cached)
   * - ``breq_slot``
     - 2
     - use of a free slot: 0 idle, 1 walker read, 2 insert read. Valid when
       ``breq_op`` is none or a cached LOOKUP
   * - ``breq_drain``
     - 1
     - put the next walk buffer entry on ``brsp_data`` in stage 8
   * - ``breq_row``
     - 8
     - row of the flow op
   * - ``breq_key``
     - 104
     - key of the flow op
   * - ``breq_way``, ``breq_state``
     - 3, 4
     - WRITEBACK way and state
   * - ``breq_action_write``
     - 1
     - WRITEBACK also writes the action word
   * - ``breq_action``
     - 56
     - action word fields {action, NAT port, NAT address}
   * - ``breq_insert_valid``
     - 1
     - load the insert register (one cycle)
   * - ``breq_insert_row``
     - 8
     - row of the insert
   * - ``breq_insert_entry``
     - 176
     - entry to insert: {action 8, NAT port 16, NAT address 32, stamp 12,
       state 4, key 104}, key in the low bits
   * - ``cfg_clear``
     - 1
     - one-cycle pulse: start a table clear
   * - ``cfg_walk_start``, ``cfg_walk_flagged``
     - 1, 1
     - one-cycle pulse: start a walk, flagged rows only
   * - ``cfg_age_now``
     - 12
     - current age count ``now``
   * - ``cfg_error_inject``
     - 2
     - ``ERROR_INJECT`` register

Outputs, registered in the bank:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``brsp_data``
     - 189
     - lookup response or walk entry, see below
   * - ``brsp_walk_want``
     - 1
     - the walk cursor needs a walker read
   * - ``brsp_walk_done``
     - 1
     - no walk active in the bank, or both passes done and the walk buffer
       drained
   * - ``brsp_pending``
     - 1
     - the pending-write register holds a write
   * - ``brsp_insert_done``
     - 1
     - pulse: the insert read has been resolved
   * - ``brsp_insert_reject``
     - 1
     - with ``brsp_insert_done``: bucket full, nothing will be written
   * - ``brsp_insert_landed``
     - 1
     - pulse: the insert write has reached the macros, or the insert needed
       no write (state NONE, key not found); the bank can take the next insert
   * - ``brsp_clearing``
     - 1
     - a clear (after reset or ``cfg_clear``) is in progress, 1 from reset

``brsp_data`` for a lookup (stage 8 of a LOOKUP): bits 77:0 are the response
fields of the interface specification (status HIT, MISS or PARITY_ERROR, way,
state, age, NAT address, NAT port, action), and bits 188:78 are zero.

``brsp_data`` for a walk drain (stage 8 of a drain): bits 175:0 hold the
entry as in the record format (key, state, stamp in place of the age, NAT
address, NAT port, action), 183:176 the row, 186:184 the way, 187 the
re-export flag, and 188 is set when the walk buffer held a row read by a
walker read. Drains of a walk buffer take ways 0 to ``WAYS - 1`` in order.
In cycles without a lookup or a drain ``brsp_data`` is don't care.

A walker read in stage 6 reads the row at the bank's walk cursor into its
walk buffer, which the top then drains with ``WAYS`` drains. A walker read
that arrives when the cursor needs none leaves the buffer marked empty, and
its drains carry bit 188 clear.

An insert read reads the row of the insert register, compares every way with
the insert key in its own comparators, and in stage 8 either loads the
pending-write register with the key word and action word (stamp and parity
formed then) for the matching way, else the lowest free way, or rejects it.
The pending write lands in the next idle slot. Any write that reaches the
macros at the row and way of a pending or in-flight scrub write cancels that
scrub write. An insert read that finds a scrub write pending replaces it.

Migration partition (``ftm_migrate``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 8, 8
     - clock, reset, scan
   * - ``exp_*``, ``imp_*``
     -
     -
     - the top's export and import streams, straight to the pins
   * - ``mrsp_walk_valid``
     - in
     - 1
     - a walk drain entry arrives (response crossbar, stage 9)
   * - ``mrsp_walk_data``
     - in
     - 189
     - the drained ``brsp_data``
   * - ``mrsp_walk_bank``
     - in
     - 2
     - bank of the entry
   * - ``mrsp_walk_done``
     - in
     - 4
     - ``brsp_walk_done`` of each bank, delayed as far as the data
   * - ``mrsp_insert_done``, ``mrsp_insert_reject``, ``mrsp_insert_landed``
     - in
     - 4 each
     - the banks' insert status pulses, one bit a bank
   * - ``mwalk_enable``
     - out
     - 1
     - the top may issue walker reads and drains
   * - ``mwalk_active``
     - out
     - 1
     - a walk runs, until its end-of-walk record is taken
   * - ``mins_valid``
     - out
     - 1
     - load an insert into bank ``mins_bank`` (one cycle)
   * - ``mins_bank``, ``mins_row``
     - out
     - 2, 8
     - bucket of the insert
   * - ``mins_entry``
     - out
     - 176
     - entry, as ``breq_insert_entry``
   * - ``cfg_hash_key``
     - in
     - 128
     - ``HASH_KEY``
   * - ``cfg_bucket_mask``
     - in
     - 10
     - ``BUCKET_MASK``
   * - ``cfg_age_threshold``
     - in
     - 12
     - ``AGE_THRESHOLD``, capped at 2,048 by the top
   * - ``cfg_age_now``
     - in
     - 12
     - ``now``
   * - ``cfg_clear``, ``cfg_walk_start``, ``cfg_walk_flagged``
     - in
     - 1 each
     - as at the bank

The migration partition sends an insert to a bank only when that bank has no
insert outstanding, that is, after ``mrsp_insert_landed`` or a reject for the
previous one. ``mwalk_enable`` is dropped while the export staging buffer
holds records or has fewer than 16 free places, which covers the entries
already in flight from the banks.

The top forwards ``mins_*`` to the named bank's ``breq_insert_*`` through one
register, and keeps an insert request for that bank until it issues the
insert read. It forwards ``cfg_*``, ``brsp_walk_done`` and the insert status
pulses through registers, with the same number of stages on every path of one
kind.

Sizing
------

``WAYS`` is set from the first synthesis of each level, which ORFS ran with
the LVT cells first and before scan (``make bank-synth`` and the like).

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells at ``WAYS`` = 4
     - area incl. macros (um2)
   * - ``ftm_bank``
     - 20,000
     - 19,354
     - 11,045
   * - ``ftm_migrate``
     - 20,000
     - 10,415
     - 4,649
   * - ``ftm_top`` (partitions as black boxes)
     - 12,500
     - 10,138
     - 1,339

The bank is the only level whose size follows ``WAYS``. A trial yosys map of
the bank gave 16,795 cells at four ways and 20,387 at five, so the ORFS count
at five would be near 23,500. Four ways are nearest the planned 20,000, so we
keep ``WAYS`` = 4, which also gives the 34 SRAMs of the plan (32 in the banks
and two staging buffers). The migration partition and the top came out
smaller than planned because neither holds wide state beyond the staging
buffers and the crossbar registers, and no logic is added to reach a size.
The placed total is about 98,000 cells before scan, clock tree and repair.
