Sinuvel-AM interface
====================

This page gives what can be seen at the ports of ``am_engine`` and ``am_tile`` and in
the engine's registers. Field layouts of hit, lane, road and track words are in the
specification (Sinuvel-AM specification, Data formats).

Engine ports
------------

All ports but the APB group and ``apb_pclk`` are synchronous to ``clk``. Streams follow
valid/ready: a word moves in a cycle where both are high, and a valid word is held
unchanged until it moves.

==================  ======  =====  ===========================================
Port                Dir     Bits   Meaning
==================  ======  =====  ===========================================
clk                 in      1      core clock, 740.7 ps
rst_n               in      1      core reset, active low, asynchronous
hit_valid           in      6      one per layer
hit_data            in      192    layer l in bits 32l+31:32l
hit_ready           out     6      registered
track_valid         out     1      registered
track_data          out     128    registered
track_ready         in      1
apb_pclk            in      1      APB clock, 10 ns, asynchronous to clk
apb_presetn         in      1      APB reset, active low, asynchronous
apb_psel            in      1
apb_penable         in      1
apb_pwrite          in      1
apb_paddr           in      24     byte address, bits 1:0 ignored
apb_pwdata          in      32
apb_prdata          out     32     valid while apb_pready is high
apb_pready          out     1
apb_pslverr         out     1      valid while apb_pready is high
scan_en             in      1      scan shift enable
scan_in             in      10     chain inputs
scan_out            out     10     chain outputs, undefined outside shift
==================  ======  =====  ===========================================

Tile ports
----------

All tile ports are synchronous to ``clk``, and every one is registered inside the tile
except ``road_ready``, which selects what the road output register and its skid
register load, because a registered ready would send words twice.

==================  ======  =====  ===========================================
Port                Dir     Bits   Meaning
==================  ======  =====  ===========================================
clk                 in      1
rst_n               in      1      synchronous reset from the top's reset pipeline
bc_lane             in      84     six broadcast lanes
bc_stop             out     6      one per layer
road_valid          out     1
road_last           out     1      end-of-event word, carries no road
road_parity         out     1      event parity of the road
road_pattern        out     11     pattern ID
road_mask           out     6      layer mask when the road fired
road_definition     out     64     pattern definition
road_ready          in      1
cfg_valid           in      1      one-cycle command strobe, this tile selected
cfg_write           in      1
cfg_addr            in      14     {memory[3:0], row[7:0], word[1:0]}
cfg_wdata           in      32
cfg_rvalid          out     1      one-cycle read response
cfg_rdata           out     32     zero when cfg_rvalid is low
scan_en             in      1
scan_in             in      1
scan_out            out     1
==================  ======  =====  ===========================================

Configuration commands
~~~~~~~~~~~~~~~~~~~~~~

The engine sends at most one command every 8 cycles, and a read only when no read is
outstanding.

===========  ===================================================================
memory       Command
===========  ===================================================================
0 to 5       bin table of layer 0 to 5
6 to 9       definition memory of bank 0 to 3
14           write: clear all ten memories to zero (done within 260 cycles; other
             commands are not sent meanwhile); a read returns zero
15           status registers, read only, in word 0 of row 0 (dropped roads,
             saturating) and row 1 (roads sent, ``last`` words not counted,
             wrapping); other words and rows read zero
===========  ===================================================================

A write of word 0, 1 or 2 of memory codes 0 to 9 stores the data in the staging
register at bits 32w+31:32w. Any write to code 14 starts the clear.
A write of word 3 writes the row ``{cfg_wdata, staging}`` into the memory. A read returns
bits 32w+31:32w of the row in ``cfg_rdata`` with ``cfg_rvalid``, 2 to 6 cycles after the
command (5 as built). A write to an undefined memory code is ignored; a read of one returns zero.

Engine registers
----------------

The register space lies at ``apb_paddr[23:16]`` = 0. Registers are in the ``clk``
domain and are reset by ``rst_n`` only.

=========  ===========  ======  ===================================================
Address    Name         Access  Fields
=========  ===========  ======  ===================================================
0x000000   CTRL         RW      bit 0 enable, bit 1 clear (writing 1 clears all
                                memories; reads 1 until done), reset 0
0x000004   THRESHOLD    RW      bits 15:0 chi-square limit, reset 0xFFFF
0x000008   STATUS       RO      bit 0 fitter idle (nothing queued, in flight or
                                counted), bit 1 ingress idle (no event admitted and
                                unfinished; words waiting for the other layers do
                                not count)
