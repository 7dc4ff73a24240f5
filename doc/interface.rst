Epsomite-MEE interface
======================

This page specifies what you see at the ports and registers of the ``mee`` block. It is written so that you can verify
the block from it alone. The internal structure is in the Epsomite-MEE specification.

Ports
-----

Every port is synchronous to ``clk`` except the ``cfg_`` port, which is sampled and driven by the control clock
``ctl_clk`` (``clk`` gated by ``ctl_clk_en``, so it rises on every other ``clk`` edge).

.. list-table:: Clock, reset, interrupt and test pins (south edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 909 ps
   * - ``ctl_clk_en``
     - in
     - 1
     - control clock phase, high in every other ``clk`` cycle; a ``ctl_clk`` edge follows each cycle in which it is high
   * - ``core_rst_n``
     - in
     - 1
     - core reset, synchronous, active low, sampled by ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - control port reset, synchronous, active low, sampled by ``ctl_clk``
   * - ``irq``
     - out
     - 1
     - interrupt, active high, level, registered on ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; hold low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; driven low until scan is inserted

.. list-table:: NoC slave port ``noc_`` (AXI4, west edge)
   :header-rows: 1

   * - channel
     - signals
   * - write address
     - ``noc_awid[7:0]``, ``noc_awaddr[39:0]``, ``noc_awlen[7:0]``, ``noc_awsize[2:0]``, ``noc_awburst[1:0]``,
       ``noc_awuser[5:0]`` (key ID), ``noc_awvalid``, ``noc_awready``
   * - write data
     - ``noc_wdata[127:0]``, ``noc_wstrb[15:0]``, ``noc_wlast``, ``noc_wvalid``, ``noc_wready``
   * - write response
     - ``noc_bid[7:0]``, ``noc_bresp[1:0]``, ``noc_bvalid``, ``noc_bready``
   * - read address
     - ``noc_arid[7:0]``, ``noc_araddr[39:0]``, ``noc_arlen[7:0]``, ``noc_arsize[2:0]``, ``noc_arburst[1:0]``,
       ``noc_aruser[5:0]`` (key ID), ``noc_arvalid``, ``noc_arready``
   * - read data
     - ``noc_rid[7:0]``, ``noc_rdata[127:0]``, ``noc_rresp[1:0]``, ``noc_rlast``, ``noc_rvalid``, ``noc_rready``

.. list-table:: Die-to-die master port ``d2d_`` (AXI4, east edge)
   :header-rows: 1

   * - channel
     - signals
   * - write address
     - ``d2d_awid[7:0]``, ``d2d_awaddr[39:0]``, ``d2d_awlen[7:0]``, ``d2d_awsize[2:0]``, ``d2d_awburst[1:0]``,
       ``d2d_awvalid``, ``d2d_awready``
   * - write data
     - ``d2d_wdata[127:0]``, ``d2d_wstrb[15:0]``, ``d2d_wlast``, ``d2d_wvalid``, ``d2d_wready``
   * - write response
     - ``d2d_bid[7:0]``, ``d2d_bresp[1:0]``, ``d2d_bvalid``, ``d2d_bready``
   * - read address
     - ``d2d_arid[7:0]``, ``d2d_araddr[39:0]``, ``d2d_arlen[7:0]``, ``d2d_arsize[2:0]``, ``d2d_arburst[1:0]``,
       ``d2d_arvalid``, ``d2d_arready``
   * - read data
     - ``d2d_rid[7:0]``, ``d2d_rdata[127:0]``, ``d2d_rresp[1:0]``, ``d2d_rlast``, ``d2d_rvalid``, ``d2d_rready``

.. list-table:: Control port ``cfg_`` (AXI4-Lite, north edge, ``ctl_clk``)
   :header-rows: 1

   * - channel
     - signals
   * - write address
     - ``cfg_awaddr[11:0]``, ``cfg_awvalid``, ``cfg_awready``
   * - write data
     - ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_wvalid``, ``cfg_wready``
   * - write response
     - ``cfg_bresp[1:0]``, ``cfg_bvalid``, ``cfg_bready``
   * - read address
     - ``cfg_araddr[11:0]``, ``cfg_arvalid``, ``cfg_arready``
   * - read data
     - ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``, ``cfg_rvalid``, ``cfg_rready``

Clocks and resets
-----------------

You supply ``clk`` and ``ctl_clk_en``. ``ctl_clk_en`` must be high in exactly every other cycle, from before either reset
is released; an assertion in the RTL checks that it alternates. ``ctl_clk`` rises at the end of each ``clk`` cycle in
which ``ctl_clk_en`` was high. The ``cfg_`` inputs are sampled and its outputs change only at those edges, so you drive
and sample the ``cfg_`` port as an ordinary AXI4-Lite port on a 550 MHz clock whose edges coincide with every other
``clk`` edge.

Both resets are synchronous and active low.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - ports held off
   * - ``core_rst_n``
     - 8 ``clk`` cycles
     - the whole memory path: every request in flight, the counter cache (valid, dirty and replacement state), the
       pending buffer, the tree walker, the region table (every region becomes invalid and not ready), root counters,
       key valid bits, control, status and interrupt registers
     - ``noc_`` and ``d2d_`` ready and valid outputs are low, and ``cfg_`` ready outputs are low, from at most 2 cycles after
       ``core_rst_n`` is first sampled low until at most 4 cycles after it is sampled high
   * - ``ctl_rst_n``
     - 8 ``clk`` cycles (4 ``ctl_clk`` cycles)
     - the AXI4-Lite front end only; a transfer that it cuts off gets no response, and a write that it cuts off
       before its B response may or may not have been performed
     - ``cfg_`` ready and valid outputs are low from the ``ctl_clk`` cycle after it is first sampled low until at most
       3 ``ctl_clk`` cycles after it is sampled high

A core reset abandons transactions on ``noc_`` and ``d2d_``. You must reset the adapter's slave interface with
``core_rst_n`` and reset or isolate the NoC's target interface, because the block does not answer requests that were
accepted before the reset and does not finish bursts that it had started. To stop traffic before a planned reset, set
``CONTROL.QUIESCE`` and wait for ``STATUS.IDLE``. The key store SRAM keeps its contents, but every key is marked
invalid, so you must write the keys again. After a core reset every region is invalid and must be initialised again,
and you must load fresh keys before you initialise a region that uses them, or that uses the tree key (key ID 0),
because a key used again with the same counters gives the same keystream.

The control reset alone never changes protection, because every configuration register lives in the core domain.

NoC port behaviour
------------------

The engine serves only whole, aligned 64-byte lines: ``awburst``/``arburst`` INCR (1), ``len`` 3, ``size`` 4 (16 bytes),
address bits [5:0] zero, and for a write all 16 strobe bits set on each of the four beats, with ``wlast`` on the fourth.
Beat *j* carries bytes 16\ *j* to 16\ *j*\ +15 of the line, byte 0 in ``wdata[7:0]``.

.. list-table:: Outcome of a request
   :header-rows: 1

   * - case
     - read outcome
     - write outcome
   * - any other burst, length, size, alignment, or a strobe bit low
     - ``arlen``\ +1 beats of zero data with SLVERR
     - all beats to ``wlast`` accepted, B with SLVERR
   * - ``CONTROL.ENABLE`` is 0
     - SLVERR, zero data
     - SLVERR
   * - key ID 0, or a key ID whose key has not been written since the last core reset
     - SLVERR, zero data
     - SLVERR
   * - the address is in no region that is both valid and ready
     - SLVERR, zero data
     - SLVERR
   * - the region has dropped a counter write-back since it was last initialised (below)
     - SLVERR, zero data, ``IRQ_STATUS.FILL_FAIL``
     - SLVERR, ``IRQ_STATUS.FILL_FAIL``
   * - the line has never been written since its region was initialised
     - OKAY, zero data, no line or MAC transfer
     - written normally
   * - a counter record that the request needs fails its check, or ``d2d_`` returns an error while it is fetched
     - SLVERR, zero data, ``IRQ_STATUS.FILL_FAIL``
     - SLVERR, ``IRQ_STATUS.FILL_FAIL``
   * - the line's MAC or stored key ID check fails, or ``d2d_`` returns an error for the line or its MAC
     - SLVERR, zero data, ``IRQ_STATUS.READ_FAIL``
     - ``d2d_`` error on the line or its MAC: SLVERR, ``IRQ_STATUS.WRITE_ERROR``
   * - normal
     - OKAY, the plaintext
     - OKAY after the line and its MAC are written to memory (both ``d2d_`` B responses returned)

A request that ends in SLVERR before it reaches memory changes nothing: no counter, MAC or memory line. A write that
fails in memory leaves its counter advanced, so the line reads back as SLVERR until it is written again.

Ordering at the NoC port:

- R responses are returned in the order in which their AR requests were accepted, whatever their IDs. B responses are
  returned in the order in which the AW requests were accepted.
- A write takes effect at its dispatch, which happens after its last W beat is accepted. A read takes effect when its
  AR is accepted and dispatched. Writes to the same line take effect in AW order. A read sees every write whose B
  response was sent before the read's AR was accepted, and no write whose AW was accepted after it. For a read and a
  write that overlap in time in any other way, the order is free: the read returns either the old or the new line,
  never a mixture.
- A second access to a line that has an access in flight waits until that access retires (read: its R beats sent;
  write: both ``d2d_`` B responses received).
- During a page stall (a minor-counter overflow, below) every request waits, and is served after the stall in order.
- A write of a key while lines under that key are in flight: the order is free; each line uses either the old or the
  new key throughout, and a line written under the old key no longer reads back (SLVERR). Write keys while traffic that
  uses them is quiesced.

Die-to-die port behaviour
-------------------------

The engine expects ordinary memory behind ``d2d_``: a read returns the data of the last write whose B response has been
returned. Read bursts may complete in any order, but the beats of one burst must not be interleaved with the beats of
another burst. ``d2d_bready`` is high outside reset. Every transfer uses INCR bursts of 16-byte beats.

.. list-table:: Transfers issued on ``d2d_``
   :header-rows: 1

   * - transfer
     - ID
     - address
     - beats
   * - data line read or write
     - ``{2'b00, entry[5:0]}``
     - the line address
     - 4
   * - line MAC read or write
     - ``{2'b01, entry[5:0]}``
     - the line's MAC slot (below)
     - 1
   * - tree walker: counter record read or write, line read or write during re-encryption, MAC slot writes
     - ``8'h80`` to ``8'h83``
     - as below
     - 5, 4 or 1

A line MAC slot is 16 bytes, written with all strobes set. Bits [63:0] hold the tag and bits [69:64] the key ID under
which the line was written. Bits [127:70] are written as zero and ignored when read. A counter record is 128 bytes: the
64-byte counter block, then a 16-byte MAC slot with the block's tag in bits [63:0]. Bits [127:64] of that slot are
likewise written as zero and ignored when read. Records are read as 5-beat bursts.

Memory layout of a region
-------------------------

A region has a base *B*, a level count *L* (1 to 4) and a metadata base *M*. Its size is
*S* = 2\ :sup:`12+6(L-1)` bytes (4 KB, 256 KB, 16 MB or 1 GB). *B* must be aligned to *S* and *M* to 4 KB; the metadata
occupies *S*/4 + *L*\ ·\ *S*/32 bytes from *M* and must lie outside every region. For a line at address *A*, with offset
*o* = *A* − *B* and line number *n* = *o*/64:

.. list-table:: Metadata addresses
   :header-rows: 1

   * - item
     - address
   * - MAC slot of line *n*
     - *M* + 16\ *n*
   * - counter record of level *k* (0 to *L*\ −1), block *b* = *o* / 2\ :sup:`12+6k`
     - *M* + *S*/4 + *k*\ ·\ *S*/32 + 128\ *b*

Level 0 blocks are the page counter blocks; block *b* at level *k* is child number *b* mod 64 of block *b*/64 at level
*k*\ +1. The single block at level *L*\ −1 is authenticated by the region's root counter.

Cryptography
------------

The counter block of a 4 KB page is 512 bits: bits [31:0] the major counter's bits [31:0], bits [32+7\ *i* +: 7] the
minor counter of line *i* for *i* < 32, bits [287:256] the major counter's bits [63:32], and bits [288+7(\ *i*\ −32) +: 7]
the minor counter of line *i* for *i* ≥ 32. A tree node has the same format, its minor *i* counting writes of child *i*.
In memory, bits [127:0] of a block are beat 0.

Every AES-128 input block is built as follows (bit 127 is the most significant bit of the first byte of the FIPS-197
input, and the key's bit 127 likewise).

.. list-table:: AES input block
   :header-rows: 1

   * - bits
     - field
   * - [127:64]
     - major counter
   * - [63]
     - 0
   * - [62:56]
     - minor counter
   * - [55:22]
     - address bits [39:6] of the line or counter record
   * - [21:20]
     - kind: 0 line keystream, 1 line tag pad, 2 counter record tag pad
   * - [19:18]
     - keystream block number (0 for pads)
   * - [17:0]
     - 0

A line is encrypted by XOR: beat *j* of the ciphertext is beat *j* of the plaintext XOR the AES output of keystream block
*j*, under the line's counter (the page block's major counter and the line's minor counter).

A tag is a Carter-Wegman MAC over the eight 64-bit words of a line's ciphertext or of a counter block, word 2\ *j* being
bits [63:0] of beat *j* and word 2\ *j*\ +1 bits [127:64]. With hash key *h*, accumulator *a* = 0, and for each word *w*
in order *a* = (*a* XOR *w*) · *h* in GF(2\ :sup:`64`) modulo *x*\ :sup:`64` + *x*\ :sup:`4` + *x*\ :sup:`3` + *x* + 1
(bit *i* is the coefficient of *x*\ :sup:`i`), the tag is *a* XOR bits [63:0] of the pad's AES output.

- A line's pad uses kind 1 with the line's counter, under the line's key.
- A counter record's pad uses kind 2 with the record address and the parent's major counter and its minor for this
  child, or for the top block the root counter as major and 0 as minor, under key ID 0.

A key is 256 bits: bits [127:0] the AES-128 key, bits [191:128] the hash key *h*, bits [255:192] reserved (write zero).
Key ID 0 is the tree key and cannot be used by NoC requests.

Minor counters start at 0, which means that the line has not been written under the current major counter. A write
increments the line's minor counter before encryption, so a written line has a minor counter from 1 to 127.

Overflow and initialisation
---------------------------

A write to a line whose minor counter is 127 starts a page stall: the engine sets ``IRQ_STATUS.PAGE_OVERFLOW`` and
``OVERFLOW_PAGE``, waits until no access to the page is in flight, then re-encrypts every written line of the page
under the next major counter with minor counter 1, under the key ID stored in its MAC slot. A line that fails its check
is left as it is, so it still fails under the new major counter, and ``IRQ_STATUS.REENCRYPT_FAIL`` is set. A ``d2d_``
error on the read of a line or its MAC slot counts as a failed check. A ``d2d_`` error on the write of a re-encrypted
line or its MAC slot sets ``IRQ_STATUS.META_WRITE_ERROR`` and ``IRQ_STATUS.REENCRYPT_FAIL``, and the line then reads
as SLVERR until it is written again. Unwritten lines stay at minor 0. The stall then ends and the write is performed.

When a counter record is written back, its parent's minor counter for it is incremented. If that minor is 127, the
parent's major counter is incremented, every minor counter of the parent is cleared, the MAC of each of its 64 children
is computed again under the new counter (a child that fails its check under the old counter is left as it is, and
``IRQ_STATUS.REENCRYPT_FAIL`` is set), ``IRQ_STATUS.NODE_OVERFLOW`` is set, and the increment is then made. The re-MAC
writes only each child's 16-byte MAC slot, as one beat at the record address + 64.

A write-back is dropped when a counter record above the block fails its check or ``d2d_`` returns an error while it is
read, when ``d2d_`` returns an error for any write of the write-back, or when the block's level is beyond its region's
``LEVELS``. The engine then sets ``IRQ_STATUS.META_WRITE_ERROR`` and drops every counter block of that region from its
cache. From then on every request to the region gets SLVERR with ``IRQ_STATUS.FILL_FAIL`` until you initialise the
region again with ``START`` (with fresh keys, as below), because memory can still hold records of the region that
check under older counters. A request that is already in flight when the write-back is dropped may still complete
normally. Every line written to the region before the drop is lost.

Writing ``INIT_CONTROL`` with ``START`` initialises a region: the engine clears the region's ``READY`` bit at once,
drops the region's counter blocks from its cache, advances the region's root counter by one, and writes every counter
record of the region with zero counters and a valid tag. ``REGION.CONFIG.READY`` is then set and
``IRQ_STATUS.INIT_DONE`` is raised. Before you start a region that has held data again, load fresh keys for the key IDs
that its lines used, because a key used again with the same counters gives the same keystream. Its counter records are
tagged under the tree key with pads that depend only on the record's address and its parent's counters, so also move
the region's metadata to addresses that no record has used under the current tree key, or else load a fresh tree key
and start every region again. Requests to the region get SLVERR until it is ready. Any write to a region's
``BASE_LO``, ``BASE_HI``, ``META_LO``, ``META_HI`` or ``CONFIG`` clears its ``READY`` bit, whatever its strobes.

A ``d2d_`` error on the write of a counter record during initialisation sets ``IRQ_STATUS.META_WRITE_ERROR``.
``READY`` and ``INIT_DONE`` are still set, and a fill that needs that record fails with ``IRQ_STATUS.FILL_FAIL``.

Counter blocks of a region that are still cached when its base, metadata base or ``LEVELS`` change are written back
under the register values at the time of the write-back, until ``START`` drops them from the cache.

Registers
---------

Registers are 32 bits wide at 4-byte aligned offsets; a write with any strobe bit low is performed on the enabled bytes.
A read of an unmapped offset returns 0 with OKAY, and a write to it is ignored. A read of a WO register returns 0. A
write takes effect before its B response is sent, so a NoC request accepted after that B response sees the new value.
The port serves one transfer at a time, reads first. A transfer that the port has accepted when ``core_rst_n`` is
asserted is still answered, with SLVERR (and zero data for a read); the registers are reset in any case.

.. list-table:: Control and status registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D454501
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``: serve NoC requests; [1] ``QUIESCE``: accept no new NoC request
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``IDLE``: no accepted request is unanswered and the walker is idle; [1] ``INIT_BUSY``; [2] ``STALL``: a page
       or node stall is in progress; [3] ``WALKER_BUSY``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``PAGE_OVERFLOW``; [1] ``NODE_OVERFLOW``; [2] ``WRITE_ERROR``; [3] ``META_WRITE_ERROR``;
       [4] ``REENCRYPT_FAIL``; [5] ``FILL_FAIL``; [6] ``INIT_DONE``; [7] ``READ_FAIL``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits; ``irq`` is the OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``
   * - 0x014
     - ``LATENCY``
     - RO
     - 0
     - [7:0] keystream latency in cycles of the most recent sampled read (below)
   * - 0x018
     - ``OVERFLOW_PAGE``
     - RO
     - 0
     - [27:0] address bits [39:12] of the page of the last page overflow
   * - 0x01C
     - ``KEY_CONTROL``
     - WO
     - 0
     - [5:0] key ID; [31] ``WRITE``: store ``KEY_DATA0`` to ``KEY_DATA7`` as that key and mark it valid
   * - 0x020 to 0x03C
     - ``KEY_DATA0`` to ``KEY_DATA7``
     - WO
     - 0
     - ``KEY_DATA``\ *i* holds key bits [32\ *i*\ +31:32\ *i*]
   * - 0x040
     - ``INIT_CONTROL``
     - WO
     - 0
     - [2:0] region; [31] ``START``: initialise the region; ignored while ``STATUS.INIT_BUSY``
   * - 0x044, 0x048
     - ``KEY_VALID_LO``, ``KEY_VALID_HI``
     - RO
     - 0
     - valid bits of key IDs 0 to 31 and 32 to 63
   * - 0x050
     - ``COUNT_READS``
     - RO
     - 0
     - each accepted read once, refused and malformed ones included
   * - 0x054
     - ``COUNT_WRITES``
     - RO
     - 0
     - each accepted write once, refused and malformed ones included
   * - 0x058
     - ``COUNT_MISSES``
     - RO
     - 0
     - each page-block fill that a request hands to the walker, a fill that fails included
   * - 0x05C
     - ``COUNT_FAILS``
     - RO
     - 0
     - each read that sets ``READ_FAIL``, each fill that sets ``FILL_FAIL``, and each line or child record that a
       re-encryption or re-MAC leaves unchanged

The four ``COUNT_`` registers wrap from 2\ :sup:`32`\ −1 to 0.

.. list-table:: Region registers, region *r* at 0x100 + 0x20\ *r*
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - +0x00
     - ``BASE_LO``
     - RW
     - 0
     - [31:12] base address bits [31:12]
   * - +0x04
     - ``BASE_HI``
     - RW
     - 0
     - [7:0] base address bits [39:32]
   * - +0x08
     - ``META_LO``
     - RW
     - 0
     - [31:12] metadata base bits [31:12]
   * - +0x0C
     - ``META_HI``
     - RW
     - 0
     - [7:0] metadata base bits [39:32]
   * - +0x10
     - ``CONFIG``
     - RW
     - 0
     - [2:0] ``LEVELS`` (1 to 4); [8] ``VALID``; [9] ``READY`` (RO)
   * - +0x18, +0x1C
     - ``ROOT_LO``, ``ROOT_HI``
     - RO
     - 0
     - root counter

Where regions overlap, the lowest-numbered region that is both valid and ready serves the request.

``LATENCY`` samples a read that is dispatched in the cycle of its AR handshake while no sample is in progress. A read
that waits for an earlier request or is replayed is not sampled, and neither is a refused or malformed read or a read of
a zero line. The count runs from the cycle in which the read's AR handshake takes place (cycle 0) to the first cycle in
which the engine is ready to accept that read's data from ``d2d_``. With a memory that answers at once, that is the
cycle of the first ``d2d_`` R handshake of the read. The design value on an idle engine with the counter block cached is
26, and 25 with four round units.

Interrupt
---------

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. You clear a cause by writing 1 to its
``IRQ_STATUS`` bit. A cause that is raised in the same cycle as it is cleared stays set.
