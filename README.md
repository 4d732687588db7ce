# Polder-PCS: page compression format selector

The selector is the block of a server CPU's memory tiering engine that picks
how a 4 KB page is compressed. It takes a page as 64 beats of 512 bits,
estimates its size as ZERO, SAME, base-delta (BDI) and LZ in eight lanes, picks
the cheapest format and a size class of 512 B to 3 KB, allocates a slot from a
free-slot bitmap and returns a 128-bit descriptor. It is one flat block in
ASAP7 at 1.5 GHz with 26 SRAM macros, full scan, a March BIST per macro and an
IEEE 1149.1 TAP.

![Final layout: eight lane columns of three macros each, the two bitmap macros at the north end of the spine](doc/layout.png)

The picture shows the final layout of run W03, cells coloured by unit, with
the macros and the M9 supply straps; [doc/layout_m7.png](doc/layout_m7.png)
shows its M7 layer alone, where the reserved tracks stay free. Both are drawn
by `make picture`.

## Targets

Every figure below comes from the whole sign-off run W03, made by
`make signoff` from a clean checkout of commit `3506318`, and from the
project's own checks in that same make, unless the last column names another
run. The records of the runs are in [runs/](runs/table.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | W03, `3506318` |
| Throughput, page interval x lanes | at most 4096 | 512 x 8 = 4096 | W03, `3506318` |
| Descriptor latency | at most 600 cycles at 8 lanes | 549 cycles | W03, `3506318` |
| Setup, func and bist | no negative slack | SS +19.3 ps, TT +110.2, FF +160.0 | W03, `3506318` |
| Setup, shift | no negative slack | SS +449.9 ps, TT +525.6, FF +565.0 | W03, `3506318` |
| Hold, every mode | no negative slack (own target 5 ps at FF) | SS +21.4 ps, TT +13.5, FF +6.4 | W03, `3506318` |
| Skew at port registers | at most 33.3 ps | 28.8 ps | W03, `3506318` |
| Clock slew at typical | at most 60 ps | 32.3 ps | W03, `3506318` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over | W03, `3506318` |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 1.39% (9.8 mV), VSS 1.11% (7.8 mV), estimate | W03, `3506318` |
| Full-load power, TT | none | 36.21 mW, of which 15.66 mW macros (estimate) | W03, `3506318` |
| Idle standard-cell power against full load | at most 15% | 13.4% (2.76 of 20.55 mW) | W03, `3506318` |
| Quarter-load standard-cell power against full load | at most 40% | 35.5% (7.30 of 20.55 mW) | W03, `3506318` |
| SLVT share of cells | at most 28% | 6.64% of 74,918 cells | W03, `3506318` |
| DRC | no rule beyond a stock block's | 0 violations; the deck ran on 63 of 312 windows | W03, `3506318` |
| LVS | clean | 7 of 7 items | W03, `3506318` |
| Routing | no open, short or router violation | 0 | W03, `3506318` |
| Equivalence, sign-off's checks | pass | equiv 6 of 6, rtl 6 of 6 | W03, `3506318` |
| Equivalence of the routed netlist and the RTL | proved | proved by the equivalence tool | W03, `3506318` |
| Line and branch coverage | at least 90% | 98.7% and 98.3% | W03, `3506318` |
| Mutants caught, all and control | at least 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20) | W03, `3506318` |
| Scan | 16 chains through every `clk` register | 16 chains of 1,009 or 1,010 flops, 16,153 in all, shifted clean | W03, `3506318` |
| Memory BIST on the routed netlist | every macro passes | 26 of 26; a stuck bit fails exactly its macro | W03, `3506318` |
| Reset, four-state, RTL and netlist | no unknown control output | 451 checks each, 0 errors | W03, `3506318` |
| Die area | 29,570 to 29,575 um2 | 29,572 um2 | W03, `3506318` |
| Placed cells | about 76,000 | 74,918 (69.4% utilization) | W03, `3506318` |

