=============================================
B01 to B03: memory BIST on the final netlist
=============================================

We ran the memory BIST on the final routed netlist (the hand-off views'
netlist, sha256 ``41995b217d4b...``, from the layout of commit 063ae2b) with
the kit's cell models and the three macro models. The testbench
(``tests/bist/bist_netlist_tb.sv``, run by ``tools/bist_netlist.sh``) drives the
block through the TAP alone: both resets, an IDCODE read, BIST_RUN, then
BIST_STATUS read until done is 1 and read once more to see that it holds. Each
macro is reported by name, and the log ends on the count.

The runs are zero-delay. Static timing at sign-off already checks the BIST
paths at the slow corner in the bist mode, and the cell models hold no delays,
so an annotated run would need a delay file and timed models for every
threshold, which the views do not provide. The run checks the netlist's
function: the TAP, both crossings, and every engine, wrapper and macro.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Stuck bit
     - Expected fail
     - Result
     - Done after BIST_RUN
     - Simulation
     - Whole script
   * - B01
     - none
     - none
     - 26 pass, 0 fail
     - 2,760 ns
     - 1.9 s
     - 3.6 s
   * - B02
     - ``gen_lane[6].u_lane.u_buffer_1``
     - macro 19
     - 25 pass, macro 19 fail
     - 2,760 ns
     - 1.9 s
     - 3.6 s
   * - B03
     - ``gen_bitmap[1]``
     - macro 25
     - 25 pass, macro 25 fail
     - 2,760 ns
     - 2.1 s
     - 4.1 s

Simulation time is the simulator's wall time with its compile, on 4 threads.
The whole script adds the cell models. All three runs together take about
11 s, so they fit in CI as well as in sign-off.

B01::

    bist_netlist: IDCODE 15053001
    bist_netlist: BIST_RUN loaded at 1093.0 ns
    bist_netlist: done at 3853.0 ns, 2760.0 ns after BIST_RUN, status read 4
    bist_netlist: macro 0 gen_lane[0].u_lane.u_buffer_0.u_macro pass
    ...
    bist_netlist: macro 24 u_allocator.gen_bitmap[0].gen_macro_0.u_bitmap_0.u_macro pass
    bist_netlist: macro 25 u_allocator.gen_bitmap[1].gen_macro_1.u_bitmap_1.u_macro pass
    bist_netlist: 26 macros, 26 pass, 0 fail, 0 not as expected

B02 (every other macro line reads pass)::

    bist_netlist: stuck bit in the macro named by gen_lane[6].u_lane.u_buffer_1
    bist_netlist: macro 19 gen_lane[6].u_lane.u_buffer_1.u_macro fail
    bist_netlist: 26 macros, 25 pass, 1 fail, 0 not as expected

B03 (every other macro line reads pass)::

    bist_netlist: stuck bit in the macro named by gen_bitmap[1]
    bist_netlist: macro 25 u_allocator.gen_bitmap[1].gen_macro_1.u_bitmap_1.u_macro fail
    bist_netlist: 26 macros, 25 pass, 1 fail, 0 not as expected

Bad inputs
==========

Each of these made the script exit 1:

- the wait for done cut to 1,000 ns (``+done_limit_ns=1000``): the bench
  stopped on a time-out after the BIST_RUN line, and no macro line or count
  was written;
- a wall-clock limit of 1 s (``BIST_WALL_LIMIT=1``): the simulator was stopped
  during the run, with the same missing lines;
- B01's log with the line of macro 7 deleted, judged with ``--check``: one
  macro without its expected line;
- B02's log judged as an all-pass run: macro 19 without a pass line, and a
  count that does not match;
- a copy of the netlist with bit 0 of the write data of
  ``gen_lane[2].u_lane.u_hash_table.u_macro`` tied to 1: the BIST reported
  macro 8 as failed, and the count read 1 not as expected.

The last one is a fault in the netlist's own wiring rather than one injected
into a macro model, and the engine found it the same way.

Not checked
===========

- Timing, as above. The crossings are exercised with no metastability.
- A BIST cut short by a core reset, and traffic before the BIST. The RTL
  testbench covers both.
- Faults that March C- cannot see with solid data, such as two read-data bits
  swapped.
