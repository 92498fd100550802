Run 26: sign-off of the change for the findings at the ports
=============================================================

The RTL of 81d9606 (design review R48 to R51) with the testbench of
501bc4b and the layout scripts of baa8073, built from an empty build
folder and judged by ``make signoff-port_slice`` and ``make
signoff-rockwood`` with ``--record``. The slice's run started on the
build of 501bc4b; the two later commits change only the top's and the
revision's scripts, which the slice's run does not read.

Slice
-----

::

   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   pass setup/func/SS: 0.00382 ns, rx_tag[2] to u_adapter.rx_tag_q[2]$_DFF_P_/D
   pass hold/func/FF: 0.004905 ns
   pass cells: 83138 (at most 1.66e+05)
   pass drop/VDD: 0.42457 % (at most 0.5)   pass total: 92.62 mW
   pass all: 90 %, 27 of 30 caught (1 others proved equivalent)
   pass control: 95 %, 19 of 20 caught (1 others proved equivalent)

The run took 95 minutes beside the tops' builds and CI. The slice grew by
942 cells (the packet bit beside each bank word and in each write-queue
entry, and the close's delay line), and its wire length by 2.4% to
785,770 um.

Three mutants of the draw and one of the control draw survived, all in
the new packet bit: bank 1's stored bit stuck at 1, one word's write
enable of that bit stuck at 1, the bit of the 16th place of lane 0's write
queue, and lane 3's refusal count (``MAP_LATE``) stuck at 0. The bench's
runs on ``u_slice_0`` read no empty word after such a word and no refusal
on lane 3. They are listed below with the cases that answer them.

Timing before the tops' runs
----------------------------

Sign-off's timing alone (``--only parasitics,slack``) was run on each
top build before its full run:

.. list-table::
   :header-rows: 1

   * - Build
     - Base setup, hold
     - Revision setup, hold
     - Worst path
   * - 501bc4b
     - -12.8 ps, +9.6 ps
     - -
     - ``scan_en`` to ``u_hub.reg_rdata[6]/SE``: the top's tree put the
       core registers' mean arrival 85 ps later than on the build before
   * - 1af6cfd (enable's register branch from the pin)
     - +29.0 ps, +9.6 ps
     - -7.0 ps, +9.6 ps
     - ``rx5_data[27]`` into slice 5, one repeater on 245 um
   * - receive repeaters every 100, 80 and 75 um, and BUFx16f
     - -
     - -1.8, -4.9, -6.5 and -8.8 ps
     - the longest receive routes of port 5
   * - baa8073 (slice 5 aimed 18 ps after the mean)
     - +30.5 ps, +9.6 ps
     - +24.5 ps, +9.6 ps
     -

The flow's own final report read the revision's receive pins 14 to 21 ps
better than the sign-off did, so each receive change was judged by the
sign-off's timing.
