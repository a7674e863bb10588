Design review
=============

The plan was checked against the requirements by working concrete cases through it:
area and pin counts against the floorplan, budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each row below is a case that
broke the plan, with the fix the specification now carries and the test or run that
covers it. Rows R1 to R8 come from the first pass over the plan, rows S1 to S6 from a
second pass, and rows R9 and R10 from the check of the first routed tile against the
area target. Rows P1 to P5 come from the review of the clock gating that recovers power
in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Overflow entries sit in other bins' home rows, and the 2-bit tag only separates
       the four superstrips of one home row. A hit on a superstrip whose home row holds
       another bin's spilled entries with the same tag sets false layer bits, and a
       pattern with four true layers can fire.
     - serious
     - Dense packing stays (2,048 entries in 2,304 slots leave no room for exclusive
       rows). The tile fires a superset of the true roads; the fitter reads every layer
       from the hit store and drops, and counts, a road with fewer than five layers
       holding hits. False bits only add, so no true road is lost.
     - Engine case ``alias`` (false road fired, dropped, counted in ``FIT_DROPS``) and
       the model's track comparison in every engine run.
   * - R2
     - Roads fire while their event is still arriving. A fitter that fits at once
       misses later hits; one that waits stalls the road ports, the banks fill,
       ``bc_stop`` halts the ingress, the event never completes and the engine
       deadlocks.
     - serious
     - Fired roads wait in per-bank road queues as ID, mask and parity and read their
       definition on the way out. The fitter starts an event only when its end of
       event is stored on all six layers, and the merge passes only that event's
       words.
     - Engine case ``late`` (a late hit completes a fit after the road fired), tile
       case ``queue``, and the watchdog in every run.
   * - R3
     - 2-bit slot tags repeat every four events, the idle-cycle scrub cannot sweep 64
       words in time, and register files start with random words after reset or scan.
       A slot with stale layers then fires on one hit.
     - serious
     - Each bitmap word holds a 16-bit event tag; a word with another tag reads as
       empty. Each bank clears its 64 words after reset and when its event count
       wraps. No scrub.
     - Tile runs ``clear`` and ``wrap`` (65,536 events), the engine's reset runs from a
       random start, and mutants on the tag compare.
   * - R4
     - Every track carries the 14-bit event tag, but only parity travels up the spine.
     - moderate
     - The tag travels with the fine coordinates to the hit store and is kept per half.
     - Engine case ``tags`` and the track comparison with varying tags.
   * - R5
     - Nine IDs in a row put at least three into one bank, and random numbering gives
       the busiest bank 17.4 cycles per 16-cycle hit slot.
     - moderate
     - The loader keeps a row to three IDs of one bank with rotation, and each bank
       passes event boundaries on its own.
     - Figure ``hit_cycles`` (limit 16) on the nominal workload, ``bitmap_updates``
       (limit 4.0) on the tile's stress run, and the loader's refusal test.
   * - R6
     - Six multiply-accumulates for six cycles give 36 products, all taken by the five
       parameters and the constraint; chi-square would need a seventh cycle.
     - moderate
     - A separate squarer follows the accumulator.
     - Figure ``fit_cycles`` (limit 6) on the fitter-saturating run.
   * - R7
     - A tile 146 um tall is 540.74 rows, so copies' pins fall off the top's M4 and M6
       tracks by different amounts.
     - moderate
     - Tile height is a multiple of 8.64 um and width of 1.728 um, and every tile origin
       sits on that grid.
     - Floorplan check (pins on track in both orientations) and the top's router DRC
       count.
   * - R8
     - The clock enters at the bottom, about 770 um from the track register, which
       looked like a miss of the 370 ps output budget.
     - none
     - Port budgets count from the mean clock arrival at the registers, not from the
       pin. The hit and track port registers must lie within 30 ps of the mean.
     - Sign-off port budgets and port skew, and the flat timing script.
   * - S1
     - The fitter is on event e. In one tile, bank 0 has fired a road of e+1 while
       bank 1 still holds a road of e. The tile's arbiter puts the e+1 road on the
       port, the merge refuses it, and bank 1's road can never leave, so the tile never
       ends e and the engine hangs.
     - serious
     - The tile's arbiter grants only roads of its oldest unfinished event and sends
       that event's ``last`` word before any road of the next.
     - Tile run ``queue`` with the road port held and banks out of step.
   * - S2
     - A burst of 40 hits on one layer needs 80 or more directory cycles, but only
       tiles could stop the ingress, so the hit store's queue overflows and hits are
       lost.
     - serious
     - The hit store has a stop bit per layer back to the ingress, with queue room for
       the words in flight. A half that runs out of capacity drops and counts hits,
       since stopping there would hang.
     - Engine case ``burst``.
   * - S3
     - ``track_ready`` held low stalls the fitter on e while e+1 arrives, a bank's road
       queue fills with roads of e, and a true road of e+1 is dropped. Results then
       depend on output timing.
     - serious
     - A full road queue that holds a road of an earlier event stalls its bank instead
       of dropping, so the stall reaches ``hit_ready``. A queue full of its own
       event's roads still drops, and 16 roads per bank and event is the specified
       limit.
     - Engine runs with ``track_ready`` low for long stretches, compared with the same
       expected tracks.
   * - S4
     - After a reset in mid-traffic one layer is an event ahead of another, and the
       plan's tag check has no action, so later events mix hits of two events.
     - serious
     - The ingress admits an event only when all six waiting words carry one tag,
       discards older words and counts them, and cuts a layer's event short when a
       word with another tag arrives in mid-event.
     - Engine runs ``tags`` and the reset runs.
   * - S5
     - The track word has no empty flag, so a closing word for an event without tracks
       reads as a real track, and the end flag on the last real track is ambiguous.
     - moderate
     - Every event ends with a separate end-of-event word with ``missing`` = 7; real
       tracks never set the end bit.
     - Track comparison in every engine run, including events without tracks.
   * - S6
     - Similar patterns share their superstrips on five layers, so the bank that takes
       three of them does so on every layer and cannot rotate by layer: 17 or 18
       cycles against 16.
     - moderate
     - The loader groups similar patterns on consecutive IDs and rotates the bank that
       takes three between groups.
     - Tile case ``similar`` and similar groups in the nominal workload.
   * - R9
     - The first tile outline, 210.816 by 146.88 um, cannot meet the 62% target. The
       frozen RTL with its scan flops, taps, clock tree and repair buffers filled 68 to
       69% of it after routing, because the first estimate counted only the
       synthesized cells.
     - serious
     - The tile is 224.64 by 155.52 um (130 x 1.728 by 18 x 8.64, 34,936 um2) and the
       engine 478.656 by 768.96 um, aspect 1.61. The pairs, the pin edge, the spine,
       the channels and the keep-out on the spine axis stay as they were. The hops grow
       by about 15 um, well inside a cycle.
     - The target check on the routed tile (60.3%, tile-flow-7), the floorplan check's
       band of 55 to 61% after placement (the old outline's 67.2% fails it), the die
       area goals of both levels in sign-off, and flat timing flat-6 for the longer
       hops.
   * - R10
     - The first outline was treated as fixed by the bus plan, so a tile at the target
       could not be drawn within it.
     - none
     - The bus plan follows the tile. The die area goals were set for the resized
       outline.
     - The die area goals of both levels in sign-off.
   * - P1
     - If the bitmap bank's boundary and forwarding stages (``granted_first``,
       ``modify_first``, ``modify_near``, ``modify_far``) were gated by the grant, then
       when the last ID of one event and the first ID of the next hit the same word, with
       an idle cycle at the boundary, the old event's masks are forwarded into the new
       event. A false road fires or a real one is lost.
     - serious
     - These stages load in every cycle and stay on the free clock, as the rule for
       register groups in the specification (Clocks) says.
     - The sequential proof of ``tile_bank`` against release 1.0 with the gates read as
       enables (``make gating-equiv``), which holds every register's load condition to
       the old one.
   * - P2
     - A group with a synchronous reset, gated by its load condition alone, takes no
       reset edge. After a reset of ``clk`` alone in mid-traffic, CTRL.enable and
       THRESHOLD keep their old values.
     - serious
     - Such a group's gate opens on the reset as well as on a load.
     - The reset-domain bench (``make reset-domains``), which resets each domain alone
       in mid-traffic at its minimum length and reads every register back, and fails
       with either reset removed (``make reset-domains-fails``), and the proofs of
       ``make gating-equiv``.
   * - P3
     - The top's clock step took every macro clock pin off its net and hung it on a
       buffer of the free tree. With the gate inside the memory wrapper, the macro
       would go back on the free clock without a message, the gate would drive nothing,
       and the netlist would no longer match the RTL.
     - serious
     - The step moves the gate's clock pin instead, and the final flow check fails when
       a macro clock pin is driven by anything but a clock gate.
     - The final flow check (``ungated_memory_clocks``), which fails on the release 1.0
       engine with 13 pins (``make final-check-fails``), and sign-off's equivalence of
       the routed netlist with the RTL.
   * - P4
     - A gate in front of the tile's input and output registers, the spine stations,
       the road merge's tile buffers or the hit, track and APB port registers delays
       their clock by the gate, and the arrival band of 30 ps across the tile boundaries
       and the port budgets lose that margin.
     - moderate
     - Boundary and port registers stay on the free clock.
     - The top's clock step report of the port registers against the mean arrival,
       flat timing across both levels, and sign-off's clocks and slack groups.
   * - P5
     - The shift constraints held ``scan_en`` at 1 on the port. The timer then passes no
       clock edge through a gate whose test enable is held at 1, so every gated register
       and memory (157 clock pins at the top) went untimed in shift mode while the
       report still said met.
     - serious
     - The shift constraints hold ``scan_en`` at the scan flops' SE pins only, and flat
       timing fails when any register or memory clock pin is unclocked or sits behind a
       gate held open, in either mode.
     - Flat timing (``make flat-timing``, no unclocked pin in any session) and
       ``make flat-timing-unclocked-fails``, which puts the old case back and fails.
