Epsomite-MEE specification
==========================

Epsomite-MEE is an inline memory encryption and integrity engine. It sits between the NoC and one die-to-die memory
port of the compute chiplet. Every 64-byte line written to the memory die is encrypted with AES-128 in counter mode and
tagged with a 64-bit Carter-Wegman MAC, and every line read back is checked before its plaintext is released. Counters
are split, a 64-bit major counter and 64 seven-bit minor counters for each 4 KB page. They are cached on chip and
authenticated by a counter tree of up to four levels under a root counter for each region. The block is one flat
hardened level in ASAP7 at 1.1 GHz (909 ps), with 23 SRAM macros.

The ports, registers, memory formats and every outcome that you can observe are specified in the Epsomite-MEE
interface. This page specifies how the block is built: its units and their interfaces, the pipeline, the memories,
the clocks and resets, and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - NoC slave
     - ``mee_noc_slave``
     - AR and AW intake, format checks, pending entry allocation, W beat intake, R and B responses in order
   * - dispatch
     - ``mee_dispatch``
     - region lookup, key check, hazard check, counter lookup control, minor increment, commit, replay
   * - counter cache
     - ``mee_counter_cache``
     - 256 blocks in 64 sets of 4 ways, valid, dirty and replacement flops, way select, store buffer and forwarding,
       maintenance port for the walker
   * - tree walker
     - ``mee_tree_walker``
     - fills, write-backs, page re-encryption, node re-MAC, region initialisation
   * - AES core
     - ``mee_aes_core``
     - key store, job queue, block scheduler, AES input builder, ``ROUND_UNITS`` round units, one key expander
   * - AES round
     - ``mee_aes_round``
     - one AES round in two pipeline stages, holding two blocks (even and odd phase)
   * - key expander
     - ``mee_aes_key_expand``
     - on-the-fly round keys for two key contexts in each phase
   * - hash
     - ``mee_gf_hash``
     - GF(2\ :sup:`64`) polynomial hash, one 64-bit word every two cycles
   * - pending buffer
     - ``mee_pending_buffer``
     - 64 line entries, their state, line-address match, keystream and data storage, tag checks
   * - d2d master
     - ``mee_d2d_master``
     - AR, AW and W issue for lines, MAC slots and walker transfers; R and B routing by ID
   * - registers
     - ``mee_regs``
     - AXI4-Lite front end on ``ctl_clk``, control and status registers, region table, root counters
   * - wrappers
     - ``mee_sram_64x256``, ``mee_sram_64x28``, ``mee_regfile_64x64``, ``mee_clock_gate``, ``mee_ctl_clock``,
       ``mee_reset_pipe``
     - SRAM macros, clock gating cells and reset pipelines

``ROUND_UNITS`` is a parameter of ``mee`` and ``mee_aes_core`` (3; 2 to 4 are legal, and only 3 and 4 keep the rate).

Read and write flow
-------------------

The NoC slave accepts an AR when its hold register is empty and a pending entry is free, and it allocates the entry at
the handshake. When no held read or finished write waits and dispatch is ready, the read is issued in its handshake
cycle, and the counter and key macros are addressed from the AR fields in that cycle. Otherwise the read waits in the
hold register. An AW allocates an entry at its handshake. Its W beats are written as plaintext into the entry, and the
write is issued to dispatch after its last beat, with a flag that says whether the format and strobes were legal. A held
read is issued ahead of waiting writes. After a read that was held over a waiting write is issued, no AR is accepted
until a write has been issued, so a steady read stream cannot hold a finished write back.

Dispatch runs a three-stage pipeline on each request (table below), then commits it to the pending buffer in cycle 3. A
read commits with its counter. The pending buffer issues the data AR and the MAC-slot AR, and the AES core computes the
four keystream blocks and the tag pad into the entry. A read R beat is accepted only when the entry's keystream is
complete and the hash can take it. The beat is XORed with the keystream into plaintext in the entry, and its ciphertext
goes to the hash. The MAC slot and the hash result are XORed into the entry's header word, which then holds
pad XOR stored tag XOR hash, zero for a good line. When the check is complete, the NoC slave returns the line in order,
or SLVERR with zero data.

A write commits with its incremented minor counter. When the AES core produces the write's keystream, the pending
buffer reads the plaintext beat, XORs the keystream in and writes the ciphertext back, in the cycles that the AES result
fixes. The d2d master then sends the line, paced by the hash, which takes the same ciphertext. The tag is the hash
XOR the pad, and it is written with the key ID to the line's MAC slot. The entry retires when both B responses have
returned, and the NoC slave sends the write's B response in order.

.. list-table:: Keystream latency of a read hit on an idle engine
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - AR handshake; counter macros addressed with the set index and key macro with the key ID, straight from the port
   * - 1
     - macro outputs; tag compare and minor extraction next to each way; region lookup, key check and hazard match
   * - 2
     - way select and store-buffer forwarding; counter registered
   * - 3
     - commit; five AES inputs built and round key 0 added; even-phase blocks enter
   * - 4
     - odd-phase blocks enter
   * - 4 to 24
     - ten rounds of two cycles in each phase; even blocks leave at the end of cycle 23, odd blocks at the end of 24
   * - 25
     - last keystream block written into the pending entry
   * - 26
     - the entry's keystream is complete; the first d2d R beat can be accepted

With four round units the four keystream blocks all leave in the even phase, so the keystream is complete in cycle 25.

The bound of the specification is 26 cycles, so with two and three round units the design has no cycle to spare. The
count holds for a read hit that is issued in its handshake cycle and finds the round units free. Under load, reads are
handed AES slots ahead of writes until a write has waited through 16 batch starts (AES core), and the bench reports the
loaded latency as well.

Rates
~~~~~

