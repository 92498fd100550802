Run 26: sign-off of the change for the findings at the ports
=============================================================

The RTL of 81d9606 (design review R48 to R51), built from an empty build
folder and judged with ``--record``: the slice by ``make
signoff-port_slice`` on the build of 501bc4b, the base top by ``make
signoff-rockwood`` on the build of 54bf617, and the revision by
``signoff run signoff/rockwood_eco.toml -j 6 --record`` on the same build
with the testbench of aa3c64c. Between the slice's run and the tops'
builds only the top's RTL (54bf617, the test-mode reset mux) and the
top's and the revision's scripts changed.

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

Base top
--------

::

   SIGNOFF FAIL rockwood (not signed off): 28 passed; failed: levels; not applicable:
     frozen, antenna, rebuilt, faults, record
   fail levels: build/signoff/port_slice/report.json says PASS, but changed since:
     rtl/rockwood.sv
   pass setup/func/SS: 0.000614 ns, scan_en to u_hub.u_ack_sync.q$_DFF_P_/SE
   pass hold/func/FF: 0.010124 ns, reg_wdata[30] to u_hub.hold_wdata[30]$_DFFE_PP_/D
   pass drop/VDD: 1.0803 % (at most 1.5)    pass drop/VSS: 1.3234 %
   pass total: 565.5 mW                     pass slew/func/TT: 38.358 ps
   pass port_skew/func/FF/clk: 0.005882 ns  pass deck: 258 rules, 0 violations
   pass all: 93.333 %, 28 of 30 caught; control: 100 %, 20 of 20 caught

Every check but one passed. The slice's bench reads ``rtl/rockwood.sv``,
which 54bf617 changed after the slice's run, so the check of the levels
refuses that run for this top. The slice's layout, its RTL and its views
are those that the top was built on; the slice's sign-off has to be run
again on the current files, and then the tops', for a PASS. The run took
149 minutes beside the revision's.

The two mutants that survived (``map_close[2]`` of slice 3 stuck at 1, a
terminate inverted on receive lane 2 of slice 0) are the two that CI on
1af6cfd left alive; the case of 6634c16 catches both, and was not in this
run's bench.

The own checks of this build: flat timing fails on setup at SS (-5.43 ps
on 70 endpoints, the worst ``scan_en`` into ``u_hub``'s register-clock
flops; +6.39 ps inside each slice, +47.1 ps into slice 5) and passes on
hold (+7.63 ps, +8.68 ps into slice 5); the layout checks of both
revisions, targets, the 28 bad cases, reset state, scan shift of both
levels and its bad netlists, and the clock comparison (3,898 arrivals at
SS and FF within 0.5 ps of the base, 0 beyond) pass.

Revision
--------

::

   SIGNOFF FAIL rockwood_eco (not signed off): 29 passed; failed: levels; not applicable:
     antenna, rebuilt, faults, record
   pass setup/func/SS: 0.000614 ns, scan_en to u_hub.u_ack_sync.q$_DFF_P_/SE
   pass hold/func/FF: 0.010124 ns       pass drop/VDD 1.0813 %, drop/VSS 1.3234 %
   pass total: 569 mW                   pass deck: 258 rules, 0 violations
   pass frozen: ports, logic, clock_tree, outline, 0 changes each
   pass eco_top_cells_changed: 1370 (at most 1500)
   pass all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20 caught

The first run, started beside the base's under ``choom -n 1000`` at
07:13, was ended by the out-of-memory killer a few minutes in, while two
mutation checks of the added cases ran as well; the second, at 07:49 with
``-j 6``, took 92 minutes. It fails the check of the levels for the same
reason as the base. Its bench is that of aa3c64c, so its mutants are all
caught. Port 5's receive pins read +16.4 ps at sign-off's timing before
the run; flat timing gives +19.1 ps from ``rx5_`` and the same -5.43 ps on
``scan_en`` as the base.

Not run: the hand-off of either revision, the release bars, and the
slice's and the tops' sign-off on the current files in order, which the
check of the levels needs.
