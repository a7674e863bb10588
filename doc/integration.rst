Integration notes
=================

These notes are for the chip team that places ``am_engine`` on the die. The engine is
one hard block of 478.656 x 768.96 um with its own gated clock tree, power grid up to M9
and scan chains. Ports and registers are described in Sinuvel-AM interface. The figures
below are of release 1.1's layouts, tile-flow-8 for the tile and route-engine-7 for the
engine, and of the runs named beside them. Pin positions are set by the floorplan script
and read from the placed DEF.

Views
-----

``make views`` writes the views of each level into its own folder, ``build/views/am_tile/``
and ``build/views/am_engine/``.

===============  ==============================================================
View             Contents
===============  ==============================================================
GDS              the merged layout, with the tiles and SRAMs filled in
LEF              the abstract with pins, obstructions and supply pins
Liberty          one file per corner (slow, typical, fast)
Netlist          the final Verilog netlist
SPEF             one file per corner
SDC              one standalone file per mode (``func``, ``shift``)
===============  ==============================================================

The layout uses the kit's fakeram views for the 256x128 and 256x64 SRAMs and the 64x64
register files. These have a typical timing view only, which is used at every corner
with a 10% derate each way, so every timing and power figure that involves an SRAM or
a register file is an estimate.

Placement and pins
------------------

The hit and APB pins are on the bottom edge and the track pins on the top edge, so the
engine sits with its bottom edge towards the link receivers and its top edge towards the
serializer. Every signal pin is on M5, two tracks (0.096 um) or more from the next.

Each interface group has a stretch of its own, and the pin placer orders pins only
within it. On the bottom edge the groups lie on both sides of ``clk`` on the spine axis,
with the chains of the left tiles at the west end and those of the right tiles east of
the hit layers. The stretches leave out the places next to the M5 supply straps that
reach the edge, so a group can be wider than its pin count suggests. The bottom pins
span x 224.844 to 262.668 um, which is the spine (x 224.64 to 254.016) and 8.7 um of
the bottom strip east of it for the APB bus.

=============================  =====  ======  =====================
Pins                           Count  Edge    x (um)
=============================  =====  ======  =====================
Scan chain 6                   2      bottom  224.844 to 224.940
Scan chain 4                   2      bottom  225.324 to 225.420
Scan chain 2                   2      bottom  225.804 to 225.900
Scan chain 0                   2      bottom  226.284 to 226.380
Hit layer 0                    34     bottom  226.860 to 230.220
Hit layer 1                    34     bottom  230.508 to 234.060
Hit layer 2                    34     bottom  234.348 to 237.612
Scan chain 8                   2      bottom  238.188 to 238.380
``scan_en``                    1      bottom  238.764
``rst_n``                      1      bottom  239.148
``clk``                        1      bottom  239.340
Hit layer 3                    34     bottom  239.532 to 242.796
Hit layer 4                    34     bottom  243.468 to 246.636
Hit layer 5                    34     bottom  246.924 to 250.284
Scan chain 1                   2      bottom  250.764 to 250.860
Scan chain 3                   2      bottom  251.244 to 251.340
Scan chain 5                   2      bottom  251.724 to 251.820
Scan chain 7                   2      bottom  252.204 to 252.300
Scan chain 9                   2      bottom  252.588 to 252.780
APB                            95     bottom  253.068 to 262.668
Track port                     130    top     232.908 to 245.868
=============================  =====  ======  =====================

Hit layer k is ``hit_valid[k]``, ``hit_data[32k+31:32k]`` and ``hit_ready[k]``, and scan
chain k is ``scan_in[k]`` and ``scan_out[k]``. APB is every ``apb_`` port, ``apb_pclk``
and ``apb_presetn`` included, and the track port is ``track_valid``, ``track_data`` and
``track_ready``. ``apb_paddr[1:0]`` are not connected, because transfers are word
aligned. Chain 8 holds the top's ``clk`` registers and sits beside ``scan_en`` near the
spine axis, and chain 9 holds the ``apb_pclk`` registers and sits at the APB bus.

