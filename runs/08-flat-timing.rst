Run 08: flat timing across both levels
======================================

The routed top of run 07 (the enable tree and the SLVT clock tree) was
timed flat, together with the routed slice of run 05, whose files were
copied from that build. The timer loads both final netlists with the
slices kept as modules, and reads the top's extracted wires and, for each
of the six copies, the slice's own SPEF with ``read_spef -path``. That
makes 610,888 cells, with 6,816 register file inputs. Each mode (func,
shift) is timed at SS for setup and at FF for hold, one corner a session.
The constraints are the top's, read after the wires, so that the port
budgets count from the mean arrival at all registers, the slices' own
included.

::

   make flat-timing TOP_BUILD=<top build> FLAT_SLICE_BUILD=<slice build>

The inputs by the first digits of their SHA-256: top ``final.v``
0b0c77c0c38c and ``final.spef`` 47d03a02b225, slice ``final.v``
57ccf00c3417 and ``final.spef`` 8c1c92c3189f. The four sessions took 76 s
in all, with at most 3.1 GB each. The target writes
``reports/flat_MODE_CORNER.txt`` under the top's build. It fails if any
group of paths has negative slack, and if a report is missing or lacks a
group. On the top of run 07 built with the flow of run 04, it failed as it
should, with -52.6 ps and 3,221 failing ends.

Results
-------

Worst slack in ps. No group has a failing end, so TNS is 0 throughout.
"Inside" is the worst path between registers of one slice, and it is the
same for all six copies.

.. list-table::
   :header-rows: 1

   * - Group
     - func, setup at SS
     - func, hold at FF
     - shift, setup at SS
     - shift, hold at FF
   * - All paths
     - +17.1
     - +5.7
     - +5,015.1
     - +5.7
   * - Into ``u_slice_5``
     - +17.1
     - +37.6
     - +5,152.3
     - +37.6
   * - Out of ``u_slice_5``
     - +131.6
     - +37.9
     - +5,194.9
     - +37.9
   * - Inside a slice
     - +25.1
     - +5.7
     - +9,171.8
     - +5.7
   * - Into the register files
     -
     - +12.3
     -
     - +12.3

The worst setup path runs from ``scan_en`` through the trunk into slice 5,
and on through the slice's own enable tree to a clock gate. That tree ends
in a slow edge:

::

     1   10.2   18.3   41.7  817.5 ^ scan_en_tap_5/Y (BUFx12f_ASAP7_75t_SL)
     1   11.1   23.7   16.6  834.1 v u_slice_5/rebuffer5517/Y (INVx6_ASAP7_75t_SL)
     ...                                        (six more stages)
    11   26.4  101.8   28.2  981.0 ^ u_slice_5/rebuffer8714/Y (INVx3_ASAP7_75t_SL)
                      -90.8 1042.4   library setup time
                               17.1   slack (MET)

The worst hold paths are inside the slices, in the adapter's write queue
(``u_adapter.g_bank[2].u_queue.g_entry[9].block_q[14]`` on SI, +5.7 ps).
The worst of the top's own is ``reg_addr[8]`` into
``u_hub.hold_addr[8]`` (+10.8 ps). The worst into a register file is a
read address of ``u_slice_4``'s retimer bank 3 (+12.3 ps).

Against the levels alone
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Top on the slice's views
     - Slice alone
   * - Setup at SS, worst
     - +17.1
     - +45.1 flow, +47.0 sign-off
     - +6.8 (port), +10.2 sign-off
   * - Setup at SS, inside the slice
     - +25.1
     -
     - +25.1, +37.6 sign-off
   * - Hold at FF, worst
     - +5.7
     - +10.8 flow, +10.3 sign-off
     - +4.2 (port), +5.5 sign-off
   * - Hold at FF, inside the slice
     - +5.7
     -
     - +5.7, +5.5 sign-off

"Slice alone" is the slice's own netlist and SPEF with its own
constraints, in the same timer, and the slice's sign-off of run 05. Paths
inside the slice read the same flat as alone, to the tenth of a ps. Both
ends share the slice's clock pin, so the reconvergence credit takes the
top's tree out, and both runs read the same wires. The hold that the
closing notes give as 4 to 6 ps worse flat did not show here. Against the
slice's sign-off, which extracts its own wires, flat hold inside is
0.1 ps better and flat setup inside is 12.5 ps worse.

The enable into slice 5 reads 30 ps worse flat than through the views.
Flat, its budget counts from the mean of all registers, most of them
inside the slices, and the path is timed to each clock gate rather than to
the view's setup arc at the pin. The slice's port paths (+6.8 ps alone) do
not limit flat, because the top drives them from its own pins with more
time than the slice's budget assumes.

Not done
--------

Only SS and FF were timed. TT, the electrical limits and the clock checks
were not. The slice's wires are the flow's extraction, not sign-off's.
