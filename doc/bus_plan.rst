Bus plan and port budgets
=========================

The engine's long wires are the broadcast going up the spine, the roads coming back
down to the band, the configuration bus and the tracks going up to the top strip. Every
bus is registered at both ends of each hop. In the routed layout no hop is longer than
about 450 um, and each one fits in a cycle with room for its repeaters.

The layout figures below are measured on route-engine-7, the final (6_eco) stage of
release 1.1's engine, which has clock gates and holds the 224.64 x 155.52 um tile of
tile-flow-8. ``make bus-report`` prints them from that stage's DEF and the tile's LEF
into ``reports/bus_report.txt`` of the engine's build folder, so they can be
regenerated after every layout run.

Buses
-----

=====================  =====  ==============================  ==================
Bus                    Wires  Path                            Registers
=====================  =====  ==============================  ==================
Broadcast              84     ingress, S1, S2, tile inputs    3 at most
Fine coordinates, tag  50     ingress, S1, S2, hit store      3
Stop (tiles)           6      tiles 4-7 ORed at S2, all at    one per station
                              S1, then ingress
Stop (hit store)       6      hit store, S2, S1, ingress      one per station
Road return            85     tile, merge, fitter             3 (limit 4)
                       each
Configuration          50 up  bottom strip to the tiles       one per row
                       33     read data back, ORed per row
                       back
Track                  130    fitter, spine pipeline          2
                              register, top strip
=====================  =====  ==============================  ==================

Stations, the stop OR tree, the merge skid registers, the configuration registers and
the track pipeline register sit in the spine, which is 29.4 um wide between the two tile
columns, and in the band. The tile's LEF blocks M1 to M6 over the whole tile, so the
top's wires cross tiles on M7 and above, and every repeater stands in the spine, the
plain channels, the band or the strips.

Station positions
-----------------

The placer spreads each station's registers along the spine rather than packing them
at one height. Positions are cell origins in the engine's coordinates.

=================================  =========  ==============  ==============  ==========
Registers                          Count      x (um)          y (um)          Mean y
=================================  =========  ==============  ==============  ==========
Ingress lane registers             84         225.9 to 248.2  42.1 to 146.9   81.4
S1 lane registers                  84         226.3 to 248.6  92.6 to 151.5   126.0
S1 fine coordinate and tag         50         225.6 to 248.1  73.2 to 419.9   209.6
S2 lane registers                  84         210.8 to 265.8  293.2 to 425.0  357.8
S2 fine coordinate and tag         50         225.8 to 250.3  129.6 to 428.5  238.1
Merge skid registers, tiles 0-3    4 x 163    226.2 to 248.9  194.1 to 279.2
Merge skid registers, tiles 4-7    4 x 163    225.3 to 251.5  499.5 to 570.8
Merge 4:1 output registers         330        230.1 to 240.2  260.8 to 536.0  399.5
Track pipeline register            261        228.8 to 250.2  664.7 to 750.1  714.8
Track output stage                 266        232.0 to 248.0  689.6 to 761.1  734.8
=================================  =========  ==============  ==============  ==========

The fine coordinates and the tag need no timing from their stations beyond a cycle, so
their registers of S1 and S2 end up side by side anywhere between y 73 and 429 um.

Hops
----

A hop is measured as the Manhattan distance from the driving register to the farthest
receiving pin or register it reaches through combinational cells. Buffers and
inverters are those on the paths between the two ends. ASAP7's scan flops have only an
inverted output, so most wires start with an inverter beside their register. The layer
shares are of the routed wire length of the same paths, with the small ones left out.

===============================  ========  =======  =========  ==============================
Hop                              Longest   Buffers  Inverters  Wire by layer
===============================  ========  =======  =========  ==============================
Broadcast, ingress to S1         67 um     3        78         M5 50%, M3 46%
Broadcast, S1 to tiles 0-3       249 um    304      84         M5 33%, M3 22%, M7 22%,
                                                               M6 13%, M4 9%
Broadcast, S1 to S2              326 um    354      84         M5 33%, M3 23%, M7 20%,
                                                               M6 13%, M4 9%
