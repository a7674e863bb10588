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

Second whole sign-off
---------------------

Run tile-signoff-2 took layout tile-flow-4 (the tile RTL of ``265d48f``, the flow with
its ECO stage, sources as committed at ``8c68c65``) through every group with
``--record`` (43 minutes at ``-j 4``). Its figures are in ``runs/signoff.csv``, written
by that run, and its summary lines in ``signoff/am_tile_full_2.txt``.

=============  ========  =====================================================================
Group          Result    Figure or cause
=============  ========  =====================================================================
slack          pass      setup +45.2 ps (SS), hold +4.0 ps (FF), every mode and corner
gatesim        pass      16 runs on the synthesized and the routed netlist
power          pass      108.6 mW at the typical corner, from the workload's activity
drc, lvs       pass      on 66 of 330 windows; the memories are black boxes
structure      fail      the six lane parity bits, unread by design; listed under
                         ``[[allow]]`` since, and the group passes alone
ir             fail      1.61% on VDD and 1.64% on VSS against 0.5%, at the bitmap register
                         file of bank 3 near the south edge
=============  ========  =====================================================================

The tile's flow check reads hold -11.5 ps at the fast corner where sign-off reads
+4.0 ps, and setup +10.1 ps where sign-off reads +45.2 ps, so the flow's own figures
are the more pessimistic ones. The hold margin left for flat timing at the top is
smaller than the 4 to 6 ps that flat timing is known to take from a block's hold.

Third whole sign-off
--------------------

Run tile-signoff-3 took the tile of tile-flow-6, built again from the sources at
``bc0b96f`` (the same netlist and layout figures as tile-flow-6), through every group
with ``--record`` in 35 minutes at ``-j 4``. It ended in SIGNOFF PASS, with 28 groups
passed and antenna, levels, rebuilt, frozen, faults and record not applicable. Its
figures are in ``runs/signoff.csv`` and its summary lines in
``signoff/am_tile_full_3.txt``.

==========  ====================================================================
Group       Figure
==========  ====================================================================
slack       setup +37.0 ps (SS), hold +12.1 ps (FF), both modes
power       108.4 mW at the typical corner, from the workload's activity
ir          within 0.5% on both rails (the tile-ir-2 grid)
gatesim     16 runs on the synthesized and the routed netlist
mutants     pass, with five survivors listed in the excerpt; they get better tests
==========  ====================================================================

The structure and ir misses of tile-signoff-2 were mended by the lane parity entries
under ``[[allow]]`` and the denser grid of tile-flow-5. The top's check of the levels
reads this run.
