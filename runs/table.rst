==========
Runs table
==========

One row a run that was kept. Slack is setup at SS in ``func`` with 5% OCV and
20 ps uncertainty, in ps; hold is with ideal clocks until the tree exists.
Area is standard cells and macros, in um2. Records of the runs that decided
something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - S01
     - 89c1129
     - synthesis, 8 and 4 lanes
     - \-
     - \-
     - \-
     - \-
     - \-
     - 54,988 / 34,033
     - \-
     - ``lanes.rst``
   * - P01
     - 914e1da
     - placement
     - -91.65
     - -1113.81
     - -8.36
     - \-
     - \-
     - 59,348
     - 18,040
     - ``placement_paths.rst``
   * - P02
     - 89c1129
     - placement
     - -17.51
     - -87.40
     - -5.98
     - \-
     - \-
     - 59,264
     - \-
     - ``placement_paths.rst``
   * - P03
     - 9b717bf
     - placement
     - -11.55
     - -13.57
     - -8.51
     - \-
     - \-
     - 59,188
     - 18,058
     - ``placement_paths.rst``
   * - W01
     - d212589
     - whole sign-off, routed
     - +25.0
     - 0
     - +5.1
     - 19 edges, free tracks left
     - 0
     - 72,383
     - \-
     - ``whole_w01.rst``
   * - PW01
     - 7ecb55a
     - power runs on the W01 layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power_pw01.rst``
   * - L02
     - 214193a
     - routed, new grid; sign-off power, ir, routing, slack, electrical
     - +20.9
     - 0
     - +6.7
     - 20 edges, free tracks left
     - 0
     - \-
     - \-
     - ``grid_l02.rst``
   * - E01-E19
     - d212589, 5e3598d
     - equivalence of netlists and RTL; undecided to E06, proved from E11 (22 s on the routed netlist)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``equiv_e01.rst``
   * - L03
     - 1d683ac
     - routed, M7 straps to the die edge; sign-off lvs, drc, slack, routing, electrical, placement, macros, grid
     - +18.7
     - 0
     - +1.4
     - \-
     - 0
     - 73,435
     - 19,397
     - ``decks_l03.rst``
   * - V01
     - 063ae2b
     - hand-off views of the L03 layout, read and checked
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``views_v01.rst``
   * - B01-B03
     - fd0d290
     - memory BIST through the TAP on the L03 netlist; stuck bit in a lane and a bitmap macro
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``bist_b01.rst``
   * - H01
     - 063ae2b
     - sign-off slack on the L03 layout, worst hold paths
     - +18.7
     - 0
     - +1.4
     - \-
     - \-
     - \-
     - \-
     - ``hold_h01.rst``
   * - H02
     - 063ae2b and an ECO change not committed
     - H01 with hold repaired on the routed wires, 10 ps in hand (not kept)
     - +18.5
     - 0
     - +4.6
     - \-
     - \-
     - 75,018
     - \-
     - ``hold_h01.rst``
   * - W02 (H03)
     - c189f37
     - whole sign-off run from a clean checkout; layout H03 (commit 447e561)
     - +21.4
     - 0
     - +6.8
     - 20 edges, free tracks left
     - 0
     - 74,916
     - 19,508
     - ``hold_h01.rst``, ``slew_w02.rst``
   * - PW02
     - 8b37458
     - power runs on the fe21312 layout, macro power views fixed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power_pw02.rst``
   * - V02
     - fe21312
     - hand-off views of H03 with the fixed abstract and Liberty headers
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``views_v02.rst``
   * - H04
     - 3b4dc1b and a flow change not committed
     - slew repaired with the case analysis lifted in every stage (not kept)
     - +8.2
     - 0
     - +9.4
     - \-
     - \-
     - \-
     - \-
     - ``slew_w02.rst``
   * - M01
     - 1fbca4a
     - mutants check after the test-mode BIST run was added
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``mutants_m01.rst``
   * - W03 (H05)
     - 3506318
     - whole sign-off run from a clean checkout, with own checks and power reports: SIGNOFF PASS
     - +19.3
     - 0
     - +6.4
     - 20 edges, free tracks left
     - 0
     - 74,918
     - 19,508
     - ``whole_w03.rst``, ``power_pw02.rst``
   * - R01
     - 3120db7
     - release run (signoff run --release) on the W03 layout: SIGNOFF PASS, record 27 of 27
     - +19.3
     - 0
     - +6.4
     - \-
     - 0
     - 74,918
     - 19,508
     - ``whole_w03.rst``
   * - G01
     - 82cdfad
     - GDS of the H05 layout streamed with the die outline: DRC (seeds 0 and 1, 113 of 325 windows) and LVS pass
     - \-
     - \-
     - \-
     - \-
     - 0
     - 74,918
     - 19,508
     - ``gds_g01.rst``
   * - X01
     - before d1bf541
     - functional ECO, new cells at the mean of their pins: stopped in detailed routing
     - \-
     - \-
     - \-
     - 2,755
     - 5,467
     - \-
     - \-
     - ``eco_x01.rst``
   * - X02
     - before d1bf541
     - functional ECO, new cells on the old cones' places, the release's repair: stopped
     - -127.76
     - -6408.43
     - +8.74
     - 188
     - 0
     - \-
     - \-
     - ``eco_x01.rst``
   * - X03
     - before d1bf541
     - functional ECO, released cells untouchable in repair
     - -26.53
     - -174.60
     - +9.17
     - \-
     - 0
     - \-
     - \-
     - ``eco_x01.rst``
   * - X04
     - before d1bf541
     - functional ECO, matched gates reused, taps, buffers on released nets: 50 released cells moved
     - +14.26
     - 0
     - +8.14
     - \-
     - 0
     - 75,112
     - \-
     - ``eco_x01.rst``
   * - X05
     - d1bf541
     - functional ECO, released cells locked through repair: the layout of release 1.1
     - +14.26
     - 0
     - +8.20
     - \-
     - 0
     - 75,112
     - 19,527
     - ``eco_x01.rst``
   * - M02
     - a942cb1
     - bench run long_allocation: mutant 18 caught; six survivors undecided by the equivalence tool
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``mutants_m02.rst``
   * - W04 (X05)
     - 4f979f9
     - release 1.1: whole sign-off run from a clean checkout on the ECO's configuration, with own checks and power reports: SIGNOFF PASS
     - +21.0
     - 0
     - +6.9
     - \-
     - 0
     - 75,112
     - 19,527
     - ``eco_x01.rst``, ``drc_d01.rst``
   * - D01
     - 4f979f9
     - DRC of release 1.1's GDS with seeds 1 to 7 beside W04's draw
     - \-
     - \-
     - \-
     - \-
     - 0
     - 75,112
     - \-
     - ``drc_d01.rst``
   * - R02
     - 0a45f83
     - release run (signoff run --release) on release 1.1's configuration, the W04 layout: SIGNOFF PASS, record 27 of 27
     - +21.0
     - 0
     - +6.9
     - \-
     - 0
     - 75,112
     - 19,527
     - ``eco_x01.rst``
   * - Q01
     - 0a45f83
     - release 1.0's configuration, now with its settings in an included file, in part on the H05 layout: design, slack and record pass (goals not measured in a partial run)
     - +19.3
     - 0
     - +6.4
     - \-
     - \-
     - 74,918
     - 19,508
     - ``eco_x01.rst``
   * - C01
     - 0a45f83
     - CI (.ci/run, clean clone, empty HOME): failed in the flow check, which did not read the included settings
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco_x01.rst``
   * - C02
     - 307713c
     - CI (.ci/run, clean clone, empty HOME) after the flow check's fix: passed in 28 min
     - +16.9
     - 0
     - +6.7
     - \-
     - 0
     - 75,112
     - \-
     - ``eco_x01.rst``
   * - C03
     - ea91b01
     - CI (.ci/run, clean clone, empty HOME) after the review mends: passed in 23 min
     - +16.9
     - 0
     - +6.7
     - \-
     - 0
     - 75,112
     - \-
     - ``eco_x01.rst``
   * - B01
     - dfd12de
     - release 1.1's layout (X05) timed against the 1650 MHz grade's constraints, sign-off's slack check (flow timer: -45.7, 598 endpoints)
     - -39.0
     - -4,239
     - +6.9
     - \-
     - \-
     - 75,112
     - 19,527
     - ``baseline_b01.rst``
   * - G01
     - 9bb26cc
     - grade: synthesis at 606 ps (55,857 cells), released floorplan, placement, tree, routing and ECO stage; flow timer
     - -59.2
     - -194
     - +7.9
     - 21 tracks on 21 edges
     - 0
     - 74,942
     - 19,499
     - ``grade_g01.rst``
   * - G02
     - 1358814
     - grade: egress and ingress order-entry clock gates split into clones of up to 32 registers, regular-threshold ICGx1; flow timer
     - -37.3
     - -257
     - +8.3
     - 33 tracks on 33 edges
     - 0
     - 73,326
     - 19,349
     - ``grade_g01.rst``
   * - G03
     - 1358814
     - grade: the split gates in SLVT ICGx4; flow timer (sign-off's slack check +11.0 / hold +6.0)
     - +2.9
     - 0
     - +7.5
     - 39 tracks on 39 edges
     - 0
     - 71,743
     - 19,255
     - ``grade_g01.rst``
   * - T03
     - 1358814
     - whole sign-off run on G03, working tree: crossings failed, chain 9 ended on the reset synchronizer's first stage; stopped after the failure was known
     - +11.0
     - 0
     - +6.0
     - \-
     - 0
     - 71,743
     - 19,255
     - ``grade_g01.rst``
   * - E20
     - e8f96be
     - equivalence of G03's netlist: 520 registers behind clones without partner in four jobs (exit 2); with the clones merged and proved apart, exit 0 and exit 0; fault run exit 1
     - \-
     - \-
     - \-
     - \-
     - \-
     - 71,743
     - \-
     - ``equiv_e20.rst``
   * - G04
     - 8db03e4
     - grade: scan chains no longer end on a flop fed through a port's input buffer; flow timer, then sign-off's slack and crossings checks (+10.3 / hold +8.2, crossings 12 of 12)
     - +8.4
     - 0
     - +8.4
     - 21 tracks on 21 edges
     - 0
     - 74,943
     - \-
     - ``grade_g01.rst``
   * - Q02
     - 9843404
     - releases 1.0 and 1.1 rebuilt in a clean clone after the grade's flow changes: final DEF md5 1183c42b and 3c784225, as W04; release 1.1's configuration in part (rebuilt, design, frozen, slack pass)
     - +21.0
     - 0
     - +6.9
     - \-
     - 0
     - 75,112
     - \-
     - ``grade_g01.rst``
   * - W05
     - 7746ae8
     - make signoff with --record from a clean checkout: SIGNOFF PASS, 28 passed; own checks pass but the idle power ratio (15.8%, limit 15%); releases 1.0 and 1.1 rebuilt with W04's DEF md5
     - +10.3
     - 0
     - +8.2
     - \-
     - 0
     - 74,943
     - 19,272
     - ``whole_w05.rst``
   * - D02
     - 8db03e4
     - DRC seeds 1 and 2 on G04's GDS (W05's DEF): 0 markers judged, 148 of 325 squares with W05's
     - \-
     - \-
     - \-
     - \-
     - 0
     - 74,943
     - \-
     - ``drc_d02.rst``
   * - C04
     - 399e4ff
     - CI (.ci/run, clean clone, empty HOME) on the grade's G04 layout, route stage figures: passed in 28 min
     - +8.5
     - 0
     - +8.1
     - \-
     - 0
     - \-
     - \-
     - ``whole_w05.rst``
   * - G05
     - 399e4ff
     - grade: gates split to 64 registers; flow timer, then sign-off's slack check (+4.7 / hold +7.5) and power checks (full 39.71 mW, idle 14.0% of cells)
     - +1.5
     - 0
     - +8.8
     - \-
     - 0
     - 75,322
     - \-
     - ``grade_g01.rst``
   * - R03
     - 399e4ff
     - signoff run --release on W05's build: SIGNOFF PASS, 29 passed, record 27 of 27
     - +10.3
     - 0
     - +8.2
     - \-
     - 0
     - 74,943
     - 19,272
     - ``whole_w05.rst``
   * - C05
     - 3f0fb17
     - CI (.ci/run, clean clone, empty HOME) on the grade's G05 layout (final DEF md5 b5a54220, G05's), route stage figures: passed in 25 min, equivalence with 8 clones exit 0
     - +4.3
     - 0
     - +7.7
     - \-
     - 0
     - 75,322
     - \-
     - ``grade_g01.rst``
   * - W05 (first start)
     - 8db03e4
     - make signoff from a clean checkout, stopped during the sign-off run once T03 showed the power run unnamed; its workers wrote into the next clone's folder, whose first sign-off step was refused (record W05)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``whole_w05.rst``
   * - K01
     - 399e4ff
     - the tree stage alone on W05's placement, six gate splits: 120 to 259 buffers in the always-running tree (record W05); decided G05
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``whole_w05.rst``
   * - W06
     - 9384d34
     - make signoff --record from a clean checkout, G05 layout: SIGNOFF PASS, 28 passed; own checks and power ratios pass (idle 14.0%, quarter 35.9%); exit 0
     - +4.7
     - 0
     - +7.5
     - \-
     - 0
     - 75,322
     - \-
     - ``whole_w06.rst``
   * - R04
     - 158afa7
     - make signoff --release from a clean checkout of the release commit, same final DEF as W06: SIGNOFF PASS, 29 passed, record 27 of 27; own checks and power ratios pass; exit 0; release 2.0
     - +4.7
     - 0
     - +7.5
     - \-
     - 0
     - 75,322
     - \-
     - ``release_r04.rst``
   * - D03
     - 158afa7
     - DRC seeds 1 to 8 on R04's GDS: 227 of 325 squares with R04's draw, 0 judged markers
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``drc_d03.rst``
   * - W07
     - 158afa7
     - make signoff-1.1 in R04's clone: SIGNOFF PASS, 30 passed, record 27 of 27; own checks and power ratios pass; exit 0
     - +21.0
     - 0
     - +6.9
     - \-
     - 0
     - 75,112
     - \-
     - ``released_w07.rst``
   * - W08
     - 158afa7
     - make signoff-1.0 in R04's clone: SIGNOFF PASS, 28 passed, record 27 of 27; own checks and power ratios pass; exit 0
     - +19.3
     - 0
     - +6.4
     - \-
     - 0
     - 74,918
     - \-
     - ``released_w07.rst``
   * - C06
     - 06fdb12
     - .ci/run from a clean clone with an empty HOME, with the abstract pin comparison's self-test: passed in 1,518 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - PB01
     - d4acc36
     - breakdown of release 2.0's power on R04's runs by class and unit: clock network 8.97 of 22.56 mW at full load, always-running tree and 505 ungated registers 2.94 of 3.16 mW at idle
     - \-
     - \-
     - \-
     - \-
     - \-
     - 75,322
     - \-
     - ``power_pb01.rst``
   * - TR01
     - f8108ea
     - tree-stage trials t1 to t12 (leaf cluster limits, slew aim, cells; patches 01 and 02) and the routed recovery trial r1; decided release 2.0's tree settings with the RTL gates
     - -7.6 (t12)
     - \-
     - \-
     - \-
     - \-
     - 70,751 (t12)
     - \-
     - ``trials_tr01.rst``
   * - PT01
     - f8108ea
     - release 2.1's RTL patches: proved equal to release 2.0's RTL (exit 0), faulty patch refused (exit 2); bench 16 of 16, coverage, mutants 90% and 80%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``patches_pt01.rst``
   * - C08
     - 062d2ab
     - .ci/run from a clean clone with an empty HOME, release 2.1's flow in CI: passed in 1,569 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - W09
     - 062d2ab
     - make signoff --record from a clean checkout, release 2.1's first layout: SIGNOFF FAIL, 27 passed, electrical failed (30 pins of the test_mode tree over the slew limit at SS); power_mw 37.298; stopped before its own checks
     - +5.5
     - 0
     - +7.0
     - \-
     - 0
     - 73,557
     - \-
     - ``whole_w09.rst``
   * - W10
     - 87edabc
     - make signoff --record from a clean checkout, release 2.1: SIGNOFF PASS, 28 passed; own checks and power reports pass (cells 20.159, 6.816, 2.256 mW; power_mw 37.298); release 2.0 rebuilt as frozen start with W06's DEF md5; exit 0
     - +4.0
     - 0
     - +7.5
     - \-
     - 0
     - 73,557
     - \-
     - ``whole_w10.rst``
   * - D04
     - 87edabc
     - DRC of release 2.1's GDS with seeds 11 to 14 beside W10's draw: 176 of 325 squares, 0 judged markers
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``drc_d04.rst``
   * - R05
     - 083a295
     - signoff run --release on release 2.1's configuration, W10's build and figures: SIGNOFF PASS, 29 passed, record 27 of 27
     - +4.0
     - 0
     - +7.5
     - \-
     - 0
     - 73,557
     - \-
     - ``release_r05.rst``
   * - C09
     - e744193
     - .ci/run from a clean clone with an empty HOME, release 2.1 in CI: passed in 1,490 s, final DEF md5 20958062 (W10's)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - RB01
     - ea175ca
     - releases 2.1, 2.0, 1.1 and 1.0 rebuilt from synthesis in a clean clone: each final DEF md5 as recorded (20958062, b5a54220, 3c784225, 1183c42b)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``rebuild_rb01.rst``
   * - M03
     - 25def13
     - equivalence jobs of release 2.1's seven surviving mutants on its patched RTL: 101 and 109 proved equivalent, 3, 6, 28, 96 and 108 undecided; none reaches a port by reading; controls differ as they must
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``mutants_m03.rst``
   * - D05
     - a5def3d
     - DRC check with further seeds on release 2.1's GDS (14 full runs, seeds chosen from the windows of 244 stopped starts): 290 of 325 squares covered with W10 and D04, 0 judged markers
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``drc_d05.rst``
   * - D06
     - a5def3d
     - DRC check with further seeds on release 1.1's GDS, counted afresh (18 full runs, seeds chosen from the windows of 226 stopped starts): 291 of 325 squares covered, 0 judged markers
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``drc_d06.rst``
   * - D07
     - a5def3d
     - DRC check with further seeds on release 2.1's GDS (24 full runs, seeds chosen from the windows of 430 stopped starts), with D05's 19 draws' windows cut again and matching D05 line by line: 325 of 325 squares covered, 0 judged markers
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``drc_d07.rst``
   * - D08
     - a5def3d
     - DRC check with further seeds on release 1.1's GDS (21 full runs, seeds chosen from the windows of 273 stopped starts), with D06's 18 draws' windows cut again and matching D06 line by line: 325 of 325 squares covered, 0 judged markers
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``drc_d08.rst``
   * - W11
     - 319ed05
     - make signoff --record from a clean checkout of the hand-off commit, release 2.1, alone: SIGNOFF PASS, 28 passed; own checks and power reports pass; the figures written equal W10's; four released DEFs with their recorded md5
     - +4.0
     - 0
     - +7.5
     - \-
     - 0
     - 73,557
     - \-
     - ``whole_w11.rst``
   * - W12
     - 319ed05
     - make signoff-1.1 in W11's clone, alone: SIGNOFF PASS, 30 passed, record 27 of 27; own checks and power reports pass
     - +21.0
     - 0
     - +6.9
     - \-
     - 0
     - 75,112
     - \-
     - ``whole_w12.rst``
   * - RS01
     - f1e54cc
     - core reset mend: benches fail on releases 1.1's and 2.1's RTL and pass on 1.2's and 2.2's; releases 2.2 and 1.2 laid out anew in the working build (ECO stage report)
     - +2.76 / +18.26
     - 0
     - +5.04 / +8.01
     - \-
     - 0
     - 73,702 / 73,680
     - \-
     - ``mend_rs01.rst``
   * - W13
     - f1e54cc
     - make signoff --record from a clean checkout, release 2.2: SIGNOFF PASS, 28 passed, own checks and power reports pass; hold at FF +3.9 ps on desc_ready to u_egress.buffer_count[0], under the 5 ps kept, so the ECO stage pads it
     - +1.7
     - 0
     - +3.9
     - \-
     - 0
     - 73,702
     - \-
     - ``whole_w13.rst``
   * - W14
     - 1b121a5
     - make signoff-1.2 --record from a clean checkout: SIGNOFF PASS, 28 passed, own checks and power reports pass
     - +21.3
     - 0
     - +6.8
     - \-
     - 0
     - 73,680
     - \-
     - ``whole_w14.rst``
   * - W15
     - 1b121a5
     - make signoff --record from a clean checkout, release 2.2 with the hold pad: SIGNOFF PASS, 28 passed, own checks and power reports with release 2.1's targets pass
     - +1.5
     - 0
     - +5.9
     - \-
     - 0
     - 73,710
     - \-
     - ``whole_w15.rst``
   * - D09
     - 1b121a5
     - DRC check with seeds 1 to 4 on release 2.2's GDS and 1 to 3 on release 1.2's, in the working build: 189 and 174 of 325 squares covered with W15's and W14's own runs, 0 judged markers
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``drc_d09.rst``
   * - C11
     - 646ddb0
     - .ci/run from a clean clone with an empty HOME, release 2.2 and the core reset benches in CI, beside W14 and W15: passed in 1,703 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
