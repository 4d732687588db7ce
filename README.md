# Polder-PCS: page compression format selector

The selector is the block of a server CPU's memory tiering engine that picks
how a 4 KB page is compressed. It takes a page as 64 beats of 512 bits,
estimates its size as ZERO, SAME, base-delta (BDI) and LZ in eight lanes, picks
the cheapest format and a size class of 512 B to 3 KB, allocates a slot from a
free-slot bitmap and returns a 128-bit descriptor. It is one flat block in
ASAP7 at 1.5 GHz with 26 SRAM macros, full scan, a March BIST per macro and an
IEEE 1149.1 TAP.

![Final layout: eight lane columns of three macros each, the two bitmap macros at the north end of the spine](doc/layout.png)

The picture shows the final layout of release 1.1 (layout X05), cells
coloured by unit, with the macros and the M9 supply straps.
[doc/layout_m7.png](doc/layout_m7.png) shows its M7 layer alone, where the
reserved tracks stay free, and [doc/layout_eco.png](doc/layout_eco.png) the
part that the functional ECO of release 1.1 changed, its new cells in white.
All three are drawn by `make picture`.

## Targets

Every figure below is release 1.1's and comes from the whole sign-off run
W04, made by `make signoff` from a clean checkout of commit `4f979f9`, and
from the project's own checks in that same make, unless the last column
names another run. The records of the runs are in [runs/](runs/table.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, release 1.1 | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | W04, `4f979f9` |
| Throughput, page interval x lanes | at most 4096 | 512 x 8 = 4096 | W04, `4f979f9` |
| Descriptor latency | at most 600 cycles at 8 lanes | 549 cycles | W04, `4f979f9` |
| Setup, func and bist | no negative slack | SS +21.0 ps, TT +108.8, FF +160.3 | W04, `4f979f9` |
| Setup, shift | no negative slack | SS +449.8 ps, TT +525.5, FF +565.0 | W04, `4f979f9` |
| Hold, every mode | no negative slack (own target 5 ps at FF) | SS +20.3 ps, TT +12.9, FF +6.9 | W04, `4f979f9` |
| Clock offset of each port register from the mean arrival, func and bist | at most 33.3 ps each | worst 13.9 ps at SS (`u_allocator.gen_free_entry[2].fields[25]`), 0 of 1,712 over | W04, `4f979f9` |
| The same in shift, which sign-off's `port_skew_ns` figure reports as the largest of all modes | at most 250 ps each | 30.0 ps at SS (a bitmap read register), 0 of 16,153 over | W04, `4f979f9` |
| Clock slew at typical | at most 60 ps | 32.3 ps | W04, `4f979f9` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over | W04, `4f979f9` |
| Static IR drop at full-load power | at most 2.4% per rail | VDD 1.39% (9.8 mV), VSS 1.11% (7.8 mV), estimate | W04, `4f979f9` |
| Full-load power, TT | none | 36.22 mW, of which 15.66 mW macros (estimate) | W04, `4f979f9` |
| Idle standard-cell power against full load | at most 15% | 13.4% (2.76 of 20.55 mW) | W04, `4f979f9` |
| Quarter-load standard-cell power against full load | at most 40% | 35.5% (7.30 of 20.55 mW) | W04, `4f979f9` |
| SLVT share of cells | at most 28% | 6.63% of 75,112 cells | W04, `4f979f9` |
| DRC | no rule beyond a stock block's | 0 violations on the 65 of 325 windows that W04 drew; 0 on 218 of 325 with seven further seeds | W04, `4f979f9`; D01 |
| LVS | clean | 7 of 7 items | W04, `4f979f9` |
| Routing | no open, short or router violation | 0 | W04, `4f979f9` |
| Equivalence, sign-off's checks | pass | equiv 6 of 6 (ECO netlist against the patched RTL's synthesis), rtl 6 of 6 (against the patched RTL) | W04, `4f979f9` |
| Equivalence of the routed netlist and the patched RTL | proved, with every x of the RTL free | proved by the equivalence tool (`golden_x: free`) | W04, `4f979f9` |
| Frozen since release 1.0's routed database | ports, pins, pin order, outline, clock tree, placement | 0 changes; the 411 removed cells listed | W04, `4f979f9` |
| ECO size | set from the patch: at most 634 added, 411 removed, 0 moved, 0 resized, 4,308 nets rerouted | 605 added, 411 removed, 0 moved, 0 resized, 1,737 nets rerouted | W04, `4f979f9` |
| Line and branch coverage | at least 90% | 98.6% and 98.7% | W04, `4f979f9` |
| Mutants caught, all and control | at least 85% and 70% | 90% (27 of 30) and 85% (17 of 20) | W04, `4f979f9` |
| Scan | 16 chains through every `clk` register | 16 chains of 1,009 or 1,010 flops, 16,153 in all, shifted clean | W04, `4f979f9` |
| Memory BIST on the routed netlist | every macro passes | 26 of 26; a stuck bit fails exactly its macro | W04, `4f979f9` |
| Reset, four-state, RTL and netlist | no unknown control output | 451 checks each, 0 errors | W04, `4f979f9` |
| Die area | 29,570 to 29,575 um2 | 29,572 um2 | W04, `4f979f9` |
| Placed cells | about 76,000 | 75,112 (69.4% utilization) | W04, `4f979f9` |

