Runs
====

One row a run that decided something. Slack is at SS with 5% derates and
the SDC's uncertainty (setup) and at FF (hold), in ps; clocks are ideal
before the clock tree. Area is standard-cell area in um2 without macros.
Each run's record is in this folder under its number.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - 01
     - port_slice
     - synthesis, ``CLIENTS`` 8 and 4
     - +7 (estimate)
     -
     -
     -
     -
     - 94,982 / 81,580
     - 17,209 / 15,458
   * - 02
     - port_slice
     - detailed placement (``CLIENTS`` 8)
     - -2.8
     - -2.8
     - -10.1
     -
     -
     - 102,392
     - 17,887
   * - 03
     - rockwood
     - detailed placement and global route trial
     - +75.3
     - 0
     - -0.1
     - 1,266 edges by 1 track
     -
     - 23,344
     -
   * - 04
     - rockwood
     - routed GDS (slice views of run 02's flow)
     - -2.4 (``scan_en`` into slice 2, mended in the route stage)
     -
     -
     - none
     -
     -
     -
   * - 05
     - port_slice
     - full sign-off, ``CLIENTS`` 4
     - +10.2
     - 0
     - +5.5
     - none
     - 0
     - 96,235
     - 16,931
   * - 06
     - rockwood
     - full sign-off
     - -3.1
     - -5.0
     - +7.4
     - none
     - 0
     - 11,295 logic
     -
   * - 07
     - rockwood
     - routed GDS on the four-context views, enable trunk, SLVT tree
     - +45.1 (sign-off +47.0)
     - 0
     - +10.8 (sign-off +10.3)
     - 47 edges over the reserve by 1, free tracks beside
     - 0
     - 33,424
     - 4,085
   * - 08
     - port_slice, rockwood
     - flat timing, func and shift, SS and FF
     - +17.1
     - 0
     - +5.7
     -
     -
     - 610,888 flat
     -
   * - 09
     - port_slice, rockwood
     - gate-level scan shift of the routed netlists: 4 and 26 chains pass
     -
     -
     -
     -
     -
     - 24,369 / 150,086 scan flops
     -
   * - 10
     - port_slice, rockwood
     - routed GDS of both levels on the corrected adapter, enable and receive hold budgets
     - slice +0.9, top +102.9, flat +5.9
     - 0
     - slice +2.9, top +10.1, flat +6.9
     - top 38 edges over the reserve, free tracks beside
     - 0
     - 82,626 / 23,272 placed
     - 16,843 slice
   * - 11
     - port_slice, rockwood
     - full sign-off of run 10
     - slice +1.7
     - 0
     - slice +1.7
     -
     - 0 (slice)
     - 82,392
     - 16,843
   * - 12
     - rockwood
     - routed GDS with kept reset bypasses, a 10 ps tree bound and PHY nets kept from repair; full sign-off
     - top +25.1 (sign-off), flat +5.9
     - 0
     - top +8.7 (sign-off), flat +3.9
     - 31 edges over the reserve, free tracks beside
     - 0
     - 11,266 synthesized / 29,571 placed
     - 3,707 top
   * - 13
     - port_slice
     - full sign-off on the sharpened testbench; top mutants 20, then 24 of 30
     - slice +1.7
     - 0
     - slice +1.7
     -
     - 0
     - 82,538 counted
     - 16,843
   * - 14
     - model
     - move underrun at the design clock, swept over every phase; switch rules and their review
     -
     -
     -
     -
     -
     -
     -
   * - 15
     - both
     - clean checkout to GDS (same DEFs); slice SIGNOFF PASS; top stopped (out of memory, then superseded)
     - slice +1.7
     - 0
     - slice +1.7
     -
     - 0
     - 82,538 counted
     - 16,843
   * - 16
     - both
     - clean checkout, release bars on each level; slice PASS, top 29 passed, IR 3.66% once the slice's run is read
     - slice +1.7, top +25.1, flat +5.9
     - 0
     - slice +1.7, top +8.7, flat +3.9
     -
     - 0
     - 82,538 / 29,571
     - 16,843 / 3,707
   * - 17
     - rockwood (ECO)
     - port 5 on the east edge at 52% and 50%, routed; checks in groups
     - top +6.8 (sign-off), flat +5.9
     - 0
     - top +8.7, flat +3.9
     -
     - 0 (router)
     - 30,360 placed (1,070 changed)
     -
   * - 18
     - rockwood
     - IR drop with the slices powered: 3.67%; M8 and M9 at 2 um every 5 um on a copy: 2.13%
     -
     -
     -
     -
     -
     -
     -
   * - 19
     - rockwood
     - new top grid and bump plan; base and revision rebuilt to GDS; sign-off IR drop 1.07% and 1.31%
     - top +39.5 (flow)
     - 0
     - top +10.4 (flow)
     -
     - 0 (router)
     -
     -
   * - 20
     - both
     - clean checkout of b581936 to GDS and sign-off: SIGNOFF PASS at port_slice and rockwood; own checks pass
     - slice +1.7, top +24.3, flat +5.9
     - 0
     - slice +1.7, top +10.2, flat +6.9
     -
     - 0
     - 82,538 / 11,263
     - 16,843 / 3,777
   * - 21
     - all
     - clean checkout (0c75eac, then 9f5d587 for the ECO patch) to GDS and sign-off: SIGNOFF PASS at port_slice, rockwood and rockwood_eco; own checks pass
     - slice +1.7, top +24.3, ECO +13.1, flat +5.9
     - 0
     - slice +1.7, top +10.2, ECO +10.2, flat +6.9
     -
     - 0
     - 82,538 / 11,263
     - 16,843 / 3,777 (ECO 4,037)
   * - 22
     - all
     - release bars (``--release``) on run 21's build at d07c48b: SIGNOFF PASS at port_slice, rockwood and rockwood_eco
     - slice +1.7, top +24.3, ECO +13.1
     - 0
     - slice +1.7, top +10.2, ECO +10.2
     -
     - 0
     - 82,538 / 11,263
     - 16,843 / 3,777 (ECO 4,037)
   * - 23
     - port_slice
     - the change for design review R42 (branch at 639f736) rebuilt, repair stage after detailed routing; sign-off fails only on the record of run 21
     - slice +3.8
     - 0
     - slice +1.2
     -
     - 0
     - 82,196
     - 16,909
   * - 24
     - all
     - sign-off of run 23's build with ``--record``: SIGNOFF PASS at port_slice, rockwood and rockwood_eco (the revision's first run ended by a full disk, the second passed); own checks of both revisions pass
     - slice +3.8, top +39.5, ECO +7.0, flat +5.4
     - 0
     - slice +1.2, top +9.6, ECO +9.6, flat +7.2
     -
     - 0
     - 82,196 / 11,265
     - 16,909 / 3,739 (ECO 3,996)
   * - 25
     - all
     - clean checkout of b342766 rebuilt: every final DEF equal to run 24's, the GDS free of time stamps; SIGNOFF PASS at port_slice, tops built but not signed off
     - slice +3.8
     - 0
     - slice +1.2
     -
     - 0
     - 82,196 / 11,265
     - 16,909 / 3,739
   * - 26
     - all
     - the change for R48 to R51 laid out again from an empty build folder: SIGNOFF PASS at port_slice; the base top and the revision fail only the check of the levels (the slice's run predates the top's RTL change of 54bf617); flat setup -5.4 ps on scan_en
     - slice +3.8, top +0.6, flat -5.4
     - 0
     - slice +4.9, top +10.1, flat +7.6
     -
     - 0
     - 83,138 / 11,265
     - 17,115 / 3,716
   * - 27
     - all
     - the drop of a removed client (R52) and ``scan_en``'s budget against ``reg_clk``, laid out once and judged in order with ``--record``: SIGNOFF PASS at port_slice, rockwood and rockwood_eco; own checks of both revisions pass, flat setup +6.3 ps
     - slice +7.1, top +40.5, ECO +20.6, flat +6.3
     - 0
     - slice +5.2, top +10.0, ECO +10.0, flat +6.1
     -
     - 0
     - 84,305 / 11,265
     - 17,228 / 3,581 (ECO 3,920)
   * - 28
     - all
     - the sign-off's release bars (``--release``) on run 27's build at a8c5d75, every input equal to run 27's: SIGNOFF PASS at rockwood, rockwood_eco and port_slice, every figure equal to run 27's record; release 1.2
     - slice +7.1, top +40.5, ECO +20.6
     - 0
     - slice +5.2, top +10.0, ECO +10.0
     -
     - 0
     - 84,305 / 11,265
     - 17,228 / 3,581 (ECO 3,920)
