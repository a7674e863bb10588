First whole sign-off of the top
===============================

Run engine-signoff-1 took layout route-engine-1 (the RTL of ``d3f8e84``, the top's flow
as committed at ``8c68c65``, the tile of tile-flow-4) through every group of the
sign-off command at ``-j 4``. Its summary lines are in ``signoff/am_engine_full_1.txt``.
The layout files in the build folder were replaced by route-engine-2 about 100 minutes
into the run, while gatesim and drc were still running. The drc group passed, but on
files that may be route-engine-2's. The gatesim group failed on the synthesized
netlist from one random start (seed1): the tile's ``write_data_settled`` assertion
fires at 2 ns, before the reset pipeline has reached the tile, from the power-up value
of ``memory_write``. Every run passed on the routed netlist. The levels group failed
because the tile's own whole run has not passed on the tile's GDS.

=============  ========  =====================================================================
Group          Result    Figure or cause
=============  ========  =====================================================================
slack          fail      setup -118.3 ps at SS in mode func, ``hit_valid[3]`` into the
                         ingress buffer's head register, 539 endpoints; hold met
ir             fail      4.19% on VDD and 2.93% on VSS against 2.5%, in the band
electrical     fail      ``apb_presetn`` meets logic with no buffer
structure      fail      ``apb_paddr[1:0]`` unread and not listed; listed since
all others     pass      equiv, rtl, crossings, lvs, grid, clocks, sdc, constrained,
                         exceptions, power, macros, routing, bench, coverage, mutants
=============  ========  =====================================================================

Cause and fix
-------------

The slack miss came from the flow, not from the RTL. The layout tool's repair timed
wires with crosstalk terms that sign-off does not model: in the clock-tree stage a
flop's clock-to-output read 302 ps where its table gives 125 ps. Setup repair chased
paths that sign-off does not see, and hold repair padded the hit inputs (whose hold
need comes from the 5% derates on about 720 ps of clock latency against a port budget
with a minimum of 0) with delay cells up to 142 ps, which then sat ahead of the
ingress buffer's setup cone. The top now repairs without the crosstalk terms, hold
repair may use the two fastest delay cells only, and a second setup repair follows
hold repair. On the same sources the flow then reads +2.3 ps of setup and +4.2 ps of
hold after its ECO stage (route-engine-2).

The drop built on the way from each bump to M8: the bump's square on the 1.6 um M9
strap covered no M8 crossing of its own net, so its current ran up to 16 um along M9.
M8 straps now stand every 12.5 um and M9 straps are 10 um wide; the grid analysis
with sign-off's resistances and powers reads 1.34% on VDD and 1.21% on VSS.

Sign-off on route-engine-2
--------------------------

Run engine-slack-2 judged route-engine-2 in the groups slack, electrical, clocks and
structure (``signoff/am_engine_slack_2.txt``). Setup at SS passes in both modes. Three
items are still open:

* ``min_period`` at SS: the tile's slow timing view gives a minimum period of 742.4 ps,
  1.7 ps over the clock. It is the tile's worst internal path (a lookup's bank count) as
  the layout tool's own extraction times it; sign-off of the tile itself reads +29.4 ps.
* Hold at FF: 12 ``track_ready`` paths miss by up to 1.5 ps where the flow read +4.2 ps.
  The ECO stage now repairs hold to a margin of 10 ps.
* ``port_buffers``: setup repair had taken the inserted buffer on ``apb_presetn`` out
  again. The port's net is now kept.

Sign-off on route-engine-3
--------------------------

Run engine-final-1 judged route-engine-3 (sources at ``7145e93``: both levels repair
without crosstalk terms, the ECO hold margin of 10 ps, the kept ``apb_presetn`` buffer,
the new power grid, the tile of tile-flow-6) in the groups slack, electrical and
structure (``signoff/am_engine_final_1.txt``). Every item passes: setup +8.6 ps at SS,
hold +14.5 ps at FF, in both modes. Its two failing lines only asked for the pending
rows of those items to be removed, which was done. The same tile (tile-flow-6) reads
setup +37.0 ps and hold +12.1 ps, passes electrical, routing and ir (0.25%) in run
tile-final-1, and is equivalent to its RTL in the team's equivalence checker.

