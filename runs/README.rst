Runs
====

One row per run that decided something. Slack is at the slow corner for setup and the
fast corner for hold, in ps; TNS in ns. "Synthesis" rows give the synthesis tool's own
estimate. "33s" counts gcell edges over the adjusted capacity that still had free tracks. The layout pictures ``am_tile.png`` and ``am_engine.png`` are written by
``make pictures`` from the last stage of each level.

==================  =============  ==========  ======  =======  ======  ========  =====  ================  =======================================
Run                 Level          Stage       WNS     TNS      Hold    Overflow  DRC    Area or cells     Record
==================  =============  ==========  ======  =======  ======  ========  =====  ================  =======================================
synth-tile-1        am_tile        synthesis   met     0        -       -         -      33,925 cells      trial synthesis of the tile RTL
synth-engine-1      am_engine      synthesis   -6      -        -       -         -      51,330 cells      tiles as black boxes; miss on a tile
                                                                                                           scan_out feed-through without views
place-engine-1      am_engine      placement   -362    -2,497   -28     -         -      12.5% of rows     `first_layout.rst`_, no tile Liberty
tile-flow-1         am_tile        floorplan   -       -        -       -         -      66.0% util.       `first_layout.rst`_
tile-flow-1         am_tile        placement   -31     -0.18    -27     -         -      67% util.
tile-flow-1         am_tile        clock tree  -86     -31.5    -37     -         -
tile-flow-1         am_tile        global rt.  -244    -155     -8      0         -      69% util.
tile-flow-1         am_tile        detail rt.  -166    -19.3    -4      -         0                        extracted, final flow check
tile-flow-2         am_tile        placement   +44     0        -32     -         -      67.2% util.       `tile_closure.rst`_
tile-flow-2         am_tile        clock tree  -28     -4.4     -30     -         -
tile-flow-2         am_tile        global rt.  -126    -8.5     -24     0         -
tile-flow-2         am_tile        detail rt.  -9.2    -0.14    -17.8   -         0                        extracted, final flow check
tile-ci-1           am_tile        placement   +24.7   0        -32.4   -         -                        CI at 3af033c, clean clone
tile-ci-1           am_tile        clock tree  -46.0   -10.1    -10.6   -         -
tile-ci-1           am_tile        global rt.  -101.9  -44.4    -4.7    0         -
tile-ci-1           am_tile        detail rt.  -73.9   -17.9    -3.9    -         0                        extracted, final flow check
place-engine-ci-1   am_engine      placement   -308.4  -189.9   -27.6   -         -                        CI at 3af033c; final check: -305.4
place-engine-0      am_engine      placement   -350    -415     -26     -         -                        `engine_placement.rst`_
place-engine-4      am_engine      placement   -135    -73      -32     -         -      13.3% of rows
place-engine-5      am_engine      placement   -175    -147     -27     -         -      13.3% of rows     final check estimate: -270
tile-flow-4         am_tile        placement   +39.0   0        -32.6   -         -      66.2% util.       RTL 265d48f, sources at 8c68c65;
                                                                                                           `tile_signoff.rst`_
tile-flow-4         am_tile        clock tree  -23.8   -0.04    -17.9   -         -
tile-flow-4         am_tile        global rt.  -52.0   -0.43    -20.8   0 (26s)   -
tile-flow-4         am_tile        ECO         +10.1   0        -11.5   -         0      69.4% util.       extracted, final flow check
tile-signoff-2      am_tile        sign-off    +45.2   0        +4.0    -         0                        whole run; ir open
route-engine-1      am_engine      placement   -80.8   -5.98    -25.7   -         -      14.6% of rows     RTL d3f8e84, sources at 8c68c65
route-engine-1      am_engine      clock tree  -289.1  -583.9   -14.9   -         -                        7,955 hold buffers
route-engine-1      am_engine      global rt.  -388.7  -766.6   -6.0    0         -
route-engine-1      am_engine      detail rt.  -268.8  -279.7   -3.4    -         0      58,354 cells      extracted, final flow check
engine-signoff-1    am_engine      sign-off    -118.3  -30.5    met     -         -                        whole run, `engine_signoff.rst`_
tile-flow-5         am_tile        placement   +0.6    0        -32.7   -         -      66.2% util.       denser power grid, sources at 25bca59
tile-flow-5         am_tile        clock tree  -10.0   -0.02    +0.1    -         -
tile-flow-5         am_tile        global rt.  -57.7   -1.77    +0.9    0         -
tile-flow-5         am_tile        ECO         -1.4    -0.002   +3.6    -         0                        extracted, final flow check
tile-ir-2           am_tile        sign-off    +29.4   0        +17.9   -         -                        ir and slack groups: drop 0.22%
route-engine-2      am_engine      placement   +47.1   0        -2.9    -         -                        repair without crosstalk terms,
                                                                                                           sources at f8aeb97, tile-flow-5
