# Polder-PCS: page compression format selector

The selector is the block of a server CPU's memory tiering engine that picks
how a 4 KB page is compressed. It takes a page as 64 beats of 512 bits,
estimates its size as ZERO, SAME, base-delta (BDI) and LZ in eight lanes, picks
the cheapest format and a size class of 512 B to 3 KB, allocates a slot from a
free-slot bitmap and returns a 128-bit descriptor. It is one flat block in
ASAP7 at 1.5 GHz with 26 SRAM macros, full scan, a March BIST per macro and an
IEEE 1149.1 TAP. Release 2.0 is a 1650 MHz speed grade of the same block,
in release 1.1's outline and pins.

![Final layout of the 1650 MHz grade: eight lane columns of three macros each, the two bitmap macros at the north end of the spine](doc/layout_1650.png)

The picture shows the final layout of the 1650 MHz grade that `make` builds
now (trial G05, gates split to 64 registers; the same final DEF as CI run C05
at `3f0fb17`), cells coloured by unit, with the macros and the M9 supply straps, and
[doc/layout_1650_m7.png](doc/layout_1650_m7.png) its M7 layer alone, where
the reserved tracks stay free. Release 1.1's layout (X05) is in
[doc/layout.png](doc/layout.png), [doc/layout_m7.png](doc/layout_m7.png) and
[doc/layout_eco.png](doc/layout_eco.png), the part that its functional ECO
changed. `make picture` draws those of the release that the checks judge.

## Targets

Release 2.0's figures come from the whole sign-off run W06, made by
`make signoff` from a clean checkout of commit `9384d34`, and from the
project's own checks in that same make (exit 0). Its release run R04, the same
make with the release bars from a clean checkout of the release commit
`158afa7`, rebuilt the same final layout and gave the same figures (record
check 27 of 27). Release 1.1's come from W04, made the
same way at `4f979f9`, and `make signoff-1.1` at `158afa7` (W07) gave them
again. A cell that names another run took its figure from
that run; W05 was made the same way at `7746ae8`. The records of the runs are in [runs/](runs/table.rst).

| Target | Limit | Release 2.0, 1650 MHz (W06, `9384d34`) | Release 1.1, 1500 MHz (W04, `4f979f9`) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; with the release bars 29 passed (R04) | SIGNOFF PASS, 29 checks passed; W07: SIGNOFF PASS, 30 passed |
| Core clock, func and bist | 606 ps for 2.0, 666 ps for 1.1 | 606 ps | 666 ps |
| Throughput, page interval x lanes | at most 4096 | 512 x 8 = 4096 | 512 x 8 = 4096 |
| Descriptor latency | at most 600 cycles at 8 lanes | 549 cycles | 549 cycles |
| Setup, func and bist | no negative slack | SS +4.7 ps, TT +73.8, FF +114.8 | SS +21.0 ps, TT +108.8, FF +160.3 |
| Setup, shift | no negative slack | SS +385.4 ps, TT +462.9, FF +503.3 | SS +449.8 ps, TT +525.5, FF +565.0 |
| Hold, every mode | no negative slack (own target 5 ps at FF) | SS +19.1 ps, TT +13.9, FF +7.5 | SS +20.3 ps, TT +12.9, FF +6.9 |
| Clock offset of each port register from the mean arrival, func and bist | 5% of the period: at most 30.3 ps (2.0), 33.3 ps (1.1) | worst 15.6 ps at SS (`u_allocator.gen_free_entry[3].fields[29]`), 0 of 1,712 over | worst 13.9 ps at SS, 0 of 1,712 over |
| The same in shift, sign-off's `port_skew_ns` | at most 250 ps each | 39.1 ps at SS, 0 of 16,153 over | 30.0 ps at SS, 0 of 16,153 over |
| Clock slew at typical | at most 60 ps | 28.4 ps | 32.3 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over | 0 pins over |
| Static IR drop at full-load power | at most 2.4% per rail | worst rail 1.59% (11.1 mV), estimate | VDD 1.39% (9.8 mV), VSS 1.11% (7.8 mV), estimate |
| Full-load power, TT | none | 39.71 mW, of which 17.15 mW macros (estimate) | 36.22 mW, of which 15.66 mW macros (estimate) |
| Idle standard-cell power against full load | at most 15% | 14.0% (3.16 of 22.56 mW); W05's layout, gates split to 32 registers, missed with 15.8% | 13.4% (2.76 of 20.55 mW) |
| Quarter-load standard-cell power against full load | at most 40% | 35.9% (8.10 of 22.56 mW) | 35.5% (7.30 of 20.55 mW) |
| Macro power against the specified full-access estimates | 2.2, 1.76 and 2.64 mW at 1.65 GHz; 2.0, 1.6, 2.4 at 1.5 GHz | every macro within its estimate; hash tables 1.750 mW at 99.4% access | every macro within its estimate |
| SLVT share of cells | at most 28% | 10.17% of 75,322 cells | 6.63% of 75,112 cells |
| DRC | no rule beyond a stock block's | 0 on the 65 windows that W06 and R04 drew (3 of 3 items); 0 on 227 of 325 with eight further seeds on the same GDS (D03) | 0 on 65 of 325 windows; 0 on 218 of 325 with seven further seeds (D01) |
| LVS | clean | 7 of 7 items | 7 of 7 items |
| Routing | no open, short or router violation | 0 | 0 |
| Equivalence, sign-off's checks | pass | equiv 6 of 6, rtl 6 of 6 (16,261 registers' next states) | equiv 6 of 6, rtl 6 of 6 |
| Equivalence of the routed netlist and the RTL | proved, every x of the RTL free, never taken as don't care | proved in two steps, the clones merged and then proved apart (record E20), exit 0 and exit 0 | proved |
| Frozen against release 1.1's final layout | ports, pins, pin order, outline | 0 changes | (1.1 against 1.0: also clock tree and placement) 0 changes, 411 removed cells listed |
| Abstract pins against release 1.1's | the same names, order, directions, layers and shapes | 771 pins and 844 shapes compared, 0 differences (`make grade-compare-lef` at `bc9edf8` on R04's abstract against W07's, with its self-test; the two files are byte-identical) | \- |
| Line and branch coverage | at least 90% | 98.6% and 98.7% | 98.6% and 98.7% |
| Mutants caught, all and control | at least 85% and 70% | 90% (27 of 30) and 85% (17 of 20) | 90% (27 of 30) and 85% (17 of 20) |
| Scan | 16 chains through every `clk` register | 16 chains of 1,009 or 1,010 flops, 16,153 in all, shifted clean | 16 chains, 16,153 flops, shifted clean |
| Memory BIST on the routed netlist | every macro passes | 26 of 26; a stuck bit fails exactly its macro | 26 of 26; a stuck bit fails exactly its macro |
| Reset, four-state, RTL and netlist | no unknown control output | 451 checks each, 0 errors | 451 checks each, 0 errors |
| Die area, width and height | 29,570 to 29,575 um2; 240.190 to 240.194 um; 123.118 to 123.122 um | 29,572 um2, 240.192 x 123.120 um | 29,572 um2 |
| Placed cells | about 76,000 | 75,322 | 75,112 (69.4% utilization) |

