Sinuvel-AM specification
========================

Sinuvel-AM is the pattern-matching and track-fitting engine of one track-trigger
chip. Hits from six detector layers enter at the bottom of the engine. Their
superstrips are broadcast up a central spine to eight pattern tiles, and every tile
compares them with its 2,048 stored patterns. A pattern that finds hits on at least
five of its six layers becomes a road. The roads return to one linearized fitter in a
band across the middle of the engine, which fits the stored hits of each road and sends
the good fits out as tracks at the top.

The engine is built in two levels: the tile ``am_tile``, hardened once and placed
eight times as ``u_tile0`` to ``u_tile7``, and the top ``am_engine``. The process is
ASAP7, the core clock ``clk`` runs at 1.35 GHz (740.7 ps) at the SS corner (0.63 V,
100 C), and configuration arrives over APB on its own clock ``apb_pclk`` at 100 MHz.

Ports, registers and the outcome of requests that meet on one resource are in the
interface description (Sinuvel-AM interface). This document covers the operation, the
sizes and the physical plan.

Data formats
------------

A hit word is 32 bits. An event that has no hit on a layer still sends one word on that
layer, with ``empty`` and ``last`` set. A word with ``empty`` set carries no hit, only
the end of event when ``last`` is set.

==========  =======  ==================================================
Bits        Field    Meaning
==========  =======  ==================================================
9:0         ss       superstrip
15:10       fine     fine coordinate inside the superstrip
29:16       tag      event tag
30          empty    the word carries no hit
31          last     last word of this event on this layer
==========  =======  ==================================================

Event tags count up modulo 2^14, but the link may skip values. Tag ``a`` is older than
tag ``b`` when ``(b - a) mod 2^14`` lies in 1 to 8191.

