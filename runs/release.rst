Release sign-off from a clean clone
===================================

Each release is named by the commit that its clean-clone run built.

=======  ===========  ================  ==========================================
Release  Commit       Run               Verdicts
=======  ===========  ================  ==========================================
1.0      ``3fd62ab``  signoff-clone-1   tile SIGNOFF PASS, top SIGNOFF FAIL on drc
1.1      ``27d4882``  signoff-clone-2   tile SIGNOFF PASS, top SIGNOFF FAIL on drc
=======  ===========  ================  ==========================================

Release 1.1
-----------

Run signoff-clone-2 is ``make signoff RELEASE=1`` on a fresh clone of ``27d4882``,
started as for 1.0: an empty HOME, a new build folder, and only PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE in the environment. Release 1.1 gates the memories' and
registers' clocks (``clock_gating.rst``). Sign-off found no locked limits for the clone
and judged ``lock`` not applicable there. ``signoff lock`` on the working copy at the
same commit passed (LOCK PASS, 0 of 12 locked files missing or changed, the
testbenches included).

The whole target took 2 h 3 min on the 15-core machine, beside the tile's further drc
draws on 3 cores, and ended with exit 2, since the top's release run fails on its drc
row. Every other part passed.

==============================  ==========  ================================================
Part                            Time        Result
==============================  ==========  ================================================
Tile and engine to GDS, ECO,    15 min      6_eco DEFs and netlists identical to the
views, final flow checks,                   working copy's (same MD5); flow checks pass at
floorplan check, flat timing,               both levels, no memory clock pin behind
targets, latency netlist                    anything but a gate; floorplan 67 passed; flat
simulation, hand-off views,                 setup +17.4 ps (SS), hold +12.1 ps (FF), both
scan shift, four-state checks,              modes, no unclocked clock pin; broadcast 2 to 3
reset domains, gate latches                 cycles, road return 3; 11 views a level; the
                                            tile's chain and the engine's 10 chains flush;
                                            RTL and netlists of both levels pass the
                                            four-state and gate latch checks (377 and
                                            3,230 gates); reset domains 1,122 checks
Tile release run                20 min      SIGNOFF PASS (tile-release-3)
Engine release run              90 min      SIGNOFF FAIL on drc alone (engine-release-2)
Abstract markers                < 1 min     2,708 M4.W.3 markers, all on the supply pins
                                            of 32 placed register files, none elsewhere
==============================  ==========  ================================================

The top's failure is the M4.W.3 row that ``signoff/pending`` holds as a ``tool:`` item,
as in release 1.0 (see there). Its count is 2,708 against 2,623 in release 1.0, and
every marker again lies on a register file's supply pin. Excerpts of both runs are
``signoff/am_tile_release_3.txt`` and ``signoff/am_engine_release_2.txt``.

Both levels' final DEFs and netlists came out identical (same MD5) to those of the
working copy's tile-flow-8 and route-engine-7, on which tile-signoff-5, engine-signoff-7,
flat-8 and ci-5 were run.

==================  ========================  ==========================  ===========
Figure              am_tile                   am_engine                   Limit
==================  ========================  ==========================  ===========
Run                 tile-release-3            engine-release-2
Verdict             SIGNOFF PASS, 28 passed   SIGNOFF FAIL, 28 passed,
                                              drc failed
Setup slack (SS)    +35.8 ps (1.0: +56.8)     +17.2 ps (1.0: +24.4)
Hold slack (FF)     +12.0 ps (1.0: +12.3)     +12.7 ps (1.0: +12.3)
Static drop         VDD 0.19%, VSS 0.19%      VDD 0.83%, VSS 0.99%        0.5%, 2.5%
                    (1.0: 0.31%, 0.19%)       (1.0: 1.57%, 2.05%)
Power (typical)     33.1 mW (1.0: 108.5)      307.4 mW (1.0: 969.1)       40, 370 mW
Die area            34,936 um2                368,067 um2
drc                 pass (74 of 368           M4.W.3: 2,708 markers (740
                    windows)                  of 3,696 windows)
==================  ========================  ==========================  ===========

Power by class against release 1.0 is in ``clock_gating.rst``. Every timing, drop and
power figure involves the SRAMs and register files, whose kit views are typical only,
so they are estimates.

Further drc draws
~~~~~~~~~~~~~~~~~

A whole run checks 74 of the tile's 368 windows and 740 of the top's 3,696. On the 1.1
layouts the tile's deck ran again with ``signoff run signoff/am_tile.toml --only drc
--seed N``, each with its own output folder, on 3 or 4 cores.

==============  ====  =======  ===========  ===========  ===============  ==========
Run             Seed  Windows  New windows  Checked so   Markers judged   Time
                                            far                           (cores)
==============  ====  =======  ===========  ===========  ===============  ==========
tile-release-3  -     74       74           74           0                whole run
tile-drc-1      1     74       31           103          0                38 min (2)
tile-drc-2      2     74       18           121          0                21 min (4)
tile-drc-3      3     74       21           142          0                27 min (3)
tile-drc-4      4     74       10           152          0                27 min (3)
tile-drc-5      5     74       13           165          0                23 min (3)
tile-drc-6      6     74       5            170          0                25 min (3)
tile-drc-7      7     74       5            175          0                24 min (3)
tile-drc-8      8     74       7            182          0                20 min (3)
tile-drc-9      9     74       6            188          0                20 min (3)
tile-drc-10     10    74       6            194          0                26 min (3)
==============  ====  =======  ===========  ===========  ===============  ==========