Second whole sign-off
---------------------

Run engine-signoff-2 took route-engine-4 (sources at ``6cf6fda``, the tile of
tile-signoff-3) through every group with ``--record`` in 2 hours 28 minutes at ``-j 5``
(``signoff/am_engine_full_2.txt``). 27 groups pass, among them slack (setup +33.3 ps,
hold +13.7 ps), gatesim (the tile assertion now waits for the tile's reset), mutants,
levels (tile-signoff-3 on the same GDS) and power (968 mW at the typical corner, the
tiles with their own runs' power). Two groups fail.

==========  ===================================================================
Group       Cause
==========  ===================================================================
ir          2.70% on VDD and 2.93% on VSS against 2.5%. The worst points are
            the tiles themselves (18.9 mV at ``u_tile6`` on VDD, 20.5 mV at
            ``u_tile7`` on VSS); see below for why.
drc         M9.W.5 (18 markers): the deck allows M9 at most 2 um wide, which the
            technology LEF does not state, and the straps are 10 um. M4.W.3 (2,145
            markers): the tiles' M4-to-M5 power vias on the bitmap register files
            have M4 enclosures of 0.216 x 0.096 um. The register file is a black
            box without layout, so in the tile's GDS these stand alone, and 0.096
            um is an even multiple of M4's minimum width. The tile's own run puts
            the register file's LEF pins under them and passes.
==========  ===================================================================

Two trial grids were judged by the ir and slack groups on their own layouts built
from the same sources (runs engine-ir-5 and engine-ir-6). Both add the bump row at
y 725 um, which the 50 um grid has room for, and M8 straps every 6.25 um.

============================================  ==========  ==========  ================
M9 under each bump column                     VDD drop    VSS drop    setup, hold (ps)
============================================  ==========  ==========  ================
one 10 um strap (route-engine-4)              2.70%       2.93%       +33.3, +13.7
one 14 um strap (engine-ir-5)                 1.75%       2.08%       +19.6, +14.2
2 um straps (engine-ir-6)                     2.51%       3.27%       +35.8, +13.8
============================================  ==========  ==========  ================

The trial of engine-ir-6 asked for five straps 3 um apart, but the grid generator
built only every other one (three straps, 6 um apart), since 1 um is the least
spacing of 2 um M9 and it does not build a strap at exactly that gap. The 14 um strap
meets the drop but breaks M9.W.5 as the 10 um one does, so neither trial was taken
into the flow.

Static drop at the tiles' pins
------------------------------

The worst drop of every run above is at a tile's own node, so we looked at how the
analysis draws a tile's current. It gives each instance one node and joins it to the
centre of each of the instance's pin shapes. The tile's LEF, as the layout tool writes
it, gives each of its 28 M6 straps per rail as one rectangle across the whole tile,
with short caps at both ends. So all of a tile's 155 mA per rail left the top's grid at
three points per strap, and ran up to 105 um along 0.288 um of M6 to get there. The
currents through the top's M6-to-M7 vias over ``u_tile3`` in engine-signoff-2 show it:
up to 2.8 mA through the vias over the middle of the straps and at their ends, under
0.05 mA through most others. In the tile the current leaves its M6 straps at every M5
strap under them, spread over the whole tile.

The tile's LEF now gives each M6 supply strap as pieces of about 5.4 um (2,184 in
all), made from the abstract by ``flow/tile/supply_pieces.py``. The pieces cover
exactly the straps, so the tile's layout and its sign-off are unchanged. We then
judged trial grids with the layout tool's static drop analysis, using sign-off's layer
resistances, instance powers and feed points, on route-engine-4's placement with the
trial's M8 and M9 in place of its own. These analyses (drop-trial-1 to 4) are estimates
for choosing the grid; only the sign-off run below counts.

=============  ===========  ===================  =======================  ====  ======  ======
Run            Tile pins    M8, each rail        M9 under a bump column   Rows  VDD     VSS
=============  ===========  ===================  =======================  ====  ======  ======
engine-sig.-2  whole        1.8 um every 12.5    one 10 um strap          14    2.70%   2.93%
drop-trial-1   pieces       1.8 um every 12.5    one 10 um strap          14    1.39%   1.46%
drop-trial-2   pieces       1.8 um every 12.5    three 2 um, 6 um apart   15    1.45%   1.56%
drop-trial-3   pieces       1.8 um every 6.25    three 2 um, 6 um apart   15    1.20%   1.36%
drop-trial-4   pieces       1.8 um every 6.25    as 3, with 2 um M9 bars  15    1.20%   1.36%
=============  ===========  ===================  =======================  ====  ======  ======

With the pieces, the worst points move into the top's own logic between the tile rows
(the fitter around x 336, y 354 on VSS, and the memory clock buffers around x 104,
y 410 on VDD). In drop-trial-4 each bump also had three horizontal 2 um M9 bars across
its straps; they changed nothing, since a bump feeds the analysis at one point on one
strap and M8 spreads the current to the other two. The flow takes the grid of
drop-trial-3 (sources at ``491f3e1``).

One weakness stays. The analysis joins all pieces of a tile to its one node, so the
figure it gives at a tile is a mean over the tile's pins, weighted by their current,
and not the worst pin. In drop-trial-3 the tiles' nodes read 1.8 to 2.5 mV, while the
top's own cells, whose drop also holds the rails from M6 down to M1, read up to 9.5 mV.
We take the worst M7 point over a tile to lie below the worst cell of the top, which
with the tile's own 0.25% stays inside the 3% that both levels share, but the analysis
does not show that point. The figure of 1.25% in engine-ir-3 was taken
before the tile's run had written its power, so the tiles drew no current there.

Third whole sign-off
--------------------

Run engine-signoff-3 took route-engine-5 (sources at ``cc49d74``: the grid of
drop-trial-3, the tile's pins in pieces, the tile of tile-signoff-3) through every
group with ``--record`` in 1 hour 36 minutes at ``-j 10``
(``signoff/am_engine_full_3.txt``). The verdict is SIGNOFF OPEN: 28 groups pass and drc
stays open on its ``tool:`` row.

==========  ==================================  ==================================
Group       engine-signoff-2                    engine-signoff-3
==========  ==================================  ==================================
slack       setup +33.3 ps, hold +13.7 ps       setup +22.4 ps, hold +13.4 ps
ir          2.70% VDD, 2.93% VSS (fail)         1.58% VDD, 1.99% VSS (pass)
drc         M9.W.5 (18), M4.W.3 (2,145)         M4.W.3 (2,145), open as ``tool:``
power       968 mW                              968 mW
others      pass                                pass
==========  ==================================  ==================================

The worst points of the drop are now clock buffers of the top (``clkbuf_leaf_167_clk``
at x 336, y 406 um on VSS, the memory clock buffer at x 104, y 410 um on VDD), in the
band between the tile rows; ``signoff/am_engine_ir_7.txt`` has the solver's summary.
The M9 straps no longer break M9.W.5. The deck ran on 681 of the die's 3,404 windows,
as sign-off draws them, so the other windows were not checked in this run.

Every M4.W.3 marker lies on a supply pin of one of the 32 register files, placed through
the tile and the engine (``make abstract-markers``: 2,145 markers, 2,145 on the pins,
0 elsewhere). These are the tile's power vias onto the register files' 0.096 um M4
pins, whose enclosures take the pins' height. The tile's own run draws the black box's
pins under them and passes, while the engine's run draws the pins only of its own
black boxes (the two fakeram macros), not of those inside the tile's GDS. The item
stays open under a ``tool:`` row. A legal M4 enclosure alone would have to be an odd
multiple of 24 nm tall and would bend where it meets the pin (M4.AUX.3), so we did not
change the vias.
