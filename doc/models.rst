Protocol models
===============

Two Murphi models check the ordering and replay rules of Epsomite-MEE before the dispatch, counter cache and tree
walker RTL is written. ``model/murphi/protocol.m`` follows the messages between NoC requests, dispatch, the tree walker
and memory. ``model/murphi/counter_pipeline.m`` follows dispatch and the counter cache cycle by cycle. Both are written
for the Rumur checker at the smallest size at which requests collide, and every constant that scales the design stands
for its full-size value (a minor counter of 2 stands for 127).

Running the models
------------------

You run both models with ``make model``, which calls ``model/murphi/run.sh``. The script needs the ``rumur`` package and
a C compiler and installs nothing. It generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads with a limit of five minutes. Logs and verifiers are placed in ``build/model`` (set ``MODEL_BUILD`` to move
them). The script fails when a model reports an error, times out or ends without a result.

Each rule that the models depend on is a boolean constant at the top of its model. The script then checks a broken
variant of every rule, with that constant cleared, and fails if a variant passes. A variant stops at its first error and
takes under a minute.

Message model
-------------

The message model has three lines, two in page 0 and one in page 1, a tree of two levels (two page blocks under one
node, which is authenticated by the root counter) and one cache way, so that a page block and its parent evict each other.
It has two pending entries and four NoC requests, each a read or a write of any line, accepted in any order. Memory applies each write at any time before
its B response and answers a read from what it holds at that moment, so a read can overtake an earlier write whose B
has not returned. An attacker may save one record or line from memory and put it back later.

Dispatch is one step per request, in order. A request waits while its line has an access in flight, hands a miss to the
walker, hands a write at the top minor to the walker for page re-encryption, commits a read at minor 0 as a zero line,
and otherwise commits. The walker follows the fill, write-back, node overflow and page re-encryption steps of the
specification, with one memory write in flight at a time.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - property
     - check
   * - read data
     - an OKAY read returns a value of its own line, no older than the last write answered before its AR, and no newer than the last write accepted before it
   * - errors
     - a read ends in SLVERR only after the attacker has changed memory
   * - keystream
     - every encryption of a line uses a counter above the last one used for that line, including re-encryption
   * - record pads
     - every record written uses a parent counter above the last one used for that record, including after a node overflow
   * - replay
     - a record that the walker installs or uses is the last one written for its block
   * - ownership
     - a block is held in at most one way, and a pending entry serves one request
   * - progress
     - from every state, a state in which every request has been answered can be reached

The model leaves out region initialisation, key writes, d2d error responses, the NoC rule that reads are issued ahead
of waiting writes, and lines of more than one key ID. Victim write-back, node overflow, page re-encryption, a replayed
copy in memory and a failed fill are all reached (Rumur cover properties).

Counter pipeline model
----------------------

The pipeline model has four lines. Lines 0 and 1 share half 0 of page 0, line 2 is in half 1 of page 0 and line 3 is
in page 1. The cache has one set of one way, and the store buffer holds two entries. Five NoC requests arrive in any
cycle, and a committed entry retires at any time after its commit.

Each rule firing is one clock cycle. Cycle 0 samples the counter macro, cycle 1 makes the checks in the order of
precedence of the specification, cycle 2 selects the way, merges the store buffer and increments a write's minor, and
cycle 3 commits. A failed check squashes the request and every younger one into the replay queue, which issues again
in order once the cause has cleared. While the walker is busy, dispatch issues nothing, and the walker uses the
maintenance port only while no request is in cycles 0 to 2 and the store buffer is empty. The store buffer drains one
entry in a cycle that it reserves after a cycle with no request in cycle 0, and dispatch issues nothing in that
cycle.

The model checks that every commit is in issue order, that a read commits with the counter of the last write to its
line, that a write commits with exactly one more than the last write and never reuses a counter, that the store buffer
holds one entry for each half, that the walker and dispatch never use the cache at once, that the cache and memory
agree with the reference counters whenever the pipeline is empty, and that every request can be answered.

The model leaves out the tree above the page block (it is in the message model), the region, key and format checks,
AES back-pressure and the pending buffer timing. A second run with one store-buffer entry checks the stall rule at the
point at which it is tight.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time on four threads
   * - ``protocol``
     - 2,179,396
     - 6,919,833
     - 22 s
   * - ``counter_pipeline``
     - 1,013,637
     - 3,819,544
     - 30 s
   * - ``counter_pipeline`` with one store-buffer entry
     - 756,844
     - 2,945,207
     - 20 s

Findings
--------

The message model found no fault in the specification. Its broken variants show that every rule it depends on is
needed, and each of those variants is a bench scenario in its own right (below).

The pipeline model found three faults in the text of the specification, in the Dispatch and Counter forwarding sections.
The model passes with the fixes that follow, which the specification should adopt.

Minor checks read the macro, not the store buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Checks 5 (a write whose minor is 127) and 6 (a read whose minor is 0) are made in cycle 1, but store-buffer forwarding
is merged only in cycle 2. An increment that is still in the store buffer is therefore missed. A read of a line that was
written once returns the zero line, and a write at minor 126 in the macro but 127 in the buffer wraps to minor 0, which
reuses keystream. The fix is to match the store buffer in cycle 1 (set, the hit way and half are known then) and make
checks 5 and 6 on the merged minor.

