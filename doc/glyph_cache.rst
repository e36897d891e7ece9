okenite-cg glyph cache
======================

The glyph cache (``glyph_cache``) tells a walker whether the coverage tile it
needs is already in a bank, and queues a render when it is not. It holds 32
tile slots as 8 sets of 4 ways, with all tags in flip-flops. Slot ``s`` is
``set * 4 + way``, and its tile lives in coverage bank ``s mod 8``, so the four
ways of a set sit in four different banks. A lookup takes one core cycle and a
new one can be presented every cycle.

A tile is named by a 22-bit key.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 21:16
     - glyph code
   * - 15:8
     - size
   * - 7:6
     - phase
   * - 5:3
     - tile row within the glyph
   * - 2:0
     - tile column within the glyph

The set is the XOR of the eight 3-bit groups of the key padded with two zero
bits on top (``{2'b00, key}``). For example code 5, size 32, phase 1, row 2,
column 3 gives key ``0x052053``, whose groups from the bottom are 3, 2, 1, 0,
2, 2, 1 and 0, so it goes to set 1.

The 64-tile derivative (release 3.0) has 16 sets of the same four ways, 64
slots. The define ``OKENITE_CACHE_SETS`` chooses the size for the whole chip
(8 when it is absent, 16 in the derivative's build), and the slot and bank
address widen by one bit. Slot ``s`` is still ``set * 4 + way`` and its tile
still lives in bank ``s mod 8``, now eight tiles to a bank. The set is the XOR
of the six 4-bit groups of ``{2'b00, key}``. The same key ``0x052053`` has
groups 3, 5, 0, 2, 5 and 0 and goes to set 1 there too.

The glyph code (bits 21:16) falls into the two top groups, its low four bits
in one and its top two bits in the other. For one size, phase and tile
position the set is therefore ``code[3:0] XOR code[5:4]`` XOR a constant that
the other fields give, and each set takes exactly four of the 64 codes: those
whose ``code[3:0] XOR code[5:4]`` are equal. For size 32, phase 1, row 2 and
column 3 the constant is 4, so set 1 holds codes 5, 20, 39 and 54, and codes
0 to 15 fall into 16 different sets. The interface document (section Glyph
codes of the 64-tile derivative) says how a host uses this to keep a caption
within the bound.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, asynchronous reset (low)
   * - ``test_mode``
     - in
     - 1
     - forces the clock gates on
   * - ``lookup_valid``, ``lookup_key``, ``lookup_prefetch``
     - in
     - 1, 22, 1
     - lookup of this cycle, prefetch for the next tile row
   * - ``result_valid``, ``result_hit``, ``result_slot``
     - out
     - 1, 1, 5 (6 at 16 sets)
     - result of the previous cycle's lookup (slot is meaningful on a hit)
   * - ``line_start``
     - in
     - 1
     - one-cycle pulse at the start of each line
   * - ``flush``
     - in
     - 1
     - one-cycle pulse, invalidates every slot
   * - ``inval_valid``, ``inval_code``
     - in
     - 1, 6
     - descriptor write of a glyph code, invalidates that code's slots
   * - ``render_valid``, ``render_ready``
     - out, in
     - 1, 1
     - render request handshake, a transfer in every cycle with both high
   * - ``render_key``, ``render_slot``, ``render_tag``
     - out
     - 22, 5 (6), 4
     - request at the head of the render queue
   * - ``done_valid``, ``done_slot``, ``done_tag``
     - in
     - 1, 5 (6), 4
     - render completion, with the slot and number of its request
   * - ``alloc_fail``
     - out
     - 1
     - one-cycle pulse, a miss found no way it could take


Slot state
----------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Per
     - Reset
   * - key
     - 22
     - slot
     - 0
   * - status
     - 2
     - slot
     - invalid
   * - allocation number
     - 4
     - slot
     - 0
   * - looked up during the current line
     - 1
     - slot
     - 0
   * - looked up during the previous line
     - 1
     - slot
     - 0
   * - LRU order
     - 6
     - set
     - way 0 least and way 3 most recently used

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Matches a lookup
     - Can be allocated
   * - invalid
     - holds no tile
     - no
     - yes
   * - pending
     - allocated, render queued or running
     - yes, reads as transparent
     - no
   * - valid
     - tile rendered for the current key and outline
     - yes, a hit
     - yes
   * - cancelled
     - was pending when a flush or descriptor write hit it, render still
       outstanding
     - no
     - no

The LRU order keeps one bit per pair of ways, (0,1) (0,2) (0,3) (1,2) (1,3)
(2,3), set when the lower way was used more recently. This is a true LRU
order over the four ways.


Lookup
------

A lookup reads the four ways of its set. A way matches when it is pending or
valid and holds the lookup's key, and at most one way can match.

* A valid match is a hit. The way becomes most recently used and its
  current-line bit is set.
* A pending match is not a hit (the tile reads as transparent) and allocates
  nothing, but the way still becomes most recently used and its current-line
  bit is set.
* Without a match the lookup is a miss and allocates the least recently used
  way that is invalid or valid and whose current-line bit is clear. A
  prefetch lookup also needs the previous-line bit clear. The way takes the
  key, becomes pending and most recently used, gets its number incremented,
  its current-line bit set and its previous-line bit cleared, and a render
  request (key, slot, new number) goes to the render queue.
* If the queue has no room, nothing is allocated and nothing is reported. The
  miss is tried again on a later lookup.
* If no way qualifies, nothing is allocated and ``alloc_fail`` pulses. The
  parser keeps the counter and status bit.

Prefetch lookups follow the same rules for hits and matches. The result of a
lookup in cycle n appears in cycle n+1, with ``result_slot`` the matched slot
on a hit. The request of an allocation in cycle n is on ``render_valid`` from
cycle n+2 when the queue was empty.

The content bound that the host must keep is stated in the specification
(section Glyph cache). Beyond it ``alloc_fail`` reports each miss that could
not be allocated.


Pipeline
--------

The lookup hashes the key, reads the set, compares the four ways, picks the
victim and registers the result in one cycle. The set's new state (keys,
status, numbers, looked-up bits and LRU order) is not written into the tag
store at once but into a write-back register, which writes the tag store in
the next cycle. A lookup of the same set in that cycle, whatever its key,
reads the write-back register instead of the tag store. Two lookups of one
set on adjacent cycles therefore never allocate one way twice and never evict
a way that was just hit.

Example: keys A and B both fall in set 3, and way 2 is the least recently used
way that can be taken.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lookup
     - Write-back register
     - Tag store, set 3
     - Outputs
   * - n
     - A misses, takes way 2
     - (empty)
     - old state
     -
   * - n+1
     - B reads the register, sees way 2 pending for A, takes way 0
     - A in way 2, pending
     - old state
     - A missed, request A waits in front of the queue
   * - n+2
     -
     - B in way 0, A in way 2, both pending
     - A in way 2
     - B missed, A on ``render_valid``, request B waits
   * - n+3
     -
     - (empty)
     - A in way 2, B in way 0
     - B queued behind A

Every other event of the cycle is applied to the tag store and to the
write-back register alike, and before the lookup. The lookup therefore always
sees the state that all earlier cycles left.


Events
------

.. list-table::
   :header-rows: 1

   * - Event
     - Slots
     - invalid
     - pending
     - valid
     - cancelled
     - Number
   * - ``flush``
     - every slot
     - stays
     - cancelled
     - invalid
     - stays
     - incremented
   * - ``inval_valid`` with code X
     - every slot whose stored key has code X, whatever its status
     - stays
     - cancelled
     - invalid
     - stays
     - incremented
   * - completion of slot s with number t
     - slot s
     - dropped
     - valid if t equals its number, else dropped
     - dropped
     - invalid
     - unchanged
   * - ``line_start``
     - every slot
     -
     -
     -
     -
     - unchanged

A line start copies each current-line bit into the previous-line bit and
clears it. Render requests already in the queue are never removed. The
completion of a render whose slot was flushed or invalidated finds the slot
cancelled and only frees it.

The cancelled status keeps every slot to at most one render outstanding. A
slot that could be allocated again while an old render of it was still queued
would depend on the 4-bit number to tell the two completions apart, and 15
flushes during one render bring the number back round (see Verification).


Priority within a cycle
-----------------------

1. A flush or a descriptor invalidation.
2. A render completion. A completion in the same cycle as an invalidation of
   its slot finds it cancelled and is dropped.
3. A line start.
4. The lookup, which sees the result of the three above. It hits a tile
   completed in the same cycle and counts for the new line in the cycle of a
   line start.

All four act on the write-back register as on the tag store, so an allocation
made in the previous cycle is cancelled by a flush in this one.


Render queue
------------

The queue (``render_queue``) is a FIFO of eight requests of key, slot and
number, in flip-flops. An allocation's request waits one cycle in a register
in front of the queue, and the queue counts as full when its entries and that
request make eight. ``render_valid`` is high while the queue holds a request,
and the head leaves in a cycle with ``render_ready`` high.


Reset and clock gating
----------------------

``rst_n`` clears every slot to invalid with number 0 and both looked-up bits
clear, sets each set's LRU order to way 0 least and way 3 most recently used,
and empties the write-back register, the request register and the queue. The
queue's storage and the write-back register's contents have no reset, because
they are read only behind their valid bits.

Each set of the tag store has its own ``clock_gate``, enabled in a cycle with
a write-back to that set, a flush, a descriptor invalidation, a line start or a
completion for a slot of that set. ``test_mode`` forces the gates on.


What the neighbours must do
---------------------------

* The scan converter sends exactly one completion for every request it
  accepts, with that request's slot and number, and only after the last bank
  write of that tile has reached the SRAM. A slot whose completion never comes
  stays pending or cancelled.
* The parser writes a glyph's points before its descriptor, and pulses
  ``inval_valid`` once the descriptor write has been accepted (specification,
  section Host port and parser). A lookup in the few cycles between can still
  hit a tile of the old outline. The models take the write and the
  invalidation as one step, so they do not cover that window.
* The walkers look up every tile they will read during the line, and read a
  tile only after a hit in the same line. A prefetch hit is not a reason to
  read.


Verification
------------

The protocol and the lookup pipeline were model-checked in Murphi before the
RTL was written (Glyph cache models, in ``models/``). The models check
ownership, tile contents, the order of invalidations against write-backs, and
freedom from stuck states. Each counterexample they found is now a directed
test of the unit testbench, and the table names the rule that prevents it.
Only the number wrap was a fault of the rules as first written, and it led to
the cancelled status. The others show what each part of the pipeline rules
is for.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Prevented by
     - Unit test
   * - two lookups of one set on adjacent cycles take one way twice, or evict
       a way just hit
     - forwarding from the write-back register
     - miss and miss of one set (both orders), hit then miss, miss then hit
   * - a flush in the cycle after an allocation is undone by the write-back
     - events act on the write-back register
     - flush after allocation
   * - a completion in the cycle after a lookup of its set is lost, and the
       slot stays pending for good
     - events act on the write-back register
     - completion after lookup of its set
   * - after 15 flushes during one render, a reallocated slot takes the stale
       completion as its own
     - cancelled status
     - allocation number wrap
   * - two allocations on adjacent cycles overfill the queue
     - the waiting request counts as an entry
     - full render queue

The unit testbench (``tb/unit/glyph_cache_tb.sv``) also covers a completion in
the cycle of an invalidation, a fifth key of one set on a line, and a prefetch
that must spare the ways looked up on the previous line. Three more tests check
the set hash against this document's definition, the capacity (four keys in
every set, all resident at once) and a fifth key of a full set. ``make unit``
runs all thirteen at 8 and at 16 sets. The first ten pass in Verilator and in
the four-state simulator, and three altered copies of the RTL (no forwarding,
no cancelled status, full check without the waiting request) each fail at
least one of them. A hash that leaves out its top group fails the hash test at
both sizes.

Synthesis at the slow corner with the lookup key arriving 2.7 ns after the
clock edge, which leaves the 5.4 ns of the lookup, meets the 8.33 ns period by
an estimate before layout. It gives 6,910 cells, 1,432 of them registers, and
about 124,000 um2, against the plan's 3,000 cells. The registers are fixed by
the specification: 960 tag-store bits, 48 LRU bits, about 130 in the
write-back register and 248 in the queue.