Figures that rest on the macros' power and timing views are estimates,
because the kit's SRAM models are abstract: the macros have typical timing
views only, and their power is the specified per-access estimate.

## Status

Release 1.1 is **signed off**: `make signoff` from a clean checkout of
commit `4f979f9` ended in SIGNOFF PASS on the configuration of release 1.1
(run W04), and every one of the project's own checks passed in the same make.
The pending list [signoff/pending](signoff/pending) holds no row of the
sign-off command's checks. Its one row is the project's own open check, the
equivalence of the six surviving mutants (below). Not applicable
in that run were the lock (the clean checkout had no lock folder beside it;
CI compares it on every landing), antenna (the kit has no antenna rules),
levels and faults (none configured), and record (the run wrote release 1.1's
rows of [runs/signoff.csv](runs/signoff.csv), beside release 1.0's, which
later runs are held to).

The release run (`signoff run --release`) on commit `0a45f83`, which adds
W04's recorded figures to `4f979f9` and builds the same layout, also ended in
SIGNOFF PASS, 30 checks passed, with every figure within the record's bounds
(27 of 27) and the release bars applied (run R02).

Release 1.1 is release 1.0's routed layout changed by a functional ECO
(record [X01 to X05](runs/eco_x01.rst)). The change gives every value of the
descriptor queue's pointers a defined outcome, as the interface
specification (section Reset, Descriptor queue pointers) states: the 1.0 RTL
loaded an undefined head from read pointer 3, which only an unreset state
reaches. The change is the patch [eco/egress_read_pointer.patch](eco/egress_read_pointer.patch),
which `make` applies to a copy of the frozen RTL. Its bench
[eco/egress_pointer_tb.sv](eco/egress_pointer_tb.sv) forces the pointers to 3
and fails on the 1.0 RTL (12 of 4,687 checks miss, the head reads x) and
passes on the patched copy (`make eco-test`). `make` still builds the 1.0
database first, and the ECO stage starts from it: the 1.0 DEF that W04 built
at `4f979f9` is byte for byte the one that W03 built at `3506318` and R01
used at `3120db7`.

What is not checked or stays weak:

- DRC: the deck samples windows. W04 and seven further seeds put
  218 of the die's 325 windows through it on release 1.1's GDS
  (record D01); the other 107 have not been through the deck.
- Drop and power rest on the macros' specified per-access power, and macro
  timing on typical views with a 10% derate: they are estimates.
- Hold at FF has 6.9 ps in hand, at port registers whose inputs count from
  the mean clock arrival; the chip's own input timing must keep to the
  interface's minimum delays.
- Six mutants of the default draw survive (3, 6 and 28 over all modules, 96,
  101 and 107 in control logic). They are argued equivalent in record M01,
  but the equivalence tool decided none of them from reset (record M02), and
  no test that could kill one was found. `make mutant-equiv` tries them
  again, and their row in signoff/pending keeps them open.
