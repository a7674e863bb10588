Tile closure, first round
=========================

The first layout of the tile (see First layout of both levels) missed the clock at every
SRAM input, because the superstrip hash and the configuration mux sat between the queue
head and an SRAM 80 um away, and the SRAMs were clocked 70 ps early.

Changes, in the order the paths called for them:

* Every input of the bin tables, definition memories and register files comes from a
  register with nothing after it; the hash and the configuration decode moved one
  stage earlier, and the register files gained a write stage with a second forwarding
  path. bitmap_updates stays at 4.000.
* One row register drives the write data of all ten 256x128 SRAMs. It is loaded two
  cycles before an SRAM takes the write and holds until the next command, so the data
  pins get a two-cycle path, with an assertion that the register is stable before every
  write (its first version fired at the clear, because it looked one cycle too early).
* The SRAMs stay on the register tree as ordinary sinks, and the hold margin is no longer
  paid twice by the repair.

==========================  ======  ========  =========  ============  ======  =============
Run                         Place   CTS       Global rt  Final (ext.)  Hold    Utilization
==========================  ======  ========  =========  ============  ======  =============
tile-flow-1 (before)        -31     -86       -244       -166          -4      66.0%
RTL registered inputs       -40     -107      -216       not run       -12.5   66.7%
+ multicycle, tree, margin  +27     -70       -152       not run       -7.3    67.0%
tile-flow-2                 +44     -28       -126       -9.2          -17.8   67.2%
==========================  ======  ========  =========  ============  ======  =============

Setup and hold in ps at the slow and fast corners; "Final" is the final flow check on
extracted parasitics of the routed database, whose hold figure is the fast corner's.
Every run routed with no overflow and no router violation. A rerun of tile-flow-2's
sources from synthesis gave +25, -46 and -102 ps, so results move by some tens of ps
between runs.

Left open: road_ready fans out to the four entries of the shifting road output queue
(-102 ps at global route); utilization is above the 62% target because about half the
registers are shifting queues.