Broadcast, S2 to tiles 4-7       446 um    661      84         M7 36%, M5 28%, M3 16%, M6 13%
Fine coordinates, S2 to store    244 um    114      50         M3 39%, M5 35%, M7 10%, M4 9%
Stop, tiles 0-3 to S1            211 um    23       0          M5 44%, M3 22%, M7 21%, M4 8%
Stop, tiles 4-7 to S2            193 um    27       0          M5 36%, M3 32%, M7 16%, M4 8%
Stop, S2 to S1                   440 um    47       0          M5 42%, M3 24%, M7 24%
Stop, S1 to ingress              234 um    429      46         M5 41%, M3 31%, M7 14%, M2 8%
Road, tiles 0 and 1 to skid      156 um    124      1          M5 40%, M3 25%, M7 23%
Road, tiles 2 to 5 to skid       48 um     326      1          M2 to M6
Road, tiles 6 and 7 to skid      170 um    120      1          M5 43%, M3 34%, M7 11%
Road, skid to 4:1 output         130 um    340      184        M5 34%, M3 27%, M7 19%, M4 11%
Road, 4:1 output to fitter       214 um    408      3          M5 38%, M3 24%, M7 17%, M4 11%
Road ready, merge to tiles       175 um    15       0          M3 47%, M5 34%, M4 10%
Configuration, up to tiles       363 um    218      196        M3 31%, M5 25%, M4 14%,
                                                               M6 14%, M7 12%
Configuration, read data back    179 um    31       0          M4 31%, M3 23%, M6 22%, M5 17%
Track, fitter to pipeline        97 um     146      129        M3 45%, M5 29%, M2 12%, M4 10%
Track, pipeline to output stage  73 um     111      9          M3 45%, M5 36%, M2 10%
Track, output stage to pins      73 um     150      128        M5 43%, M3 30%, M7 21%
===============================  ========  =======  =========  ==============================

The counts of the lower tiles' road hops and of the stop into the ingress include the
buffers of the control logic at the far end (skid select, issue logic), because those
paths share nets with the bus wires. The longest hop of all is the broadcast from S2 to
the pins of tile 7 (``u_station2.lane_fields[10]`` to ``bc_lane[10]``), and the stop
from S2 back to S1 comes close at 440 um.

Broadcast timing. The S1 registers sit in the spine beside row 1, at most 67 um from the
ingress registers, and feed tiles 0 to 3, whose pins lie up to 249 um away. The S2
registers sit in the spine beside row 2 and in the band, 326 um at most from S1, and
feed tiles 4 to 7, whose pins lie up to 446 um away. A word leaves the ingress
register in cycle t and is in the input registers of tiles 0 to 3 in cycle t+2 and of
tiles 4 to 7 in cycle t+3.

Wire delay. M7 has 12.5 ohm/um and 0.15 fF/um. The 446 um hop repeated every 75 um has
six segments of 940 ohm and 11 fF, each about 30 ps with its buffer at SS, so about
180 ps in all, against a 740.7 ps period. The layout puts about a third of that hop on
M7 and uses about eight buffers a wire.

Pin order. The left tiles are placed R0 with their pins on the east edge and the right
tiles MY, so one pin order serves both, and the broadcast reaches both columns from the
same spine tracks. Tile sizes are multiples of 1.728 um by 8.64 um and every origin sits
on that grid, so the top's M4 and M6 tracks pass through the pins of all eight copies.

Port budgets
------------

Budgets count from the mean clock arrival at the registers on both sides of a boundary
(Sinuvel-AM specification, Clocks). The outside share is the input or output delay of
the block's constraints, and the inside share is the rest of the 740.7 ps period.

=========================  ==========  =================  ================================
Boundary                   Direction   Outside (delay)    Inside
=========================  ==========  =================  ================================
Tile inputs                in          444 ps (60%)       296 ps to the input register
Tile outputs               out         444 ps (60%)       296 ps from the output register
Engine hit ports           in and out  300 ps             440 ps
Engine track ports         in and out  370 ps             370 ps
Engine APB ports           in and out  5 ns               5 ns on ``apb_pclk``
Scan ports, functional     in and out  300 ps             two cycles (multicycle)
Scan ports, shift mode     in and out  3 ns               7 ns
=========================  ==========  =================  ================================

Every tile port is registered inside the tile, so 296 ps holds a pin buffer and a flop
setup with margin, and the top spends its 444 ps on the station register's clock to
output and a repeated hop.

Pin counts
----------

A tile has 84 broadcast inputs, 6 stop outputs, 84 road outputs and one ready input,
48 configuration inputs and 33 outputs, clock, reset and three scan pins. These 261
pins stand on the east edge of 155.52 um, 131 on M4 and 130 on M6, between y 11.6 and
141.9 um, which is one pin every 0.50 um and about 0.83 um between neighbours on one
layer.

==================  =====  =================
Tile pins           Count  y (um)
==================  =====  =================
``bc_lane``         84     104.1 to 141.9
``bc_stop``         6      99.5 to 101.5
``road_*``          85     59.2 to 96.9
``cfg_*``           81     20.2 to 56.7
``clk``             1      17.6
``rst_n``           1      15.1
scan                3      11.6 to 12.5
==================  =====  =================

The engine has 6 x 32 + 6 + 6 hit pins, the APB pins (24 address, 32 in and 32 out
data, and control) and the scan and clock pins on the bottom edge, and 130 track pins on
the top edge, all on M5. Their positions are listed in Sinuvel-AM integration notes.
