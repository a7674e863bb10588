Configuration and reset faults
==============================

Four faults in the configuration path were found with legal inputs after main's
layouts of ``0736ecf``, and one gap in flat timing. Each fault now has a test in the
directed bench ``verif/config_faults_tb.sv`` (``make config-faults``), which runs the
engine's RTL with the macro models, one simulation a test, in CI and in ``make
signoff``. ``make config-faults-fails`` runs the same tests on the configuration master
and tile configuration of ``7f0ccc1``, before the mends, and needs every test to fail
there. The mends are in ``03cc6db``, the flat timing derate in ``2977541``.

Faults and mends
----------------

Code-14 clear
  A write to a tile's code 14 went out as an ordinary command, so the configuration
  master sent the next tile command 8 cycles later while the tile was still clearing.
  In the tile the clear owns the memories' write enable and row, so the row write was
  lost, while the row data register still loaded on it and the clear wrote that row
  into every remaining row of all ten memories. The same cycle broke the two-cycle
  premise of the memories' write data pins, which ``write_data_settled`` reported.
  Bus commands now wait for the clear timer, which a code-14 write loads as the
  clear command of ``CTRL.clear`` does (280 cycles).

Core reset during a response
  Within two cycles of ``rst_n`` the core dropped its acknowledge and cleared its
  response registers, while the APB side's synchronized acknowledge stayed high for
  up to two more ``apb_pclk`` edges and loaded ``apb_prdata`` and ``apb_pslverr`` from
  the cleared registers. The two response registers have no reset now. They load
  only while a request is being executed with the acknowledge low, and ``rst_n`` lasts
  at least three ``apb_pclk`` periods, so they hold until the APB side has seen the
  acknowledge fall. The crossing entry's reason in the engine's sign-off
  configuration says so.

Tile staging over a core reset
  The tile's staging register was reset with the core, so that a row write executed
  again after a reset wrote zeros for the three staged words. It has no reset now,
  like the constants memory's staging register.

Assertion in scan shift
  ``write_data_settled`` was disabled only in reset and before the first reset. With
  ``scan_en`` high every clock gate is open and the configuration registers load
  freely, and after the shift they hold arbitrary values until the reset reaches the
  tile through the reset pipeline. The assertion now runs only from a reset with
  ``scan_en`` low until the next shift. The engine's other assertions had the same
  guard: the latency checks (``engine_checks``), the queue checks (``fitter_fifo``)
  and the lookup spacing check (``hit_store_layer``). They now follow the same rule
  (``e0c848e``, and ``4ced5dd`` for ``engine_checks``, whose flag first sat behind a
  synthesis switch with an alternative branch, which sign-off's design group failed
  in engine-signoff-11). None of them fired in the shift test on the earlier RTL, nor in a
  trial with random hit and APB inputs during the shift, so no test shows their
  change. Copies with a wrong broadcast delay and with a wrong queue check still fail
  the reset-domain bench, so they still run after a reset.

Flat timing derate
  The flat timing script reads the engine's constraints over both netlists, and those
  derate only the engine's own memories, so the tiles' 32 register files were timed
  with the cells' 5%. The script now derates them by 10% each way, as the tile's
  constraints do, and fails if it finds no register file.

Bench results
-------------

=================  ====================================  ==========================
Test               Before the mends (7f0ccc1)            After (03cc6db)
=================  ====================================  ==========================
code14_clear       2,594 of 5,852 checks failed, gaps    5,852 checks pass
                   0 to 189 cycles (one tile, every
                   cycle) and 0 to 180 (broadcast,
                   every 10), 342 assertion messages
reset_response     80 of 448 failed: 26 of 42 row        448 checks pass
                   reads, 27 of 43 EVENTS reads and 27
                   of 42 refused writes that ended
                   during the reset
reset_staging      864 of 1,719 failed: 27 of 32         1,719 checks pass
                   resets in each tile (before word 3
                   and 0 to 25 cycles into it); the
                   constants memory 0 of 32
scan_shift         3,140 assertion messages              no assertion message
=================  ====================================  ==========================

Each run takes 1 to 17 s with two simulator threads. The failing gaps of the code-14
test run from 0 rather than from about 40 cycles: below 40 the row write still lands,
but the clear then writes its data into the rows that it has not yet reached.

Limits of the bench
-------------------

