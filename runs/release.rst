Release sign-off from a clean clone
===================================

Each release is named by the commit that its clean-clone run built.

=======  ===========  ================  ==========================================
Release  Commit       Run               Verdicts
=======  ===========  ================  ==========================================
1.0      ``3fd62ab``  signoff-clone-1   tile SIGNOFF PASS, top SIGNOFF FAIL on drc
=======  ===========  ================  ==========================================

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
