Rhea-FTM interface specification
================================

Rhea-FTM holds one slice of the NIC's connection table. The match-action
stage sends it one flow operation per cycle on the flow request port and
receives one response for each, in order, exactly ``L`` = 10 cycles later.
The host DMA engine reads the table out as 256-bit records on the export
stream and writes records into it on the import stream. Everything runs on
the one clock ``clk``. ``WAYS`` (ways per bucket) is 4.

This document gives what is seen at the ports and in the configuration
registers. The plan (Rhea-FTM plan) derives the sizes, budgets and floorplan.

Ports
-----

All signal pins are on the south edge of ``ftm_top``. Inputs are sampled and
outputs are launched on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - 1.19 GHz (0.8403 ns) in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``req_valid``
     - in
     - 1
     - flow request valid
   * - ``req_ready``
     - out
     - 1
     - flow request ready
   * - ``req_data``
     - in
     - 224
     - flow request, see Request format
   * - ``rsp_valid``
     - out
     - 1
     - flow response valid, no back-pressure
   * - ``rsp_data``
     - out
     - 100
     - flow response, see Response format
   * - ``exp_valid``, ``exp_ready``, ``exp_last``
     - out, in, out
     - 1 each
     - export stream handshake, ``exp_last`` marks the end-of-walk record
   * - ``exp_data``
     - out
     - 256
     - export record
   * - ``imp_valid``, ``imp_ready``, ``imp_last``
     - in, out, in
     - 1 each
     - import stream handshake, ``imp_last`` marks the last record of a batch
   * - ``imp_data``
     - in
     - 256
     - import record
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

A transfer takes place on a rising edge where valid and ready are both high.
``exp_valid``, ``exp_last`` and ``exp_data`` hold until the record is taken,
except that a reset closes the port.
``req_ready`` and ``imp_ready`` do not depend combinationally on any input.

Pin order
~~~~~~~~~

The flow pins face the match-action stage, which abuts the south edge, and
stand in its order from west to east. The order is frozen with the RTL
(Rhea-FTM plan, section RTL freeze). The flow reads the order from
``flow/pin_order/match_action.txt`` and the floorplan check holds the placed
pins to it. The pins alternate between M5 and M7 and are spread evenly
under the port region, west of the clock, reset and scan pins. The stream
pins stand further east, each right under the migration partition's pin of
the same name.

.. list-table::
   :header-rows: 1

   * - position, west to east
     - pins
   * - 1
     - ``req_valid``
   * - 2
     - ``req_ready``
   * - 3 to 226
     - ``req_data[0]`` to ``req_data[223]``
   * - 227
     - ``rsp_valid``
   * - 228 to 327
     - ``rsp_data[0]`` to ``rsp_data[99]``

Request format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - used by
   * - 1:0
     - ``op``: 0 LOOKUP, 1 WRITEBACK, 2 CONFIG, 3 reserved
     - all
   * - 105:2
     - ``key``, the 104-bit IPv4 5-tuple, taken as an opaque bit string
     - LOOKUP, WRITEBACK
   * - 108:106
     - ``way``
     - WRITEBACK
   * - 112:109
     - ``state``, 0 is NONE (no entry)
     - WRITEBACK
   * - 113
     - ``action_write``: also write the action word
     - WRITEBACK
   * - 145:114
     - ``nat_address``
     - WRITEBACK with ``action_write``
   * - 161:146
     - ``nat_port``
     - WRITEBACK with ``action_write``
   * - 169:162
     - ``action``
     - WRITEBACK with ``action_write``
   * - 173:170
     - ``register``
     - CONFIG
   * - 205:174
     - ``data``
     - CONFIG
   * - 223:206
     - reserved, ignored
     -

Fields that an op does not use are ignored.