The chip's thermal and process monitor goes into the 50 x 50 um keep-out on the spine
axis at mid-height, x 214.328 to 264.328 and y 359.48 to 409.48 in the engine's
coordinates. It is free of cells and of wires on M1 to M7. Eight pairs of the
engine's M8 supply straps and six of its M9 straps run across it, and the monitor's
wiring must leave on M8 or M9 between them.

Clocks and resets
-----------------

``clk`` enters on the bottom edge on the spine axis and ``apb_pclk`` among the APB
pins. Port budgets count from the mean clock arrival at the port registers, so the
chip's clock tree must deliver ``clk`` to the engine's clock pin with the latency that
the engine's Liberty view states. The insertion delays of the layout are:

================================  =========================  ============  ============
Clock tree                        Figure                     Slow (SS)     Fast (FF)
================================  =========================  ============  ============
Tile, ``clk`` pin to registers    mean (range)               248.1 ps      161.0 ps
                                                             (233.6 to     (152.2 to
                                                             261.8)        171.1)
Engine, ``clk`` pin to top flops  mean (range)               601.9 ps      393.6 ps
                                                             (592.6 to     (383.3 to
                                                             624.9)        407.4)
Engine, hit and track port        range                      594.5 to      387.3 to
registers                                                    607.4 ps      398.2 ps
================================  =========================  ============  ============

The tile figures are of its final stage (191.8 ps at the typical corner) and take in
every one of its 8,010 register clock pins, the gated ones included. The engine figures
are from the clock tree stage, before routing, and the top's tree reaches each tile's
clock pin early by the tile's own insertion delay, 254 to 258 ps at SS.

Flat timing of both levels together (flat-8) compares the clock arrival at every
register with the mean over the top's own registers. The tile means and the port
registers must lie within 30 ps of it (Sinuvel-AM specification, Clocks).

=========================================  ==================  ==================
Clock arrival, from the top's mean         Slow (SS)           Fast (FF)
=========================================  ==================  ==================
Mean of each tile copy                     -13.1 to -1.9 ps    -4.8 to +1.1 ps
Hit and track port registers, worst        +7.1 ps             -6.7 ps
Register pair across a tile boundary,      27.6 ps             17.2 ps
worst difference
=========================================  ==================  ==================

The worst pair at SS is a lane register of S2 and its input register in tile 7, and at
FF a road register of tile 2 and its skid register.

Both resets are asynchronous and active low.

===============  ========================  ===================================
Reset            Clock                     Minimum low time
===============  ========================  ===================================
``rst_n``        ``clk``                   48 cycles (36 ns)
``apb_presetn``  ``apb_pclk``              4 cycles
===============  ========================  ===================================

Clock gates
-----------

Every memory clock and most register groups are gated, inside the tile and in the top.
A register group is gated where all its registers load under one enable. Boundary and
port registers, and those that load in every cycle, stay on the free clock.

===========  ============  ==============  ========================
Level        Memory gates  Register gates  Registers behind a gate
===========  ============  ==============  ========================
``am_tile``  18            359             6,056 of 8,010
top          13            201             8,985 of 14,776
===========  ============  ==============  ========================

The test enable of every gate is ``scan_en``, so every gate is open in shift mode,
whatever its functional enable holds. The tile's timing views carry the gated tree's
insertion delay, taken as the mean over all its register clock pins with the gated ones
included. The hand-off constraints check each gate's enable and test enable, and these
checks are met in both modes at both corners. Because the clocks are gated, the engine's
power follows the activity of its enables, and the power figures below hold for the
sign-off workload.

Port budgets
------------

The engine's constraints spend these parts of each period outside the block, counted
from the mean clock arrival at the port registers. The chip must keep its own paths to
and from the pins within them.

========================  ==========  ======================  =====================
Ports                     Direction   Outside (delay)         Clock
========================  ==========  ======================  =====================
Hit ports                 in and out  300 ps                  ``clk``, 740.7 ps
Track ports               in and out  370 ps                  ``clk``
APB ports                 in and out  5 ns                    ``apb_pclk``, 10 ns
Scan ports, functional    in and out  300 ps, two cycles      ``clk`` (chains 0-8)
Scan ports, shift mode    in and out  3 ns                    every clock at 10 ns
Resets, assertion         in          740.7 ps max delay      none
========================  ==========  ======================  =====================

