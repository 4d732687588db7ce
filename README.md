# Polder-PCS: page compression format selector

The selector is the block of a server CPU's memory tiering engine that picks
how a 4 KB page is compressed. It takes a page as 64 beats of 512 bits,
estimates its size as ZERO, SAME, base-delta (BDI) and LZ in eight lanes, picks
the cheapest format and a size class, allocates a slot from a free-slot bitmap
and returns a 128-bit descriptor. It is one flat block in ASAP7 with 26 SRAM
macros, full scan, a March BIST per macro and an IEEE 1149.1 TAP, in a die of
240.192 x 123.120 um. Releases 1.0 and 1.1 run at 1.5 GHz; release 2.0 is a
1650 MHz grade in the same outline and pins; release 2.1 is that grade with
less standard-cell power. Releases 1.2 and 2.2, the current ones, are 1.1 and
2.1 with the core reset mend, each laid out anew in the same outline and pins.

![Release 2.2's final layout: eight lane columns of three macros each, the two bitmap macros at the north end of the spine](doc/layout_1650_r22.png)

Release 2.2's final layout, cells coloured by unit, with the macros and the M9
straps ([M7 alone](doc/layout_1650_r22_m7.png): the reserved tracks stay free).
Release 1.2's is [doc/layout_r12.png](doc/layout_r12.png), and the earlier
releases' are [doc/layout_1650_lp.png](doc/layout_1650_lp.png) (2.1),
[doc/layout_1650.png](doc/layout_1650.png) (2.0) and
[doc/layout.png](doc/layout.png) (1.1).

## Targets

Each release's figures come from its whole sign-off run, `make signoff` with
`--record` from a clean checkout, with the project's own checks and power
reports in the same make: release 2.2 from W15 and 1.2 from W14, both at
`1b121a5`; 2.1 from W10 at `87edabc` and 1.1 from W04 at `4f979f9`. Records
are in [runs/](runs/table.rst).

| Target | Limit | 2.2 (W15) | 1.2 (W14) | 2.1 (W10) | 1.1 (W04) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| Core clock, func and bist | 606 ps (2.x), 666 ps (1.x) | 606 ps | 666 ps | 606 ps | 666 ps |
| Page interval x lanes; descriptor latency | at most 4096; at most 600 cycles | 512 x 8; 549 cycles | 512 x 8; 549 cycles | 512 x 8; 549 cycles | 512 x 8; 549 cycles |
| Setup, func and bist, SS / TT / FF | at least 0 | +1.5 / +79.2 / +118.2 ps | +21.3 / +107.5 / +151.9 ps | +4.0 / +75.1 / +113.9 ps | +21.0 / +108.8 / +160.3 ps |
| Setup, shift, SS / TT / FF | at least 0 | +383.7 / +461.3 / +501.9 ps | +447.4 / +523.5 / +563.3 ps | +379.9 / +459.4 / +500.4 ps | +449.8 / +525.5 / +565.0 ps |
| Hold, every mode, SS / TT / FF | at least 0; own target 5 ps at FF | +18.8 / +15.8 / +5.9 ps | +24.9 / +15.2 / +6.8 ps | +7.9 / +8.3 / +7.5 ps | +20.3 / +12.9 / +6.9 ps |
| Port registers off the mean clock arrival, func and bist | 5% of the period | 13.4 of 30.3 ps | 12.5 of 33.3 ps | 25.5 of 30.3 ps | 13.9 of 33.3 ps |
| Clock slew at typical | at most 60 ps | 33.5 ps | 26.3 ps | 27.2 ps | 32.3 ps |
| Full-load power, TT (`power_mw`) | 2.1 and 2.2: at most 37.45 mW | 37.31 mW (macros 17.13, estimate) | 36.02 mW (macros 15.66, estimate) | 37.30 mW (macros 17.14, estimate) | 36.22 mW |
| Standard-cell power, full load | 2.1 and 2.2: at most 20.30 mW | 20.18 mW | 20.36 mW | 20.16 mW | 20.55 mW |
| Standard-cell power, quarter load | 2.1 and 2.2: at most 7.29 mW; all: at most 40% of full | 7.11 mW, 35.3% | 7.20 mW, 35.4% | 6.82 mW, 33.8% | 7.30 mW, 35.5% |
| Standard-cell power, idle | 2.1 and 2.2: at most 2.84 mW; all: at most 15% of full | 2.66 mW, 13.2% | 2.69 mW, 13.2% | 2.26 mW, 11.2% | 2.76 mW, 13.4% |
| Static drop at full load, worst rail | at most 2.4% | 1.27% (estimate) | 1.51% (estimate) | 1.47% (estimate) | 1.39% (estimate) |
| SLVT share of cells | at most 28% | 10.85% of 73,710 | 7.04% of 73,680 | 10.08% of 73,557 | 6.63% of 75,112 |
| DRC / LVS / routing | clean | 0 on 189 of 325 squares (W15, D09) / clean / 0 | 0 on 174 of 325 squares (W14, D09) / clean / 0 | 0 on 325 of 325 squares (D05, D07) / clean / 0 | 0 on 325 of 325 squares (D06, D08) / clean / 0 |
| Equivalence of the routed netlist and its RTL, every x free | proved | proved in two steps, exit 0 and 0 | proved, exit 0 | proved in two steps, exit 0 and 0 | proved |
| Frozen ports, pins, pin order, outline | against the release before | 0 changes against 2.1 | 0 changes against 1.0 (1.1's pins) | 0 changes against 2.0 | 0 changes |
| Core reset benches (`make mend-test`) | pass on the mend, fail without it | pass | pass | fail, as they must | fail, as they must |
| Coverage, line and branch; mutants caught, all and control | 90%; 85% and 70% | 98.6%, 98.1%; 90%, 80% | 98.6%, 98.7%; 90%, 85% | 98.6%, 98.1%; 90%, 80% | 98.6%, 98.7%; 90%, 85% |
| Scan, BIST on the netlist, four-state reset | 16 chains shift; 26 macros pass, a stuck bit fails its macro; no unknown | passed | passed | passed | passed |

Figures that rest on the SRAM macros' views are estimates: the kit's macros
are abstract, with typical timing only and their specified per-access power.
Release 2.0's figures are in its record W06.

## Status

The current releases are 2.2 for the 1650 MHz grade and 1.2 for 1.5 GHz, at
`1b121a5`; later commits add the content check of their inputs, records and
documents.

Closed:

- Releases 1.2 and 2.2 carry the core reset mend (`eco/reset/core_reset.patch`):
  a core reset lasts at least two cycles, and BIST_RUN loaded while `rst_n`
  is low runs after the fill. The benches of `tests/reset` fail on releases
  1.1's and 2.1's RTL and pass on 1.2's and 2.2's (`make mend-test`, in CI;
  record [RS01](runs/mend_rs01.rst)).
- Both new releases are signed off from a clean checkout of `1b121a5`:
  `make signoff SIGNOFF_FLAGS=--record` on release 2.2 (record
  [W15](runs/whole_w15.rst)) and `make signoff-1.2 SIGNOFF_FLAGS=--record`
  (record [W14](runs/whole_w14.rst)), each SIGNOFF PASS with every own check
  and the power reports passing. Release 2.2 keeps release 2.1's power
  targets. Its first run, W13, read 3.9 ps of hold at FF on one port path,
  under the 5 ps kept there; its ECO stage now pads that pin (record
  [W13](runs/whole_w13.rst)).
- The interface specification states the rules that a reader had to guess:
  order among frees and against register reads, the width of an `rst_n`
  pulse, fill and reply times, the TAP's departures from IEEE 1149.1,
  requests across a core reset, during a run and while they wait for the
  fill, and the bounds on `free_ready` and done; the plan gives the latency
  limit's conditions.
- The inputs of every release, 1.2's and 2.2's among them, are held by
  content in CI (`make check-released`, 87 files). The layouts that 1.2 and
  2.2 replace were rebuilt in the working build and in the clean clones with
  their recorded final DEF md5 (2.1 `20958062...`, 1.1 `3c784225...`, 1.0
  `1183c42b...`).

Open:

- DRC: sign-off's check runs the deck on 65 of the 325 squares of each GDS
  in a run. With further seeds, 189 squares of release 2.2's GDS and 174 of
  release 1.2's have been through it, with 0 judged markers (record
  [D09](runs/drc_d09.rst)); the rest have not. Releases 2.1's and 1.1's had
  all 325 (D05 to D08).
- The mutants check drew the same survivors as before: 3, 6, 28, 96, 101,
  108 and 109 on release 2.2 (as on 2.1; M03 proved 101 and 109 equivalent on
  release 2.1's RTL, and the mend leaves their lines unchanged) and 3, 6, 28,
  96, 101 and 107 on release 1.2 (as on 2.0 and 1.1, record M02). The
  undecided ones stand on the pending list; the equivalence jobs were not run
  on the new releases' RTL.
- The core reset benches find the one-edge fault in narrow windows (about
  one delay after a beat in twenty), so a coarser sweep could miss it; they
  inject no stuck bit and exercise no frees during a reset, no `desc_ready`
  stall and no scan.
- Release 2.2 has little in hand: setup at SS +1.5 ps (`free_data[28]` to a
  free queue entry), hold at FF 0.9 ps above the 5 ps kept, full-load
  standard-cell power 0.12 mW under 20.30 and `power_mw` 0.14 mW under
  37.45. In W13's layout the ECO stage's power recovery resized 5,577 cells
  (3,344 to a higher threshold). In release 2.2's, the hold pad goes in ahead
  of the recovery and leaves its own endpoint at -3.1 ps of setup until the
  setup repair that follows, so the recovery took itself back: the SLVT
  share is 10.85% against W13's 7.19%, and standard-cell power is 0.08 mW
  higher at full load and 0.05 mW at idle. Padding after the recovery would
  change release 2.1's stage script, so it was not tried.
- Power, drop and macro timing rest on the abstract SRAM models, so they are
  estimates. The 293 registers left ungated in release 2.1 stay so in 2.2.
- Release 1.1's functional ECO (`eco.mk`: `make eco-layout` with
  `scripts/eco_patch.py`, `flow/eco_patch.tcl`, `flow/eco_repair.tcl` and
  `eco/removed_cells.toml`) is no longer used by a current release. It stays
  in the tree, outside CI and the builds of 1.2 and 2.2, and rebuilt release
  1.1 with its recorded final DEF md5 at `d39242b`. Release 2.0's GDS has
  had 227 of 325 squares through the deck (D03).
- Known weaknesses of the scripts: the scan stitch script walks the same
  pins in two loops, the clone fault self-test redoes its reference build,
  the grade's crossings constraints repeat the released file, the per-stage
  pictures draw placement only, and the scripts that started and stopped the
  DRC seeds of D05 to D08 and chose them are not committed.

## Releases

| Release | State | Commit | Verdict | Closed | Open |
|---|---|---|---|---|---|
| 2.2 | current, 1650 MHz | `1b121a5` | SIGNOFF PASS: W15 (`make signoff --record`, `1b121a5`), own checks and power reports with release 2.1's targets passing | the core reset mend, at 606 ps with every target of release 2.1 kept | 136 DRC squares not drawn; SRAM-model estimates; mutants undecided |
| 1.2 | current, 1.5 GHz | `1b121a5` | SIGNOFF PASS: W14 (`make signoff-1.2 --record`, `1b121a5`), own checks and power reports passing | the core reset mend at 666 ps | 151 DRC squares not drawn; SRAM-model estimates; six mutants undecided |
| 2.1 | superseded by 2.2 | `083a295` | SIGNOFF PASS: W10 (`87edabc`), R05 (release bars); W11 at `319ed05` | standard-cell power under its targets; every DRC square through the deck | the core reset faults |
| 2.0 | superseded by 2.1 | `158afa7` | SIGNOFF PASS: W06 (`9384d34`), R04 (release bars) | every check at 606 ps in release 1.1's outline and pins | the core reset faults; DRC windows no seed drew |
| 1.1 | superseded by 1.2 | `0a45f83` | SIGNOFF PASS: W04 (`4f979f9`), R02 (release bars); W12 at `319ed05` | the read-pointer ECO, proved with every x free; every DRC square through the deck | the core reset faults |
| 1.0 | superseded by 1.1 | `3120db7` | SIGNOFF PASS: W03 (`3506318`), R01 (release bars) | every sign-off check and own check at 1.5 GHz | as 1.1, and the GDS outline layer added in 1.1 |

## Documents

The plan and specification, with a section on each release, is
[doc/plan.rst](doc/plan.rst); the ports and registers are in
[doc/interface.rst](doc/interface.rst); the reviews are in
[doc/design_review.rst](doc/design_review.rst); what the chip needs to place,
power, clock and test the block is [doc/integration.rst](doc/integration.rst).
The RTL is frozen at `9b717bf`; release 1.1's change is `eco/egress_read_pointer.patch`,
release 2.1's are in [eco/lp/](eco/lp/), and the core reset mend of releases 1.2 and 2.2 is
[eco/reset/core_reset.patch](eco/reset/core_reset.patch). Everything that names the synthesis,
layout, simulation and equivalence tools is in [tools/](tools/README.rst).

## Use

The project needs the machine's tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and its Python module, Verilator, Python 3 with pytest,
`patch`, and the `signoff` command, which is the project's sign-off: only a
`signoff run` that ends in SIGNOFF PASS signs the block off.

    make r22-layout      # release 2.2: synthesis of the patched RTL, layout to the ECO stage, GDS (build/r22)
    make r22-views       # release 2.2's hand-off views: GDS, abstract, timing views, netlist, parasitics, constraints
    make r12-layout      # release 1.2's layout (build/r12); r12-views its views
    make r22-compare-lef # release 2.2's abstract pins against release 2.1's (r12-compare-lef: 1.2 against 1.0)
    make mend-test       # the core reset benches: fail on releases 1.1's and 2.1's RTL, pass on 1.2's and 2.2's
    make power-reports   # full, idle and quarter-load power, ratios and targets, macro power check
    make signoff         # release 2.2 from a clean checkout: the whole sign-off run, own checks, power reports
    make signoff-1.2     # the same for release 1.2 (signoff-2.1, -2.0, -1.1 and -1.0 for the earlier releases)
    make picture         # the layout pictures in doc/
    make check-released  # the inputs of every release by content
    make mutant-equiv-lp # release 2.1's surviving mutants put to the equivalence tool (about 45 minutes)

The checks judge release 2.2 unless `RELEASE=1.2`, `2.1`, `2.0`, `1.1` or
`1.0` is given. `build/` holds every result and is rebuilt from committed files; on a working
machine make it a link to a folder under `/var/cache`. The test command, which
CI runs on every landing:

    make ci
