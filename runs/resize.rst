Resized tile
============

The first tile outline, 210.816 by 146.88 um, held the frozen RTL at 67.9% of the
outline after routing by the target check's count (SRAMs, cells and taps, no fill or
decap), against the target of 62%. The tile is now 224.64 by 155.52 um (130 by 18
steps of the 1.728 by 8.64 um grid) and the engine 478.656 by 768.96 um. Nothing else
in the floorplan moved: the SRAM row along the north edge, the register files in the
south-east, the pin column on the east edge, the spine of 17 steps, the channels and the
band. The monitor keep-out and the track port's reset region follow the spine axis,
and a tenth VSS bump column fits at x 462.5 um.

The tile's extra 34 um of width goes to the logic beside the east end of the SRAM row,
next to the pins, and the extra row height to the southern strip. Placement now has
room, so setup at the tile's final stage rose from +28.1 to +48.1 ps with the same
scripts and settings. The only script change in the tile is the offset of the extra M5
strap pair west of the register files, which is now taken from their placed position.

============================  ====================  ====================
Tile                          tile-flow-6 (before)  tile-flow-7 (after)
============================  ====================  ====================
Outline                       210.816 x 146.88 um   224.64 x 155.52 um
Utilization, placed           67.2%                 59.6%
Utilization, routed           67.9%                 60.3%
Setup / hold, placement       +81.4 / -6.0 ps       +71.2 / -6.1 ps
Setup / hold, ECO stage       +28.1 / +12.4 ps      +48.1 / +12.5 ps
Sign-off setup / hold         +37.0 / +12.1 ps      +56.8 / +12.3 ps
Sign-off static drop          0.25%                 0.31%
Sign-off power (typical)      108.4 mW              108.5 mW
============================  ====================  ====================

Sign-off figures are from tile-signoff-3 and tile-signoff-4. The floorplan check's
band for the placed tile is now 55 to 61%: the count grew by 0.7 points from placement
to the routed layout on both outlines, so a placement above 61% could not end at 62%.
On the old outline's placed tile the check fails with 67.2%.

Engine
------

The first engine layout on the new tile (route-engine-6 before its fix) failed one
sign-off item, electrical port_buffers: the route stage's setup repair had moved a load
of ``track_ready`` onto the port's own net, past its input buffer. The ECO stage now
looks for input ports whose nets reach a cell other than a buffer, puts a buffer after
each, and refuses to save a database that still has one. ``track_ready`` was the only
such port. With the buffer the ECO stage ends at setup +3.1 ps and hold +12.8 ps, and
flat timing (flat-7) reads setup +18.9 ps at SS and hold +12.5 ps at FF in the
functional mode.

============================  ====================  ====================
Engine                        route-engine-5        route-engine-6
============================  ====================  ====================
Outline                       451.008 x 734.4 um    478.656 x 768.96 um
Setup / hold, ECO stage       +7.5 / +13.7 ps       +3.1 / +12.8 ps
Flat setup (SS) / hold (FF)   +18.1 / +12.4 ps      +18.9 / +12.5 ps
Tiles from the top's mean     within 16.6 ps        within 14.6 ps
Longest broadcast hop         about 300 um          444 um (S2 to tile 6)
============================  ====================  ====================

The engine's whole sign-off on this layout (engine-signoff-5) passed 27 groups: slack
(setup +24.4 ps, hold +12.3 ps), electrical, the static drop (1.32% on VDD, 1.53% on
VSS, down from 1.58% and 1.99% on the smaller engine, where the power density was
higher and the tenth VSS bump column was missing), and the die area goal. drc stayed
open on its ``tool:`` row with 2,623 M4.W.3 markers, every one on a register file's
supply pin, and levels failed because the tile's run of the old GDS still stood in
sign-off's default folder for it. With the tile's release run there, levels passes
(engine-levels-5).
