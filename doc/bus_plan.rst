Bus plan and port budgets
=========================

The engine's long wires are the broadcast going up the spine, the roads coming back
down to the band, the configuration bus and the tracks going up to the top strip. Every
bus is registered at both ends of each hop, and no hop is longer than about 300 um, so
each one fits in a cycle with room for the repeaters.

Buses
-----

=====================  =====  ==============================  ==================  ================
Bus                    Wires  Path                            Registers           Layers
=====================  =====  ==============================  ==================  ================
Broadcast              84     ingress, S1, S2, tile inputs    3 at most           M5, M7 up the
                                                                                  spine; M4, M6
                                                                                  into tile pins
Fine coordinates, tag  62     ingress, S1, hit store          2                   M5 in the spine
Stop (tiles)           6      tiles 4-7 ORed at S2, all at    one per station     M5
                              S1, then ingress
Stop (hit store)       6      hit store, band register, S1,   2                   M5
                              ingress
Road return            85     tile, merge, fitter             3 (limit 4)         M7 over the
                       each                                                       tiles, M5 in
                                                                                  the spine
Configuration          50 up  bottom strip to the tiles       one per row         M3, M5
                       33     read data back, ORed per row
                       back
Track                  130    band to top strip               1 or 2              M5, M7
=====================  =====  ==============================  ==================  ================

Stations sit in the spine, which is 30 um wide between the two tile columns, and in the
band. No bus runs through a tile: the top's wires cross tiles on M7 only, and the
repeaters sit in the spine, the plain channels and the band.

Broadcast timing. S1 lies between rows 1 and 2, about 160 um above the ingress, and
feeds tiles 0 to 3. S2 lies in the band, about 200 um above S1, and feeds tiles 4 to 7,
whose pins lie up to 300 um away. A word leaves the ingress register in cycle t and is
in the input registers of tiles 0 to 3 in cycle t+2 and of tiles 4 to 7 in cycle t+3.

Wire delay. M7 has 12.5 ohm/um and 0.15 fF/um. A 300 um hop repeated every 75 um has
four segments of 940 ohm and 11 fF, each about 30 ps with its buffer at SS, so about
120 ps in all, against a 740.7 ps period.

Pin order. The left tiles are placed R0 with their pins on the east edge and the right
tiles MY, so one pin order serves both, and the broadcast reaches both columns from the
same spine tracks. Tile sizes are multiples of 1.728 um by 8.64 um and every origin sits
on that grid, so the top's M4 and M6 tracks pass through the pins of all eight copies.

Port budgets
------------

Budgets count from the mean clock arrival at the registers on both sides of a boundary
(Sinuvel-AM specification, Clocks).

=========================  ==========  =================  ================================
Boundary                   Direction   Outside (delay)    Inside
=========================  ==========  =================  ================================
Tile inputs                in          444 ps (60%)       296 ps to the input register
Tile outputs               out         444 ps (60%)       296 ps from the output register
Engine hit ports           in and out  300 ps             440 ps
Engine track ports         in and out  370 ps             370 ps
Engine APB ports           in and out  5 ns               5 ns on apb_pclk
Scan ports, shift mode     in and out  3 ns               7 ns
=========================  ==========  =================  ================================

Every tile port is registered inside the tile, so 296 ps holds a pin buffer and a flop
setup with margin, and the top spends its 444 ps on the station register's clock to
output and a repeated hop.

Pin counts
----------

A tile has 84 broadcast inputs, 6 stop outputs, 84 road outputs and one ready input,
48 configuration inputs and 33 outputs, clock, reset and three scan pins: 261 pins on
its east edge of 146.88 um, or about 0.56 um of edge per pin, shared between M4 and M6.

The engine has 6 x 32 + 6 + 6 hit pins, the APB pins (24 address, 32 in and 32 out
data, and control) and the scan and clock pins on the bottom edge, and 130 track pins on
the top edge.