route-engine-2      am_engine      clock tree  +2.3    0        -16.1   -         -
route-engine-2      am_engine      global rt.  -20.9   -0.76    -17.1   0 (3s)    -
route-engine-2      am_engine      ECO         +2.3    0        +4.2    -         0      58,562 cells      extracted, final flow check
engine-slack-2      am_engine      sign-off    +20.6   0        -1.5    -         -                        slack group; min_period -1.7 ps
tile-flow-6         am_tile        placement   +81.4   0        -6.0    -         -      66.2% util.       no crosstalk terms, sources at 7145e93
tile-flow-6         am_tile        clock tree  +22.6   0        +5.0    -         -
tile-flow-6         am_tile        global rt.  +21.6   0        +7.8    0         -
tile-flow-6         am_tile        ECO         +28.1   0        +12.4   -         0                        extracted, final flow check
tile-final-1        am_tile        sign-off    +37.0   0        +12.1   -         -                        slack, electrical, routing, ir: pass
route-engine-3      am_engine      placement   +43.2   0        -2.6    -         -                        sources at 7145e93, tile-flow-6
route-engine-3      am_engine      clock tree  +2.2    0        +3.3    -         -
route-engine-3      am_engine      global rt.  -43.4   -3.85    +5.9    0         -
route-engine-3      am_engine      ECO         -2.2    -0.02    +14.6   -         0                        extracted, final flow check
engine-final-1      am_engine      sign-off    +8.6    0        +14.5   -         -                        slack, electrical, structure: pass
tile-signoff-3      am_tile        sign-off    +37.0   0        +12.1   -         0                        whole run at bc0b96f: SIGNOFF PASS,
                                                                                                           `tile_signoff.rst`_
engine-ir-3         am_engine      sign-off    -       -        -       -         -                        ir group on the new grid without the
                                                                                                           tiles' power (their run had not ended):
                                                                                                           1.25% VDD, 1.27% VSS; not valid
flat-3              both levels    flat        +1.6    0        +12.4   -         -                        route-engine-3 with tile-flow-6,
                                                                                                           budgets from the top's registers
route-engine-4      am_engine      placement   +43.2   0        -2.6    -         -                        top's clock tree in SLVT buffers,
                                                                                                           sources at 6cf6fda, tile-flow-6
route-engine-4      am_engine      clock tree  +13.4   0        +7.2    -         -                        insertion 495 ps (SS), was 694
route-engine-4      am_engine      global rt.  +12.3   0        +7.1    0         -
route-engine-4      am_engine      ECO         +20.4   0        +13.9   -         0                        extracted, final flow check
engine-slack-4      am_engine      sign-off    +33.3   0        +13.7   -         -                        slack, electrical: pass
flat-4              both levels    flat        +29.9   0        +12.4   -         -                        route-engine-4; tiles within 30 ps
                                                                                                           at both corners, ``flat_timing.txt``
engine-signoff-2    am_engine      sign-off    +33.3   0        +13.7   -         fail                     whole run on route-engine-4: ir 2.93%,
                                                                                                           drc M9.W.5 and M4.W.3, `engine_signoff.rst`_
engine-ir-5         am_engine      sign-off    +19.6   0        +14.2   -         -                        trial grid (M8 every 6.25 um, 14 um M9,
                                                                                                           bump row at 725 um): ir 1.75%/2.08%