Figures that rest on the macros' power and timing views are estimates,
because the kit's SRAM models are abstract: the macros have typical timing
views only, and their power is the specified per-access estimate.

## Status

The block is **signed off**: `make signoff` from a clean checkout of commit
`3506318` ended in SIGNOFF PASS (run W03), and every one of the project's own
checks passed in the same make. The pending list
[signoff/pending](signoff/pending) is empty. Not applicable in that run were
the lock (the clean checkout had no lock folder beside it; CI compares it on
every landing), antenna (the kit has no antenna rules), frozen, rebuilt,
levels and faults (none configured), and record (the run wrote
[runs/signoff.csv](runs/signoff.csv), which later runs are held to).

The release run (`signoff run --release`) on commit `3120db7`, which adds
the recorded figures, the records and one bench phase to `3506318` and builds
the same layout, also ended in SIGNOFF PASS, with every figure within the
record's bounds (run R01).

What is not checked or stays weak:

- DRC ran the deck on the 63 of the die's 312 windows that it samples; the
  other windows have not been through the deck.
- Drop and power rest on the macros' specified per-access power, and macro
  timing on typical views with a 10% derate: they are estimates.
- Hold at FF has 6.4 ps in hand, at port registers whose inputs count from
  the mean clock arrival; the chip's own input timing must keep to the
  interface's minimum delays.
- The GDS has no outline layer; its extent stops 1.728 um short of the
  abstract's width on the east side (record V02).
- The RTL reads past the end of the egress queue (three entries, a 2-bit
  pointer) only from an unreset state; the equivalence proof treats that
  value as free (record E01 to E19).
- Mutant 18 (the allocator's find-first on the second group) survives, since
  it shows only from the 1,025th allocation of a class; six other survivors
  are argued equivalent in record M01, without a proof.
- The review of the code found duplicates that wait for a reason to reopen
  the frozen RTL: the allocator's two bitmap instances in a generate block
  with a branch each, the two register-file wrappers and their two models,
  and same-shape blocks in the testbench.

## Releases

| Release | Commit | Verdict | Closed | Open |
|---|---|---|---|---|
| 1.0 | `3120db7` | SIGNOFF PASS from `make signoff` on a clean checkout of `3506318` (W03, the same layout), and from `signoff run --release` on `3120db7` (R01) | every check of the sign-off command, the own checks (reset, scan shift, memory BIST on the netlist, SLVT share, floorplan, equivalence of the routed netlist), the three power reports | the items under Status above: DRC on the windows the deck did not sample, estimates that rest on the SRAM models, no outline layer in the GDS, one surviving mutant |

## Design and documents

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports
and registers is [doc/interface.rst](doc/interface.rst), the review of the plan
is [doc/design_review.rst](doc/design_review.rst), and what the chip team needs
to place, power, clock and test the block is
[doc/integration.rst](doc/integration.rst). The RTL is frozen at commit
`9b717bf`, and the outline at a core of 236.736 x 118.800 um in a die of
240.192 x 123.120 um (29,572 um2).

The block is flat and has one level, so flat timing across a hierarchy does
not arise. Everything that names the synthesis, layout, simulation and
equivalence tools is in [tools/](tools/README.rst).

## Use

The project needs the machine's tools: the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout and its Python module, Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. Only a `signoff run` that
ends in SIGNOFF PASS signs the block off.

    make              # synthesis, floorplan and placement, then the floorplan check
    make views gds    # routing, the ECO stage, the GDS and the hand-off views
    make unit         # unit benches
    make function     # sign-off's function checks on the RTL
    make bist-netlist # memory BIST through the TAP on the final netlist
    make power-reports  # full, idle and quarter-load power and their ratios
    make picture      # the two layout pictures in doc/
    make signoff      # everything from a clean checkout, the whole sign-off run and the own checks

The test command, which CI runs on every landing:

    make ci

`build/` holds every result and is rebuilt from committed files. On a working
machine it is best made a link to a folder under `/var/cache`.
