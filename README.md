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
`9384d34`, 1.1 from W04 at `4f979f9`. Records are in [runs/](runs/table.rst).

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
| DRC / LVS / routing | clean | 0 on 176 of 325 squares (D04) / clean / 0 | 0 on 227 of 325 squares (D03) / clean / 0 | 0 on 218 of 325 (D01) / clean / 0 |
| Equivalence of the routed netlist and its RTL, every x free | proved | proved in two steps, exit 0 and 0 | proved in two steps (E20) | proved |
| RTL against release 2.0's | only clock gates added | proved equal (PT01) | \- | \- |
| Frozen ports, pins, pin order, outline | against the release before | 0 changes against 2.0 | 0 changes | 0 changes |
| Coverage, line and branch; mutants caught, all and control | 90%; 85% and 70% | 98.6%, 98.1%; 90%, 80% | 98.6%, 98.7%; 90%, 85% | 98.6%, 98.7%; 90%, 85% |
| Scan, BIST on the netlist, four-state reset | 16 chains shift; 26 macros pass, a stuck bit fails its macro; no unknown | passed (W10) | passed | passed |

Figures that rest on the SRAM macros' views are estimates: the kit's macros
are abstract, with typical timing only and their specified per-access power.

## Status

Release 2.1, the grade's power recovery, is **released at commit `083a295`**,
which holds W10's figures in [runs/signoff.csv](runs/signoff.csv). W10,
`make signoff --record` from a clean checkout of `87edabc` (record
[W10](runs/whole_w10.rst)), ended in SIGNOFF PASS on `format_selector_1650_lp`
(28 passed), and every own check and the power reports with their targets
passed in the same make (exit 0, 83 minutes). Its final DEF has md5
`20958062...`; the release 2.0 layout that it rebuilt as its frozen start has
W06's md5 `b5a54220...`. R05, `signoff run --release` on the same build:
SIGNOFF PASS, 29 passed, the report's release flag true and the record 27 of
27 (record [R05](runs/release_r05.rst)). `083a295` differs from `87edabc` only
in records, pictures, the integration notes and `runs/signoff.csv`, which R05
read as W10 wrote it.

Closed in 2.1: standard-cell power 10.7% under release 2.0 at full load, 15.9%
at quarter load and 28.5% at idle, every target of the grade kept; the
breakdown that set the order ([PB01](runs/power_pb01.rst)); two RTL patches
that add clock gates in front of held registers, proved equal to release
2.0's RTL ([PT01](runs/patches_pt01.rst)); tree-stage trials that kept
release 2.0's tree settings ([TR01](runs/trials_tr01.rst)); the ECO stage's
repair of the test_mode tree's slews that W09 failed on
([W09](runs/whole_w09.rst)); the abstract's pins equal to release 2.0's
(`make lp-compare-lef`, 0 differences); release 2.0's inputs held by content
in CI. CI builds release 2.1; clean-clone runs with an empty HOME passed at
`062d2ab` in 26 minutes (C08) and at `e744193` in 25 minutes (C09, final DEF
md5 `20958062...`, W10's). The review mend `311e5fc` (one buffer-tree walk, per-stage stamps,
the power targets stated once) rebuilt the same final DEF from placement in
the working build; no clean-clone CI run was made at it before the stop.

Open, or checked only in part:

- Full-load standard-cell power has 0.14 mW in hand against 20.30 mW, and
  `power_mw` 0.15 mW against 37.45: any change to the layout must be measured
  again.
- Setup at SS has 4.0 ps in hand (desc_ready to the egress head gate's
  enable) and hold at FF 7.5 ps; no faster clock was tried.
- Power recovery on slack after routing is a stage of the flow but gave
  nothing here: the worst slack on the routed wires (2.4 ps by the flow's
  timer) was under its 3 ps margin, so it resized no cell (TR01).
- DRC samples windows: 176 of the 325 squares of release 2.1's GDS have been
  through the deck, with 0 judged markers (record [D04](runs/drc_d04.rst)).
- Power, drop and macro timing rest on the abstract SRAM models: estimates.
- Surviving mutants stay open on the pending list: release 2.1's draw has
  seven (3, 6, 28, 96, 101, 108, 109), for which no equivalence job was
  written; release 2.0's six stay undecided (record M02).
- `make signoff-2.0`, `signoff-1.1` and `signoff-1.0` were not run in full at
  release 2.1's commits. Release 2.0's layout was rebuilt by W10 with its
  recorded md5; `make eco-layout` in W10's clone at `87edabc` rebuilt releases 1.0 and 1.1 with theirs (`1183c42b...`, `3c784225...`). Their inputs are held by content
  (`make check-released`).
- The ungated registers that remain (293, about 0.6 mW at every load) are
  about 80 small groups of control registers; they were left ungated.
- Not mended: two loops over the same iterms in the scan stitch script; the
  clone fault self-test redoes the reference build; the grade's crossings
  constraints repeat the released file; `make lp-picture` and
  `grade-picture` draw placement only.

## Releases

| Release | Commit | Verdict | Closed | Open |
|---|---|---|---|---|
| 2.1 | `083a295` | SIGNOFF PASS: W10 (`make signoff --record`, `87edabc`), own checks and power reports with their targets passing; R05 (release bars, the same build): SIGNOFF PASS, 29 passed, record 27 of 27 | standard-cell power 20.16 / 6.82 / 2.26 mW against 20.30 / 7.29 / 2.84, `power_mw` 37.30 against 37.45, at 606 ps with every grade target kept | DRC windows no seed drew; SRAM-model estimates; seven mutants undecided; 0.14 mW in hand at full load |
| 2.0 | `158afa7` | SIGNOFF PASS: W06 (`make signoff --record`, `9384d34`) and R04 (release bars, `158afa7`), own checks and power reports passing | every check at 606 ps in release 1.1's outline and pins, by implementation alone | DRC windows no seed drew; SRAM-model estimates; six mutants undecided |
| 1.1 | `0a45f83` | SIGNOFF PASS: W04 (`4f979f9`), R02 (release bars) | the read-pointer ECO, proved with every x free | as 2.0 |
| 1.0 | `3120db7` | SIGNOFF PASS: W03 (`3506318`), R01 (release bars) | every sign-off check and own check at 1.5 GHz | as 1.1, and the GDS outline layer added in 1.1 |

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
    make check-released  # the inputs of releases 1.0, 1.1 and 2.0 by content

The checks judge release 2.1 unless `RELEASE=2.0`, `1.1` or `1.0` is given.
`build/` holds every result and is rebuilt from committed files; on a working
machine make it a link to a folder under `/var/cache`. The test command, which
CI runs on every landing:

    make ci