engine-ir-6         am_engine      sign-off    +35.8   0        +13.8   -         -                        trial grid with M9 as 2 um straps (three
                                                                                                           a column): ir 2.51%/3.27%, not taken
drop-trial-1        am_engine      drop        -       -        -       -         -                        route-engine-4, tile pins in pieces:
                                                                                                           1.39%/1.46%, `engine_signoff.rst`_
drop-trial-2        am_engine      drop        -       -        -       -         -                        three 2 um M9 a column, M8 every 12.5:
                                                                                                           1.45%/1.56%
drop-trial-3        am_engine      drop        -       -        -       -         -                        three 2 um M9, M8 every 6.25, 15 rows:
                                                                                                           1.20%/1.36%, taken
drop-trial-4        am_engine      drop        -       -        -       -         -                        as 3 with M9 bars at the bumps: 1.20%/1.36%
route-engine-5      am_engine      placement   +43.2   0        -2.6    -         -                        new grid, tile pins in pieces, sources
                                                                                                           at cc49d74, tile-flow-6
route-engine-5      am_engine      clock tree  +23.4   0        +6.3    -         -
route-engine-5      am_engine      global rt.  -9.9    -0.30    +7.1    0 (1s)    -
route-engine-5      am_engine      ECO         +7.5    0        +13.7   -         0                        extracted, final flow check
flat-5              both levels    flat        +18.1   0        +12.4   -         -                        route-engine-5; tiles within 16.6 ps
                                                                                                           at both corners, ``flat_timing.txt``
engine-signoff-3    am_engine      sign-off    +22.4   0        +13.4   -         open                     whole run on route-engine-5: SIGNOFF OPEN,
                                                                                                           ir 1.58%/1.99%, drc M4.W.3 as ``tool:``
engine-mutants-4    am_engine      mutants     -       -        -       -         -                        bench and mutants at b6064ca: 101 caught,
                                                                                                           5 of 52 survive
tile-flow-7         am_tile        placement   +71.2   0        -6.1    -         -      59.6% util.       `resize.rst`_, 224.64 x 155.52 um, at f02eaca
tile-flow-7         am_tile        clock tree  +47.2   0        +6.1    -         -
tile-flow-7         am_tile        global rt.  +47.0   0        +5.1    0         -
tile-flow-7         am_tile        ECO         +48.1   0        +12.5   -         0      60.3% util.       extracted, final flow check
tile-signoff-4      am_tile        sign-off    +56.8   0        +12.3   -         0                        whole run on tile-flow-7: SIGNOFF PASS,
                                                                                                           ir 0.31%, die area goal met
route-engine-6      am_engine      clock tree  +3.2    0        +6.7    -         -                        `resize.rst`_, at ab2dbab
route-engine-6      am_engine      global rt.  -2.1    -0.01    +8.5    0         -
route-engine-6      am_engine      ECO         +3.1    0        +12.8   -         0                        extracted, final flow check; port
                                                                                                           buffer of track_ready restored
flat-7              both levels    flat        +18.9   0        +12.5   -         -                        route-engine-6, tile-flow-7; tiles
                                                                                                           within 14.6 ps, ``flat_timing.txt``
survivors-1         both levels    equiv.      -       -        -       -         -                        `survivors.rst`_: none of the seven
                                                                                                           survivors proved or killed
ci-3                both levels    CI          -       -        -       -         -                        clean clone at 91cf543, empty HOME:
                                                                                                           pass in 30 m 47 s, ``ci/ci_3.txt``
scan-noise-1        both levels    bench       -       -        -       -         -                        bench groups with random scan_in and
                                                                                                           scan_en low: pass (tile 13, engine 12)
engine-signoff-5    am_engine      sign-off    +24.4   0        +12.3   -         open                     whole run on route-engine-6: FAIL on
                                                                                                           levels alone (tile run of the old GDS
                                                                                                           in the default folder), drc open on
                                                                                                           the tool: row (2,623 M4.W.3, all on
                                                                                                           register-file pins), ir 1.32%/1.53%
