Hold buffers after release 1.1
==============================

Release 1.1's layouts close timing, but they carry far more hold buffers than release
1.0's: the top's final database holds 15,812 cells in hold-buffer chains, against 1,530
inserted at the top's clock step in release 1.0, and each tile 2,925. ``make
hold-sinks`` counts the hold buffers of both final databases by what their chains end
on (``flow/hold_sinks.tcl``).

Cause
-----

Most chains ended on a scan flop's SI pin. The top's scan chain, and the tile's, were
stitched in a serpentine by place alone, so that neighbours in a chain sat behind
different clock gates. In the flow scan_en is free, so every shift path is timed, and
the gates' branches differ by up to about 20 ps at their leaves. With a flop's Q wired
straight to the next SI, most such links needed a chain of hold buffers.

=========================  ===============  ===============  ==============  ==============
Chains ending on           Tile, release    Tile, now        Top, release    Top, now
                           1.1              (tile-flow-9)    1.1             (route-engine-9)
=========================  ===============  ===============  ==============  ==============
Scan input (SI)            1,356            371              7,465           1,012
Data input (D)             508              500              2,720           5,243
SRAM input                 247              271              1,927           1,195
Other logic                813              708              3,670           2,795
Output port                0                0                0               35
All                        2,925            1,850            15,812          10,277
=========================  ===============  ===============  ==============  ==============

The release columns are the layouts of signoff-clone-2, which equal tile-flow-8 and
route-engine-7.

Fix
---

The stitching now keeps the flops of each clock gate together in the chain, placed as a
group at the mean position of its members in the serpentine (``keep_gate_groups`` in
``flow/common/scan.tcl``, 359 groups in the tile and 201 in the top). A chain then
crosses from one gate's branch to another only once per group. The chains stay whole
(``make scan-tile scan-engine``).

Across the die the fix removes about 14,000 hold buffers, a third of them, because each
tile counts eight times: 25,077 against 39,212.

The top's D-ended chains rose from 2,720 to 5,243. The new tile's timing model changed
the top's tree, and the tiles' mean arrival now lies 10 to 24 ps ahead of the top's
registers at the slow corner (release 1.1: 2 to 13 ps). The 30 ps rule of the
specification holds, but the worst register pair across a tile boundary, from
``u_station1`` into tiles 2 and 3, now differs by 42 ps against 28 ps, and hold repair
pads the paths into the top's registers that see the early tile clock. At the clock
tree stage the tiles lay within -9.7 and +9.3 ps of the top's mean. Routing then added
about 13 ps to the top's own registers (582.7 ps at the tree stage, 596.3 ps in flat
timing), which the tree stage, with its clock wires estimated on M5, does not see.

We also tried hanging the top's memory clock gates three levels above the leaves, in
place of two, because in release 1.1 they clocked the SRAMs up to 45 ps late. On the
release's tree that brought them within -11 and +6 ps (cts-trial-1, from the release's
placement). On the tree that the new tile model gives, three levels clocked the
memories up to 38 ps early, and flat timing read setup +11.0 ps (route-engine-8). Two
levels put them within -8 and +14 ps, with setup +41.4 ps (route-engine-9), so the
setting stays at two.

Results
-------

==========================  =========================  =========================
Figure                      Release 1.1                Now
==========================  =========================  =========================
Tile sign-off               tile-release-3: PASS,      tile-signoff-6: PASS,
                            +35.8 / +12.0 ps           +30.1 / +12.4 ps
Tile drop, power            0.19%, 33.1 mW             0.26%, 33.0 mW
Top sign-off                engine-release-2:          engine-signoff-9: +38.5
                            +17.2 / +12.7 ps, drc      / +12.0 ps, OPEN on the
                            tool: row                  drc tool: row
Top drop, power             0.83% / 0.99%, 307.4 mW    1.01% / 1.10%, 307.7 mW
Top cell area               10,484 um2                 10,130 um2
Flat timing                 +17.4 / +12.1 ps (flat-8)  +41.4 / +12.4 ps (flat-9)
Tiles' mean arrival, slow   -13.1 to -1.9 ps           -24.2 to -10.9 ps
Worst pair across a tile    27.6 ps                    42.2 ps
Hold buffers, whole die     39,212                     25,077
==========================  =========================  =========================

The slacks are setup at the slow corner and hold at the fast one. engine-signoff-8
passed every group but drc, which failed on the ``tool:`` row alone (2,465 M4.W.3
markers, all on register-file supply pins per ``make abstract-markers``), and record,
which compares the figures with ``runs/signoff.csv``. Those still held release 1.1's,
and setup slack, cell area and wire length (+2.2%) had moved beyond their tolerances.
engine-signoff-9 ran the same layout again with ``--record``, which renewed the top's
figures in ``runs/signoff.csv``, and ended SIGNOFF OPEN on the drc ``tool:`` row alone,
with the same figures (``signoff/am_engine_signoff_9.txt``).
Every other part of ``make signoff`` passed on these layouts: both final flow checks,
the floorplan check, flat timing and clock arrival, the views and their slack check,
scan shift, the four-state reset checks, the reset domains and the gate latches
(``signoff/am_engine_signoff_8.txt``). The tile's parts ran in a first ``make signoff``
on the same tile layout, before the top's memory gates went back to two levels, and the
top's parts ran again on route-engine-9.

Not done: the tiles' early arrival at the top could be taken back by reaching their
clock pins later, and a memory gate's level could be chosen per gate from its estimated
arrival instead of one count for all.