The fitter's coordinate of a hit is the 16-bit unsigned value ``{ss, fine}``. A layer
with no stored hit takes its superstrip centre ``{ss, 6'b100000}``.

A broadcast lane is 14 bits, and the six lanes make the 84-bit broadcast
(``bc_lane[14*layer +: 14]``).

==========  =======  ==================================================
Bits        Field    Meaning
==========  =======  ==================================================
9:0         ss       superstrip
10          parity   event parity, the low bit of the ingress event count
11          empty    no hit in this word
12          last     end of event on this layer
13          valid    the lane carries a word in this cycle
==========  =======  ==================================================

A road word leaves a tile as separate ports (``road_*``). Its pattern definition is
64 bits: six 10-bit superstrips, layer 0 in bits 9:0 up to layer 5 in bits 59:50, and
the 4-bit subsector in bits 63:60.

A track is 128 bits. Parameters are two's complement.

============  ==========  ==================================================
Bits          Field       Meaning
============  ==========  ==================================================
15:0          p0          parameter 0 (likewise p1 to p4 in bits 79:16)
95:80         chi2        chi-square, unsigned
109:96        tag         event tag
112:110       tile        tile that sent the road
123:113       pattern     pattern ID inside the tile
126:124       missing     layer without a stored hit, 6 when none is missing, 7 in
                          the end-of-event word
127           end         end-of-event word
============  ==========  ==================================================

Every event ends with exactly one end-of-event word after all its tracks. That word has
``end`` = 1, ``missing`` = 7, the event tag, and zeros elsewhere. A track never has
``end`` set, so an event without tracks is a lone end-of-event word.

Pattern IDs
-----------

A tile numbers its 2,048 patterns with 11-bit IDs. The ID's fields address the
memories directly.

=========  ===========================================================
ID bits    Use
=========  ===========================================================
1:0        bitmap bank and road queue (bank)
4:2        slot inside a bitmap word
10:5       bitmap word
2          half of a definition row (0: bits 63:0, 1: bits 127:64)
10:3       definition row
=========  ===========================================================

Tile operation
--------------

Input registers and layer queues
  The six lanes are registered at the pin edge. Each valid lane word enters its layer's
  queue of 11 words. ``bc_stop[layer]`` is a register that is set while that queue
  holds 3 or more words. At most 8 words can still arrive after the stop is raised
  (see the stop path under Broadcast), so a queue never overflows. The threshold of 3
  is enough because the first word after the stop falls arrives 7 cycles later, and
  the lookup spends at least 4 cycles on every word with a hit. ``bc_stop`` is also
  set on every layer from the first clock edge in reset and during the bitmap clear.

Bin lookup (one per layer)
  The lookup takes one word at a time from its layer queue. A word with ``empty`` set
  does no lookup. Otherwise the superstrip selects a home row and a 2-bit tag:

  .. code-block:: text

     tag      = ss[9:8]
     home_row = ss[7:0] ^ {ss[9:8], ss[9:8], ss[9:8], ss[9:8]}

  A bin-table row holds nine entries and a link field:

  ===========  ==============================================================
  Bits         Field
  ===========  ==============================================================
  13e+10:13e   entry e (e = 0 to 8): pattern ID in bits 10:0, tag in bits 12:11
  123:117      link offset: the next row is (row + offset) mod 256, 0 for none
  127:124      count: entries 0 to count-1 are in use (0 to 9)
  ===========  ==============================================================

  The lookup reads the home row, emits the ID of every used entry whose tag equals the
  hit's tag, and follows the link to the next row, where it does the same, until a row
  has no link. Each emitted ID goes into the crossbar queue of its bank (ID[1:0]). The
  lookup of a word with ``last`` set is followed by an end marker into all four bank
  queues of its layer, after all its IDs. The lookup emits at most one ID per bank in a
  cycle, in row order and then entry order, so a row with three IDs of one bank takes
  three cycles. The loader (below) keeps every row to three IDs of one bank, and the
  hardware handles a row that breaks this rule correctly, in more cycles. End markers
  go out per bank as soon as that bank's IDs of the last row are out.

  Bin rows are packed densely, so a row that continues one bin's chain can be the home
  row of other superstrips, and the lookup then also returns their entries with the same
  tag. These false IDs set false layer bits. The tile therefore fires a superset of the
  true roads, and the fitter drops the false ones (see Fitter).

Crossbar
  Each layer keeps one queue per bank (24 queues of 8 entries). The depth of 8 is the
  smallest that keeps the bank-stress rate of the tile testbench at 4.0 updates a
  cycle. Each bank takes at most one entry a cycle, round-robin over the layers. A busy
  bank therefore does not block a layer's IDs for other banks. The lookup stalls while any of its four bank queues
  lacks room for the IDs of the row in hand.

Bitmap banks (four)
  Each bank owns one 64x64 register file. A word holds eight 6-bit layer masks (slot s
  in bits 6s+5:6s) and a 16-bit event tag in bits 63:48. The bank keeps a 16-bit event
  count. Applying ID i from layer l:

  1. Read word i[10:5].
  2. If its tag differs from the event count, take all masks as zero.
  3. Set bit l of mask i[4:2], and write the word back with the event count as tag.
  4. If the mask had fewer than five bits set and now has five, fire a road: push
     (ID, new mask, event parity) into the bank's road queue.

  A read, modify and write take two cycles, and a bank applies one ID every cycle. An
  update that reads a word that the previous update is writing takes the new value by
  forwarding. A pattern therefore fires at most once per event, and never misses its
  road, since false bits only add to a mask.

Event control
  A bank finishes event e before it applies an ID of e+1. A layer queue whose head is
  the end marker of e waits until the heads of all six of the bank's layer queues are
  end markers of e. The bank then drops the six markers, increments its event count
  and toggles its parity. The markers are taken into per-layer flags, so a boundary
  costs no cycle: in the boundary cycle the bank already applies an ID of e+1. The banks pass event boundaries independently, so an
  unbalanced event in one bank does not hold the others.

  After reset each bank clears its 64 words to zero (one word a cycle, 64 cycles) with
  ``bc_stop`` set. When its 16-bit event count wraps to zero, the bank clears the 64
  words again before it applies the first ID of the new event, so a stale tag can never
  match. A word of zeros reads as empty for any event count.

Road queues and read (four)
  Each bank has a road queue of 16 entries (ID, mask, parity). A fired road that finds
  the queue full stalls the bank when the queue holds any road of an earlier event,
  since those roads leave once the fitter reaches them. When the queue is full with
  roads of the bank's own event, the new road is dropped and counted. The
  specification allows at most 16 roads per bank and event, so a drop marks an event
  beyond the specified workload.

  A 4:1 round-robin arbiter drives the road port. It grants only roads of the tile's
  oldest unfinished event. Once every bank has passed that event and every road of it
  has left, the tile sends one word with ``road_last`` set and that event's parity
  (pattern, mask and definition zero), and the next event becomes the oldest. Roads of
  a later event wait in their bank queues until then. The granted road reads
  definition memory b (row ID[10:3], half ID[2]) on its way to the road output
  register. A skid register sits behind the output register, and a word goes straight
  into the output register when the skid is empty. ``road_ready`` only selects what the
  output register and the skid's valid bit load, so it drives a single register.
  Behind the bank queues the road path holds up to two more roads while ``road_ready``
  is low, and a new road is granted only while at most one word is in the output
  register, the skid and the two-cycle definition read. A tile therefore sends at most
  one road every three cycles, well above its share of the fitter's rate.

Configuration port
  Loads and reads the six bin tables and four definition memories, 32 bits at a time,
  through a 96-bit staging register, and clears all ten memories on command. See the
  interface description.

Engine operation
----------------

Ingress (bottom strip)
  Each layer's stream enters a two-word skid buffer, so ``hit_ready`` is a register.
  The ingress keeps an event count, whose low bit is the event parity, and admits one
  event at a time on all six layers together:

  1. The event can start when the hit-store half of its parity is free, when every
     layer has finished the previous event, and when every layer has a word waiting.
  2. If the six waiting words do not carry one tag, the newest tag is the one that no
     other waiting tag is newer than. Every layer whose waiting word is older loses that
     word, counted as one tag error, and the comparison repeats with the next words
     until all six agree. Waiting tags that do not fit within 8,192 consecutive values are
     outside the specification.
  3. The six layers then stream their words independently until each has passed its
     word with ``last``.

  A word whose tag differs from the event's tag in the middle of an event ends that
  layer's event: the ingress sends a word with ``empty`` and ``last`` in its place, counts
  one tag error, and keeps the word for the next event. After a reset the first event may
  therefore be incomplete on some layers, and the layers realign without help from the
  link.

  A layer issues a word in a cycle when its word is admitted, no tile has set its stop
  bit, and the hit store has not set its stop bit. The issuing register is the ingress
  register, the reference point for broadcast latency. Each issued word goes out on the
  broadcast lane of its layer, and its fine coordinate and the event tag go to the hit
  store. While ``CTRL.enable`` is clear or the core is in reset, ``hit_ready`` is low.

Broadcast
  Station S1 (in the spine between rows 1 and 2) registers the 84 lanes and feeds tiles
  0 to 3. Station S2 (in the band) registers them again and feeds tiles 4 to 7 and the
  hit store. A word issued by the ingress register in cycle t is in the input register of
  tiles 0 to 3 in cycle t+2, and of tiles 4 to 7 in cycle t+3, which meets the limit of
  three cycles. The fine coordinates and the tag (50 wires: six 6-bit fine
  coordinates and the 14-bit tag) take the same two registers to the hit store.

  The stop bits of tiles 4 to 7 are ORed into a register at S2, that is ORed with the
  stop bits of tiles 0 to 3 into a register at S1, and the ingress reads the result.
  A tile's stop register set in cycle t stops the ingress from cycle t+3 on. Counting
  the words in the stations, at most 8 words arrive at a tile after its stop is set.

Hit store (band)
  Each layer has a directory and a hit list, each a 256x64 SRAM, and both are split into
  two halves by event parity (address bit 7). The directory holds one 8-bit entry for
  each of the 1,024 superstrips: bit 7 valid, bits 6:0 a hit-list row. A directory
  row is ``{parity, ss[9:3]}`` and its entry ``ss[2:0]`` sits in bits 8e+7:8e. A
  hit-list row holds up to eight fine coordinates of one superstrip (slot k in bits
  6k+5:6k, in arrival order) and their count in bits 51:48.

  A directory row that has not been written in the current event reads as empty: one
  valid bit per directory row, layer and half (1,536 registers) is cleared when the half
  is released. Storing a hit reads the directory row; a new superstrip takes the next
  free hit-list row and writes it whole, and a known one reads its hit-list row and
  writes it back with the new slot. A layer stores one hit at a time. Each layer has an
  input queue of 16 words and raises its stop bit at 8.

  The capacity of one layer in one event is 128 superstrips and 8 hits per superstrip.
  A hit to a superstrip that already holds eight hits, or to a new superstrip when 128
  are stored, is dropped and counted in ``HIT_DROPS``; later hits to stored superstrips
  are still kept. Dropping is chosen because stopping there would hang
  the ingress. The end of event is stored as a flag per layer and half, and the
  14-bit tag per half.

Road merge (spine and band)
  Each tile's road port feeds a skid register beside its arbiter. A 4:1 round-robin
  arbiter serves tiles 0 to 3 and another tiles 4 to 7, each with an output register,
  and a 2:1 round-robin arbiter feeds the fitter's input register. Each merge stage
  passes a word only if its parity is the fitter's current event parity, so a tile that
  has moved on never blocks a shared stage. The merge adds the 3-bit tile number. A road
  word in a tile's output register in cycle t reaches the fitter's input register in
  cycle t+3 at the earliest, against a limit of four.

Fitter (band, around the monitor)
  The fitter works on one event at a time, in event order. It starts event e when e's
  end of event is stored on all six layers and event e-1 is done. It takes roads from
  its input register; a ``last`` word counts one tile as finished with e.

  For each road it reads all six layers' superstrips from the hit store, ignoring the
  road's mask. Let n_l be the number of stored hits in the road's superstrip on layer l.
  A road with fewer than five layers where n_l > 0 is dropped and counted in
  ``FIT_DROPS``. Otherwise the combinations are the index vectors (i_0 .. i_5), with
  i_l in 0 to max(n_l, 1) - 1, in counting order with layer 0 the fastest, and the
  first eight of them are fitted. The coordinate of layer l is ``{ss_l, fine}`` of hit
  i_l, or the superstrip centre when n_l = 0.

  A fit takes six cycles. In cycle k (0 to 5) it reads constants row
  ``subsector * 16 + k``, which holds six signed 16-bit coefficients c_{k,0..5} (layer l
  in bits 16l+15:16l) and a signed 16-bit offset o_k in bits 111:96, and six
  multiply-accumulates give

  .. code-block:: text

     acc_k = o_k * 2^16 + sum over l of c_{k,l} * x_l        (exact, 36-bit signed)
     v_k   = saturate to 16 bits signed of floor(acc_k / 2^16)

  p0 to p4 are v_0 to v_4, and v_5 is the constraint term t. A separate squarer gives
  ``chi2 = min(floor(t*t / 256), 65535)``. The combination with the smallest chi2 wins,
  the first one on a tie. If its chi2 is at most ``THRESHOLD``, the road becomes a track
  with the layer missing (or 6), the tile, the pattern and the event tag.

  When all eight tiles have sent ``last`` for e and the lookup of e's last road has
  returned, the fitter releases hit-store half e and moves to e+1, so the next event's
  lookups overlap the last fits of e. An end-of-event token follows e's roads down the
  fit pipeline and rides on the last row of e's last road, so the end-of-event word
  leaves after every track of e and costs no fit cycle. The order of tracks inside an
  event is free; it follows the merge.

  The hit store answers a lookup in five cycles, the last register sitting beside the
  fitter. The fitter keeps one lookup outstanding and two looked-up roads waiting, so a
  road with one combination still takes six cycles as long as the answer comes within
  five.

Track output (top strip)
  A registered 128-bit valid/ready port, with a skid register, so ``track_ready`` only
  steers the output register.

APB slave and configuration master (bottom strip)
  The APB slave runs on ``apb_pclk``. Each APB transfer crosses into ``clk`` by one
  four-phase request and acknowledge handshake through two-stage synchronizers, and
  the transfer ends (``apb_pready``) when the acknowledge returns. In ``clk`` the
  configuration master executes the request: a register access at once, a tile access
  as a command on the configuration bus up the spine (one register per row, a select per
  tile), and waits for its read data. Memories and ``THRESHOLD`` are written only while
  the engine is disabled.

Loader rules
------------

The pattern loader is software (the reference model has one). It assigns the IDs,
builds the bin tables, and refuses a pattern bank that breaks these rules:

* Bins are built in order of (home row, tag), and each bin's IDs in ascending order.
  An entry goes at the end of its bin's chain, which starts at the home row: it fills
  the current row, follows an existing link, or else links to the first row after the
  current one with fewer than nine entries, at an offset of 1 to 127. A row has one
  link, so chains of different bins can merge.
* Every row holds at most three IDs of one bank, counting all entries whatever their
  tag.
* IDs are numbered so that patterns that share superstrips on several layers spread
  over the banks. The loader groups patterns by their superstrips on layers 0 to 4,
  larger groups first and ties in order of first appearance, and gives the members of
  a group consecutive IDs from 0 with no gaps. Nine similar patterns then take at most
  three IDs of one bank, and the bank that takes three is the bank of the group's first
  ID, so it moves on by one from one nine-member group to the next rather than from
  layer to layer, because similar patterns share rows on every layer.
* A chain is at most four rows long, counted from every used bin's home row to the end
  of its list.

The rules are checked on the finished tables, and the loader refuses a bank that breaks
one rather than search for another layout. A row with a count above nine, or a chain
that loops, is undefined.

Throughput
----------

The target is one hit per layer every 16 cycles. In the nominal workload each hit's bin
holds nine patterns, so six hits (one per layer) bring up to 54 IDs in 16 cycles. With
at most three IDs of one bank in a row, the busiest bank takes 6 x 3 = 18 IDs in the
worst row pattern, but the rotation gives each bank 13 or 14 IDs on average, against 16
cycles. The crossbar queues (8 per layer and bank) and the per-bank event boundary let
the remaining imbalance average out over several hits. Overflow rows and false matches
use the rest of the margin, and beyond that the stop bits throttle the ingress.

The fitter needs six cycles per combination. An event with h hits per layer arrives in
16h cycles, which leaves room for 16h / 6 = 2.67h combinations, false roads included.

The nominal workload, which the testbench measures, has eight hits per layer per event,
two true tracks per event, and bin rows loaded with nine IDs each for every superstrip
that is hit. The figures are:

* ``hit_cycles``: cycles per accepted hit per layer over the sustained workload, with
  the source offering a word on every layer in every cycle. Limit 16.
* ``fit_cycles``: cycles per fit while the fitter has roads waiting. Limit 6.
* ``bitmap_updates``: peak sustained updates per cycle in one tile, in the bank-stress
  run of the tile testbench. Limit 4.0.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes through a reset
synchronizer of its own clock, and the other registers that a reset clears are reset
synchronously.

``rst_n`` resets the core: ingress, stations, tiles (through a reset pipeline of one
register per row up the spine), hit store, merge, fitter, track output, the registers
and the core side of the APB handshake. Tiles then clear their bitmaps for 64 cycles
with ``bc_stop`` set. The bin tables, definition memories and constants memory keep their
contents. While the core is in reset ``hit_ready`` and ``track_valid`` are
low: each is its port register ANDed with the output of a reset synchronizer of its own
(the track port's stands in the spine at y 480 to 492 um, where its wire to rst_n and
to the port both fit in a cycle), which asserts at once, so they fall with ``rst_n`` even before the first clock
edge, and an APB transfer stays pending (``apb_pready`` low) until the core has left
reset and executed it. A request that the reset interrupted is executed again from the
start, which repeats a write with the same value. A transfer that the core had already
executed when the reset came may end during the reset with its result, because the
core's response registers keep their value over ``rst_n``. The staging registers of the
tiles and of the constants memory keep their contents as well, so a row write executed
again after a reset still writes the words staged before it.

``apb_presetn`` resets only the APB slave and its side of the handshake. A transfer in
progress is abandoned. After the reset, the slave starts no request until the core has
dropped its acknowledge, so the handshake recovers by itself. Core state, registers and
memories are unchanged.

Minimum lengths: ``rst_n`` low for 48 ``clk`` cycles (36 ns, which also spans three
``apb_pclk`` periods so that the APB side sees the acknowledge fall), and
``apb_presetn`` low for 4 ``apb_pclk`` cycles. The first transfer may start in the first
cycle after either reset ends: the ports refuse it (``hit_ready`` low, ``apb_pready``
low) until the logic behind them is ready.

Clocks
------

``clk`` enters at the bottom edge on the spine axis. The top's clock tree reaches each
tile's clock pin early by the tile's own insertion delay, so registers on both sides of
every tile boundary see the same mean arrival. Port budgets count from that mean
arrival, so the hit and track port registers, 720 um apart, must lie within 30 ps of
it. ``apb_pclk`` stays in the bottom strip. ``apb_pclk`` may stop while no APB transfer is under way. Clock gates, synchronizers and SRAMs are
instantiated only through wrappers (``clock_gate``, ``sync_cell``, ``reset_sync``,
``sram_256x128``, ``sram_256x64``, ``regfile_64x64``).

Most of the power at 1.35 GHz went into clock pins that took an edge with nothing to
load, so both levels gate their clocks where an enable already exists. Every SRAM and
register-file clock runs only in a cycle with an access: the memory wrappers gate it
through ``clock_gate``, the register file's read and write clocks apart. A macro's read
data changes only on an access, so every read returns what it did with a free clock.

Registers that load under one enable form a group behind a clock gate of their own. The
gate's enable is exactly the group's load condition, with the synchronous reset ORed in
where the group has one, and the group has no hold multiplexers. A group stays on the
free clock when

- its registers load in every cycle, such as the bitmap banks' boundary and forwarding
  stages (``granted_first``, ``modify_first``, ``modify_near``, ``modify_far``), which
  record an event boundary even in a cycle without a grant,
- it is a boundary or port register: the tile's input and output registers, the spine
  stations, the road merge's tile buffers and the hit, track and APB port registers, so
  that the arrival band across the tile boundaries and the port budgets keep their
  margins,
- or it is too small to pay for its gate. A gate's clock pin costs about as much as two
  idle flops, so the tile gates groups of four registers or more and the top, whose
  enables are busier, groups of eight or more.

Every gate's test enable is ``scan_en``, so that all gates are open in shift mode.

The modes are ``func`` and ``shift`` (scan shift, every clock at 10 ns, ``scan_en`` at
1). Every register but the synchronizers' is a scan flop.
Chains stay inside one clock domain. Each tile stitches one chain; at the top, chain k
(0 to 7) is tile k's, chain 8 holds the top's ``clk`` registers and chain 9 its
``apb_pclk`` registers.

Floorplan
---------

The engine is 478.656 um wide and 768.96 um tall (277 x 1.728 um by 89 x 8.64 um,
aspect 1.61), 368,073 um2. The grid of 1.728 um by 8.64 um is a common multiple of the
site, the row height and every routing pitch, so every tile origin on it puts the pins of
all eight copies on the top's M4 and M6 tracks. From the bottom:

==============  ================  ==========================================================
Region          y (um)            Contents
==============  ================  ==========================================================
Bottom strip    0 to 17.28        hit and APB pins, ingress, APB slave, reset synchronizers
Row 1           17.28 to 172.8    ``u_tile0`` (R0, x 0), ``u_tile1`` (MY, x 254.016)
Plain channel   172.8 to 181.44   repeaters only
Row 2           181.44 to 336.96  ``u_tile2``, ``u_tile3``
Band            336.96 to 432.0   hit store, constants memory, road merge, fitter, monitor
                                  keep-out
Row 3           432.0 to 587.52   ``u_tile4``, ``u_tile5``
Plain channel   587.52 to 596.16  repeaters only
Row 4           596.16 to 751.68  ``u_tile6``, ``u_tile7``
Top strip       751.68 to 768.96  track pins and output stage
Spine           x 224.64 to       stations, stop OR tree, merge skid registers,
                254.016           configuration and reset pipeline
==============  ================  ==========================================================

The monitor keep-out is 50 um square on the spine axis at mid-height, x 214.328 to
264.328 and y 359.48 to 409.48: a placement blockage and routing blockages on M1 to M7.
The fitter, the densest switching logic and so the hot spot, sits around it.

The tile is 224.64 um by 155.52 um (130 x 1.728 by 18 x 8.64), 34,936 um2. Its ten
256x128 SRAMs stand in one row along the north edge in facing pairs, whose pin edges
share a channel of 4.32 um, and the four register files and the logic fill the southern
strip beside the east edge, where every pin lies. The row of SRAMs is 190 um long, so
the logic also takes the 34 um beside its east end, next to the pins. The left tiles
are placed R0 and the right ones MY, so one pin order serves both columns.

Sizes and margins
-----------------

Tile area. The SRAMs take 10 x 16.72 x 84 + 4 x 8.36 x 28 = 14,981 um2. With the cells
of the scan netlist and the taps the tile holds 20,497 um2 at the floorplan, and the
clock tree and the repairs bring it to about 21,070 um2 after routing. We count SRAMs,
cells and taps, but not fill or decap, against the outline. The first outline of
210.816 by 146.88 um (30,965 um2) ended at 68 to 69%, so the tile was resized to
34,936 um2, where the routed layout is at 60.3% against the target of 62%. From
placement to the routed layout the count grew by 0.7 points on both outlines, so the
floorplan check holds the placed tile to 55 to 61%, which leaves a point for the tree
and the repairs.

Engine size. Eight tiles of about 35,000 cells and a top of about 51,000 give about
330,000 cells, with 8 x 14 + 13 = 125 SRAMs. The top is larger than its estimate of
35,000 because the fitter alone takes about 15,000 cells.

Broadcast. A lane word leaves the ingress register in cycle t, S1 in t+1, and is in the
input registers of tiles 0 to 3 in t+2 and of tiles 4 to 7 in t+3, against the limit of
three cycles. The longest hop, from S2 to the pins of tile 6, is 444 um in the routed
layout and meets the period with about 125 ps to spare at SS.

Stop. A tile that raises its stop in cycle t stops the ingress from cycle t+3 on. The
words issued up to then, together with those in the stations, are at most 8, which the
8 free words of the 11-word layer queue absorb.

Road return. A road in a tile's output register in cycle t is in its skid register in
t+1, the 4:1 arbiter's register in t+2 and the fitter's input register in t+3, one
cycle inside the limit of four.

Busiest bank. With nine IDs a row and at most three of one bank, the four banks share
54 IDs in a nominal 16-cycle hit slot of six layers, 13.5 on average and 14 for the
busiest with the loader's rotation, which leaves two cycles for false matches and
overflow rows.

Fitter. A fit takes six cycles, so an event of h hits per layer, which arrives in 16h
cycles, leaves room for 2.67h fits.