Power
-----

The engine's grid runs up to M9 and takes its supply from bumps on M9 on a 50 um grid
of fifteen rows (y 25 to 725 um).

=====  ========  ===========================  =====
Rail   Columns   x (um)                       Bumps
=====  ========  ===========================  =====
VDD    9         37.5 to 437.5, 50 apart      135
VSS    10        12.5 to 462.5, 50 apart      150
=====  ========  ===========================  =====

Each bump lands on the middle one of three 2 um M9 straps, 6 um apart, that run the
full height of the engine. M8 straps of 1.8 um run across, one pair every 6.25 um, and
M7 straps of 0.544 um run every 10.8 um, which reach the tiles' M6 supply straps
through vias. The static drop budget is 3% per rail, of which 2.5% is spent at the top
and 0.5% inside the tiles. Power is given at the typical corner with the sign-off
workload.

=============  ============  ============  ====================================
Level          Drop, VDD     Drop, VSS     Power
=============  ============  ============  ====================================
``am_tile``    0.19%         0.19%         33.1 mW per copy
``am_engine``  0.83%         0.99%         307.4 mW, the eight tile copies
                                           included
=============  ============  ============  ====================================

The tile's figures come from its sign-off run tile-signoff-5, the engine's drop from
engine-signoff-7 and its power from engine-power-1. The eight copies draw 264.5 mW of
the engine's 307.4 mW. Every figure in the table rests on the typical-only SRAM and
register-file views, so each is an estimate.

The tile's LEF gives each of its M6 supply straps as pieces of about 5.4 um. A static
drop analysis takes a block's current at the centres of its pin shapes, and the pieces
put those where the tile's current leaves its straps. A flat analysis that reads the
tile's own grid needs no such view.

Timing
------

Setup slack is at SS and hold slack at FF. The flat figures are the worse of the
functional and shift modes.

=================================  ============  ============  ================
Analysis                           Setup         Hold          Run
=================================  ============  ============  ================
``am_tile`` sign-off               +35.8 ps      +12.0 ps      tile-signoff-5
``am_engine`` sign-off             +17.2 ps      +12.7 ps      engine-signoff-7
Flat, both levels                  +17.4 ps      +12.1 ps      flat-8
=================================  ============  ============  ================

Scan
----

The engine has ten chains. Chains 0 to 7 run through tiles 0 to 7, chain 8 holds the
top's ``clk`` registers and chain 9 its ``apb_pclk`` registers. In shift mode every clock
runs at 10 ns with ``scan_en`` at 1. ASAP7's scan flops have only an inverted output, so
data leaves a chain inverted an odd or even number of times, and the shift simulation
states the polarity of each chain.

Open items
----------

=================================  ==========================================================
Item                               State
=================================  ==========================================================
M4.W.3 markers on the tile's       Sign-off draws the pins of only the level it judges. The
register-file supply pins          tile's power vias onto the register files' M4 supply pins
                                   take the pins' 0.096 um height, which M4.W.3 forbids for a
                                   shape alone. The tile passes in its own run, where the pins
                                   are drawn. Release 1.1's release run of the top
                                   (engine-release-2) had 2,708 such markers, release 1.0's
                                   runs (engine-signoff-6, engine-release-1) 2,623, each on
                                   a register file's supply pin, so the top's release run
                                   fails on this row alone.
Mutant survivors                   Release 1.1's draws leave eight survivors, 6 and 12 in
                                   the tile and 5, 16, 92, 101, 104 and 106 at the top.
                                   The extra benches of verif/cases catch 6, 12, 5 and 106
                                   (tile-survivors-1, engine-survivors-1), but sign-off
                                   counts them only outside a release. The other four are
                                   the same mutants as release 1.0's 15, 93, 105 and 108,
                                   argued only, of which 15 and 108 stayed undecided after
                                   an hour each (survivors-2). No survivor is on a
                                   register gate.
=================================  ==========================================================