Figures that rest on the macros' power and timing views are estimates,
because the kit's SRAM models are abstract: the macros have typical timing
views only, and their power is the specified per-access estimate.

## Status

Release 2.0, the 1650 MHz grade, is **released at commit `158afa7`**.
`make signoff` with `--record` from a clean checkout of commit `9384d34` (run
W06, the G05 layout, final DEF md5 `b5a54220...`) ended in SIGNOFF PASS on the
grade's configuration, 28 checks passed, and every own check and the three
power reports passed in the same make (exit 0): idle 14.0% and quarter load
35.9% of full-load standard-cell power. Its figures are in
[runs/signoff.csv](runs/signoff.csv), committed in `55bd82c`. At `158afa7`,
which holds them, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout (run R04, record [R04](runs/release_r04.rst)) rebuilt the same final
DEF, ended in SIGNOFF PASS with the release bars, 29 checks passed and the
record 27 of 27, and every own check and power report passed again (exit 0,
91 minutes). Both runs rebuilt releases 1.0 and 1.1 as the frozen start, and
their final DEFs have the md5 that W04 recorded (`1183c42b...` and
`3c784225...`). At the same commit, `make signoff-1.1` (W07) ended in SIGNOFF
PASS on release 1.1's configuration, 30 passed, with every own check and
power report passing (exit 0) and W04's figures, and `make signoff-1.0` (W08)
ended in SIGNOFF PASS on release 1.0's configuration, 28 passed, with every own
check and power report passing (exit 0) and its committed figures (record
[W07 and W08](runs/released_w07.rst)).

The rest of this section tells the story up to W06.

W05's idle miss came from the clock tree (record [W05](runs/whole_w05.rst)).
The grade's always-running tree has 259 buffers, 2.41 mW at idle, where
release 1.1's has 119 and 1.68 mW. The tree builder balances the branches of
the split clock gates (below) against the rest with chains of small buffers
(99 BUFx4 that each drive one buffer, most of them in front of ungated
registers), which run in every cycle. On the same placement, the tree right after it is built has 120
buffers with no split gates, 180 with gates of up to 32 registers in regular
threshold, and 259 in SLVT, as laid out. In trial G05, gates of up to 64
registers gave a tree of 128 buffers and idle power of 14.0% (3.16 of 22.56
mW), with setup +4.7 ps at SS and hold +7.5 ps at FF in sign-off's slack
check. The grade's settings split the gates that way from commit `3f0fb17`
on, so the layout that `make` builds now is G05's, which W06 signed off.

