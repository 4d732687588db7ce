=====================================================================
PB01: where release 2.0's standard-cell power goes (recovery budget)
=====================================================================

The breakdown of release 2.0's standard-cell power on its final layout (DEF md5
``b5a54220...``, runs W06 and R04), from sign-off's three power runs at TT,
0.70 V, 25 C, with extracted parasitics, each on the locked bench's run at
606 ps over the window that the bench prints: ``workload`` (full load),
``quarter`` and ``idle``. The figures are sign-off's own per-instance powers
(``power/instances.tsv`` of each run, made in R04's clone at commit bc9edf8,
which has the layout inputs of 158afa7) grouped by ``scripts/power_breakdown.py``:

.. code-block:: text

   python3 scripts/power_breakdown.py build/grade/flow/final/format_selector.def \
       --spef build/signoff/format_selector/parasitics/TT.spef --lib ... (sign-off's TT Liberty list) \
       --run full=build/signoff/format_selector --run quarter=build/signoff/power_quarter \
       --run idle=build/signoff/power_idle --period-ns 0.606

The script traces the clock network from the ``clk`` and ``tck`` ports
through buffers, inverters and clock gates to the register pins, so each cell
gets one class; macros are left out. The three totals equal sign-off's
standard-cell figures (22.563, 8.101 and 3.157 mW). Wire switching is each
driver's switching power times the share of its net's capacitance that the
extraction gives as wire rather than pin. The script stops on an unparsed
line, a clock net that reaches an unknown pin, or classes that do not add up.

By class
========

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Full (mW)
     - Quarter (mW)
     - Idle (mW)
   * - Always-running tree (buffers no gate stops)
     - 128
     - 1.915
     - 1.915
     - 1.915
   * - Tree buffers behind gates
     - 2,013
     - 6.649
     - 1.782
     - 0.007
   * - Clock gates and clones
     - 323
     - 0.403
     - 0.176
     - 0.078
   * - Gated registers
     - 15,648
     - 8.488
     - 2.214
     - 0.010
   * - Ungated registers
     - 505
     - 1.016
     - 1.004
     - 1.021
   * - Combinational cells
     - 39,836
     - 2.762
     - 0.679
     - 0.094
   * - Hold buffers
     - 11,332
     - 0.715
     - 0.166
     - 0.002
   * - Other layout buffers (repair, ports)
     - 5,471
     - 0.492
     - 0.136
     - 0.028
   * - Test clock (tree, gates, registers)
     - 66
     - 0.000
     - 0.000
     - 0.000
   * - Wire switching (split off the classes above)
     - \-
     - 0.123
     - 0.030
     - 0.002
   * - Total
     - 75,322
     - 22.563
     - 8.101
     - 3.157

The clock network (the first three rows) is 8.97 mW at full load, sign-off's
8.98 mW of clock power. Registers are 9.50 mW, nearly all of it the internal
power of their clock pins: they draw it whether or not they change. At idle,
the always-running tree and the 505 ungated registers are 2.94 of 3.16 mW.

Leaf buffers of the tree: 1,265 BUFx4, 349 BUFx8 and 54 BUFx12, driving 8.9,
11.5 and 7.1 pins on average. The tree builder's log gives the reason: its
leaves aim at a 37.5 ps slew at the registers and may drive up to 64 pins,
so the slew, not the cluster size, sets the leaves (the tool layer's notes
quote the line).

By unit
=======

Gated tree buffers are booked to the unit of the gate above them, so the
lane gate's row holds the tree under it; the always-running tree is a row of
its own.

.. code-block:: text

   unit                                 full   quarter     idle   (mW)
   lane.u_lz_probe                     7.013     1.802    0.006
   lane.u_hash_table                   3.042     0.760    0.001
   lane.u_lane_gate (tree under it)    2.899     0.830    0.006
   (always-running tree)               1.916     1.916    1.916
   lane.(other logic)                  1.687     0.505    0.153
   lane.u_line_analyzer                1.579     0.457    0.069
   (layout buffers)                    1.216     0.304    0.031
   u_ingress                           0.789     0.262    0.089
   u_allocator                         0.692     0.685    0.699
   lane.u_buffer_1                     0.486     0.121    0.001
   lane.u_buffer_0                     0.455     0.123    0.001
   gen_bus_stage[*]                    0.307     0.082    0.005
   all others                          0.479     0.253    0.206

The allocator's 0.70 mW at every load is its ungated control registers (about
300 of the 505), which are clocked in every cycle and change in under 0.1% of
them.

