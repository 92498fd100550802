Run 12: top rebuilt for its reset crossing and the ECO strips, full sign-off
============================================================================

Both levels were built again from a clean build folder (``make
slice-finish slice-gds slice-abstract``, then ``make top-finish top-gds``,
four threads). The slice is unchanged from run 10. The top was built three
times in this run, from commits 174db91 (as run 10), then with the two fixes
below (b9de514). The top's full sign-off, ``signoff run
signoff/rockwood.toml -j 4 --record``, ran alone on b9de514 from start
to end (about 120 minutes) and wrote its figures to ``runs/signoff.csv``.

Reset crossing (design review R35)
----------------------------------

Run 11's crossing failure, read from the routed netlist: the data pin of
``u_hub.access_addr[0]`` is reached from ``reg_rst_n`` through the input
buffer, an inverter and an ``AO221x1`` whose other inputs are ``test_mode``
OR the core reset synchronizer's output, ``test_mode`` inverted, the
register reset synchronized into the core domain, and the core reset.
Synthesis had merged the hub's core-side reset (core reset OR the register
reset in the core domain) with the two test-mode bypasses in front of it.
With ``test_mode`` at 0 the product that holds ``reg_rst_n`` is absorbed
by the core reset's own term, so the logic is right, but no gate is cut by
the case analysis and the crossing check sees the raw pin reach 84 hub
registers beside its synchronizer.

Fix: the outputs of the four bypasses (``core_rst``, ``core_rst_at_reg``,
``reg_rst``, ``reg_rst_at_core``) are kept as nets through synthesis, so
each stays a mux of its own.

::

   before (run 11, and this run on 174db91):
   FAIL  crossings    5 of 6 items passed
           fail reset/rst_n: reg_rst_n to u_hub.access_addr[0]: stage 1 of 2
           (u_hub.access_addr[0]) must feed one flip-flop of its own clock and nothing else
   after (b9de514):
   PASS  crossings    6 of 6 items passed, 75 s

ECO strips (design review R36)
------------------------------

The tree step's balance report on 174db91 (registers' mean arrival against
each slice's, pin arrival plus the insertion delay of its timing view):

::

   clock balance at slow: top registers 397.5 ps
     u_slice_0 ... offset +24.3 ps   u_slice_1 +13.9   u_slice_2 +26.6
     u_slice_3 +23.7                 u_slice_4  +5.2   u_slice_5 +27.1
   clock balance at fast: top registers 264.2 ps
     u_slice_0 +19.0   u_slice_1 +3.6   u_slice_2 +20.2
     u_slice_3 +18.5   u_slice_4 -0.1   u_slice_5 +20.7

The tree builder spends skew on timing up to its bound of 30 ps, and
clocked the outer slices 20 to 27 ps late, which helps setup into them
but takes the same from the hold of the receive ports. The top's setup
margin (+102.9 ps in run 10) needs no such skew. With the top's bound at 10
ps (the slice keeps 30) and the balance step delaying the early slices to
3 ps past the mean at SS, the routed top reads:

::

   clock balance at slow: top registers 463.3 ps, offsets +4.8 to +8.8 ps
   clock balance at fast: top registers 315.9 ps, offsets -6.4 to +4.2 ps

The top's registers are clocked 66 ps later than before, which the
scan enable's budget pays (setup +35.7 ps in the flow, from +102.9).
Hold repair then moved to the transmit ports: the global-route step put
1,551 hold buffers in, about 90 of them on ``tx3`` and ``tx4`` port nets
in the north strip, for a margin of 10 ps over a slack that was already
+5.4 ps. The PHY nets between the pins and their port buffers are now kept
from repair as those at the slice pins were, and the three repair
buffers that had taken the place of the ``rx3`` to ``rx5_boundary`` port
buffers are counted as the port buffers that they are: the layout check
now takes the one buffer on a port's net as its port buffer, whatever its
name, and a second buffer in the chain is a new bad case.

::

   python3 scripts/check_layout.py --level rockwood --def build/rockwood/final.def
   before: FAIL eco-strips: 324 other cells in the strips (hold23120, hold23121, ...)
   after:  PASS eco-strips: north 25.11 um and east 25 um strips hold 1,686 port buffers and no other cell

Flow figures of the routed top: setup +35.7 ps, TNS 0, hold +8.4 ps;
global route leaves 31 gcell edges over their adjusted capacity, each
with free tracks; detailed routing ends with 0 violations; 29,571 cells,
3,707 um2 of cell area, SLVT 14.0%.

Flat timing (``make flat-timing``, both routed netlists and their
extracted wires): func setup +5.9 ps at SS (inside the slices), +39.5 ps
into slice 5, hold +3.9 ps at FF overall, +9.9 ps into slice 5 and +13.6
ps into the macros; shift passes.

Top sign-off
------------

::

   SIGNOFF FAIL rockwood (not signed off): 25 passed; failed: gatesim, ir, record;
     open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=11266 die_area_um2=2.9275e+05 cell_area_um2=3706.8
     wire_length_um=9.3514e+05 power_mw=10.043 period_ns=0.85333
     setup_slack_ns=0.025084 hold_slack_ns=0.008715

   pass setup/func/SS: 0.025084 ns, scan_en to u_hub.reg_rdata[2]$_SDFFE_PP0P_/SE
   pass hold/func/FF: 0.008715 ns, scan_in[25] to u_hub.hold_wdata[0]$_SDFFE_PP0P_/SI
   pass slew/func/TT: 34.793 ps (at most 60)
   pass port_skew/func/SS/clk: 0.0075677 ns (at most 0.042667)
   pass drop/VDD: 0.77343 % (at most 1.5)   pass drop/VSS: 0.70386 % (at most 1.5)
   pass total: 10.04 mW on the run test=workload, mode func, corner TT
   pass lines: 100 %, 1262 of 1262       pass branches: 100 %, 290 of 290
   PASS  drc   3 of 3 items passed (the deck ran on 594 of the die's 2967 windows)
   PASS  lvs   7 of 7 items passed
   OPEN  mutants  fail all: 66.667 % (at least 85), 20 of 30 caught
   OPEN  levels   fail port_slice: no run of its own has judged this GDS

Gate-level runs (the synthesized and the final netlist, every bench run
from three random starts and from all ones), IR drop and the record
failed only on their pending rows, which this run emptied; the rows were
removed. Every other check passed: lock, size, structure, design,
crossings, equivalence, parasitics, electrical rules, slack in both modes
and all three corners, placement, corners, power grid, RTL, coverage,
macros, LVS, bench, clocks, constraints, exceptions, SDC, power, routing,
DRC and goals. The DRC deck judges a drawn sample of the top's windows
(594 of 2,967) and leaves out the markers of 15 rules that stock blocks
break too, as the command's own notes say.

Mutants were drawn on the bench of 174db91 (20 of 30, control 17 of 20).
The bench was then sharpened (f7b0a98); the top's mutant check on it is
recorded separately below once it has run. ``levels`` needs the slice's own
sign-off of this GDS, which runs after this record.