tile-release-1      am_tile        sign-off    +56.8   0        +12.3   -         0                        --release on tile-flow-7: SIGNOFF PASS
engine-levels-5     am_engine      sign-off    -       -        -       -         -                        --only levels,power,goals with
                                                                                                           tile-release-1 in place: levels pass,
                                                                                                           969 mW; goals not judged (partial)
engine-signoff-6    am_engine      sign-off    +24.4   0        +12.3   -         open                     whole run on route-engine-6 at e95de05:
                                                                                                           SIGNOFF OPEN on the drc tool: row
                                                                                                           alone, 28 pass, ir 1.57%/2.05%, 969 mW
survivors-2         both levels    equiv.      -       -        -       -         -                        `survivors.rst`_: 108 and 15 at one hour,
                                                                                                           also with coupled power-up: undecided
signoff-clone-1     both levels    make        -       -        -       -         -                        `release.rst`_: make signoff RELEASE=1
                                                                                                           on a clean clone of 3fd62ab, empty
                                                                                                           HOME: 2 h 18 min, every part passes
                                                                                                           but the engine's release run
tile-release-2      am_tile        sign-off    +56.8   0        +12.3   -         0                        --release in signoff-clone-1:
                                                                                                           SIGNOFF PASS, ir 0.31%
engine-release-1    am_engine      sign-off    +24.4   0        +12.3   -         fail                     --release in signoff-clone-1: SIGNOFF
                                                                                                           FAIL on the drc tool: row alone (2,623
                                                                                                           M4.W.3), ir 1.57%/2.05%, 969 mW
ci-4                both levels    CI          -       -        -       -         -                        clean clone at a965c7d, empty HOME:
                                                                                                           pass in 28 m 58 s, ``ci/ci_4.txt``
survivors-3         am_tile        equiv.      -       -        -       -         -                        `survivors.rst`_: survivor 7 with the
                                                                                                           memory's model, an hour: undecided
tile-flow-8         am_tile        detail rt.  +31.9   0        +12.1   0         0      59.1% util.       `clock_gating.rst`_: 377 clock gates,
                                                                                                           memory and register groups
tile-signoff-5      am_tile        sign-off    +35.8   0        +12.0   -         0                        whole run, 28 passed, record failed on
                                                                                                           the 1.0 figures (renewed); 33.1 mW
engine-mutants-5    am_engine      mutants     -       -        -       -         -                        `clock_gating.rst`_: no-mutant check
                                                                                                           failed (row flags written whole from
                                                                                                           two gated clocks); fixed
route-engine-7      am_engine      detail rt.  +9.5    0        +12.9   0         0                        `clock_gating.rst`_: 214 clock gates,
                                                                                                           5,761 hold buffers at the tree
engine-power-1      am_engine      power       -       -        -       -         -                        `clock_gating.rst`_: 307.4 mW (969.1)
flat-8              both levels    flat        +17.4   0        +12.1   -         -                        both modes and corners, no unclocked
                                                                                                           clock pin
gating-proof-1      both levels    equiv.      -       -        -       -         -                        `clock_gating.rst`_: 19 of 20 changed
                                                                                                           modules proved against 1.0, am_engine
                                                                                                           undecided at 600 s
gating-proof-2      am_engine      equiv.      -       -        -       -         -                        ``am_engine`` with a 2,400 s budget:
                                                                                                           proved in 1,279 s
engine-signoff-7    am_engine      sign-off    +17.2   0        +12.7   -         -                        every group but drc: 27 passed, levels
                                                                                                           failed on tile-signoff-5's record;
                                                                                                           ir 0.99%, 307.4 mW, figures recorded
ci-5                both levels    CI          -       -        -       -         -                        clean clone at fae1fbe, empty HOME:
                                                                                                           pass in 35 m 9 s, ``ci/ci_5.txt``
signoff-clone-2     both levels    make        -       -        -       -         -                        `release.rst`_: make signoff RELEASE=1
                                                                                                           on a clean clone of 27d4882, empty
                                                                                                           HOME: 2 h 3 min, every part passes
                                                                                                           but the engine's release run
tile-release-3      am_tile        sign-off    +35.8   0        +12.0   -         0                        --release in signoff-clone-2:
                                                                                                           SIGNOFF PASS, ir 0.19%, 33.1 mW