Clock gates in the workload run
===============================

The enable's mean duty and the share of clock edges passed, with the
registers directly under each gate (lanes and clones added together); the
whole list is in the script's output.

.. code-block:: text

   gate                                              gates  enable  passed   regs
   lane.u_lane_gate                                      8   1.000   1.000    768
   lane.u_lz_probe.u_pipeline_gate                       8   1.000   1.000    712
   lane.u_hash_table.u_write_register_gate               8   0.994   0.994    560
   lane.u_lz_probe.gen_vector[0].u_vector_gate           8   0.499   0.499    512
   lane.u_lz_probe.gen_vector[1].u_vector_gate           8   0.497   0.497    512
   lane.u_line_analyzer.u_s1_gate                        8   0.125   0.125    928
   lane.u_lz_probe.u_sum_gate                            8   1.000   1.000     96
   u_ingress.u_word_gate                                 1   1.000   1.000     76
   lane.u_input_gate                                     8   0.125   0.125    584
   lane.u_lz_probe.u_next_gate / u_current_gate         16   0.125   0.125   1024
   lane.u_buffer_0/1 write register and output gates    32   0.062   0.062   2160
   lane.u_line_analyzer.u_base_gate                      8   0.016   0.016    512
   u_ingress slice gates                                16   0.062   0.062   1038
   lane.u_head_gate                                      8   0.002   0.002    704
   lane.u_line_analyzer value gates                     16   0.001   0.001   1024
   egress, ingress order-entry, allocator, selector,    ~60  <0.004  <0.004  ~2600
   configuration and BIST gates

Register groups clocked while they hold
=======================================

Per RTL register group in the workload run: the share of cycles in which it
is clocked, the share in which each bit changes, its power, and that power
times the share of clocked cycles in which it does not change ("held", a
ranking, not a saving: a gate saves only the cycles its enable can tell).

.. code-block:: text

   register group                               regs  clocked  changes     mW   held
   lane.u_hash_table.write_data_q                512    0.994   0.1664  1.234  1.027
   lane.u_lz_probe.a_string                      256    1.000   0.3347  0.809  0.538
   lane.u_lz_probe.b_string                      256    1.000   0.3347  0.775  0.516
   lane.u_lz_probe.valid_vector_1                512    0.497   0.0016  0.479  0.477
   lane.u_lz_probe.valid_vector_0                512    0.499   0.0014  0.472  0.471
   lane.u_lz_probe.cost_total                     88    1.000   0.0824  0.188  0.173
   lane.u_line_analyzer.size_total[1]             88    1.000   0.0015  0.169  0.168
   lane.u_lz_probe.position                       72    1.000   0.2218  0.216  0.168
   lane.u_line_analyzer.size_total[0]             88    1.000   0.0014  0.168  0.168
   lane.word_data_q                              512    0.125   0.0225  0.203  0.166
   lane.u_line_analyzer.line_fit                  64    1.000   0.0193  0.124  0.121
   lane.u_line_analyzer.s2_size                   56    1.000   0.0017  0.108  0.108

The hash table's write data and the probe's strings change in a sixth to a
third of their cycles, bit by bit; no enable tells those cycles. The two
entry-valid vectors are clocked whenever one entry is set (half the cycles)
and a set changes one bit of 64. The line analyzer's totals, stage 2 and fit
registers load only when a line ends or a word is valid, but sit under the
lane gate, which is open in every full-load cycle, with their enables as
multiplexers.

What it decides
===============

1. The tree behind the gates (6.65 mW) and the always-running tree (1.92 mW)
   come first: the leaves are set by a slew aim and drive nine registers on
   average. Trials of the tree stage (record TR01) judge the leaf settings on
   this script's classes, at the tree stage, against this layout's own
   tree-stage figures.
2. RTL, with these register groups as reason: the entry-valid vectors
   (0.95 mW held) and the line analyzer's load-only registers (about 0.6 mW
   held) get clock gates through the clock gate wrapper (review finding P4).
3. Recovery on slack after routing, for the combinational, hold and layout
   buffers (3.97 mW together).
4. Idle power (3.16 mW, target 2.84) is 61% always-running tree and 32%
   ungated registers: only the tree's size and the allocator's control
   registers move it. Most of the allocator's ungated registers are its
   engine's (free entry, class choice, group and bit search, refill, free
   counts), which load only while an operation starts or runs: one gate on
   the engine's state covers 212 of them (patch 02, record PT01). The rest
   (about 80 register groups of 1 to 16 registers) stay ungated.
