Run 09: scan shift of the routed netlists
=========================================

Every scan chain of the routed slice and of the routed top was shifted in
a four-state gate-level simulation, with the kit's cell models and the
register file model, and compared with the chain traced in the same
netlist (``make scan-shift``). The slice netlist is that of run 05 (four
client contexts) and the top netlist that of run 04, so chains 0 to 23 of
the top run through six copies of the run 05 slice.

The trace follows each chain from ``scan_in`` through buffers, inverters
and scan inputs to ``scan_out``, and at the top through each slice's own
chain. It fails on a fork, a loop, an end at the wrong scan output, a scan
flop on no chain or a chain that mixes clock domains. No chain passes an
inverter, so the polarity at ``scan_out`` is the parity of the flop count.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Polarity at ``scan_out``
     - Buffers on the links
     - Clock
   * - slice 0, 1, 2
     - 6,092 each
     - true
     - 600, 456, 754
     - ``clk``
   * - slice 3
     - 6,093
     - inverted
     - 1,727
     - ``clk``
   * - top 4k to 4k + 2
     - 6,092 each
     - true
     - slice's and 3 to 15 at the top
     - ``clk``
   * - top 4k + 3
     - 6,093
     - inverted
     - slice's and 3 to 12 at the top
     - ``clk``
   * - top 24
     - 3,782
     - true
     - 507
     - ``clk``
   * - top 25
     - 90
     - true
     - 3
     - ``reg_clk``

The slice holds 24,369 scan flops and the top 150,086 with its slices. The
project's DEF check on the routed DEFs counts the same lengths.

Shift test
----------

With ``scan_en`` and ``test_mode`` high, the resets inactive and both
clocks at 10 ns, every chain takes four phases of 6,157 cycles (the longest
chain and 64): zeros, ones, a pseudo-random stream of its own and zeros
again, 24,628 cycles in all. The length is the delay of the first one at
``scan_out``, the polarity is the output at the end of the first flush,
and every later output bit is compared with the bit sent that many cycles
before. Each chain was compared on all 24,628 cycles less its length
(18,535 to 24,538 bits) with no mismatch and no unknown bit, and its
length and polarity equal the traced ones.

::

   PASS scan-shift port_slice: 4 chains, 24628 shift cycles
   PASS scan-shift rockwood: 26 chains, 24628 shift cycles

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - Trace of both netlists
     - 3.9 s
     - 0.2 GB
   * - Slice, 4 chains
     - 3 to 6 s
     - 0.5 GB
   * - Top, 26 chains, 4 threads
     - 7 to 8 s
     - 1.6 GB
   * - Top, one thread
     - 13 s
     - 1.6 GB
   * - ``make scan-shift``
     - 14 to 15 s
     -
   * - ``make scan-shift-bad``
     - 40 to 44 s
     -

The full top is cheap enough for a make target. Runs with the timing
blocks of the cell models switched off gave the same results at both
levels, in 1.3 GB at the top.

Broken netlists
---------------

``make scan-shift-bad`` derives four broken netlists from the real ones.
Each must fail the trace, and its simulation must fail against the chains
traced in the real netlists, on a shift result rather than on the log.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Trace
     - Simulation
   * - slice_swap
     - scan inputs of flop 1,001 of chain 1 and flop 3,001 of chain 2
       exchanged
     - chain 1 ends at ``scan_out[2]``
     - chain 2 in 4,092 cycles with 3,046 mismatches, chain 1 unknown
       after the flush
   * - slice_cut
     - scan input of flop 3,001 of chain 3 open
     - chain 3 ends after 3,000 flops
     - chain 3 unknown on 18,472 bits
   * - slice_stuck
     - scan input of flop 2,001 of chain 0 tied low
     - chain 0 ends after 2,000 flops
     - chain 0 never returns the first one
   * - top_swap
     - ``scan_in[0]`` and ``scan_in[1]`` of ``u_slice_2`` exchanged
     - chain 8 ends at ``scan_out[9]``
     - chains 8 and 9, of equal length, with 3,162 mismatches each

The last case is caught only by the streams, which differ from chain to
chain.

Not checked
-----------

The simulation has no delays, so it proves connection and order, not shift
timing, which the shift constraints cover in timing sign-off. Capture with
``scan_en`` low, the reset pins in test mode and the testbench in the
two-state simulator were not run. The DEFs were not traced by the shift
test itself. The routed netlists do not exist in continuous integration,
so the target runs after a layout build.