* In the RTL the scan chains do not exist yet, so ``scan_in`` drives no register. The
  scan test makes the shift state arbitrary through the APB inputs instead, with
  random address, data and direction and ``apb_psel`` low, which reach the tiles'
  command registers while every gate is open. The assertion's fix was tried only on
  that state.
* The gap of the code-14 test counts from the end of the clear's transfer to the
  bench's next wait for an APB setup edge, so the real spacing is up to one
  ``apb_pclk`` period (13.5 cycles) longer.
* Memory contents are loaded and read back through the models' arrays, except for the
  rows that the tests read over APB.

Layouts and sign-off
--------------------

Both levels were laid out again from ``03cc6db`` (tile-flow-10, route-engine-10), and
flat timing ran on them with the new derate (flat-10): setup +3.3 ps and hold
+12.4 ps. The worst setup path is the top's own, from the ``track_ready`` input into
``u_track_output.word_sent``, which carries six hold buffers. No register file lies on
it.

The top's first sign-off run on them (engine-signoff-10) failed its clocks group. At
the typical corner one clock leaf, a BUFx8 driving 37 fitter flops, gave 60.7 ps of
slew against the limit of 60, a bound that the flow, which times only the slow and
fast corners, did not see. At the slow corner those pins read 91.7 ps. The run was
stopped. The top's ECO now gives every clock driver whose sinks exceed 85 ps at the
slow corner the next larger size (``f143214``). Run again from route-engine-10's
routed database, it changed that leaf to BUFx12 (route-engine-11), and the worst
clock pin read 44.0 ps at the typical corner on the flow's parasitics. The assertion
changes of ``e0c848e`` and ``4ced5dd`` leave the synthesized engine as it was, so
route-engine-11 is the layout of ``4ced5dd`` as well.

==============================  ====================  ====================
Figure                          flat-9                flat-11
==============================  ====================  ====================
Setup, func, slow               +41.4 ps              +3.7 ps
Hold, fast                      +12.4 ps              +12.4 ps
Tile means from the top's, SS   -24.2 to -10.9 ps     -15.1 to -2.7 ps
Tile means from the top's, FF   -20.6 to -5.6 ps      -4.6 to +6.7 ps
Worst pair across a tile, SS    42.2 ps               26.5 ps
Worst pair across a tile, FF    25.4 ps               15.7 ps
==============================  ====================  ====================

flat-9 is main's previous pair of layouts (tile-flow-9, route-engine-9), with the
register files at 5%. The setup figure fell because the top's track_ready path
changed in the new layout, not through the derate, which acts only inside the tiles.

The tile signs off (tile-signoff-7: SIGNOFF PASS, setup +25.9 ps, hold +13.2 ps,
33.0 mW, drop 0.22%). The top's next run (engine-signoff-11) failed its design group,
because the new flag in ``engine_checks`` sat behind a synthesis switch with an
alternative branch (mended in ``4ced5dd``). The run after it (engine-signoff-12)
passed every group but two. Its drc stayed open on the ``tool:`` row, and its levels
check failed: the tile's layout had been written again with identical results, but
the GDS stream carried its time of writing, so the tile's run no longer matched the
GDS, and the top counted no tile power (43.4 mW). The GDS is now streamed without time
stamps (``3df0fdf``). On it the tile signed off again (tile-signoff-8, same figures),
and the top's run (engine-signoff-13) is SIGNOFF OPEN on the drc ``tool:`` row alone.

=========================  ==================================  ==============================
Figure                     engine-signoff-9 (route-engine-9)   engine-signoff-13
=========================  ==================================  ==============================
Setup, slowest corner      +38.5 ps                            +3.1 ps
Hold, fastest corner       +12.0 ps                            +12.0 ps
Static drop, VDD and VSS   1.01% and 1.10%                     0.91% and 1.12%
Power, typical             307.7 mW                            307.1 mW
M4.W.3 markers (tool row)  2,465                               2,645
=========================  ==================================  ==============================

The top's setup slack is its ``track_ready`` input path, as in flat timing. It meets,
with 3 ps to spare.

Every other part of ``make signoff`` passed on these layouts, run part by part: both
final flow checks, the floorplan check, flat timing with the clock arrival, target
and latency checks, the hand-off views and their slack check, scan shift, the
four-state reset checks, the reset-domain bench, the directed bench, the gate latches
and the abstract markers (all 2,645 on register-file supply pins). ``make hold-sinks`` counts 2,318 hold buffers in the tile and
14,851 at the top, 33,395 across the die, against 25,077 on tile-flow-9 and
route-engine-9. That rise was not looked into here.