engine-release-2    am_engine      sign-off    +17.2   0        +12.7   -         fail                     --release in signoff-clone-2: SIGNOFF
                                                                                                           FAIL on the drc tool: row alone (2,708
                                                                                                           M4.W.3), ir 0.83%/0.99%, 307.4 mW
tile-drc-1 to -10   am_tile        drc         -       -        -       -         0                        `release.rst`_: ten further draws,
                                                                                                           about 194 of 368 windows checked
engine-drc-1        am_engine      drc         -       -        -       -         open                     `release.rst`_: seed 1, 1,634 M4.W.3
                                                                                                           on register-file pins only (tool:
                                                                                                           row), no new rule
engine-drc-2        am_engine      drc         -       -        -       -         open                     `release.rst`_: seed 2, 2,488 M4.W.3
                                                                                                           on register-file pins only (tool:
                                                                                                           row), no new rule; 1,334 of 3,696
                                                                                                           windows checked with the others
ci-6                both levels    CI          -       -        -       -         -                        clean clone at 2b1d393, empty HOME:
                                                                                                           pass in 30 m 13 s, ``ci/ci_6.txt``
tile-survivors-1    am_tile        mutants     -       -        -       -         -                        `survivors.rst`_: with the extra bench of
                                                                                                           verif/cases, 30 of 30 and 20 of 20
                                                                                                           caught (release bench alone 28, 20)
engine-survivors-1  am_engine      mutants     -       -        -       -         -                        `survivors.rst`_: with the extra bench,
                                                                                                           29 of 30 and 17 of 20 caught (release
                                                                                                           bench alone 28, 16); 16, 92, 101, 104
                                                                                                           survive
ci-7                both levels    CI          -       -        -       -         -                        clean clone at 4803d76 (extra benches),
                                                                                                           empty HOME: pass in 35 m 4 s,
                                                                                                           ``ci/ci_7.txt``
cts-trial-1         am_engine      clock tree  +1.0    0        +5.7    -         -      -                 `hold_buffers.rst`_: memory gates three
                                                                                                           levels up, from the release placement:
                                                                                                           -11 to +6 ps, 4,834 hold buffers (5,761)
tile-flow-9         am_tile        ECO         +23.4   0        +14.1   -         0      58.9% util.       `hold_buffers.rst`_: scan chains keep each
                                                                                                           gate's flops together, at 8244603: 1,850
                                                                                                           hold buffers (2,925)
route-engine-8      am_engine      ECO         +0.6    0        +12.6   -         0      -                 `hold_buffers.rst`_: with tile-flow-9,
                                                                                                           memory gates three levels up: 38 ps
                                                                                                           early, flat setup +11.0 ps; not kept
route-engine-9      am_engine      ECO         +16.1   0        +12.4   -         0      -                 `hold_buffers.rst`_: memory gates two
                                                                                                           levels up, at 0736ecf: 10,277 hold
                                                                                                           buffers (15,812)
flat-9              both levels    flat        +41.4   0        +12.4   -         -      -                 route-engine-9 with tile-flow-9: tiles
                                                                                                           -24.2 to -10.9 ps (slow), ``flat_timing.txt``
tile-signoff-6      am_tile        sign-off    +30.1   0        +12.4   -         0      -                 whole run on tile-flow-9: SIGNOFF PASS,
                                                                                                           29 passed, ir 0.26%, 33.0 mW
engine-signoff-8    am_engine      sign-off    +38.5   0        +12.0   -         open   -                 whole run on route-engine-9: SIGNOFF
                                                                                                           FAIL on record (figures of release 1.1),
                                                                                                           drc tool: row open (2,465 M4.W.3);
                                                                                                           ir 1.01%/1.10%, 307.7 mW
engine-signoff-9    am_engine      sign-off    +38.5   0        +12.0   -         open                     engine-signoff-8 again with --record:
                                                                                                           SIGNOFF OPEN on the drc tool: row
                                                                                                           alone, figures recorded
ci-8                both levels    CI          -       -        -       -         -                        clean clone at 915fdfb (gate-grouped
                                                                                                           scan chains), empty HOME: pass in
                                                                                                           30 m 17 s, ``ci/ci_8.txt``
