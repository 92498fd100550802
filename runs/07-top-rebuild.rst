Run 07: the top on the four-context slice views
===============================================

The top of runs 04 and 06 was placed on slice views with eight client
contexts. Here it was rebuilt from synthesis to GDS on the views of run 05
(four contexts). The slice's views, GDS, netlist, SPEF and DEF were copied
first, so that the top's make targets could not rebuild the slice. The
outline is unchanged at 213.246 x 148.77 um. The insertion delay at the
slice's clock pin fell from 234 to 218 ps at SS and from 146 to 138 ps at
FF. The top was built twice: once with the flow of run 04 unchanged, and
once with the scan enable tree, the SLVT clock tree and the slice balance
described below. Both builds are timed by the flow's final reports and by
``signoff run --only slack,electrical``, on a copy of the sign-off
configuration that points at the build.

What the new views changed
--------------------------

With the flow unchanged, the tree builder kept the whole tree to RVT
cells. The top's registers came to 542 ps at SS, against 443 ps in run 04,
and the slices were clocked 11 to 29 ps ahead of them. Every failing
endpoint was on ``scan_en``. Of the 94, 90 were the register-clock flops
of the register hub and the reset synchronizers. Their bound of one core
period ignores the capture latency, but the enable's input delay counts
from the core registers' mean arrival, so it carries the whole core tree
at launch. The other four were slices 1, 2, 4 and 5.

::

   fail setup/func/SS: -0.075124 ns (at least 0), scan_en to u_slice_5/scan_en;
        94 of 15304 endpoints miss, by 5.404 ns in all

Cause of the enable miss
------------------------

The path into slice 5 at sign-off, flow of run 04 on the new views:

::

                              0.1707    0.7491 ^ input external delay
     1    7.1119    0.0370    0.0172    0.7663 ^ scan_en (in)
     2   15.1960    0.0218    0.0219    0.7882 ^ rebuffer8705/Y (BUFx12f_ASAP7_75t_SL)
     1    6.8081    0.0184    0.0327    0.8209 ^ rebuffer9395/Y (BUFx6f_ASAP7_75t_SL)
     ...                                                    (six more rebuffers)
     1    6.5892    0.0124    0.0215    1.0021 ^ rebuffer8777/Y (BUFx12f_ASAP7_75t_SL)
                    0.0138    0.0022    1.0043 ^ u_slice_5/scan_en (port_slice)
                    ...
                              0.0000    1.1108   clock reconvergence pessimism
                             -0.1816    0.9292   library setup time
                                       -0.0751   slack (VIOLATED)

The enable had no tree of its own. The scan flops' SE pins were joined to
the port net in the scan stage, and the timed placement then buffered the
net for its load. The first buffer stood 46 um from the pin, which the
port's driver had to charge (17 ps). The six slice pins hung at the ends
of branches that also fed some of the top's 3,872 flops, behind 9 to 11
buffers. The path took 255 ps over 618 um, about 410 ps/mm, while a
repeated M6 wire at SS takes about 330 ps/mm. The clock side added to the
miss. The RVT tree was deep (the reference register at 578 ps, the slice
pin at 282 ps), and the input's reference pin gets no reconvergence
credit, so 5% of each clock path is lost. The slices were also clocked
early. Run 06's miss of 3.1 ps was the same path with a shallower tree
and run 04's leaf sizing.

Fix
---

The scan stage now builds the enable's tree. A buffer at the pin drives a
trunk of four ``BUFx12f`` repeaters along the middle of the spine, one
every 139 um. Each slice pin has a driver of its own where the trunk
passes its column. Two more drivers beside the pin feed the branches of
the core flops and of the 90 register-clock flops, which the placer and
the repairs buffer as before. The trunk's cells are fixed and kept from
repair. The router put its long runs on M6 without being told.

The tree builder now gets SLVT buffers only, with no inverters, so that no
slice pin can see an inverted clock. This puts the core registers at
390 ps at SS, and the register-clock flops now meet their bound by 110 ps
at sign-off. After the tree, and again on the extracted wires after
routing, an early slice is clocked 3 ps after the top's mean. Its leaf
buffer is resized, and where that is not enough, a buffer is added at its
pin. This replaces the route stage's leaf sizing of run 04. In this build
the builder itself clocked all six slices late (by 15 to 39 ps at SS), so
the balance left them as they were.

