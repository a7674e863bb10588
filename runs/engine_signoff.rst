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
ir          2.70% on VDD and 2.93% on VSS against 2.5%. The worst points lie at
            the side edges, 37.5 to 38.5 um past a rail's last bump column, where
            the current runs along M8 alone, and at the top edge, 59 um past the
            last bump row.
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
five 2 um straps, 1 um apart (engine-ir-6)    2.51%       3.27%       +35.8, +13.8
============================================  ==========  ==========  ================

The 14 um strap meets the drop but breaks M9.W.5 as the 10 um one does. Five straps
within the deck's width limit carry less than the solid strap and drop more than
route-engine-4 does, so neither trial was taken into the flow. The next step is to
find where the drop of engine-ir-6 builds up (the M8 to M9 vias of narrow straps are
the first suspect) before another trial. The figure of 1.25% in engine-ir-3 was taken
before the tile's run had written its power, so the tiles drew no current there.
