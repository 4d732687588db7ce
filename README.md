# Polder-PCS: page compression format selector

The selector is the block of a server CPU's memory tiering engine that picks
how a 4 KB page is compressed. It takes a page as 64 beats of 512 bits,
estimates its size as ZERO, SAME, base-delta (BDI) and LZ in eight lanes, picks
the cheapest format and a size class, allocates a slot from a free-slot bitmap
and returns a 128-bit descriptor. It is one flat block in ASAP7 with 26 SRAM
macros, full scan, a March BIST per macro and an IEEE 1149.1 TAP, in a die of
240.192 x 123.120 um. Releases 1.0 and 1.1 run at 1.5 GHz; release 2.0 is a
1650 MHz grade in the same outline and pins; release 2.1 is that grade with
less standard-cell power, at the same clock, outline, pins and function.

![Release 2.1's final layout: eight lane columns of three macros each, the two bitmap macros at the north end of the spine](doc/layout_1650_lp.png)

Release 2.1's final layout, cells coloured by unit, with the macros and the M9
straps ([M7 alone](doc/layout_1650_lp_m7.png): the reserved tracks stay free).
Release 2.0's and 1.1's are [doc/layout_1650.png](doc/layout_1650.png) and
[doc/layout.png](doc/layout.png).

## Targets

Each release's figures come from its whole sign-off run, `make signoff` with
`--record` from a clean checkout, with the project's own checks and power
reports in the same make: release 2.1 from W10 at `87edabc`, 2.0 from W06 at
`9384d34`, 1.1 from W04 at `4f979f9`. At the hand-off commit `319ed05`, W11
(release 2.1) and W12 (release 1.1) gave the same figures again. Records are
in [runs/](runs/table.rst).

| Target | Limit | 2.1 (W10, `87edabc`) | 2.0 (W06, `9384d34`) | 1.1 (W04, `4f979f9`) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed; R05 with release bars: SIGNOFF PASS, 29 passed, record 27 of 27 | SIGNOFF PASS, 28 passed (R04 with release bars: 29) | SIGNOFF PASS, 29 passed |
| Core clock, func and bist | 606 ps (2.x), 666 ps (1.x) | 606 ps | 606 ps | 666 ps |
| Page interval x lanes; descriptor latency | at most 4096; at most 600 cycles | 512 x 8; 549 cycles | 512 x 8; 549 cycles | 512 x 8; 549 cycles |
| Setup, func and bist, SS / TT / FF | at least 0 | +4.0 / +75.1 / +113.9 ps | +4.7 / +73.8 / +114.8 ps | +21.0 / +108.8 / +160.3 ps |
| Setup, shift, SS / TT / FF | at least 0 | +379.9 / +459.4 / +500.4 ps | +385.4 / +462.9 / +503.3 ps | +449.8 / +525.5 / +565.0 ps |
| Hold, every mode, SS / TT / FF | at least 0; own target 5 ps at FF | +7.9 / +8.3 / +7.5 ps | +19.1 / +13.9 / +7.5 ps | +20.3 / +12.9 / +6.9 ps |
| Port registers off the mean clock arrival, func and bist | 5% of the period | 25.5 of 30.3 ps | 15.6 of 30.3 ps | 13.9 of 33.3 ps |
| Clock slew at typical | at most 60 ps | 27.2 ps | 28.4 ps | 32.3 ps |
| Full-load power, TT (`power_mw`) | 2.1: at most 37.45 mW | 37.30 mW (macros 17.14, estimate) | 39.71 mW (macros 17.15, estimate) | 36.22 mW |
| Standard-cell power, full load | 2.1: at most 20.30 mW | 20.16 mW | 22.56 mW | 20.55 mW |
| Standard-cell power, quarter load | 2.1: at most 7.29 mW; all: at most 40% of full | 6.82 mW, 33.8% | 8.10 mW, 35.9% | 7.30 mW, 35.5% |
| Standard-cell power, idle | 2.1: at most 2.84 mW; all: at most 15% of full | 2.26 mW, 11.2% | 3.16 mW, 14.0% | 2.76 mW, 13.4% |
| Always-running clock tree | none | 95 buffers, 1.45 mW (TR01) | 128 buffers, 1.92 mW | \- |
| Static drop at full load, worst rail | at most 2.4% | 1.47% (estimate) | 1.59% (estimate) | 1.39% (estimate) |
| SLVT share of cells | at most 28% | 10.08% of 73,557 | 10.17% of 75,322 | 6.63% of 75,112 |
| DRC / LVS / routing | clean | 0 on 325 of 325 squares (D05, D07) / clean / 0 | 0 on 227 of 325 squares (D03) / clean / 0 | 0 on 325 of 325 squares (D06, D08) / clean / 0 |
| Equivalence of the routed netlist and its RTL, every x free | proved | proved in two steps, exit 0 and 0 | proved in two steps (E20) | proved |
| RTL against release 2.0's | only clock gates added | proved equal (PT01) | \- | \- |
| Frozen ports, pins, pin order, outline | against the release before | 0 changes against 2.0 | 0 changes | 0 changes |
| Coverage, line and branch; mutants caught, all and control | 90%; 85% and 70% | 98.6%, 98.1%; 90%, 80% | 98.6%, 98.7%; 90%, 85% | 98.6%, 98.7%; 90%, 85% |
| Scan, BIST on the netlist, four-state reset | 16 chains shift; 26 macros pass, a stuck bit fails its macro; no unknown | passed (W10) | passed | passed |

Figures that rest on the SRAM macros' views are estimates: the kit's macros
are abstract, with typical timing only and their specified per-access power.

## Status

The current releases are 2.1 for the 1650 MHz grade and 1.1 for 1.5 GHz.
Releases 2.0 and 1.0 are superseded and stay buildable. This is their state at
the hand-off commit `319ed05`; later commits add records and documents only.

Closed:

- Both current releases are signed off at the hand-off commit, from a clean
  checkout, alone on the machine: `make signoff SIGNOFF_FLAGS=--record` on
  release 2.1 ended in SIGNOFF PASS (28 passed) with every own check and the
  power reports with their targets passing, and wrote W10's figures again
  (record [W11](runs/whole_w11.rst)); `make signoff-1.1` ended in SIGNOFF PASS
  with release 1.1's committed figures (record [W12](runs/whole_w12.rst)).
- Every released layout was rebuilt from synthesis in a clean checkout with
  its recorded final DEF md5: 2.1 `20958062...`, 2.0 `b5a54220...`, 1.1
  `3c784225...` and 1.0 `1183c42b...` (record [RB01](runs/rebuild_rb01.rst),
  and again in W11's clone). The inputs of all four releases, release 2.1's
  patches, make file, stage scripts and configuration among them, are held by
  content in CI (`make check-released`, 82 files).
- DRC of the whole die. Sign-off's check runs the deck on 65 of the 325
  squares of each GDS in a run, weighted towards signal wire, so seeds were
  chosen from the windows that each one cuts. All 325 squares of release
  2.1's GDS and all 325 of release 1.1's have been through the deck, with 0
  judged markers (records [D05](runs/drc_d05.rst) and
  [D07](runs/drc_d07.rst), [D06](runs/drc_d06.rst) and
  [D08](runs/drc_d08.rst), counted by `scripts/drc_windows.py`).
- Release 2.1's seven surviving mutants were read against its RTL, and none
  reaches a port. Mutants 101 and 109 are proved equivalent; 3, 6, 28, 96 and
  108 stay undecided and stand on the pending list, each with its cause
  (record [M03](runs/mutants_m03.rst)).

Open:

- Release 2.1's mutants 3, 6, 28, 96 and 108 and release 2.0's six (3, 6,
  28, 96, 101, 107; record M02) stay undecided by the equivalence tool; each
  needs an invariant that holds only while a later register masks the change.
  The 17 jobs of M03 were not run again after its patches moved to
  `tests/cases/mutants` (only the unchanged-copy and mutant 109 jobs were).
- Full-load standard-cell power has 0.14 mW in hand against 20.30 mW, and
  `power_mw` 0.15 mW against 37.45. Setup at SS has 4.0 ps in hand
  (`desc_ready` to the egress head gate's enable) and hold at FF 7.5 ps.
- Power, drop and macro timing rest on the abstract SRAM models, so they are
  estimates.
- Power recovery on slack after routing is a stage of the flow but resized
  nothing on release 2.1, whose routed slack was under the stage's margin
  (TR01). The 293 registers left ungated (about 0.6 mW at every load) are
  some 80 small groups of control registers.
- Release 2.0's GDS has had 227 of 325 squares through the deck (D03); it is
  superseded by 2.1 and was not drawn further.
- Known weaknesses of the scripts: the scan stitch script walks the same
  pins in two loops, the clone fault self-test redoes its reference build,
  the grade's crossings constraints repeat the released file, and
  `make lp-picture` and `grade-picture` draw placement only. The scripts that
  started and stopped the DRC seeds and chose them are not committed.

## Releases

| Release | State | Commit | Verdict | Closed | Open |
|---|---|---|---|---|---|
| 2.1 | current, 1650 MHz | `083a295` | SIGNOFF PASS: W10 (`make signoff --record`, `87edabc`), own checks and power reports with their targets passing; R05 (release bars, the same build): SIGNOFF PASS, 29 passed, record 27 of 27; W11 at the hand-off `319ed05`: SIGNOFF PASS, the same figures | standard-cell power 20.16 / 6.82 / 2.26 mW against 20.30 / 7.29 / 2.84, `power_mw` 37.30 against 37.45, at 606 ps with every grade target kept; every DRC square through the deck | SRAM-model estimates; five mutants undecided; 0.14 mW in hand at full load |
| 2.0 | superseded by 2.1 | `158afa7` | SIGNOFF PASS: W06 (`make signoff --record`, `9384d34`) and R04 (release bars, `158afa7`), own checks and power reports passing | every check at 606 ps in release 1.1's outline and pins, by implementation alone | DRC windows no seed drew; SRAM-model estimates; six mutants undecided |
| 1.1 | current, 1.5 GHz | `0a45f83` | SIGNOFF PASS: W04 (`4f979f9`), R02 (release bars); W12 at the hand-off `319ed05` | the read-pointer ECO, proved with every x free; every DRC square through the deck | SRAM-model estimates; six mutants undecided |
| 1.0 | superseded by 1.1 | `3120db7` | SIGNOFF PASS: W03 (`3506318`), R01 (release bars) | every sign-off check and own check at 1.5 GHz | as 1.1, and the GDS outline layer added in 1.1 |

## Documents

The plan and specification, with a section on each release, is
[doc/plan.rst](doc/plan.rst); the ports and registers are in
[doc/interface.rst](doc/interface.rst); the reviews are in
[doc/design_review.rst](doc/design_review.rst); what the chip needs to place,
power, clock and test the block is [doc/integration.rst](doc/integration.rst).
The RTL is frozen at `9b717bf`; release 1.1's change is `eco/egress_read_pointer.patch`,
release 2.1's are in [eco/lp/](eco/lp/). Everything that names the synthesis,
layout, simulation and equivalence tools is in [tools/](tools/README.rst).

## Use

The project needs the machine's tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and its Python module, Verilator, Python 3 with pytest,
`patch`, and the `signoff` command, which is the project's sign-off: only a
`signoff run` that ends in SIGNOFF PASS signs the block off.

    make lp-layout       # release 2.1: synthesis of the patched RTL, layout to the ECO stage, GDS (build/lp)
    make lp-views        # release 2.1's hand-off views: GDS, abstract, timing views, netlist, parasitics, constraints
    make lp-patch-proof  # release 2.1's RTL proved equal to release 2.0's
    make lp-compare-lef  # release 2.1's abstract pins against release 2.0's
    make power-reports   # full, idle and quarter-load power, ratios and targets, macro power check
    make signoff         # release 2.1 from a clean checkout: the whole sign-off run, own checks, power reports
    make signoff-2.0     # the same for release 2.0 (signoff-1.1, signoff-1.0 for the 1.5 GHz releases)
    make picture         # the layout pictures in doc/
    make check-released  # the inputs of releases 1.0, 1.1, 2.0 and 2.1 by content
    make mutant-equiv-lp # release 2.1's surviving mutants put to the equivalence tool (about 45 minutes)

The checks judge release 2.1 unless `RELEASE=2.0`, `1.1` or `1.0` is given.
`build/` holds every result and is rebuilt from committed files; on a working
machine make it a link to a folder under `/var/cache`. The test command, which
CI runs on every landing:

    make ci
