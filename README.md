# Polder-PCS: page compression format selector

The selector is the block of a server CPU's memory tiering engine that picks
how a 4 KB page is compressed. It takes a page as 64 beats of 512 bits,
estimates its size as ZERO, SAME, base-delta (BDI) and LZ in eight lanes, picks
the cheapest format and a size class of 512 B to 3 KB, allocates a slot from a
free-slot bitmap and returns a 128-bit descriptor. It is one flat block in
ASAP7 at 1.5 GHz with 26 SRAM macros, full scan, a March BIST per macro and an
IEEE 1149.1 TAP.

![Final layout: eight lane columns of three macros each, the two bitmap macros at the north end of the spine](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports
and registers is [doc/interface.rst](doc/interface.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst). The picture is made by
`make picture` from the final layout of run L03.

## Status

The block is **not signed off**: no whole sign-off run has yet ended in
SIGNOFF PASS on the final layout. The first whole run (W01) passed every check
but LVS and the static IR drop. Both are now met on the final layout (runs L02
and L03), as are DRC on the windows that the deck samples, timing, routing and
the electrical checks; a whole run on the final layout has not been repeated.
The one open item in [signoff/pending](signoff/pending) is the equivalence
proof of the routed netlist against the RTL, which the tool leaves undecided
(runs E01 to E06); sign-off's own equiv and rtl checks pass. Runs and their
records are in [runs/table.rst](runs/table.rst).

The RTL is frozen at commit `9b717bf` (unchanged since), and the outline is
fixed at a core of 236.736 x 118.800 um and a die of 240.192 x 123.120 um
(29,572 um2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, page interval x lanes | at most 4096 | 512.00 x 8 = 4096 | bench workload, W01 |
| Descriptor latency | at most 600 cycles at 8 lanes | 549 cycles, worst of 48 pages | bench workload, W01 |
| Setup, every mode, SS and FF | no negative slack | +18.7 ps worst (func and bist at SS) | L03 |
| Hold, every mode, SS and FF | no negative slack | +1.4 ps worst (FF) | L03 |
| Port budgets, skew at port registers | sign-off's clocks check | passed | W01 |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 1.38%, VSS 1.12% (estimate: macro power from the specified figures) | L02 |
| Idle standard-cell power against full load | at most 15% | 13.3% (2.67 of 20.10 mW) | PW01 |
| Quarter-load standard-cell power against full load | at most 40% | 35.4% (7.12 of 20.10 mW) | PW01 |
| SLVT share of cells | at most 28% | 6.87% of 73,435 cells | L03 |
| DRC | no rule beyond a stock block's | 0 violations on 63 of 312 windows | L03 |
| LVS | clean | 7 of 7 items | L03 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed; 26 of 30 and 16 of 20 | W01 |
| Scan | 16 chains through every `clk` register | 16 chains of 1,009 or 1,010 flops, 16,153 in all, shifted clean | W01 netlist |
| Equivalence of the routed netlist and the RTL | proved | undecided (**open**) | E01-E06 |
| Placed cells | about 76,000 | 73,435 | L03 |

Run W01 is commit `d212589`, PW01 is `7ecb55a` on W01's layout, L02 is
`214193a` and L03 is `1d683ac`. Figures that rest on the macros' power views are estimates, because
the kit's SRAM models are abstract. The page buffers draw far less in the power
runs than their access rate suggests (2.9% of full access); this is not
explained yet and is recorded in run PW01. Hold at FF has little margin.

The block is flat and has one level, so flat timing across a hierarchy does
not arise. Everything that names the synthesis, layout, simulation and
equivalence tools is in [tools/](tools/README.rst).

## Use

The project needs the machine's tools: the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout's Python module, Verilator, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off. Only a `signoff run` that ends in
SIGNOFF PASS signs the block off.

    make              # synthesis, floorplan and placement, then the floorplan check
    make views gds    # routing, the ECO stage, the GDS and the hand-off views
    make unit         # unit benches
    make function     # sign-off's function checks on the RTL
    make signoff      # everything from a clean checkout, the whole sign-off run and the own checks

The test command, which CI runs on every landing:

    make ci

`build/` holds every result and is rebuilt from committed files. On a working
machine it is best made a link to a folder under `/var/cache`.
