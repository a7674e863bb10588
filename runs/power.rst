Power of release 1.0, and what clock gating can recover
=========================================================

Release 1.0 draws 969.1 mW at the typical corner with the sign-off workload
(engine-release-1), of which 868.1 mW are the eight tiles at 108.5 mW each
(tile-release-2). Sign-off adds the requirements' fixed power of each macro (1.8 mW per
256x128 SRAM, 1.2 mW per 256x64 and 1.0 mW per 64x64 register file) to what the timer
computes from the workload's activity, and it adds each tile's own figure once per copy
at the top. The design had no clock gate, so every register and every macro clock pin
took every edge of the 1.35 GHz clock. All figures here rest on the kit's typical-only
macro views, so they are estimates.

The tables below are read from the two runs' ``power/instances.tsv`` (power of each
instance) and ``activity/activity.tcl`` (toggle rate and duty of each pin in the
workload).

By class
--------

============================  ===============  ==================
Class                         am_tile (mW)     am_engine own (mW)
============================  ===============  ==================
Fixed macro power             22.0             16.2
Macro clock pins              65.4             47.3
Macro leakage                 1.8              1.7
Registers                     13.1             24.0
Clock tree buffers            5.9              11.4
Combinational logic           0.2              0.5
Total                         108.5            101.0
============================  ===============  ==================

The macro clock pins dominate. The kit's views charge 1.345 pJ on each edge of a
macro's clock pin, which is 3.63 mW per clock pin at 1.35 GHz, whether or not the
macro is accessed. A tile holds 10 SRAMs and 4 register files (18 clock pins), the top
13 SRAMs. Registers cost about 1.64 uW each, nearly all of it on the clock pin, and the
leakage of the logic is under 0.1 mW at each level.

By unit
-------

===============================  =========  =========  ======================
Unit                             Macros     Registers  Registers (count)
===============================  =========  =========  ======================
Tile bitmap banks (4)            29.6       5.09       3,112
Tile bin lookups (6)             22.6       1.66       1,014
Tile road port and definitions   15.1       0.47       274
Tile crossbar queues (24)        0          3.46       2,112
Tile layer queues (6)            0          1.40       858
Tile configuration port          0          0.90       555
Top hit store (6 layers)         45.2       8.73       5,365
Top fitter                       3.8        9.14       5,554
Top road merge                   0          2.67       1,645
Top ingress                      0          0.98       603
Top configuration bus, master    0          0.74       469
Top track output and pipe        0          0.86       531
===============================  =========  =========  ======================

Macro figures include the macros' leakage. The clock tree (5.9 mW in the tile, 11.4 mW at
the top) and the combinational logic are not split by unit.

Duty of the enables
-------------------

A gate saves the fraction of edges in which its enable is low. The workload's duty of
each memory enable (fraction of cycles with an access):

====================================  ==========================================
Memory                                Enable high
====================================  ==========================================
Tile lookup tables (6 SRAMs)          4.5%
Tile pattern definitions (4 SRAMs)    3.9 to 4.0%
Tile bitmap read ports (4 files)      0.9 to 1.2%
Tile bitmap write ports (4 files)     1.8 to 2.1%
Top hit directories (6 SRAMs)         1.5%
Top hit lists (6 SRAMs)               1.1%
Top fitter constants (1 SRAM)         5.1%
====================================  ==========================================

Expected savings
----------------

Memory clock gates. With each macro clock running only in cycles with an access, the
tile's 65.4 mW of clock-pin power falls to about 2.0 mW (lookups 1.0, definitions 0.6,
register files 0.4) and the top's 47.3 mW to about 1.0 mW. The 18 and 13 gates cost
about 0.1 mW each level. Expected: tile 108.5 to about 45 mW, top's own 101 to about
55 mW, engine 969 to about 415 mW.

Register clock gates. Gating the large register groups whose enables are idle most of
the time moves most of their clock-pin power, and that of the leaf clock nets, behind
gates. In the tile these are the crossbar queues, the bitmap banks' road stores, the
layer queues and the lookups' ID stores, about 5,500 registers and 9 mW. In the top they
are the hit store's layers, the fitter's stages and queues and the road merge, about
10,000 registers and 16 mW. Expected, with enables at 5 to 10%: tile about 37 mW, top's
own about 40 mW, engine about 340 mW, against the targets of 40 mW and 370 mW.

Registers that load in every cycle, and the boundary and port registers, stay on the
free clock, so about a third of each level's register power stays.
