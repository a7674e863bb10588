First layout of both levels
===========================

The first pass took the tile from the RTL through detailed routing and the top through
placement, to find where the clock is missed before any closure work.

Tile. Synthesis gave 34,868 cells (7,628 registers) and 14 SRAMs, with 4.6% SLVT. After
the scan swap the core was 66% full against the 62% target. Placement came within
31 ps of the clock, but the clock tree and global routing lost 55 and 160 ps more:

.. code-block:: text

   Startpoint: g_layer[0].u_queue.entry[0][8]         (layer queue head)
   Endpoint:   g_layer[0].u_lookup.u_table.u_macro    (bin table, addr_in[4])
     153.01  530.18 v .../QN (SDFHx1_ASAP7_75t_R)
     176.37  775.42 ^ hold23381/Y (BUFx2_ASAP7_75t_R)
     121.41  988.79 ^ load_slew9911/Y (BUFx2_ASAP7_75t_L)
     124.24 1113.03 ^ load_slew26356/Y (BUFx3_ASAP7_75t_R)
    1046.33 SRAM clock arrival, 71 ps ahead of the launching register
    -243.64 slack (VIOLATED)

Almost every failing path ends at a bin-table SRAM input: the superstrip hash and the
configuration mux sit between the queue head and the SRAM, the SRAM pins are about
80 um above the logic, hold buffers for the SRAM's 50 ps hold land on the same wires,
and the SRAMs are clocked early. The fix is to drive every SRAM input from a register
with nothing after it and to bring the SRAM clock in line with the registers.

Top. With the tiles as black boxes and no tile Liberty yet, placement gave -362 ps,
with the worst paths into the fitter from the hit-store SRAMs at the outer edges of the
band, 150 to 200 um away. The hit store moves next to the fitter.

Not checked in this pass: the whole sign-off run of either level, IR drop, flat timing.