0x00000C   FIT_DROPS    RO      roads dropped by the fitter (fewer than five layers)
0x000010   HIT_DROPS    RO      hits dropped by the hit store (capacity)
0x000014   TAG_ERRORS   RO      words discarded or events cut by the tag check
0x000018   TRACKS       RO      tracks sent, end-of-event words not counted,
                                counted when the word leaves the port
0x00001C   EVENTS       RO      end-of-event words sent, counted when the word
                                leaves the port
0x001000   CONSTANTS    RW      fitter constants: row in bits 11:4, word in bits 3:2
=========  ===========  ======  ===================================================

Bits not listed read as zero, and writes to them are ignored. Counters are 32 bits and
wrap. The tile window lies at ``apb_paddr[23]`` = 1:

=========  ===================================================================
Bits       Field
=========  ===================================================================
22         write to every tile at once (reads take tile 0)
21:19      zero; any other value is an error
18:16      tile
15:12      memory code, as in the tile's configuration commands
11:4       row
3:2        word
=========  ===================================================================

Constants and tile memories use the same staging rule as the tile: words 0 to 2 are
staged and word 3 writes the row. Each tile has one staging register shared by all its
memory codes, and a write to every tile sets every tile's. The constants memory has a
staging register of its own. ``CTRL.clear`` zeroes the ten memories of every tile and
the constants memory, and leaves ``THRESHOLD`` and the counters alone. Each APB transfer waits for its result, so a read
returns the memory's contents at the time of the transfer.

``apb_pslverr`` is set, and the transfer has no effect, for a write to a memory or to
``THRESHOLD`` while ``CTRL.enable`` is set, a memory read while it is set, a write of
``CTRL`` with the clear bit while it is set, a write to a read-only register or to a
tile's code 15, and any address not listed. A read of a tile's code 15 is served at any
time. Tile codes 10 to 13 are passed to the tile, which ignores them, under the memory
rules, and so is a read of code 14. A read that errs returns zero. While a clear runs,
tile and constants accesses wait for its end and register accesses do not. A write to a
tile's code 14 is a clear as well, and the next tile or constants access waits 280
cycles after it.
``CTRL.enable`` may be set while a clear runs, or in the same write as the clear bit.
Events that meet the clear see partly cleared memories, and each still ends with its
end-of-event word. A tile
or constants read that gets no answer within 1,023 cycles ends with ``apb_pslverr`` and
zero data.

Requests that meet
------------------

Two IDs on one bitmap word
  A bank applies one ID a cycle in the order its round-robin grants them. Updates of one
  word in consecutive cycles see each other through forwarding, so the final mask is the
  OR of all layer bits whatever the order, and the road fires on the update that brings
  the fifth layer. Which layer's update that is may vary; the road's mask carries the
  five bits set at that moment.

Roads of two tiles in the merge
  Order is free. Each arbiter is round-robin, and a road waits at most three grants of
  its 4:1 arbiter and one of the 2:1 arbiter. Tracks of an event can leave in any order;
  the end-of-event word always comes after all of them.

Roads of two events in a tile
  The tile sends every road of its oldest unfinished event, then that event's ``last``
  word, then the next event's roads. A road never passes a ``last`` word.

A configuration access while the engine runs
  Register reads are served at any time. Memory and ``THRESHOLD`` writes and memory reads
  end with ``apb_pslverr`` and change nothing. Clearing ``CTRL.enable`` stops the ingress
  from accepting new hit words; events already accepted complete and their tracks
  leave. An event whose words were only partly accepted waits with ``hit_ready`` low and
  completes after ``CTRL.enable`` is set again. Events still in flight when
  ``THRESHOLD``, a memory row or ``CTRL.clear`` is written may see the old or the new
  contents, and each still ends with its end-of-event word.

Hits of event e+2 while half e is held
  The ingress does not start event e+2 until the fitter has released half e. The words
  of e+2 wait in the skid buffers with ``hit_ready`` low.

A full road queue
  A road of an earlier event in a full queue stalls the bank; a full queue of the
  bank's current event drops the new road and counts it in the tile's dropped-road
  register.

A full hit-store half
  The hit is dropped and counted in ``HIT_DROPS``; the rest of the event is stored.
