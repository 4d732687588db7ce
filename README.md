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
`make picture` from the final layout of run W01.

## Status

The block is **not signed off**. The last whole sign-off run (W01) ended in
SIGNOFF FAIL. Every open item stands in [signoff/pending](signoff/pending)
with its figure; the main ones are the static IR drop and the GDS's layout
versus schematic check, which failed because the stream scaled the layout by a
quarter. Runs and their records are in [runs/table.rst](runs/table.rst).

Figures come from commit `d212589` (RTL, flow) unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, page interval x lanes | at most 4096 | 512.00 x 8 = 4096 | bench, workload |
| Descriptor latency | at most 600 cycles at 8 lanes | 549 cycles (worst of 48 pages) | bench, workload |
| Setup, every mode, SS and FF | no negative slack | met; worst +25.0 ps at SS | W01 |
| Hold, every mode, SS and FF | no negative slack | met; worst +5.1 ps at FF | W01 |
| Port budgets and skew at port registers | sign-off's clocks check | port registers within 13.6 ps of the mean | route reports |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 3.39%, VSS 3.10% (**open**) | W01 |
| Idle power against full load | at most 15% | not yet measured (**open**) | |
| Quarter-load power against full load | at most 40% | not yet measured (**open**) | |
| SLVT share of cells | at most 28% | 5.77% of 72,383 cells | W01 layout |
| DRC and LVS | clean | LVS failed on the stream's scale (**open**) | W01 |
| Placed cells | about 76,000 | 72,383 | W01 layout |

The block is flat and has one level, so flat timing across a hierarchy does
not arise.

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