Response format
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - ``status``: 0 MISS, 1 HIT, 2 ACK, 3 BUSY, 4 PARITY_ERROR, 5 ERROR
   * - 5:3
     - ``way`` (HIT)
   * - 9:6
     - ``state`` (HIT)
   * - 21:10
     - ``age`` in ticks (HIT)
   * - 53:22
     - ``nat_address`` (HIT)
   * - 69:54
     - ``nat_port`` (HIT)
   * - 77:70
     - ``action`` (HIT)
   * - 87:78
     - ``bucket`` of the key (LOOKUP, WRITEBACK)
   * - 89:88
     - ``op`` of the request
   * - 99:90
     - zero

Fields not marked for a status are zero. The responses by op:

.. list-table::
   :header-rows: 1

   * - op
     - status
   * - LOOKUP
     - HIT, MISS or PARITY_ERROR
   * - WRITEBACK
     - ACK
   * - CONFIG
     - ACK, BUSY (see Configuration registers) or ERROR (undefined register)
   * - reserved op
     - ERROR

Latency
-------

A request accepted on rising edge ``n`` has its response on ``rsp_valid``
and ``rsp_data`` from edge ``n + 9`` on, so the match-action stage samples it
on edge ``n + 10``. ``L`` = 10 holds for every op, every bank and every mix of
traffic, and ``rsp_valid`` is high for exactly one cycle per accepted
request. Responses keep the order of the requests.

Table and hashing
-----------------

The table has 1,024 buckets of ``WAYS`` entries, in four banks of 256 rows.
The bucket of a key is its Toeplitz hash under the configured 128-bit hash
key ``K``, masked by the bucket mask::

    hash[j]  = XOR over i = 0..103 of (key[i] AND K[i + j]),  j = 0..9
    bucket   = hash AND bucket_mask
    bank     = bucket[1:0]
    row      = bucket[9:2]

An entry is stored as a key word and an action word, both at the same row
and way.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - key word (128)
     - 103:0, 107:104, 119:108, 127:120
     - key, state, age stamp, parity
   * - action word (64)
     - 31:0, 47:32, 55:48, 63:56
     - NAT address, NAT port, action, parity

Parity is even. Bit ``p`` of the key word's parity covers key word bits
``15p + 14`` to ``15p``. Bit ``p`` of the action word's parity covers action
word bits ``7p + 6`` to ``7p``. An entry is valid when its state is not NONE.
A cleared entry is all zeros, which has good parity.

Only LOOKUP reports parity. An import compares keys and chooses its way
whatever the parity of the words it reads, so it overwrites the way of a
matching key or takes a way that is not valid. A walk exports the words as
read, without a mark. The scrub skips a way whose key word has bad parity. A
scrub write keeps the key word as read apart from the stamp and parity bit 7
(over state bits 107:105 and the stamp), which it forms afresh, and does not
write the action word. A word with bad parity is therefore rewritten only by
a WRITEBACK or an import that writes that word, or by a clear.

Age
---

The time base ``now`` is a 12-bit count that advances by one every ``TICK``
cycles and wraps. Every write of a key word by a WRITEBACK stamps it with
``now``. The age of an entry is ``(now - stamp) mod 4096``. A WRITEBACK
accepted on edge ``n`` is stamped, and a LOOKUP accepted on edge ``n`` is
aged, with ``now`` as it stands after edge ``n + 3``.

To avoid an idle entry wrapping round to look young, each bank scrubs its
rows in free slots:
an entry found with an age above 2,048 has its stamp rewritten to
``now - 2048``, so its age reads 2,048 at that moment and grows from there.
Ages on the import stream and the age threshold are capped at 2,048.

The scrub visits every row of a bank within 256 scrub reads plus, for each
scrubbed entry, one write and one more read of its row, all in free slots. A
way is scrubbed at most once while the scrub stays on its row. With ``TICK`` of 64 cycles or
more and a bank that leaves one slot in four free, a full pass takes well
under the 2,048 ticks that an entry needs to go from age 2,048 to a wrap.

Operations
----------

LOOKUP
  Compares ``key`` with every way of its bucket. HIT returns the lowest way
  whose entry is valid and whose key equals ``key``, with that entry's state,
  age, NAT address, NAT port and action. PARITY_ERROR is returned when any
  valid way of the row has a key word with bad parity, or the hit way has an
  action word with bad parity. Otherwise MISS.

