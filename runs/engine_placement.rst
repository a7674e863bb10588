Engine placement with the tile's views
======================================

With the tile's Liberty in place the top placed at -350 ps. The worst paths ran from the
fitter's road register into its coordinate and row-index registers, with long buffer
chains, because the fitter had spread across the whole band towards the hit-store
columns at both edges.

==========  ==================================================================  ======  =======  ======
Run         Change                                                              WNS     TNS      Hold
==========  ==================================================================  ======  =======  ======
0           real tile views                                                     -350    -415     -26
1           fitter look-ahead, hit-store answer register, merge parity copies,  -756    -337     -
            track pipeline, hit store next to the keep-out, track-port reset
            synchronizer beside the port
2           core reset registered per region, synchronizer region at y 480      -144    -79      -26
3           hit-store valid select moved; rst_n buffers enlarged before repair  -252    -81      -32
4           rst_n buffers enlarged after repair and kept                        -135    -73      -32
5           two-step store-side select                                          -175    -147     -27
==========  ==================================================================  ======  =======  ======

Setup and hold in ps at the slow corner after placement, TNS in ns. Run 1 moved the
reset synchronizer and left its 730 um rst_n wire unbounded, which the per-region reset
registers of run 2 repaired. From run 2 on, the recovery check from rst_n to the
track-port synchronizer is the worst end, and because the repair cannot reach it, it
stops early for the whole design. Run 5 came out worse than run 4 without a cause found.

The remaining groups at run 4: the fitter's 16x8 partial products (-155 ps), the
hit-store store-side valid select (-137), track_ready into the track counters (-129),
merge skid to group arbiter (-106), S2 to tiles 6 and 7 (-93).

The clock-tree stage is written but not yet usable: with the tiles' clock pins as sinks
the builder made 70 to 112 levels, and hung on afterwards they arrive at about 3.1 ns
against a mean of 0.65 ns. Routing stops on 1,863 SRAM pins without an access point,
because the hit-store SRAMs are not placed with their pins on track.