Bench scenario: write line 0 of a cached page, then keep dispatch busy in every cycle with reads of unwritten lines in
other pages (zero lines, no ``d2d_`` traffic) so that the store buffer cannot drain. Once the write's B response has
arrived, read line 0 inside that stream. The read must return the written data.

A drained entry is lost to a request in cycle 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store buffer writes the macro in a cycle with no lookup and frees the entry. A request that read the macro in the
cycle before is then in cycle 1, holding the old half, and in cycle 2 it no longer finds the entry. If it is a write to
the same half, it writes the old minors back with its own increment, and the earlier write is undone. The next write of
that line reuses its counter. The fix is to drain only in a cycle in which neither cycle 0 nor cycle 1 holds a request.

Trace (cycle numbers on an idle engine with page 0 cached):

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - write of line 0 in cycle 0
   * - 2
     - line 0 minor 1 enters the store buffer
   * - 3
     - write of line 1 in cycle 0, reads the macro (line 0 minor 0)
   * - 4
     - no lookup; the buffer drains line 0 minor 1 into the macro and frees the entry
   * - 5
     - the write of line 1 merges nothing and puts {line 0: 0, line 1: 1} in the buffer
   * - 6
     - the buffer drains it, and line 0 is back at minor 0

Bench scenario: on a cached page, dispatch a write of line 0 and a write of line 1 of the same half with a gap of 0 to 6
cycles between them, and nothing for a few cycles after. Read both lines after their B responses, then write line 0
again and read it. Every read must return the last data written.

Stopping for one cycle when full is not enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the drain fix, a bubble cycle with a request in cycle 1 does not drain, but up to three writes already issued
still need entries in cycle 2. With the buffer full, the write in cycle 2 finds no entry. The fix is that dispatch issues
only when the entries in use, plus the writes in cycles 1 and 2, plus the request itself if it is a write, do not exceed
the four entries.

Trace (one-entry buffer): write of line 1 in cycle 0, write of line 2 (the other half) in cycle 1, read of line 0 in
cycle 2. In cycle 3 the buffer is full, so nothing is issued, but the read is in cycle 1 and blocks the drain, and the
write of line 2 is in cycle 2 and needs a second entry.

Bench scenario: cache three pages in different sets and dispatch writes to their six halves in six consecutive cycles,
then read every line. The fifth write reaches cycle 2 in the stall cycle with four entries in use, and the sixth is in
cycle 1 and blocks the drain. Every read must return the data written.

Broken variants
---------------

.. list-table::
   :header-rows: 1

   * - variant
     - first error
     - bench scenario
   * - a write retires on its last W beat, before B (``retire_on_last_w``)
     - a later read of the line fails without tampering
     - memory model that holds a write's data until after its B, then a read of the line at once after B
   * - the walker goes on before the B of a record write (``walker_skips_b``)
     - a later read fails without tampering
     - evict a dirty page block and read that page again at once, with a memory that answers reads before older writes
   * - no hazard check (``no_hazard``)
     - a read fails without tampering
     - read a line at once after a write to it, with slow B responses
   * - a node minor wraps without re-MAC (``node_minor_wraps``)
     - a record pad is reused
     - drive one node minor past 127 by evicting dirty pages that share its set, then replay a saved record
   * - a write-back leaves the parent minor alone (``writeback_keeps_parent``)
     - a record pad is reused
     - evict a dirty page block twice, replaying the first copy after the second
   * - re-encryption does not wait for the page (``reencrypt_ignores_page``)
     - a read in flight fails without tampering
     - read a line while another line of the page is written at minor 127
   * - minor checks on the macro value (``minor_check_unmerged``)
     - a zero line for a written line
     - as in the first finding
   * - drain while cycle 1 holds a request (``drain_under_cycle_1``)
     - read committed with a stale counter
     - as in the second finding
   * - stop for one cycle when full (``store_full_stall``)
     - store buffer overflow
     - as in the third finding
   * - no store-buffer forwarding (``no_forwarding``)
     - cache differs from the reference
     - writes to lines 0 and 1 of one page in consecutive cycles, then reads of both
   * - a write leaves the block clean (``write_keeps_clean``)
     - memory differs from the reference
     - write a line, force the page block out with misses to pages of the same set, read the line
   * - the walker ignores the store buffer (``walker_ignores_store``)
     - walker op with store-buffer entries
     - a write to a cached page at once followed by a miss in the same set
   * - only the failed request is squashed (``squash_failed_only``)
     - commit out of order
     - a miss followed at once by a hit, with the responses checked in order

Decisions
---------

These choices were made where the specification is silent. They hold in both models and should be written into the
specification.

- A write's minor increment sets the dirty flop of its way in cycle 2. Otherwise a written block can be evicted clean.
- A hit makes its way the most recent for replacement.
- When a write-back finds that the fetched ancestor record fails its check, the write-back is dropped, the block stays
  stale in memory and a later fill of it fails. The specification gives no outcome for this case, and
  ``IRQ_STATUS.META_WRITE_ERROR`` is the natural flag for it.
- A hazard replay issues again only once the matching entry has retired, so a waiting replay stops dispatch. It is not
  issued again every cycle.
- Node re-MAC rewrites every child record, the one being written back included, and the written-back child then gets
  minor 1 under the new major.