The grade is release 1.1's function, closed at 606 ps by implementation
alone (records [B01](runs/baseline_b01.rst) and [G01 to G04](runs/grade_g01.rst)).
Release 1.1's layout, timed at 606 ps, missed setup at SS by 39.0 ps on
299 endpoints spread over every unit. Synthesis at the grade's period,
placement, the tree and repair closed every register path. What remained
were the enables of the egress queue's and ingress order entries' clock gates,
which `desc_ready` and the ingress handshake reach late in the cycle while
each gate's own clock pin sat some 180 ps ahead of its 90 to 128 registers.
In W05 those gates are split into 28 SLVT gates of up to 32 registers each
(16 of up to 64 from `3f0fb17` on). No RTL
patch was needed, so `eco/grade_1650/` holds none, and the bench is the
locked one, unchanged.

The equivalence tool pairs no register behind a clone with the RTL, so the
check proves the netlist with the clones merged into their gates against the
RTL, and the laid-out netlist against the merged one register by register
(record [E20](runs/equiv_e20.rst)). The second proof is seen to refuse a
clone whose enable is tied elsewhere (`make equiv-clones-selftest`).

CI builds and checks the grade: its flow through detailed routing with the
router and slack checks against the pending list, its early run, the ECO
stage, its netlist checks, equivalence and the self-test of the abstract
pin comparison. The released layout flows no
longer run in CI. `make check-released` holds their inputs (RTL, patch,
constraints, layout scripts and their settings) by content against
[released_files.sha256](released_files.sha256), generated by
`scripts/check_released.py`. A clean-clone CI run with an empty HOME passed
at `399e4ff` in 28 minutes (C04, W05's layout) and at `3f0fb17` in 25 minutes
(C05, G05's layout, whose equivalence also passed there); CI on the landing
of `158afa7` passed in 27 minutes (1,602 s), and a clean-clone run with an
empty HOME at `06fdb12`, with the abstract comparison's self-test, in 25
minutes (C06, 1,518 s).

What is not checked or stays weak:

- DRC: the deck samples windows. On the released grade's GDS (G05 layout),
  R04's own draw and eight further seeds put 227 of the 325 squares
  through it with 0 judged markers (record D03); the other 98 have not
  been through the deck; 81 of them touch a macro or lie on the die's edge.
  Release 1.1's GDS had 218 of 325 (record D01).
- Drop and power rest on the macros' specified per-access power, and macro
  timing on typical views with a 10% derate: they are estimates.
- Setup at SS has 4.7 ps in hand at 606 ps in W06 (desc_ready to an egress
  clock gate clone's enable) and hold at FF 7.5 ps, at
  port registers whose inputs count from the mean clock arrival. The chip's
  own input timing must keep to the interface's minimum delays. No faster
  clock was tried.
- The grade's equivalence rests on two proofs (record E20). The second takes
  the clones to power up alike and each clock gate as the enable of its
  registers, so glitches through the gates are not judged, as
  `control_rule: off` already leaves them unjudged for every release. Its
  fault run takes about 8 minutes and runs with the own checks, not in CI.
- Six mutants of the default draw survive on the grade's RTL as on release
  1.1's (3, 6 and 28 over all modules, 96, 101 and 107 in control logic).
  They are argued equivalent in record M01, but the equivalence tool decided
  none of them from reset (record M02), and no test that could kill one was
  found. `make mutant-equiv` tries them again, and their row in
  signoff/pending keeps them open.
- Release 1.1's new branch (read pointer 3) is reached only by the unit bench
  that forces it, not by the block's bench, so it counts among the uncovered
  branches.
- A pointer value of 3 from a scan load or an upset gives a defined head, but
  the queue's count and pointers stay out of step until the next core reset,
  as the interface specification states.
- The released layout flows no longer run in CI; their inputs are held by
  content there. The whole of `make signoff-1.1` ran at the release commit
  (W07, SIGNOFF PASS, exit 0), and so did `make signoff-1.0` (W08).
- W05's first sign-off step was refused, because workers of a stopped earlier
  run had written into its output folder. `make signoff` was run again in the
  same clean checkout, where every stage was found up to date by content, and
  its figures are those of the second run (record W05).
- The ECO stage can repair setup on the routed wires (`FLOW_ECO_SETUP_MARGIN`),
  an option added while closing the grade that no release uses.
- The GDS files of two streams of one DEF differ in their date stamps, so
  they are compared by content, not by checksum.
- The grade's crossings constraints repeat the released file with the period
  as a variable, because the released constraints stay byte for byte. The
  review of the code found duplicates that wait for a reason to reopen the
  frozen RTL: the allocator's two bitmap instances in a generate block with a
  branch each, the two register-file wrappers and their two models, and
  same-shape blocks in the testbench, which is now locked.

## Releases

| Release | Commit | Verdict | Closed | Open |
|---|---|---|---|---|
| 2.0 | `158afa7` | SIGNOFF PASS from `make signoff --record` on a clean checkout of `9384d34` (W06, the same layout; figures committed in `55bd82c`), and from `make signoff` with `--release` on a clean checkout of `158afa7` (R04: 29 passed, record 27 of 27), every own check and power ratio passing in both (exit 0). Earlier candidate `399e4ff` (W05, R03) missed the own idle-power limit | every check of the sign-off command at 606 ps in release 1.1's outline and pins, by implementation alone (clock gates split and in SLVT), the equivalence with the split gates, the macro power views and check at the grade's estimates, the other own checks, the abstract's pins equal to release 1.1's, DRC on 227 of 325 windows | DRC on the windows that no seed drew, estimates that rest on the SRAM models, six mutants undecided |
| 1.1 | `0a45f83` | SIGNOFF PASS from `make signoff` on a clean checkout of `4f979f9` (W04, the same layout), and from `signoff run --release` on `0a45f83` (R02) | the pointer outcome defined and proved (ECO, equivalence with every x free), mutant 18 caught, the GDS outline, DRC on 218 of 325 windows, the skew figures given with their own limits, and everything 1.0 closed | DRC on the windows that no seed drew, estimates that rest on the SRAM models, six mutants undecided |
| 1.0 | `3120db7` | SIGNOFF PASS from `make signoff` on a clean checkout of `3506318` (W03, the same layout), and from `signoff run --release` on `3120db7` (R01) | every check of the sign-off command, the own checks (reset, scan shift, memory BIST on the netlist, SLVT share, floorplan, equivalence of the routed netlist), the three power reports | DRC on the windows the deck did not sample, estimates that rest on the SRAM models, no outline layer in the GDS, the egress read past the end from an unreset state (equivalence with that x as don't care), seven surviving mutants |

## Design and documents

The specification is [doc/plan.rst](doc/plan.rst), with the 1650 MHz grade in
its last section, what is seen at the ports and registers is
[doc/interface.rst](doc/interface.rst), the review of the plan and of the
grade is [doc/design_review.rst](doc/design_review.rst), and what the chip
team needs to place, power, clock and test the block is
[doc/integration.rst](doc/integration.rst), whose last section gives what the
grade changes. The RTL is frozen at commit `9b717bf`; release 1.1's change to
it is the patch in [eco/](eco/), which the grade takes as well. The outline is
a core of 236.736 x 118.800 um in a die of 240.192 x 123.120 um (29,572 um2),
the same for every release.

The block is flat and has one level, so flat timing across a hierarchy does
not arise. Everything that names the synthesis, layout, simulation and
equivalence tools is in [tools/](tools/README.rst).

## Use

The project needs the machine's tools: the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout and its Python module, Verilator, Python 3 with pytest, `patch`, and
the `signoff` command, which is the project's sign-off. Only a `signoff run`
that ends in SIGNOFF PASS signs the block off.

    make grade-layout   # release 2.0: synthesis at 606 ps, floorplan, placement, tree, routing, ECO stage, GDS
    make grade-views    # release 2.0's hand-off views in build/grade/views
    make grade-gap      # failing endpoints at 606 ps by unit and path class (release 1.1's layout by default)
    make grade-compare-lef # the grade's abstract pins against release 1.1's, with the comparison's self-test
    make views gds      # release 1.0: routing, the ECO stage, the GDS and the hand-off views
    make eco-test       # the bench of release 1.1's change, on the 1.0 RTL (must fail) and the patched copy
    make eco-views      # release 1.1: the functional ECO on 1.0's routed database, its GDS and hand-off views
    make unit           # unit benches
    make function       # sign-off's function checks on the grade's RTL, every bench run at 606 ps
    make bist-netlist   # memory BIST through the TAP on the final netlist
    make power-reports  # full, idle and quarter-load power, their ratios and the macro power check
    make picture        # the layout pictures in doc/
    make check-released # the released inputs by content against released_files.sha256
    make mutant-equiv   # equivalence of the surviving mutants, open in signoff/pending while undecided
    make signoff        # release 2.0 from a clean checkout: the whole sign-off run and the own checks
    make signoff-1.1    # the same for release 1.1, on its own configuration
    make signoff-1.0    # the same for release 1.0

The checks judge release 2.0 unless `RELEASE=1.1` or `RELEASE=1.0` is given.
The test command, which CI runs on every landing:

    make ci

`build/` holds every result and is rebuilt from committed files. On a working
machine it is best made a link to a folder under `/var/cache`.
