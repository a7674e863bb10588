Integration notes
=================

These notes are for the chip team that places ``am_engine`` on the die. The engine is
one hard block with its own clock tree, power grid up to M9 and scan chains. Ports and
registers are described in Sinuvel-AM interface.

Views
-----

``make handoff`` writes the views of both levels under ``build/handoff/``: GDS, LEF,
Liberty for the slow and fast corners, the final netlist, SPEF and the SDC of each mode.
SRAM figures rest on the kit's abstract SRAM views, which have a typical timing view
only, so every timing and power figure that involves an SRAM is an estimate with a 10%
derate.

Placement and pins
------------------

The hit and APB pins are on the bottom edge and the track pins on the top edge, so the
engine sits with its bottom edge towards the link receivers and its top edge towards the
serializer. The chip's thermal and process monitor goes into the 50 x 50 um keep-out on
the spine axis at mid-height (x 200 to 250, y 345 to 395 in the engine's coordinates),
which is free of cells and of wires on M1 to M7. The monitor's own wiring must leave on
M8 or M9.

Clocks and resets
-----------------

``clk`` enters on the bottom edge on the spine axis and ``apb_pclk`` near the APB pins.
Port budgets count from the mean clock arrival at the port registers, so the chip's
clock tree must deliver ``clk`` to the engine's clock pin with the latency that the
engine's Liberty view states. Both resets are asynchronous and active low. ``rst_n``
must stay low for at least 48 ``clk`` cycles and ``apb_presetn`` for at least 4
``apb_pclk`` cycles.

Power
-----

The engine's grid runs up to M9 and takes its supply from bumps on M9 on a 50 um grid.
Each rail has nine bump columns (VSS from x 12.5 um, VDD from x 37.5 um, 50 um apart)
and fifteen rows (y 25 to 725 um), and each bump lands on the middle one of three 2 um
M9 straps, 6 um apart, that run the full height of the engine. M8 straps of 1.8 um run
across, one every 6.25 um for each rail. The static drop budget is 3% per rail, of
which 2.5% is spent at the top and 0.5% inside the tiles.

The tile's LEF gives each of its M6 supply straps as pieces of about 5.4 um. A static
drop analysis takes a block's current at the centres of its pin shapes, and the pieces
put those where the tile's current leaves its straps. A flat analysis that reads the
tile's own grid needs no such view.

Scan
----

The engine has ten chains. Chains 0 to 7 run through tiles 0 to 7, chain 8 holds the
top's ``clk`` registers and chain 9 its ``apb_pclk`` registers. In shift mode every clock
runs at 10 ns with ``scan_en`` at 1. ASAP7's scan flops have only an inverted output, so
data leaves a chain inverted an odd or even number of times; the shift simulation
states the polarity of each chain.