WRITEBACK
  Writes the key word of ``way`` in the bucket of ``key`` with ``key``,
  ``state``, the stamp ``now`` and fresh parity. With ``action_write`` it also
  writes the action word from ``nat_address``, ``nat_port`` and ``action``.
  It is a blind write: the old contents are not read. A state of NONE closes
  the entry, which frees the way.

CONFIG
  Writes one configuration register and is answered ACK, BUSY or ERROR.

Flow operations use at most one bank slot each, so the flow port never waits
for the walker, the scrub or the import path.

Rules for the match-action stage
--------------------------------

The block creates no entry from the flow port. A miss goes to the DRAM table
outside this block, and entries enter the table only through the import
stream. The match-action stage must keep these rules. The testbench asserts
them on its own stimulus, and the outcome of breaking them is not specified.

1. A WRITEBACK names the way, key and bucket of a LOOKUP of the same key that
   was answered HIT, with no clear and no reset in between.
2. No WRITEBACK follows a WRITEBACK that closed the same entry (state NONE)
   until a new LOOKUP has hit it.
3. Each new state is computed from the latest state of that key, counting
   write-backs still in flight. Two packets of one flow looked up back to
   back see the same state in their responses, and the second write-back
   must build on the first one's state, not on its own response.
4. A CONFIG that clears the table is sent only after the write-backs of all
   earlier lookups have been sent.
5. After a reset, write-backs whose lookups were sent before the reset are
   discarded by the match-action stage.

The host keeps one rule of its own: an import record with state NONE closes
only a flow that the match-action stage no longer sends. Otherwise an import
of another key can take the freed way, and a write-back allowed by rule 1
overwrites it.

Configuration registers
-----------------------

Registers are written by CONFIG and cannot be read.

.. list-table::
   :header-rows: 1

   * - register
     - name
     - bits
     - reset
     - effect
   * - 0 to 3
     - ``HASH_KEY``
     - 31:0
     - 0x6d5a56da, 0x255b0ec2, 0x4167253d, 0x43a38fb0
     - word ``r`` sets ``K[32r + 31 : 32r]``, then clears the table
   * - 4
     - ``BUCKET_MASK``
     - 9:0
     - 0x3ff
     - sets the bucket mask, then clears the table
   * - 5
     - ``AGE_THRESHOLD``
     - 11:0
     - 2048
     - walk filter, values above 2,048 act as 2,048. A write during a walk
       applies to every entry that the walk reads after it, and can apply to
       entries read before it.
   * - 6
     - ``TICK``
     - 15:0
     - 1190
     - cycles per age tick, 0 acts as 1. A write restarts the period, so
       ``now`` next advances on edge ``n + 1 + TICK`` for a CONFIG accepted
       on edge ``n``.
   * - 7
     - ``WALK_START``
     - 0
     - none
     - starts a walk, bit 0 set for flagged rows only
   * - 8
     - ``ERROR_INJECT``
     - 1:0
     - 0
     - while bit 0 is set, key words are written with parity bit 0 inverted,
       bit 1 does the same for action words

A register write applies to every request accepted after the CONFIG. An
insert or scrub write takes ``ERROR_INJECT`` as it stands when it reaches the
macros.

A write to registers 0 to 4 or 7 is answered BUSY, and has no effect, while
a walk runs. A walk runs from the cycle after its WALK_START is accepted
until its end-of-walk record has been taken by the export stream. A write
accepted on the edge that takes the end-of-walk record is still answered
BUSY. Registers 9 to 15 answer ERROR.

Table clear
-----------