config-faults-1     am_engine      RTL bench   -       -        -       -         -      -                 `config_faults.rst`_: four faults, 03cc6db:
                                                                                                           all four tests pass; on 7f0ccc1 all four
                                                                                                           fail (make config-faults-fails)
tile-flow-10        am_tile        ECO         +25.2   0        +13.2   -         0      59.1% util.       `config_faults.rst`_: sources at 03cc6db;
                                                                                                           2,318 hold buffers
route-engine-10     am_engine      ECO         +0.1    0        +12.4   -         0      -                 `config_faults.rst`_: with tile-flow-10,
                                                                                                           sources at 03cc6db
flat-10             both levels    flat        +3.3    0        +12.4   -         -      -                 route-engine-10 with tile-flow-10, register
                                                                                                           files at 10% (2977541): worst path the
                                                                                                           top's track_ready input
engine-signoff-10   am_engine      sign-off    -       -        -       -         -      -                 whole run on route-engine-10: clocks failed
                                                                                                           (7 clock pins at up to 60.7 ps, limit 60,
                                                                                                           typical corner); stopped in drc
tile-signoff-7      am_tile        sign-off    +25.9   0        +13.2   -         0      -                 whole run on tile-flow-10 with --record:
                                                                                                           SIGNOFF PASS, ir 0.22%, 33.0 mW
route-engine-11     am_engine      ECO         +0.6    0        +12.4   -         0      -                 route-engine-10's ECO again with the clock
                                                                                                           driver step (f143214): one leaf BUFx8 to
                                                                                                           BUFx12; 14,851 hold buffers
flat-11             both levels    flat        +3.7    0        +12.4   -         -      -                 route-engine-11 with tile-flow-10: tiles
                                                                                                           -15.1 to -2.7 ps (slow), worst pair 26.5 ps,
                                                                                                           ``flat_timing.txt``
engine-signoff-11   am_engine      sign-off    -       -        -       -         -      -                 whole run on route-engine-11 at e0c848e:
                                                                                                           clocks passed, design failed
                                                                                                           (rtl/tool_switches on engine_checks);
                                                                                                           stopped in drc
engine-signoff-12   am_engine      sign-off    +3.1    0        +12.0   -         open   -                 whole run on route-engine-11 at 4ced5dd:
                                                                                                           SIGNOFF FAIL on levels (the tile's GDS
                                                                                                           streamed again after tile-signoff-7, with
                                                                                                           a new time stamp), so no tile power;
                                                                                                           drc tool: row (2,645 M4.W.3)
tile-signoff-8      am_tile        sign-off    +25.9   0        +13.2   -         0      -                 tile-signoff-7 again on the GDS without
                                                                                                           time stamps (3df0fdf): SIGNOFF PASS
engine-signoff-13   am_engine      sign-off    +3.1    0        +12.0   -         open   -                 whole run on route-engine-11 with
                                                                                                           tile-signoff-8, --record, at 3df0fdf:
                                                                                                           SIGNOFF OPEN on the drc tool: row alone
                                                                                                           (2,645 M4.W.3, all on register-file pins);
                                                                                                           ir 0.91%/1.12%, 307.1 mW
ci-9                both levels    CI          -       -        -       -         -      -                 clean clone at 7432b54 (configuration
                                                                                                           mends, new layouts), empty HOME: pass in
                                                                                                           28 m 1 s, ``ci/ci_9.txt``
==================  =============  ==========  ======  =======  ======  ========  =====  ================  =======================================

.. _first_layout.rst: first_layout.rst
.. _tile_closure.rst: tile_closure.rst
.. _engine_placement.rst: engine_placement.rst
.. _tile_signoff.rst: tile_signoff.rst
.. _engine_signoff.rst: engine_signoff.rst
.. _release.rst: release.rst
.. _resize.rst: resize.rst
.. _survivors.rst: survivors.rst
.. _hold_buffers.rst: hold_buffers.rst
.. _clock_gating.rst: clock_gating.rst
.. _config_faults.rst: config_faults.rst
