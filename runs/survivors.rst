Mutant survivors
================

Sign-off's mutant groups leave five survivors at the top (engine-mutants-4) and two in
the tile (tile-bench-2). We tried to settle each one by a new test or by an equivalence
run of the mutated RTL against the unmutated RTL (``make survivor-N``, see
``tools/README.rst``). Both sides of such a run hold a stretcher that keeps every core
reset low for 48 cycles, the minimum of the specification, and the run starts from a
48-cycle reset. Without the stretcher the checker is free to pulse ``rst_n`` for one
cycle after the first reset, and survivor 108 then shows a difference in frame 108,
which is the one-cycle reset that the earlier bank-level bench had found.

None of the seven is killed or proved yet. Every one stays argued only, with the
arguments kept in the README.

========  ==========  =====================================================  ==================
Survivor  Level       Run                                                    Outcome
========  ==========  =====================================================  ==================
108       top (tile)  ``make survivor-108``, checked in the tile: exit 2     argued only
                      after 769 s (search budget used up), 13 min on 4
                      threads; survivors-2: exit 2 again at one hour
5         tile        ``make survivor-5 SURVIVOR_WALL_S=300``: exit 1 in     argued only, not
                      25 s, the bitmap read address of bank 1 differs in     equivalent
                      frame 322
15        top         ``make survivor-15 SURVIVOR_WALL_S=600``, tiles as     argued only
                      boxes: exit 2 after 541 s (search budget used up),
                      9.5 min on 4 threads; survivors-2: exit 2 again
                      at one hour
7         tile        survivors-3: ``make survivor-7``, the road             argued only
                      definition memories read through their simulation
                      model, coupled power-up: exit 2 after 42 min on 4
                      threads (no relation found)
29        top         none, as for 7 (the clock pin of a register file)      argued only
93        top         none: it shows only for tags 8,192 apart, which the    argued only
                      specification excludes and the checker cannot
105       top         none: it needs a bank 65,520 events ahead of the       argued only
                      oldest, which the README argues the engine never
                      allows, but the tile's ports alone do
========  ==========  =====================================================  ==================

Survivor 5 is a real difference at the tile's ports. With the round-robin pointer of
bank 1 reset to skip layer 0, the first updates after reset are granted in another order,
and when all six layers hit one pattern the road's mask names the first five updated
layers. The bench accepts any five of the expected layers, as the interface leaves the
choice free, so no test within the specification kills it.

For survivors 108 and 15 the checker found no difference under the 48-cycle reset but
could not close the proof within the budget, so neither counts as proved. In both, the
search for a relation between the two sides ran out of its share of the budget at the
mutated register (``modify_valid`` of bank 0, ``ready`` of layer 5).

Run survivors-2 (sources at ``3fd62ab``) gave both an hour on 2 threads each. With
``SURVIVOR_WALL_S=3600`` alone the search again ran out of its share, at 1,411 s (108)
and 1,339 s (15). A second pair added ``SURVIVOR_UNSET=coupled``, so that registers
without a reset power up alike on both sides, as on one chip with and without the
mutant, and ``SURVIVOR_SEARCH_S=3000``. Survivor 108's search then ran out at 3,409 s,
still at ``modify_valid``, with 1,984 registers of the reference left unrelated, and
survivor 15 ran out of the whole hour. Both stay argued only. The second pair was run
from the first pair's folders with those two lines added to the job by hand; the make
variables of the same names, added afterwards, write the same job. The checker's last
lines stand in ``tools/survivors.log``.