The new and cumulative counts come from each window's extent in the deck's input files,
which tells two or three windows of a draw apart less well than the deck does (it names
74 each). The ten draws and the release run have checked about 194 of the tile's 368
windows together, 53%. The
draws overlap more with each seed, so sign-off's draw does not spread evenly over the
die. Every draw found no marker outside the rules that stock blocks break too (43,000 to
47,000 markers in those), so no new rule came up. The tile's draws took 20 to 38
minutes each beside the release run.

At the top a draw runs the deck on 740 windows, about as long as the top's whole run.
Two further draws ran on the release layout, each on 11 cores with signoff 1.6d.

================  ====  =======  ===========  ==============  ==============  =========
Run               Seed  Windows  New windows  Checked so far  Markers judged  Time
================  ====  =======  ===========  ==============  ==============  =========
engine-release-2  -     740      714          714             2,708 M4.W.3    whole run
engine-drc-1      1     740      352          1,066           1,634 M4.W.3    65 min
engine-drc-2      2     740      268          1,334           2,488 M4.W.3    86 min
================  ====  =======  ===========  ==============  ==============  =========

Neither draw found a marker outside M4.W.3 and the rules that stock blocks break too.
``make abstract-markers`` placed every M4.W.3 marker of both draws on a supply pin of
one of the 32 placed register files and none elsewhere, so they belong to the
``tool:`` row, which left each draw's drc group OPEN. Together with the release run the
draws have checked about 1,334 of the top's 3,696 windows (36%), counted as for the
tile. engine-drc-2 ran beside the mutant runs of ``runs/survivors.rst``, which made it
slower than engine-drc-1.

Release 1.0
-----------

Run signoff-clone-1 is ``make signoff RELEASE=1`` on a fresh clone of ``3fd62ab``, started
as a new user would: an empty HOME, no build folder, and only the machine's PATH and the
kit variables (PDK_ROOT, FLOW_HOME, PYTHON_EXE) in the environment. RELEASE=1 makes both
sign-off runs release runs, in which nothing may stay open. Sign-off found no locked
limits for the clone and judged ``lock`` not applicable there. ``signoff lock`` on the
working copy at the same commit passed (LOCK PASS, 0 of 2 locked files missing or
changed).

The whole target took 2 h 18 min on the 15-core machine and ended with exit 2, since the
top's release run fails. Every other part passed.

==============================  ==========  ================================================
Part                            Time        Result
==============================  ==========  ================================================
Tile to GDS, ECO, views         3 min       6_eco DEF and netlist identical to the working
                                            copy's build (same MD5)
Engine to GDS, ECO              4 min       6_eco DEF and netlist identical
Final flow checks, floorplan    3 min       pass at both levels; floorplan 66 passed;
check, flat timing, targets,                flat setup +18.9 ps (SS), hold +12.5 ps (FF),
latency netlist simulation                  both modes; broadcast 2 to 3 cycles, road
                                            return 3
Hand-off views, slack check     3 min       11 views a level; the stand-alone SDCs time
                                            the views within 0.0005 ps of the flow
Scan shift, four-state reset    2 min       the tile's chain and the engine's 10 chains
checks                                      flush; RTL and netlist of both levels pass
Tile release run                20 min      SIGNOFF PASS (tile-release-2)
Engine release run              102 min     SIGNOFF FAIL on drc alone (engine-release-1)
Abstract markers                < 1 min     2,623 M4.W.3 markers, all on the supply pins
                                            of 32 placed register files
==============================  ==========  ================================================

Sign-off figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ========================  ==========================================
Figure            am_tile (tile-release-2)  am_engine (engine-release-1)
================  ========================  ==========================================
Verdict           SIGNOFF PASS, 28 passed   SIGNOFF FAIL, 28 passed, drc failed
Setup slack (SS)  +56.8 ps                  +24.4 ps
Hold slack (FF)   +12.3 ps                  +12.3 ps
Static drop       VDD 0.31%, VSS 0.19%      VDD 1.57%, VSS 2.05%
                  (limit 0.5%)              (limit 2.5%)
Power (typical)   108.5 mW                  969.1 mW
Die area          34,936 um2                368,073 um2
drc               pass (74 of 368 windows)  M4.W.3: 2,623 markers (740 of 3,696
                                            windows)
================  ========================  ==========================================

The timing, drop and power figures involve the SRAMs and register files, whose kit views
are typical only, so they are estimates.

The top's only failure is the M4.W.3 row that ``signoff/pending`` holds as a ``tool:``
item. In an ordinary run it leaves the verdict OPEN (engine-signoff-6), and a release run
fails it by definition. Every marker lies on an M4 supply pin of a register file inside
a tile, where the tile's power vias take the pin's 0.096 um height. Sign-off draws a
black box's pins only at the level that holds it, so the tile's own run sees pin and via
together and passes, and the top's run sees the via alone. The stand-in check is ``make
abstract-markers``, which placed every marker on such a pin and none elsewhere. The
run used signoff 1.6d, the version that judged engine-signoff-6, and the row stays open.

Excerpts of both runs are ``signoff/am_tile_release_2.txt`` and
``signoff/am_engine_release_1.txt``.
