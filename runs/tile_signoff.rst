First whole sign-off of the tile
================================

Run tile-signoff-1 took the routed tile of the CI run at ``3af033c`` (tile-ci-1) through
every group of the sign-off command (48 minutes at ``-j 4``). The summary lines are in
``signoff/am_tile_full_1.txt``.

=============  ========  =====================================================================
Group          Result    Cause
=============  ========  =====================================================================
gatesim        fail      the synthesized netlist passes every run; the routed one fails every
                         run from cycle 14 (``cfg_rvalid`` without a read)
power, ir      error     the power workload is the same bench run on the routed netlist
slack          fail      setup -39.1 ps at SS in mode func, ``road_ready`` into the road output
                         queue, 332 endpoints; hold +7.8 ps
structure      fail      six unread lane bits and ``scan_out`` not listed under ``[[allow]]``
record         error     no row in ``runs/signoff.csv`` yet
all others     pass      equiv, rtl, crossings, lvs, drc, routing, macros, grid, clocks, sdc,
                         electrical, corners, coverage and the rest
=============  ========  =====================================================================

The gate-simulation failure came from the bench, not the layout. The bench drove the
tile's inputs with non-blocking assignments on the clock edge. The routed netlist clocks
its input registers through the buffers of the clock tree, and in a simulation without
delays those registers then took the inputs after the bench had changed them, so a write
command was taken as a read one cycle later. The bench now applies every input 50 ps
after the edge. With that change the routed netlist of this run passes the runs basic
and stress in our own rebuild of the sign-off simulation, and the RTL bench still
reports ``bitmap_updates`` 4. The sign-off groups gatesim, power and ir have not been
run again on it yet.

Sign-off's setup slack (-39 ps) is 35 ps better than the flow's final check on the same
layout (-73.9 ps), and its hold slack is positive where the flow read -3.9 ps. The worst
path is the one the RTL change to the road port addresses.