A round unit holds two blocks, one in each phase, for 20 cycles. Three units hold a batch of six blocks every 20 cycles.
A line needs five blocks (four keystream blocks and one pad), so six slots serve 1.2 lines and a line costs 16.7 cycles
against the 18 of the specification. A batch is filled in queue order, so six consecutive blocks span at most two lines,
and each phase holds at most two keys. The key expander has two contexts in each phase, so every slot can be filled in
any key order. With two round units a line would cost 25 cycles.

The hash takes one word every two cycles and eight words a line, so 16 cycles a line, and it is paced at one beat every
four cycles. A line needs five beats on the d2d port and four on the NoC port, well under the 16.7 cycles.

Dispatch
--------

Dispatch issues at most one request a cycle. It issues nothing in a cycle that the counter cache keeps for a store-buffer
drain or that the AES core keeps for a key fetch or a key write. Each unit reserves such a cycle one cycle ahead, so
that the AR valid never selects a macro address. A request that cannot complete (a counter miss, a hazard, a page
overflow) is not committed. The request and every younger one in the pipeline are squashed, and they are issued again in
order from the replay queue once the cause has cleared. A miss hands the block to the tree walker, and dispatch issues
nothing while the walker is busy, so the walker owns the counter cache and requests are served in order. A counter miss
therefore never holds a cache way, and it holds only its own pending entry, which no other request waits for.

Checks, in this order of precedence (the first three in cycle 1, the counter checks in cycle 2 on the merged
counter):

1. ``req_bad`` (format or strobes) gives an error commit.
2. ``CONTROL.ENABLE`` clear, key ID 0, key not valid, or no valid and ready region gives an error commit.
3. A hazard (the line matches a committed entry that has not retired, or a request ahead in the pipeline) gives a replay.
4. A counter miss hands the page block to the walker.
5. A write whose minor is 127 hands the page to the walker for re-encryption.
6. A read whose minor is 0 commits as a zero line.
7. Otherwise the request commits as a read or a write.

Counter forwarding
~~~~~~~~~~~~~~~~~~

The counter macros have one port and no write mask, so a minor increment rewrites the whole 256-bit half that holds it.
The counter cache keeps the last written halves in a store buffer of four entries, each with its set, way and half. Any
lookup of the same half takes the buffer's copy, merged in cycle 2. A write in cycle 2 is visible to the request in
cycle 2 of the next cycle, so two writes to one block in consecutive cycles both count. The store buffer writes the
macro only in a cycle in which neither cycle 0 nor cycle 1 of the pipeline holds a request, because a request in cycle 1
already holds the macro's old half and would lose the drained entry. It reserves the cycle after each cycle in which no
request was issued, while an entry is dirty, and dispatch issues nothing in the reserved cycle, so drains alternate
with cycles open to dispatch. Dispatch issues a request only when the entries in use, plus the writes in cycles 1 and
2, plus the request itself if it is a write, are at most four.

A write's increment sets the way's dirty flop in cycle 2, and every hit makes its way the most recent. A request
replayed for a hazard waits until the entry that blocks it retires.

Counter cache
-------------

.. list-table:: Cache organisation
   :header-rows: 1

   * - item
     - value
   * - sets, ways
     - 64, 4
   * - set index of a level-*k* block holding address *A*
     - *A*\ [17+6\ *k* : 12+6\ *k*] XOR (21 · *k*) mod 64
   * - tag (28-bit macro word)
     - [27] 0, [26:24] region, [23:22] level *k*, [21:0] address bits [39 : 18+6\ *k*] right-aligned
   * - data
     - way *w* half 0 in macro 2\ *w*, half 1 in macro 2\ *w*\ +1 (counter block format of the interface)
   * - valid, dirty
     - flops, cleared by core reset
   * - replacement
     - tree pseudo-LRU, 3 flops a set; an invalid way is chosen first

The set index mixes the level into the block index, so a block and its parent share a set for one address in 64.

Maintenance port (walker to cache). The walker issues one operation at a time; the cache raises ``mt_ready`` only while
dispatch is stalled and the store buffer is empty.

.. list-table::
   :header-rows: 1

   * - ``mt_op``
     - operation
     - result
   * - 0 ``LOOKUP``
     - look up ``mt_set``, ``mt_tag``
     - ``mt_hit``, ``mt_way_out``, ``mt_data_out``, ``mt_dirty_out``
   * - 1 ``VICTIM``
     - choose a way in ``mt_set``
     - ``mt_way_out``, ``mt_valid_out``, ``mt_dirty_out``, ``mt_tag_out``, ``mt_data_out`` of that way
   * - 2 ``WRITE``
     - write ``mt_data``, ``mt_tag`` into ``mt_set``, ``mt_way``; valid set, dirty from ``mt_dirty``, way made most recent
     - none
   * - 3 ``INVALIDATE``
     - clear valid of every way whose tag region is ``mt_tag[26:24]``
     - none

Every operation ends with a one-cycle ``mt_done`` pulse; results are valid with it.

Tree walker
-----------

The walker is a sequential engine. It handles one operation at a time, waits for the B responses of each of its
writes before the next step, and keeps its own buffers (one block and its MAC for each level, a line buffer and a
keystream buffer), so that it never needs a cache way or a pending entry it does not own.

