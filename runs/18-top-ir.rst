Run 18: the top's IR drop with the slices at their own power
=============================================================

The ECO revision's sign-off (run 17) read the top's static drop at 3.672%
on VDD (25.7 mV at ``u_slice_2``) and 3.28% on VSS, against 1.5%. Every
earlier top run had read 0.7 to 0.8%. The sign-off adds each slice copy's
power from the slice's own run in ``build/signoff/port_slice``; where that
run had not finished, or was absent, the copies counted 0 W:

::

   base, release run 16 (slice run still going):  "u_slice_0" "0.0"
   revision, run 17 (slice run 13 in place):      "u_slice_0" "0.092120076423762"

With 92.1 mW a copy, the top carries about 0.79 A on each rail, and the
sign-off feeds each copy's 131 mA in at one node at its centre
(``u_slice_2`` at 552.447, 77.577). The drop then lies in the top's mesh:
M7 at 5.4 um (0.544 um a rail), M8 and M9 at 10 um (1.6 um a rail) and a
bump a rail every 50 um. ``make signoff`` now runs the slice's sign-off to
the end before the top's runs, so that the top always reads its power.

One attempt was measured on a copy of the build, with ``--only
grid,power,ir`` and the release run's slice report in place: M8 and M9 at
2.0 um a rail every 5 um (the layers' widest strap, 40% of each layer a
rail), with the same bumps, whose 16 um pads then feed more straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8 and M9 1.6 um every 10 um (committed)
     - 3.672%
     - 3.28%
   * - M8 and M9 2.0 um every 5 um
     - 2.132% (14.9 mV at ``u_slice_2``)
     - 2.052%

The drop fell by 42% but stays above 1.5%. The next steps are wider M7
straps over the slices, which the top's signals over the slices and the
ECO route of port 5 share, and a denser bump plan, which the chip's pad
pitch bounds. Neither was tried. The attempt is not in the committed flow:
it changes the routed top, whose timing, DRC and the ECO revision were
signed off on the committed grid, so it waits for a full rebuild and
sign-off of both revisions. The miss stands as ``rockwood:ir`` and
``rockwood_eco:ir`` with the committed figure.
