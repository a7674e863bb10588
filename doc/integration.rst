Integration notes
=================

These notes are for the chip team that places ``am_engine`` on the die. The engine is
one hard block of 478.656 x 768.96 um with its own clock tree, power grid up to M9 and
scan chains. Ports and registers are described in Sinuvel-AM interface. Clock figures
below are taken from route-engine-6, the final layout built at ab2dbab, which release 1.0
rebuilds to an identical DEF (signoff-clone-1). Pin positions are set by the floorplan
script and read from the placed DEF.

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
Hit layer 1                    34     bottom  230.508 to 233.964
Hit layer 2                    34     bottom  234.348 to 237.612
Scan chain 8                   2      bottom  238.188 to 238.380
``scan_en``                    1      bottom  238.764
``rst_n``                      1      bottom  239.148
``clk``                        1      bottom  239.340
Hit layer 3                    34     bottom  239.532 to 242.796
Hit layer 4                    34     bottom  243.084 to 246.540
Hit layer 5                    34     bottom  246.924 to 250.284
Scan chain 1                   2      bottom  250.764 to 250.860
Scan chain 3                   2      bottom  251.244 to 251.340
Scan chain 5                   2      bottom  251.724 to 251.820
Scan chain 7                   2      bottom  252.204 to 252.300
Scan chain 9                   2      bottom  252.588 to 252.780
APB                            95     bottom  253.068 to 262.668
Track port                     130    top     232.812 to 245.868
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
Tile, ``clk`` pin to registers    mean (range)               201.9 ps      130.8 ps
                                                             (193.5 to     (124.8 to
                                                             212.5)        138.1)
Engine, ``clk`` pin to top flops  mean (range)               520.9 ps      340.2 ps
                                                             (488.3 to     (317.9 to
                                                             536.6)        351.4)
Engine, hit and track port        range                      518.2 to      333.8 to
registers                                                    523.0 ps      348.8 ps
================================  =========================  ============  ============

The tile figures are of its final stage (155.9 ps at the typical corner). The engine
figures are from the clock tree stage, before routing, and the top's tree reaches each
tile's clock pin early by the tile's own insertion delay, about 207 ps at SS.

Both resets are asynchronous and active low.

===============  ========================  ===================================
Reset            Clock                     Minimum low time
===============  ========================  ===================================
``rst_n``        ``clk``                   48 cycles (36 ns)
``apb_presetn``  ``apb_pclk``              4 cycles
===============  ========================  ===================================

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
and 0.5% inside the tiles. Sign-off on this layout measured 1.57% on VDD and 2.05% on VSS at the top
(engine-signoff-6) and 0.31% in the tile (tile-signoff-4). These rest on the SRAM and
register-file power that the kit's views state, so they are estimates.

The tile's LEF gives each of its M6 supply straps as pieces of about 5.4 um. A static
drop analysis takes a block's current at the centres of its pin shapes, and the pieces
put those where the tile's current leaves its straps. A flat analysis that reads the
tile's own grid needs no such view.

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
                                   are drawn. The engine's ordinary and release runs
                                   (engine-signoff-6, engine-release-1) each had 2,623
                                   such markers, each on a register file's supply pin,
                                   so the engine's release run fails on this row alone.
Mutant survivors                   Seven survivors (5, 7 in the tile; 15, 29, 93, 105, 108
                                   at the top) are neither killed nor proved; 5 differs in
                                   a choice the interface leaves free, and 108, 15 and 7
                                   stay undecided after up to an hour each (survivors-2,
                                   survivors-3).
=================================  ==========================================================