A clear writes every key and action word of every bank to zero, in 256
cycles, and also empties the row caches, the pending writes, the re-export
flags and the walk state, and drops every import in progress, which is
returned on the export stream as rejected. ``req_ready`` is low from the
cycle after the clearing CONFIG is accepted until the clear has finished.
``imp_ready`` is low from at most 16 cycles after that acceptance until the
clear has finished, and high again at most 320 cycles after it unless the
staging buffer is full. An import record that the insert engine takes
between the CONFIG's acceptance and the start of the clear counts as in
progress and is returned as rejected. A record returned by a clear can carry
the bank and row of its bucket under either the old or the new hash key and
mask. Records still waiting in the import staging buffer when the clear
starts are hashed with the new key and mask after it. A clear also ends the
passed state of every row, so after a clear no row is flagged until a full
walk has passed it, and only a full walk exports the new table. Operations
accepted before the CONFIG complete against the old table. A clear takes at
most 300 cycles from the CONFIG's acceptance to ``req_ready`` rising.

Reset
-----

``rst_n`` is the only reset. It must be held low for at least 4 cycles. From
the first edge that samples it low until the table clear that follows it has
finished, ``req_ready`` and ``rsp_valid`` are low. A request transferred on
that first edge is discarded and gets no response.

The stream ports close on the same edge. With edge ``n`` the first edge that
samples ``rst_n`` high again, ``exp_valid``, ``exp_last`` and ``imp_ready``
are low from the first edge that samples ``rst_n`` low until edge ``n + 3``.
They can rise on edge ``n + 3`` at the earliest, once the migration partition
has left its own reset, so the first stream transfer after a reset can take
place on edge ``n + 4``. This holds for every reset, the first after
power-up included. A stream transfer can still take place on the first edge
that samples ``rst_n`` low, because the handshake was open before it. An
import record transferred on that edge is dropped, and an export record
taken on it is an ordinary record of the interrupted walk. Import records
still in the staging buffer are dropped too, and no end-of-import record
follows them.

The reset returns every register to its reset value, ends a walk without an
end-of-walk record, and drops all records in the staging buffers and all
operations in flight, whose responses never appear. The clear after a reset
takes at most 300 cycles from ``rst_n`` rising to ``req_ready`` rising.
``imp_ready`` rises at most 320 cycles after ``rst_n`` rises. A request
offered in the first cycle with ``req_ready`` high is accepted and answered
normally.

Walk and export
---------------

A CONFIG of ``WALK_START`` starts a walk. A full walk (bit 0 clear) has a
main pass over every row of every bank and then a re-export pass. A walk of
flagged rows only has the re-export pass alone.

- The main pass exports every valid entry whose age is at most
  ``AGE_THRESHOLD``, one record an entry.
- An update to a row that counts as passed sets that row's re-export flag, in
  the cycle its write reaches the macros. Updates are WRITEBACKs and import
  inserts. The scrub is not an update.
- A row counts as passed from the slot in which a full walk's main pass
  reads it until the next full walk starts. Once a main pass has ended, every
  row counts as passed, also during a walk of flagged rows only.
- The re-export pass sends every way of every flagged row, valid or not,
  without the age filter, and clears the row's flag in the slot that reads
  it. A way that is not valid is sent as a record with state NONE, so the
  host learns that an entry it holds from this row and way has gone.
- Flags set after the re-export pass has passed a row stay for the next walk.
  A full walk starts by clearing every flag, because its main pass reads
  every row again.
- Every walk ends with one end-of-walk record, which carries ``exp_last``,
  also when no other record was sent.

Records of a walk carry sequence numbers 0, 1, 2 and so on in the order they
leave on the export stream, the end-of-walk record included. Walk records
and returned import records can interleave in any order, and returned import
records do not use walk sequence numbers.

Export bound. With ``exp_ready`` always high, a full walk's end-of-walk record
leaves within ``1.2 x 4096`` cycles plus one cycle for each record of the
re-export pass, from the acceptance of its WALK_START, while the flow port
runs one operation per cycle with a quarter of the operations to each bank
and no import is in progress. A bank without flagged rows can take up to
40% of the operations. Each bank keeps the two rows it looked up last in a
row cache, and a LOOKUP of a cached row leaves the bank's slot free, so
lookups to one or two of its rows at full rate leave it free slots for
imports, the walk and the scrub. A bank kept busy by
lookups to three or more of its rows at full rate has no free slot, and a
bank that receives a lookup in every cycle, cached or not, has no free
response bus for its walk buffer. In both cases the walk waits for that bank
and the flow port is never slowed for it. This is a stated limit of the
design.