Survivor 7 holds the chip enable of bank 1's road definition memory at 1, so the memory
is read in every cycle. A box would show each extra read as a difference at its pins,
so run survivors-3 (sources at ``a1ad787``) gave both sides the memory's simulation
model in place of the box, with its words mapped to registers and powered up alike on
both sides (``SURVIVOR_UNSET=coupled``, an hour's budget on 4 threads). The search for a
relation between the two sides ran out of its share at 2,415 s with none found, so
survivor 7 also stays argued only.

The check of a mutant that inverts bank 0's road parity ends as it should
(``make survivors-fails``, exit 1 in 57 s, and again in 63 s with the lowering of
survivors-3).

Left unchecked: the stretcher and the lowering to gate cells are part of both sides, so
a fault in either would hide from the check, and the memory boxes let the checker pick
any read data, which can only add differences.

Release 1.1
-----------

The clock gates changed the RTL that the draw is taken from, so release 1.1's draws
differ from 1.0's, and the numbers above name 1.0's mutants only. The targets ``make
survivor-N`` still check 1.0's numbers and were not run on 1.1. Both levels pass their
bars on the gated RTL: the tile 28 of 30 and 20 of 20 in control logic (tile-signoff-5),
the top 28 of 30 and 17 of 20 (engine-signoff-7). The survivors, each argued only:

========  ==========  =========================================================  =================================
Survivor  Level       Mutant                                                     Why no run catches it
========  ==========  =========================================================  =================================
6         tile        bit 0 of the arbiter's reset value of ``above_last``       it changes only which request
                      inverted (``tile_arbiter.sv``)                             the round-robin arbiter favours
                                                                                 in its first grant after reset
12        tile        bit 4 of layer 3's overflow link stuck at 0                no case links a bin 16 rows or
                      (``tile_lookup.sv``)                                       more from its home row
5         top         ``queue_room`` of bank 2 in tile 3 stuck at 1              shows only when that bank's road
                      (``tile_bank.sv``)                                         queue is full, which the top's
                                                                                 workload never reaches there
16        top         the reset of layer 0's ingress buffer stuck off in the     as 1.0's survivor 15
                      logic of layer 5's ``ready`` (``ingress_layer.sv``)
92        top         ``!equal_first_seen`` stuck at 1 (``ingress.sv``)          as 1.0's survivor 93
101       top         ``near_limit`` of bank 3 in tile 7 stuck at 0              as 1.0's survivor 105
                      (``tile_bank.sv``)
104       top         the reset value of ``modify_valid`` inverted               as 1.0's survivor 108
                      (``tile_bank.sv``)
106       top         ``filled[7]`` of tile 0's crossbar queue for layer 0,      shows only when that queue holds
                      bank 3, stuck at 0 in the lookup's room test               eight IDs, which the top's
                      (``tile_lookup.sv``)                                       workload never reaches there
========  ==========  =========================================================  =================================

Tests for release 1.1's survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three new cases reach the states named above. ``verif/survivor_cases.py`` writes them
into ``verif/cases`` with the unchanged reference model, and the locked testbenches run
them as extra benches of ``signoff/am_tile.toml`` and ``signoff/am_engine.toml``
(``+case=../../verif/cases/NAME``). Sign-off counts an extra bench for the mutant and
coverage groups but not at a release, so the release bars still rest on the locked
bench alone.

=================  =========================================  ========================
Case               Run and state reached                      Kills
=================  =========================================  ========================
tile_long_link     ``+test=basic``: sixteen full bins in      tile 12 (6 errors, three
                   rows 0 to 15 of layer 3 push a bin at      roads missing in events
                   home row 255 to row 16, a link of 17       0 and 1)
tile_first_grant   ``+test=queue``: bank 1 takes the six      tile 6 (2 errors, the
                   layers in turn, and the first grant after  queue keeps road 65 and
                   reset decides which of two roads takes     drops road 61)
                   the last place in a full road queue
engine_queue_full  ``+test=alias``: 32 patterns fire in       top 5 (13 errors, 12
                   banks 2 and 3 of every tile on five        tracks of tile 3 missing)
                   layers, so the crossbar queues hold eight  and top 106 (5 errors, 4
                   IDs and the road queues fill while the     tracks of tile 0 missing)
                   fitter drains the first event
=================  =========================================  ========================

Each new run passes on the unmutated RTL and fails with its mutant, also with
simulator seeds 2 and 3 (top) and 2 to 6 (tile). With the extra benches, sign-off's
groups catch 30 of 30 and 20 of 20 in the tile (tile-survivors-1) and 29 of 30 and 17
of 20 at the top (engine-survivors-1), on the same draws as the release runs. So tile 6
is caught after all. Release 1.0's survivor 5, the same kind of mutant, had been
argued as out of reach of any test, because the bench accepts any five matching layers
in a road's mask. The new case shows the first grant through which road a full queue
drops instead.

The top's survivors 16, 92, 101 and 104 stay, each argued only:

* 16 removes the reset of layer 5's ingress ``ready``. The ingress and CTRL are reset
  in the same cycle, so ``enable`` is already 0 and ``ready`` loads 0 anyway, and in the
  one cycle where the two could differ the port reset masks ``hit_ready``.
* 92 needs waiting tags exactly 8,192 apart, a case that the specification leaves
  undefined and the model refuses.
* 101 needs a bank about 65,520 events ahead of the oldest, while the hit store's two
  halves keep two or three events in flight.
* 104 sets ``modify_valid`` after reset. With any reset of two cycles or more the extra
  stage only carries a zero mask to the fire stage, so nothing fires. The core reset
  lasts at least 48 cycles. A ``refire`` run with ``+reset_cycles=1``, outside the
  specification, did not kill it either.

The new cases have weaknesses of their own. ``tile_first_grant`` relies on the six
lanes running in step and passes only with the bench's ``+stop_delay`` up to 10 (from
12 the clean design fails it, as it fails the existing ``queue`` and ``stress`` cases,
because the bench then overruns the tile's layer queue). In ``engine_queue_full`` the
fitter's constants stay cleared, so every track has zero parameters, and layer 5 has
no bins. Each run was checked against its own mutants only, and by sign-off against
the release draws.

No mutant on a register gate survives in these draws. Every one drawn on a gate's
enable in the tile was caught. At the top, a draw on an earlier version of the gated
RTL (engine-mutants-5, before the tile's gates landed) left one: the enable of the hit
store's list-row gate on layer 0 stuck at 1, which reloads ``list_row`` from the list
memory in every cycle. A later look found that it changes no output in legal
operation. ``list_row`` is read only in LIST_WRITE, and the store stalls there only
while ``list_busy``, which is ``lookup_valid`` two cycles late. A second busy cycle
needs lookups in two consecutive cycles, which the layer's own assertion forbids and
the fitter never sends (one lookup per layer every six cycles at most). So the write
always follows a lookup's read by one cycle, and the row still holds the store's own
read. A scratch proof backs this: a k-induction run (SymbiYosys) of the clean and
mutated ``hit_store_layer`` side by side, with the real gate latches and free memory
read data, proved every output, memory pin and register but ``list_row`` equal under
the assumption of no back-to-back lookups, and without that assumption a bounded run
found the difference after about 11 cycles. The existing ``fitsat`` run has a lookup
read the list memory 18 times while layer 0 is in LIST_WAIT or LIST_WRITE, and the
mutant passes it. The proof's files are not in the repository, so it cannot be
repeated from here, and the fitter's cadence was read from the RTL, not proved. Two
tile mutants that hold a memory's
chip enable or write select were set aside by sign-off as changing only a memory's idle
pins.