- The new branch of release 1.1 (read pointer 3) is not reached by the
  block's bench, only by the unit bench that forces it, so it counts among
  the 7 uncovered branches of W04.
- A pointer value of 3 from a scan load or an upset now gives a defined head,
  but the queue's count and pointers stay out of step until the next core
  reset, as the interface specification states.
- The GDS files of two streams of one DEF differ in their date stamps, so
  they are compared by content (record D01), not by checksum.
- Release 1.0's configuration, now sharing its settings with 1.1's through
  an included file, was run in part on the 1.0 layout at this release:
  design, slack and record passed (setup +19.3 ps, hold +6.4 ps, as in W03).
  `make signoff-1.0` was not run whole again.
- The review of the code found duplicates that wait for a reason to reopen
  the frozen RTL: the allocator's two bitmap instances in a generate block
  with a branch each, the two register-file wrappers and their two models,
  and same-shape blocks in the testbench.

## Releases

| Release | Commit | Verdict | Closed | Open |
|---|---|---|---|---|
| 1.1 | `0a45f83` | SIGNOFF PASS from `make signoff` on a clean checkout of `4f979f9` (W04, the same layout), and from `signoff run --release` on `0a45f83` (R02) | the pointer outcome defined and proved (ECO, equivalence with every x free), mutant 18 caught, the GDS outline, DRC on 218 of 325 windows, the skew figures given with their own limits, and everything 1.0 closed | the items under Status above: DRC on the windows that no seed drew, estimates that rest on the SRAM models, six mutants undecided |
| 1.0 | `3120db7` | SIGNOFF PASS from `make signoff` on a clean checkout of `3506318` (W03, the same layout), and from `signoff run --release` on `3120db7` (R01) | every check of the sign-off command, the own checks (reset, scan shift, memory BIST on the netlist, SLVT share, floorplan, equivalence of the routed netlist), the three power reports | DRC on the windows the deck did not sample, estimates that rest on the SRAM models, no outline layer in the GDS, the egress read past the end from an unreset state (equivalence with that x as don't care), seven surviving mutants |

## Design and documents

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports
and registers is [doc/interface.rst](doc/interface.rst), the review of the plan
is [doc/design_review.rst](doc/design_review.rst), and what the chip team needs
to place, power, clock and test the block is
[doc/integration.rst](doc/integration.rst). The RTL is frozen at commit
`9b717bf`; release 1.1's change to it is the patch in [eco/](eco/). The
outline is a core of 236.736 x 118.800 um in a die of 240.192 x 123.120 um
(29,572 um2).

The block is flat and has one level, so flat timing across a hierarchy does
not arise. Everything that names the synthesis, layout, simulation and
equivalence tools is in [tools/](tools/README.rst).

## Use

The project needs the machine's tools: the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout and its Python module, Verilator, Python 3 with pytest, `patch`, and
the `signoff` command, which is the project's sign-off. Only a `signoff run`
that ends in SIGNOFF PASS signs the block off.

    make                # synthesis, floorplan and placement, then the floorplan check
    make views gds      # release 1.0: routing, the ECO stage, the GDS and the hand-off views
    make eco-test       # the bench of release 1.1's change, on the 1.0 RTL (must fail) and the patched copy
    make eco-views      # release 1.1: the functional ECO on 1.0's routed database, its GDS and hand-off views
    make unit           # unit benches
    make function       # sign-off's function checks on the patched RTL
    make bist-netlist   # memory BIST through the TAP on the final netlist
    make power-reports  # full, idle and quarter-load power and their ratios
    make picture        # the three layout pictures in doc/
    make mutant-equiv   # equivalence of the surviving mutants, open in signoff/pending while undecided
    make signoff        # release 1.1 from a clean checkout: the whole sign-off run and the own checks
    make signoff-1.0    # the same for release 1.0, on its own configuration

The checks judge release 1.1 unless `RELEASE=1.0` is given. The test command,
which CI runs on every landing:

    make ci

`build/` holds every result and is rebuilt from committed files. On a working
machine it is best made a link to a folder under `/var/cache`.