Fill of a level-0 block: the walker looks up levels 1 to *L*\ −1 until it finds a cached ancestor, or takes the root
counter. It then fetches the missing records from the top down. Each record is checked against its parent's counter
(the cached node's major and minor for this child, or the root counter and 0 for the top block). A checked record is
installed: the walker asks for a victim, reads the victim out into its write-back buffer, writes the new block into the
way, and then writes the victim back if it was dirty. A record that fails its check, or a d2d error, ends the fill:
the waiting request commits as an error (SLVERR), ``IRQ_STATUS.FILL_FAIL`` is set, and no way is taken.

Write-back of a dirty block *V* at level *k*: the walker finds the lowest cached ancestor at level *m* > *k*, or the root.
It fetches and checks the records between *m* and *k* into its level buffers without installing them, increments every
minor counter on the path (the cached ancestor in place, made dirty, or the root counter), computes the tags from the
top down and writes the records from level *m*\ −1 down to *V*. Nothing is installed, so a write-back never causes
another eviction, and it ends with every record in memory consistent with its parent.

A write-back is dropped when a record that it fetches above the victim fails its check or its d2d read returns an error,
when any d2d write of the write-back returns an error (the slot writes of a node re-MAC included), or when the victim's
level is beyond its region's ``LEVELS``. The walker then sets ``IRQ_STATUS.META_WRITE_ERROR``, invalidates every cached
block of the victim's region and marks the region as lost (one flop per region). Memory can still hold records of the
region that check under counters older than the dropped ones, and the walker cannot tell which, so every fill in a
marked region fails at once, without a d2d read. A fill of that region that was in progress when its victim was dropped
fails as well. The mark is cleared when the walker accepts an initialisation of the region, and by core reset. A child
that fails its check in a node re-MAC does not mark the region, because its old tag no longer checks under the advanced
major counter.

Page re-encryption, after a write finds minor 127: the walker waits until no committed entry of the page is in flight,
then for each line with a non-zero minor reads the line and its MAC slot, checks it under the key ID stored in the slot,
decrypts it, encrypts it under the next major counter and minor 1, and writes the line and its slot. The block's major
counter is then incremented and each non-zero minor set to 1. A line that fails its check is left unchanged. Node re-MAC
after a node minor overflow works the same way on the 64 child records, which keep their contents and get new tags.
Every child is rewritten, the one being written back included, which then gets minor 1 under the new major counter.

Region initialisation: the walker invalidates the region's blocks in the cache, advances the root counter, and writes
every record from level 0 up, each with zero counters and the tag of an all-zero block (whose hash is zero, so the tag is
the pad).

AES core
--------

The key store is one ``mee_sram_64x256``, addressed by key ID: bits [127:0] the AES key, [191:128] the hash key, and
[255:192] reserved. It is written only from the control registers. A valid flop per key ID is set when the key is
written and cleared by core reset.

Jobs enter a queue of four. A line job is five blocks (keystream 0 to 3 and the pad) under one key; a record job is
one pad. The scheduler starts a batch when the round units are free and the queue holds work. It continues the job it
has started, then takes the oldest read, then the walker's jobs, then writes, except that a job queued through 16 batch
starts ranks with the reads by age. It fills the three even slots, then the three odd slots, in queue order, and
leaves a slot empty rather than put a third key in one phase. Round key 0 is the key itself. The key expander computes
each later round key in two stages, one context per phase on each of its two datapaths, and broadcasts both contexts of
each phase to every unit, where each slot selects its own.

The age limit bounds the wait of every job, whatever traffic follows it. A job counts the batches that start while it
is queued, and from the sixteenth on only the started job and the jobs queued before it, at most three in all, can go
ahead of it. Their 15 blocks and its own 5 fill at most seven phases of three units, the first being the odd phase of
that sixteenth batch. A write or a walker job therefore gets its last block at most 402 cycles after it enters the queue
(321 cycles to that odd phase, 60 more to the seventh phase and 21 for the rounds). With two units the bound is 441
cycles and with four it is 382. The limit lies above the queue waits of the sustained workload, so reads still go ahead
of writes there, and a read hit on an idle engine keeps its 26 cycles.

Dispatch reads the key store in cycle 0 (``key_rd_valid``, ``key_rd_id``). The core keeps that key with its ID and
uses it for the next job with the same key ID. Any other job reads the key store again before it can start. Such a
fetch, and a key write from the registers, takes the port in a cycle that the core reserves one cycle ahead, a fetch
before a write, and it lowers ``key_rd_ready`` for that cycle.

Results leave on one lane for each round unit, at most one block a lane a cycle, and their consumers take them
without back-pressure. Within one phase the blocks of a lane group have distinct block numbers.

Pending buffer
--------------

.. list-table:: Entry storage
   :header-rows: 1

   * - storage
     - contents
   * - data, 8 ``mee_regfile_64x64`` (pair *j* holds beat *j*)
     - keystream, then plaintext (read); plaintext, then ciphertext (write)
   * - header word, 1 ``mee_regfile_64x64``
     - pad, XORed with the stored tag and the hash (read); pad, then tag (write)
   * - hash key, 1 ``mee_regfile_64x64``
     - the hash key of the entry's key, written with keystream block 0
   * - flops
     - line address for the match, key ID, kind and state bits; the AXI ID and burst length are held in the NoC slave

A read entry's AES results are written into the register file in the cycle in which they leave the round units. A write
entry's result is a read-modify-write of the data pair: the pair's read port is taken in the result's cycle and its
write port in the next, and a holding register in each pair resolves a clash with another block's write. Other readers
of a pair (R beats, NoC R data, d2d W data) yield to it. The buffer relies on two properties of the AES core: the blocks
of one phase have distinct block numbers, and results reach a pair in at most two consecutive cycles of a batch.

A read's R beats are accepted from the cycle in which its four keystream blocks are in, because the beats need only
the keystream and the hash key. The pad can leave the round units one phase after keystream block 3, up to 19 cycles
later. With two round units this happens on an idle engine, and under load it happens with two or three. The pad is
written over the header word, so the line's MAC slot and its hash are XORed into that word only once the pad is in. A
MAC slot beat that comes earlier waits in the buffer's MAC register, and a later MAC slot beat then waits in the d2d
master's R register and holds the R channel. A write line is sent only when all five of its blocks are in.

A write's tag and MAC slot address wait in a queue of two, which hands the MAC slot writes to the d2d master in line
order. A line takes its queue entry when its last beat has been taken by both the d2d master and the hash. The hash
can take all four beats while the d2d port stalls W, so the tag can come first. The free entry at the queue's tail
then keeps it, and a line starts only while that entry is free.

The d2d master holds a read line's AR back while an earlier read that has been sent still lacks its keystream, because
memory may return bursts in any order and an R burst that cannot be accepted blocks the R channel. This adds nothing on
an idle engine. It loads a new AR or AW only when the last one has been accepted, so each channel carries at most one
burst in two cycles, and a line's two bursts take 4 of its 16.7 cycles. The NoC slave accepts a request only while a
pending entry is free, and an entry is freed when its response is loaded into the R or B output register. It also
holds an AR back while 8 accepted reads wait for their d2d AR, and an AW while 16 accepted writes have not started on
the d2d port.

Hash
----

``mee_gf_hash`` computes the polynomial hash of the interface, one word every two cycles in a two-stage carry-less
multiplier with reduction. It serves one line at a time from two ports, the pending buffer's and the walker's, and keeps
the hash key it was given with the line.

Unit interfaces
---------------

Signals are named from the receiving unit's point of view only where a table says so. All units run on ``clk`` with
``rst_n``, except the front end of ``mee_regs``. Vectors of a lane or an entry are flattened, lane 0 in the low bits.

.. list-table:: NoC slave to dispatch (request, issued in the cycle of ``req_ready``)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``req_queued``
     - 1
     - a held read or a finished write is offered; its fields come from registers
   * - ``req_ar_valid``
     - 1
     - the AR handshake of this cycle, offered only while ``req_queued`` is low
   * - ``req_ready``
     - 1
     - dispatch issues the offered request in this cycle (dispatch cycle 0)
   * - ``req_write``
     - 1
     - write
   * - ``req_bad``
     - 1
     - illegal burst, length, size, alignment or strobes
   * - ``req_addr``
     - 40
     - byte address (straight from ``noc_araddr`` while ``req_queued`` is low)
   * - ``req_key``
     - 6
     - key ID (``*user``)
   * - ``req_entry``
     - 6
     - the pending entry allocated at the AR or AW handshake

.. list-table:: Dispatch to pending buffer
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``commit_valid``
     - 1
     - commit an entry (cycle 3)
   * - ``commit_entry``
     - 6
     - entry
   * - ``commit_kind``
     - 2
     - 0 read, 1 write, 2 zero line (read of an unwritten line), 3 error
   * - ``commit_line``
     - 34
     - line address bits [39:6]
   * - ``commit_mac_addr``
     - 40
     - address of the line's MAC slot
   * - ``commit_key``
     - 6
     - key ID
   * - ``commit_sample``
     - 1
     - a read issued in its AR handshake cycle and committed in cycle 3, to be timed into ``LATENCY``
   * - ``match_line`` (to pending), ``match_hit`` (from pending)
     - 34, 1
     - combinational: a committed entry that has not retired holds this line
   * - ``page_line`` (to pending), ``page_busy`` (from pending)
     - 28, 1
     - combinational: a committed entry that has not retired is in this page (address bits [39:12]); used by the walker

.. list-table:: AES core job ports (A from dispatch, B from walker, prefix ``ja_`` and ``jb_``)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``key_rd_valid``, ``key_rd_id``
     - 1, 6
     - dispatch cycle 0 key prefetch (port A only)
   * - ``key_rd_ready``
     - 1
     - low in a cycle that the core keeps for a fetch or a key write; dispatch issues nothing then
   * - ``j?_valid``, ``j?_ready``
     - 1, 1
     - handshake; port A ``ja_ready`` is high only when the queue can take every job that dispatch has in flight
   * - ``j?_kind``
     - 2
     - 0 line keystream and pad (5 blocks), 2 record pad (1 block)
   * - ``j?_write``
     - 1
     - port A: the job is a write's (lower priority)
   * - ``j?_tag``
     - 6
     - returned with each result (port A: the pending entry)
   * - ``j?_key``
     - 6
     - key ID
   * - ``j?_major``, ``j?_minor``, ``j?_addr``
     - 64, 7, 34
     - counter and address fields of the AES input

.. list-table:: AES core result lanes (``ROUND_UNITS`` lanes)
   :header-rows: 1

   * - signal
     - width a lane
     - meaning
   * - ``res_valid``
     - 1
     - a block leaves the lane this cycle
   * - ``res_port``
     - 1
     - 0 port A (pending buffer), 1 port B (walker)
   * - ``res_tag``
     - 6
     - the job's tag
   * - ``res_block``
     - 3
     - 0 to 3 keystream block, 4 pad
   * - ``res_data``
     - 128
     - AES output
   * - ``res_hkey``
     - 64
     - the job key's hash key (with every block)

.. list-table:: Walker to d2d master (prefix ``wd_``), walker to hash (prefix ``wh_``)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wd_ar_valid``, ``wd_ar_ready``, ``wd_ar_addr``, ``wd_ar_len``
     - 1, 1, 40, 8
     - read burst; the walker has at most one read in flight
   * - ``wd_r_valid``, ``wd_r_data``, ``wd_r_resp``, ``wd_r_last``
     - 1, 128, 2, 1
     - read beats, always accepted
   * - ``wd_aw_valid``, ``wd_aw_ready``, ``wd_aw_addr``, ``wd_aw_len``
     - 1, 1, 40, 8
     - write burst
   * - ``wd_w_valid``, ``wd_w_ready``, ``wd_w_data``, ``wd_w_last``
     - 1, 1, 128, 1
     - write beats, all strobes set
   * - ``wd_b_valid``, ``wd_b_resp``
     - 1, 2
     - write response, always accepted
   * - ``wh_valid``, ``wh_ready``, ``wh_data``, ``wh_last``, ``wh_key``
     - 1, 1, 128, 1, 64
     - one beat (two words) of a line to hash, with its hash key
   * - ``wh_done``, ``wh_value``
     - 1, 64
     - the hash of the line

.. list-table:: Dispatch and walker
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wk_valid``, ``wk_ready``
     - 1, 1
     - dispatch hands an operation to the walker
   * - ``wk_op``
     - 1
     - 0 fill of the page block, 1 page re-encryption
   * - ``wk_addr``, ``wk_region``
     - 40, 3
     - the request's address and region
   * - ``wk_way``
     - 2
     - re-encryption: the way that holds the page block
   * - ``wk_done``, ``wk_error``
     - 1, 1
     - the operation has ended; the fill failed
   * - ``wk_busy``
     - 1
     - the walker is working; dispatch issues nothing

.. list-table:: Registers to the core units
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ctl_enable``, ``ctl_quiesce``
     - 1, 1
     - ``CONTROL`` bits
   * - ``region_base``, ``region_meta``
     - 8 × 28
     - address bits [39:12]
   * - ``region_levels``, ``region_valid``, ``region_ready``
     - 8 × 3, 8, 8
     - region configuration
   * - ``region_root``
     - 8 × 64
     - root counters
   * - ``root_wr_valid``, ``root_wr_region``, ``root_wr_value``
     - 1, 3, 64
     - walker updates a root counter
   * - ``init_valid``, ``init_region``, ``init_accept``
     - 1, 3, 1
     - initialisation request to the walker
   * - ``init_done``
     - 1
     - walker sets ``READY`` of the region it initialised
   * - ``kw_valid``, ``kw_ready``, ``kw_id``, ``kw_data``
     - 1, 1, 6, 256
     - key write to the AES core
   * - ``key_valid``
     - 64
     - from the AES core
   * - ``event_*``
     - 1 each
     - one-cycle pulses that set ``IRQ_STATUS`` bits or count (``event_page_overflow``, ``event_node_overflow``,
       ``event_write_error``, ``event_meta_write_error``, ``event_reencrypt_fail``, ``event_fill_fail``,
       ``event_read_fail``, ``event_read``, ``event_write``, ``event_miss``)
   * - ``overflow_page``
     - 28
     - page of the last page overflow, with ``event_page_overflow``
   * - ``latency_valid``, ``latency_value``
     - 1, 8
     - a ``LATENCY`` sample
   * - ``status_idle``, ``status_stall``, ``status_walker_busy``, ``status_init_busy``
     - 1 each
     - ``STATUS`` bits

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - organisation
   * - counter data
     - ``fakeram7_64x256``
     - 8
     - 64 sets, two per way
   * - counter tags
     - ``fakeram7_64x28``
     - 4
     - one per way
   * - keys
     - ``fakeram7_64x256``
     - 1
     - one word a key ID
   * - pending data
     - ``fakeregfile_64x64``
     - 8
     - 64 entries of 512 bits
   * - pending header and hash key
     - ``fakeregfile_64x64``
     - 2
     - header word and hash key

Every macro sits behind a wrapper. The macros read synchronously: the address and enable are sampled at the clock edge
and the data is valid 218 ps later, in the cycle after a read access only, so a unit registers the data that it needs in
that cycle. A write access returns no data. The register file has one write port and one read port on one clock in this
design, a write mask in which a set bit writes its bit, and returns the old contents when one address is read and
written in the same cycle. The models used in simulation are the project's
own, because the kit ships none for these macros or one with other ports.

A macro is enabled (``ce_in``, or ``wen_in`` or ``ren_in`` of a register file) only in a cycle that reads or writes it,
and no macro is enabled while the engine is idle. The engine is idle when every NoC request that it has accepted has
been answered, no control write waits for its response, and the walker has no operation in progress, a region
initialisation included. The power figures rest on this, because an enabled macro draws its read power whether or not
its data is used. The testbench counts each macro port's enabled cycles in its model and fails a run in which a count
moves in any idle cycle, however short the gap in traffic. It counts a write as accepted from its AW or its first W
beat, whichever comes first. It sees the walker only through the ports, so it takes a region initialisation as running
from its ``START`` write until a control read shows ``STATUS.INIT_BUSY`` clear or the region ready, and it does not judge
a core reset or the 4 cycles after it.

Clocks and resets
-----------------

``ctl_clk`` is the output of the one clock-gating cell in ``mee_ctl_clock``, on the ``clk`` tree and enabled by
``ctl_clk_en``. The SDC creates it on that cell's output with edges 1, 2 and 5 of ``clk``. Every path between ``clk``
and ``ctl_clk`` is synchronous and is timed in one ``clk`` period. The core side of the register block samples the front
end's request registers and updates the registers that the front end reads only in cycles that end on a ``ctl_clk``
edge, so that each value is stable for a whole control cycle. It finds those cycles from ``ctl_clk_en`` registered once
beside the pin: a cycle ends on a ``ctl_clk`` edge when the register is low, because the pin alternates.

``core_rst_n`` is registered by ``mee_reset_pipe`` on ``clk`` through three stages and distributed to the units as
``rst_n``. ``ctl_rst_n`` is registered by a second ``mee_reset_pipe`` on ``ctl_clk``. The minimum lengths in the
interface (8 ``clk`` cycles each) cover the pipeline and a clear of every unit's state in one cycle, with margin.

Floorplan
---------

The first synthesis gives the standard-cell area, and the outline follows from 52.5% starting utilization: standard
cell area at the start of placement over core area less macro area. The macros hold 16,695 um\ :sup:`2`
(9 × 1,556.1, 4 × 87.8 and 10 × 234.1). The plan's estimate of 9,000 um\ :sup:`2` of cells gave a core of about
33,800 um\ :sup:`2`, 260 x 130 um.

The first full synthesis (run r02) gave 193,039 cells, 170,482 of them logic cells and 24,077 flops, against the plan's
estimate of about 56,000. ``ROUND_UNITS`` stays at 3: it is the value nearest the planned size among the two that keep
the rate, because a fourth round unit adds about 4,600 gates in a generic-gate synthesis of the AES core (25,220 with
three units, 29,811 with four).

The planned size was corrected from these first syntheses. The plan's unit estimates added to about 56,000 logic
cells, and the flat netlist holds about 157,000 (157,359 in run r20, 25,074 flops), so the planned size is now the
measured one and the size ceiling of the limits is twice it (315,000 cells). A synthesis of the RTL of r20 that keeps
the unit boundaries (run r21, the same script without flattening) shows where the cells are. It holds 177,586 logic
cells, more than the flat netlist because no logic is shared or removed across the boundaries:

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - flops
   * - ``u_pending_buffer``
     - 44,324
     - 6,743
   * - ``u_aes_core``
     - 36,297
     - 4,330
   * - ``u_tree_walker``
     - 28,207
     - 4,349
   * - ``u_counter_cache``
     - 24,526
     - 3,239
   * - ``u_noc_slave``
     - 13,563
     - 2,675
   * - ``u_gf_hash``
     - 11,919
     - 606
   * - ``u_regs``
     - 10,377
     - 1,625
   * - ``u_d2d_master``
     - 5,322
     - 1,193
   * - ``u_dispatch``
     - 3,039
     - 515
   * - other
     - 12
     - 3

The estimates were low mainly in the pending buffer (the match logic on every entry's line address, the 128-bit
cipher queue and the write queue), the AES core (56 S-boxes in three round units and the key expander) and the tree
walker (five 512-bit line buffers with their selects). Logic cells here leave out buffers, tie cells and macros, as
the size check does.

The outline follows the RTL after the timing fixes (run r05): 178,206 cells, and 23,912.2 um\ :sup:`2` of cells at the
start of placement, after scan replacement. 52.5% starting utilization then needs a core of
23,912.2 / 0.525 + 16,696.8 = 62,243 um\ :sup:`2`. At about 2:1, on the 2.16 um grid, that is a core of
352.08 x 177.12 um inside a die of 356.4 x 181.44 um (2.16 um margin), which measures 52.37%. The first outline, made
for r02, was 355.536 x 179.28 um.

The change order's north strip is 6.25% of the free area, 0.0625 x 45,663.6 / 352.08 = 8.11 um, rounded up to 8.64 um
on the grid. The shortened die is then 172.8 um tall, and the southern 15/16 of its west and east edges ends at
162.0 um. The 438 west pins run from 48.8 to 132.7 um and the 426 east pins from 49.9 to 131.5 um, on the M4 and M6
tracks at a pitch of 0.384 um a layer, so they keep their places in both outlines.

Every 64x256 macro has its pins on one edge, in a channel of its own 15.12 um wide. In the plan's first cut two ways
faced each other across one 12.96 um channel, which gave some 1,050 pin escapes for about 830 vertical tracks there,
and the routed layouts of runs r08 and r09 kept their violations in and beside those channels. The rows are cut over
the 4.32 um of each channel next to the pin edge, where the pins' M4 escapes turn onto M3 and M5, so that no cell
sits there.

The counter-data macros face west. Their read data, 256 pins at the bottom of the pin edge in R0, faces the central
band: the south row is mirrored north-south (MX) and the north row upright. With the read data at the far end of the
channel (run r21), its wires ran east and west over the macro rows on M6, the only east-west layer there, and most of
the global-routing overflow lay there. The address, enable and clock pins, eight signals a macro, are at the far end
instead. A way's two halves stand one above the other, each way's tag macro on top of its south half at the mouth of
its channel. The key store stands at the east end of the north row with its pins east, toward the key expander and
the round units. At the west end (run r21) its 256-bit read data crossed the core to them, while the AR port drives
only its enable and address. A mirrored macro stands 0.024 um off the M4 grid, because its pins would otherwise lie
half a track pitch off the tracks of the upright macros' pins.

.. list-table:: Macro rows
   :header-rows: 1

   * - row
     - orientation
     - macros from the west (lower left x in um)
   * - south, y 2.184
     - MX
     - data 0 (17.28), data 2 (65.61), data 4 (113.99), data 6 (162.38); tags 0 to 3 above them at y 51.17
   * - north, y 132.48
     - R0, and MY for the key store
     - data 1 (17.28), data 3 (65.61), data 5 (113.99), data 7 (162.38), key store (210.71)
   * - east columns
     - MY and R0
     - header files (305.37), even data files (315.90), odd data files (339.39)

The pending register files stand in east columns, the data pairs facing across a pin channel of 15.12 um, because
two stacks of two facing files send some 580 signals out of each end of it.

The shortened outline holds the base's netlist with its scan chains, so that both layouts hold one netlist. It is the
base's netlist as it stands before placement, with the chains stitched in the order that the base's placement gave
them (``make scan-netlist``: ``flow/scan_order.tcl`` writes the order, ``flow/write_netlist.tcl`` stitches the
floorplan's netlist to it). Taken after the base's global placement instead (run r07), the netlist carried that
placement's buffers and resizing, 24,873.7 um\ :sup:`2` of cells, and started the shortened outline at 58.4% of its
42,621.6 um\ :sup:`2` of free core. Taken before placement, r22's netlist starts it at 55.92% (23,832.4 um\ :sup:`2`).

Power grid
----------

The grid has M1 and M2 rails under the rows, M5 straps (0.12 um) every 5.4 um and M6 straps (0.288 um) every 10.8 um
over the core, M7 straps (0.544 um) in VDD and VSS pairs 1.0 um apart every 10.8 um, and M8 and M9 straps of 2.0 um,
the widest the deck allows, at 1.0 um spacing (``flow/pdn.tcl``). M8 and M9 carry no signal, and M9 is thin in
sign-off (about 0.4 ohm a square), so a bump's current must spread in it. M6 straps at 5.4 um took a seventh of M6,
the only east-west signal layer over the macro rows. The register files and the tag macros draw 6 to 11 mA each through
footprints of 8.4 by 28 um and 14.6 by 6 um, more than the core's straps that cross them can carry, so they get M5
straps every 1.08 um, M6 straps every 2.7 um and an M7 pair of their own. The other macros' M4 supply bars are crossed
by the core's M5 straps.

The drop analysis feeds each net at its bumps: one every 40 um in both directions, VSS offset from VDD by 20 um each
way, each a 16 um pad that feeds every M9 strap of its net under it at each M8 strap under it
(``flow/power_sources.tcl``, which writes the feed points for ``signoff/mee.toml``). Single points on the thin M9
straps (run r10) read the drop of the points themselves: with every M9 strap fed ideally, the drop of r20's placement
fell from 96 to 29 mV in an own estimate. That estimate (OpenROAD's static analysis on r20's placement at SS, the
workload's cell power spread by a vectorless activity, each macro at its Liberty power with its clocks toggling every
cycle plus the specified 2.0 or 0.8 mW, M8 and M9 at sign-off's resistance) read 16.4% on VDD for the grid of r08,
where sign-off read 16.5%, and reads 3.2% on VDD and 2.3% on VSS for this grid. The worst drop is in the 5.4 um strip
of cells between the north-east register files and the core's east edge. Sign-off's own check on the routed layout
decides.

Clock tree
----------

One tree is built from ``clk`` through every clock gate, including the gate in ``mee_ctl_clock``. The tree uses LVT
BUFx12 buffers and is routed on M5 and M6, whose resistance the builder assumes. The builder gives its root nets a
double-width and double-spacing rule, which is taken off every net before global routing, so the root nets are routed
without it. ``ctl_clk`` is removed while the tree is built, because the builder finds no path to the control
registers through a generated clock and then delays the control clock gate by some 600 ps. The SDC is read again on
the built tree, which creates ``ctl_clk`` and moves the port budgets to the tree's mean arrival.

The top of the tree is the project's own (``flow/clock_trunk.tcl``), and the builder builds only the leaf nets
below it (``clock_tree_synthesis -clk_nets``). The core is halved seven times along its longer side into 128 regions
of about 22.3 x 22.7 um. A BUFx12 root stands one row above the ``clk`` pin, and BUFx12 trunk buffers stand at the
centres of the regions of levels 0, 1, 3 and 5, moved off the macros, so that each drives the H of wire to its four
grandchildren. In each smallest region the drivers of the leaves (clock gates, their clones, and a BUFx12 for each
group of at most 36 free registers) are taken in groups of at most eight, each behind a BUFx12 tap at their centre.
A gate whose registers spread over more than 40 um is cloned for each group, cut first at the widest gap over 15 um
so that the registers on either side of a macro get leaves of their own, and every gate stands at the centre of its
registers. A leaf with a single register gets two buffers, which the builder would not give it. Every register then
sits behind the same cells from the port. The builder's own tree took 12 to 15 cells from ``clk`` to a register, with
up to six delay buffers that balanced gated branches against free ones, and missed the skew and insertion targets
(runs r21 and r22).

A clock gate that drives more than 64 registers gets a clone for each further group of up to 64, placed at the group's
centre, with the same clock, enable and test enable (``flow/clock_gate_split.tcl``). Synthesis gives one gate to each
enable, and gates of up to 1,025 registers spread over the core sat high in the tree, so that their own subtrees were
deeper than the free branches and the builder padded the free branches with delay buffers (twelve to seventeen
levels of buffers in run r09). The control clock's gate is not cloned, because ``ctl_clk`` is created on its output.
The first tree with clones (run r21) has 185 clones on 63 gates.

Once the tree is built, the scan chains are stitched again in the tree's order (``flow/scan_reorder.tcl``): the flops
of each leaf clock net are taken together, the nets in a snake over the core in sixteen stripes, and the order is
cut into sixteen chains of equal length. A link inside one leaf net has no skew and needs no hold buffer. On the tree
of run r21 this left 2,688 links between different clock nets, against 19,320 in the placement's order.

The 33 macro clock pins are taken off the clock net before the tree is built. Each macro then gets a buffer of its own
beside its clock pin, fed from the tree net whose arrival, plus that buffer's delay, is nearest 60 ps before the
register mean at SS. A macro pin hung on the tree directly would load a tree buffer like a dozen flops and slow its
other sinks.

Each macro then gets a lead of its own from its paths at that common lead of 60 ps (``flow/cts_post.tcl``). A larger
lead takes time from the setup of the paths into the macro and gives it to the paths from its read data and to the
hold of its inputs. The lead that evens the worst setup slack into the macro and the worst out of it is kept within
30 and 90 ps, the window of the clock report. Where the inputs' hold slack would then fall below the 10 ps hold margin,
the lead stays up to 60 ps, and hold repair buffers the rest. The AR port addresses the counter macros and enables the
key store in the request's own cycle, so those macros get the short leads. In a trial on the placement of run r21,
counter-data macros 2, 3, 4 and 6 missed 130 to 162 ps of setup into them and had 150 to 177 ps to spare out of them,
so their leads came to 30 ps. The key store's inputs had -6.7 ps of hold slack at the common lead, so it keeps 60 ps.
Each macro's lead and the three slacks that set it are written to ``4_macro_clock.rpt``.

A tree net is chosen for each macro buffer among those within 40 um of it, as the one nearest the macro's lead among
those that keep the macro clock pin 35 to 85 ps ahead of the register mean, the clock report's window less 5 ps at
each side for the change of the wires after routing. The nearest alone landed up to half a tree level late and left 22
of 33 macro clock pins short of 30 ps in run r24. A new source changes the wire to the buffer and so the buffer's
delay, so the choice is made again, up to four times, for the macros that are still outside the window. The tree
nets' arrivals are measured again before each choice, since the macros' buffers load the tree and legalisation moves
cells: chosen from the arrivals of before the buffers, three pending-data macros of the shortened outline stayed 24.0
to 28.0 ps ahead (run r27), and with the arrivals measured again every macro of both outlines lands inside (run r28).
Where no net within 40 um keeps a macro inside the window, the one nearest its lead is taken, and the clock report
fails.

The clock report (``scripts/report_clocks.tcl``) gives the skew, insertion delay and macro offsets at SS and
FF, and fails when the register skew of a clock exceeds 10% of the period, the insertion delay at SS exceeds 450 ps, a
macro clock pin is not 30 to 90 ps ahead of the register mean at SS, or it is not ahead at FF.

Timing repair
-------------

Timing is judged at SS with 5% derates and 27 ps of setup uncertainty, with the functional SDC and ``scan_en`` held
low, as in sign-off's functional mode. The flow reads the functional SDC through ``constraints/mee_flow.sdc``,
without that case analysis, so that the chains get their hold repair, and leaves ``scan_en`` out of setup at the
core clock instead. The scan modes shift and
capture at 100 MHz. The shift mode leaves ``scan_en`` free, so its paths to the scan-enable pins and clock-gate test
enables are timed there against the 410 ps budget of the south inputs.

Repair at placement and on the built clock tree starts with a threshold swap (``flow/vt_swap.tcl``). Every logic cell
on a path with less than 30 ps of slack moves from LVT to its SLVT twin, which has the same footprint, in up to four
rounds and while SLVT stays under 25% of the cells. Flops, clock gates and the clock tree stay LVT. ``repair_timing``
then sizes and buffers what is left. The swap comes first because the paths are many and short by little: on the
placement of run r13 it took the worst slack from -305.3 ps to -178.5 ps and the total negative slack from
-476.6 ns to -40.7 ns, with 10.9% of the cells in SLVT, where ``repair_timing`` alone had moved the worst slack
of r06's placement from -336.7 ps to no better than -178 ps before it stalled.

The RTL changes of runs r13 and r16 follow from the paths that the swap left. The R channel of the NoC slave is
driven straight from registers, so that no multiplexer lies between a register and ``noc_rdata``. The next
``noc_wready`` is formed for both outcomes of the cycle's W beat and selected by the handshake. Each round unit
registers its start select in eight kept copies, one for each pair of S-boxes. The counter cache's store-buffer ready
selects one of three kept compares on the clean count. The NoC slave takes the read queue's release from the
die-to-die master a cycle late, so that the release does not cross the die to the read credit in one cycle. The credit
then returns a cycle late, which delays an AR only while the eight-entry queue is full.

Port paths
~~~~~~~~~~

After the clock tree and global routing of run r24, almost every failing path started at an input port. The budgets
leave 454 ps of the cycle to a NoC input, 499 ps to a south input and 544 ps to a die-to-die input, all counted from
the mean clock arrival, and the worst paths ran from ``noc_arvalid`` through some ten gates to macros up to 300 um
east. The RTL that followed gives each port path a register beside the port or a few gates before its registers and
macro pins, and keeps the keystream latency at 26 cycles:

.. list-table::
   :header-rows: 1

   * - path
     - before
     - now
   * - ``noc_arvalid`` to the counter and key macros
     - selected the request and the macro address through the issue of dispatch
     - passes two gates to the macro enables; every address select comes from registers, so ``noc_araddr`` and
       ``noc_aruser`` pass one multiplexer in each of the NoC slave, dispatch and the macro's unit
   * - ``noc_arvalid`` to ``key_valid`` and the key read pipeline
     - a key fetch or key write took the port only when dispatch did not
     - fetches and key writes take cycles reserved one cycle ahead
   * - ``noc_arvalid`` to the registers of dispatch cycle 1
     - enabled them
     - they load in every cycle
   * - registers of the counter cache to ``noc_arready``
     - the AR waited for dispatch to be ready in the same cycle
     - an AR that dispatch cannot take waits in a hold register, so ``noc_arready`` comes from NoC slave registers
   * - ``ctl_clk_en`` to the region table, keys and control registers
     - enabled every register write of ``mee_regs``
     - registered once beside the pin, and the register gives the phase
   * - ``noc_wvalid`` and ``noc_awvalid`` to the NoC slave
     - enabled the W beat buffer, the AW fields, the write credit and the next write entry
     - the buffer's free entry loads while ``noc_wready`` is high and the AW fields while ``noc_awready`` is high; the
       credit and the next entry follow the registered AW handshake
   * - ``noc_rready`` and ``noc_bready`` to the response registers
     - selected the R register and its skid entry, and the B register
     - the R and B registers load only when empty, so each ready clears only its valid bit; the skid entry was never
       used, because a beat is fetched only while the R register is empty
   * - ``d2d_arready`` and ``d2d_awready`` to the address registers
     - selected the next AR address and the read queue's release
     - a new AR or AW is loaded only after the last one has been accepted
   * - maintenance set to the walker's result registers
     - the set index selected the set's valid flops ahead of the tag compare and the 512-bit data select
     - the set's valid and dirty flops are registered at the accept
   * - dispatch cycle 1 valid to the hazard match
     - selected the line that the pending buffer matches
     - the replay state selects it

Placement bounds
----------------

Global placement weighs wire length, and it placed logic that serves the west ports far from their pins wherever the
other end of that logic pulled harder (run r16): the R channel's registers beside the pending buffer at the east edge,
and the dispatch's issue logic, which the AR valid steers in the cycle of its handshake, near the AES core. Two fence
regions beside the west pins hold that logic during global placement (``flow/port_bounds.tcl``): the R channel's
registers with the logic that feeds only them, and the logic within eight levels of the AR inputs. Each is sized for
50% density and keeps clear of the macros. They are removed before the resizer, so that repair and the later stages
move those cells freely and the design is written without regions. Global placement also weighs nets by their slack
at six points rather than two, because the critical paths at the end are not those of the first weighting.

Two RTL changes of the same round (runs r18 to r20) shorten logic that the placement stretched. The tree walker's
root increment, which trails the root by two cycles, finds the carry into each 16-bit part in the first cycle and
adds it in the second. The counter cache selects the maintenance result's data with a one-hot AND-OR straight from
the tag compares; that relies on a LOOKUP hitting at most one way, which holds because the walker writes a tag only
after its LOOKUP of that tag missed.