A full walk is a complete copy of the entries that pass the age filter. An
entry older than 2,048 ticks fails even a threshold of 2,048, apart from the
rest of the tick in which the scrub rewrites its stamp. An entry that was
closed before the main pass reached its row is simply absent from the walk,
so the host replaces its copy of the slice with each full walk, and applies a
walk of flagged rows only to the copy it already has, by bank, row and way.

Record format
-------------

Export and import records have one format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 103:0
     - key
   * - 107:104
     - state
   * - 119:108
     - age in ticks
   * - 151:120
     - NAT address
   * - 167:152
     - NAT port
   * - 175:168
     - action
   * - 177:176
     - bank
   * - 185:178
     - row
   * - 188:186
     - way
   * - 189
     - ``reexport``: sent by the re-export pass
   * - 190
     - ``reject``: an import record returned
   * - 191
     - ``end_of_walk``
   * - 192
     - ``end_of_import``
   * - 223:193
     - zero
   * - 255:224
     - sequence number

An end-of-walk record has zero in bits 191:0 apart from ``end_of_walk``, and
its sequence number. A returned import record keeps bits 175:0 and 255:193 of
the import record as received, carries the bank and row of the bucket it was
hashed to, way 0, and ``reject`` set, with bits 189, 191 and 192 clear. On
import, bits 255:176 are ignored. A re-export record of a way that is not
valid carries that way's words as read (state NONE), and its age field is
free.

Import
------

Each import record is hashed with the local hash key and bucket mask, and is
inserted into its bucket:

- if a valid way holds the same key, that way is overwritten (key word and
  action word),
- otherwise, if the record's state is not NONE, the lowest way that is not
  valid is taken,
- otherwise the record is returned on the export stream with ``reject`` set
  (bucket full). A record with state NONE whose key is not found is dropped
  without a write and without a reply.

An insert chooses its way when it reads the bucket and writes that way, even
if a write-back closes that way or a lower one before the write.

The inserted stamp is ``now - age``. An insert counts as an update for the
re-export flags. A record with ``imp_last`` set is followed, once it and
every record before it has been inserted, dropped or returned, by an
end-of-import record on the export stream (``end_of_import`` set, all other
fields zero, sequence number zero).

Inserts to one bank are done one at a time, in the order the records
arrived. ``imp_ready`` is low while the import staging buffer is full, and
during reset and clear.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - LOOKUP after a WRITEBACK to the same entry
     - the LOOKUP sees the write-back, whatever the spacing, cached row or not
   * - LOOKUP before a WRITEBACK to the same entry
     - the LOOKUP sees the old entry
   * - WRITEBACK and an import insert of the same key
     - whichever write reaches the macros later wins, the order is free
   * - WRITEBACK and a scrub of the same way
     - the write-back wins, a scrub write still pending for that way is
       dropped
   * - import insert and a scrub of the same way
     - the insert wins, as above
   * - walker read and an update of the same row
     - an update in a later slot than the main pass's read sets the row's
       flag, one in an earlier slot is seen by the read
   * - WRITEBACK accepted on the edge before a WALK_START of flagged rows
     - the row is re-exported by that walk, or its flag stays for the next
       walk
   * - WALK_START while a walk runs
     - BUSY, no effect
   * - HASH_KEY or BUCKET_MASK while a walk runs
     - BUSY, no effect
   * - HASH_KEY or BUCKET_MASK otherwise
     - ACK, table cleared, import in progress returned as rejected
   * - import into a full bucket
     - returned with ``reject``
   * - two imports of one key
     - both go to the same bucket in arrival order, the second overwrites
   * - reset in mid-traffic
     - see Reset, nothing in flight is completed