The path into slice 5 after the fix:

::

                              0.1707    0.5879 ^ input external delay
     1    2.4146    0.0191    0.0053    0.5932 ^ scan_en (in)
     5   27.6186    0.0265    0.0220    0.6153 ^ scan_en_repeater_0/Y (BUFx12f_ASAP7_75t_SL)
     1   16.1126    0.0203    0.0487    0.6639 ^ scan_en_repeater_1/Y (BUFx12f_ASAP7_75t_SL)
     3   23.2907    0.0285    0.0374    0.7013 ^ scan_en_repeater_2/Y (BUFx12f_ASAP7_75t_SL)
     2   18.6077    0.0210    0.0454    0.7467 ^ scan_en_repeater_3/Y (BUFx12f_ASAP7_75t_SL)
     1   10.1171    0.0180    0.0404    0.7872 ^ scan_en_tap_5/Y (BUFx12f_ASAP7_75t_SL)
                    0.0242    0.0057    0.7929 ^ u_slice_5/scan_en (port_slice)
                    ...
                             -0.1857    0.8399   library setup time
                                        0.0470   slack (MET)

The enable now takes 200 ps from the pin to the slice, against 255. Part of
the 47 ps of margin comes from the builder's late slice clocks. A build in
which the builder ignored timing came out balanced to within 2 ps, and
there sign-off read -7.6 ps on ``u_slice_2/scan_en``. With the slices on
the top's mean, 20% outside, about 200 ps of repeated wire, the clock's
derates and the slice's own 186 ps of setup at the pin do not fit into one
period. The slice keeps 65 ps of its own enable budget unused, and its
internal tree ends in an ``INVx3`` that drives eleven clock-gate enables
with a 159 ps edge (run 08). A larger outside share for ``scan_en`` in the
slice's constraints, followed by a slice rebuild, would close the enable
at an exact balance. That line was not changed here, because it has no
effect on the top until the slice is rebuilt. No register stage was
needed.

Before and after
----------------

Slack in ps. "Flow" is the final report of the finish stage. Sign-off is
the slack check at SS (setup) and FF (hold). Skew is that of the top's own
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 04 and 06 (eight contexts)
     - Four contexts, flow of run 04
     - Four contexts, this flow
   * - Setup WNS at SS, flow
     - +4.2
     - -73.7
     - +45.1
   * - Setup TNS at SS, flow
     - 0
     - -5,534
     - 0
   * - Hold at FF, flow
     - +7.7
     - +11.8
     - +10.8
   * - Setup at SS, sign-off, func
     - -3.1 (2 of 15,304 ends)
     - -75.1 (94 ends, -5,404 in all)
     - +47.0
   * - Hold at FF, sign-off, func
     - +7.4
     - +11.3
     - +10.3
   * - Setup at SS and hold at FF, sign-off, shift
     - passed
     - +4,981 and +11.3
     - +5,024 and +10.3
   * - Top registers' mean latency at SS
     - 443.2
     - 542.2
     - 390.5
   * - Top registers' skew at SS, TT, FF
     - 11.7, 23.1, 31.3
     - 13.0, 11.6, 13.9
     - 13.3, 9.6, 14.3
   * - Slice offsets at SS
     - -0.7 to +14.8
     - -11.3 to -28.9
     - +15.4 to +39.4
   * - Global route: edges over the reserve, after repair
     - 52 (54 tracks)
     - 55 (55 tracks)
     - 47 (48 tracks)
   * - Router violations, cell DRC at finish
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells (taps and fill aside), cell area
     - 32,108, 3,943 um2
     - 34,062, 4,140 um2
     - 33,424, 4,085 um2
   * - SLVT share
     - 12.3%
     - 10.1%
     - 11.0%

Every over-reserve edge in the global route still has free tracks, as in
run 04. The electrical check passed in both builds on the new views.

Not done
--------

Only the slack and electrical checks ran. The clocks, drc, lvs,
parasitics, routing and the other checks of a full sign-off did not, and
nothing was recorded. The pictures were not drawn again. The top's RTL is
that of commit c74a234, which later commits have not changed. The slice is
the build of run 05, from before the adapter's later fixes. The slice's
enable budget is left at 40%, as discussed above.
