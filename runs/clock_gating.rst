Clock gating for release 1.1
============================

Release 1.0 spent most of its power on clock pins that took an edge with nothing to
load (``power.rst``). Release 1.1 gates every memory clock in the memory wrappers and
every register group that loads under one enable, following the rule in the
specification (Clocks). All power figures rest on the kit's typical-only macro views, so
they are estimates.

Gates
-----

===========  ============  ==============  ===========================  =================
Level        Memory gates  Register gates  Registers behind a gate      Cells (synthesis)
===========  ============  ==============  ===========================  =================
``am_tile``  18            359             6,056 of 8,010               29,935 (34,148)
top          13            201             8,985 of 14,776              44,272 (58,888)
===========  ============  ==============  ===========================  =================

Counts are from the synthesis netlists, a register counted as gated when its clock net
comes from a gate's output. The figures in parentheses are release 1.0's. The cells fall
because the hold multiplexers go.

Power
-----

Typical corner, sign-off workload. The tile's figures come from the whole run
tile-signoff-5 and the top's from engine-power-1, both on the layouts tile-flow-8 and
route-engine-7.

==========================  ==========  ==========  ==============  ==============
Class (mW)                  Tile 1.0    Tile 1.1    Top's own 1.0   Top's own 1.1
==========================  ==========  ==========  ==============  ==============
Fixed macro power           22.0        22.0        16.2            16.2
Macro clock pins            65.4        2.0         47.3            0.8
Macro leakage               1.8         1.8         1.7             1.7
Registers                   13.1        3.3         24.0            13.8
Clock gates                 0           0.4         0               0.6
Clock tree buffers          5.9         3.4         11.4            9.3
Combinational logic         0.2         0.2         0.5             0.5
Total                       108.5       33.1        101.0           42.9
==========================  ==========  ==========  ==============  ==============

The top draws 307.4 mW against 969.1 mW, of which 264.5 mW are the eight tiles. Both
targets are met: the tile at 33.1 mW against 40 mW, and the top at 307.4 mW against
370 mW. The savings came out as ``power.rst`` expected for the memories. The registers
saved more in the tile than expected and less at the top, where the fitter's queues
load every free entry in every cycle (their load condition in 1.0) and the road merge's
tile buffers stay on the free clock as boundary registers.

Layout
------

The clock tree is built through the gates. In the tile the builder puts the gates in
place of leaf buffers on its own, and each gate's arrival at its sinks lies within
-13.2 to +6.0 ps of the free registers' mean at the slow corner (``4_cts_clock_gates.txt``,
before hold repair). At the top the register gates lie within -8.5 to +9 ps, and the
memory gates up to +45.1 ps late. That lateness costs hold buffers on the SRAMs'
inputs: the top's clock step inserted 5,761 hold buffers, against 1,530 in release 1.0.
Setup and hold still close.

==================  =========  ==============  ==============  ===========================
Run                 Level      Setup (slow)    Hold (fast)     Note
==================  =========  ==============  ==============  ===========================
tile-flow-8         am_tile    +31.9 ps        +12.1 ps        routed and repaired, no
                                                               router violation
route-engine-7      am_engine  +9.5 ps         +12.9 ps        routed and repaired, no
                                                               router violation
flat-8              both       +17.4 ps        +12.1 ps        both modes, both corners;
                                                               no unclocked pin
==================  =========  ==============  ==============  ===========================

Flat timing puts the port registers within 7.1 ps (slow) and 6.7 ps (fast) of the top's
mean arrival, and the worst register pair across a tile boundary, from station S2's lane
register into tile 7, at 27.6 ps (slow) and 17.2 ps (fast), inside the 30 ps band. The
clock-gating checks at the gates' enable and test-enable pins, from the hand-off
constraint views (``make views``), are met in both modes at both corners:

=========  =====  ==============  =============  ==============  =============
Level      Mode   Setup (slow)    Hold (slow)    Setup (fast)    Hold (fast)
=========  =====  ==============  =============  ==============  =============
am_tile    func   +102.7 ps       +118.0 ps      +376.5 ps       +59.9 ps
am_tile    shift  +5,686.7 ps     +118.0 ps      +6,343.0 ps     +59.9 ps
top        func   +61.1 ps        +106.1 ps      +355.4 ps       +44.4 ps
top        shift  +4,792.6 ps     +106.1 ps      +5,918.3 ps     +44.4 ps
=========  =====  ==============  =============  ==============  =============

What failed on the way
----------------------

engine-mutants-5. The first top RTL with register gates passed its bench but failed
sign-off's mutant step before any mutant was drawn: on the RTL as the synthesis tool
reads it, the fitsat run counted 17 hit drops against 16. Each half of the hit store's
row flags set its bit through an index into the whole 256-bit vector, so the tool read
two processes on two gated clocks, each writing all 256 bits. When a store in one half
met a release in the other, the process that ran last wrote back the other half's old
value. Each half now writes only its own slice, and the mutant step passes its
no-mutant check.

A first attempt at the top's memory clocks hung each RTL gate (ICGx1, regular threshold)
on the tree as it was. It took 178 ps to drive an SRAM's clock pin and put the SRAMs
140 ps behind the flops, with 3,869 hold buffers. The clock step now sizes the memory
gates up (ICGx8DC, super-low threshold) when it hangs them.

Checks of the gating
--------------------

=========================================  ==================================================
Check                                      Result
=========================================  ==================================================
``make gating-equiv`` (gating-proof-1,     all 20 changed modules proved equal to release 1.0
gating-proof-2)                            with the gates read as enables, registers paired
                                           one to one; ``am_engine`` was undecided at 600 s
                                           and proved in 1,279 s with its own budget of
                                           2,400 s, ``am_tile`` in 868 s
``make gating-equiv-fails``                an inverted gate enable is found (exit 1)
``make reset-domains``                     pass, 1,122 checks; ``-fails`` fails both copies
                                           (THRESHOLD and CTRL.enable without reset)
final flow check                           ``ungated_memory_clocks`` 0 at both levels;
                                           ``make final-check-fails`` on the 1.0 top: 13
                                           memory clock pins behind no gate
``make flat-timing-unclocked-fails``       157 clock pins unclocked with the old shift
                                           constraints, as it should
mutants                                    tile 28 of 30, control 20 of 20; top 28 of 30,
                                           control 17 of 20
=========================================  ==================================================

Mutants on the gates. No mutant on a gate survives in the draws of tile-signoff-5 and
engine-signoff-7, and an earlier draw left one at the top (``survivors.rst``, Release
1.1).

engine-signoff-7 ran every group of the top's sign-off but drc on the gated layout
(27 passed). It failed only ``levels``, because the tile's whole run tile-signoff-5 had
failed its record of release 1.0's figures. Sign-off setup slack +17.2 ps, hold
+12.7 ps, 307.4 mW. Its figures were written to ``runs/signoff.csv``.
