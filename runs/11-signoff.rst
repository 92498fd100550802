Run 11: sign-off of both levels
===============================

The builds of run 10 were signed off with ``signoff run
signoff/port_slice.toml -j 4 --record`` (about 95 minutes) and ``signoff run
signoff/rockwood.toml -j 4 --record``, the two side by side. The
testbench was being shortened in the same working tree while these runs
read it, and the copy that their bench, gate-level, coverage and mutant
checks compiled did not build. Those checks were run again from a clean
checkout of commit f2cbff7, which holds the shortened testbench, against
the same layouts, each with ``--only`` and an output folder of its own.

Slice
-----

::

   SIGNOFF FAIL port_slice (not signed off): 21 passed; failed: coverage, power, ir;
     open: bench, mutants, gatesim, size
   figures: synth_cells=82626 die_area_um2=31725 core_area_um2=30947 cell_area_um2=16843
     wire_length_um=7.3296e+05 power_mw=90.866 period_ns=0.85333 setup_slack_ns=0.001713
     hold_slack_ns=0.001708

   pass setup/func/SS: 0.001713 ns (at least 0), rx_data[44] to u_adapter.rx_data_q[44]$_DFF_P_/D
   pass slew/func/TT: 36.455 ps (at most 60); 0 of 24382 pins over
   pass drop/VDD: 0.42429 % (at most 0.5), 2.97 mV at u_mapper.g_bank[1].u_bank.u_macro
   pass drop/VSS: 0.40214 % (at most 0.5), 2.81 mV at u_mapper.g_bank[0].u_bank.u_macro
   pass lines: 99.363 % (at least 90), 1092 of 1099 covered
   pass branches: 98.268 % (at least 90), 227 of 231 covered

Coverage, power and IR drop failed only on their pending rows, which the
rebuilt adapter and the passing workload had emptied, and the rows were
removed. The slice's size stays open at 82,392 cells against 56,000. DRC,
LVS, equivalence, crossings, timing in both modes and corners, electrical
rules and the power grid passed. The tightest setup path is the receive
register at the pin, whose budget the slice shares with the top.

The checks that read the testbench, run again on commit f2cbff7:

::

   signoff run signoff/port_slice.toml --only bench,coverage,gatesim --out build/so_slice_bench
   FAIL  bench        10 of 11 items passed
           fail pending/*: nothing fails under the pending row port_slice:bench: remove the row
   FAIL  coverage     3 of 4 items passed
           fail pending/*: nothing fails under the pending row port_slice:coverage: remove the row

Every bench run ended in BENCH PASS, the seven together in 25.7 s of
simulation against the limit of 40 s, and the workload printed ``FIGURE
throughput_gbps 1800`` over 12,817 cycles. The gate-level runs on the
synthesized and final netlists passed (14 of 15 items, the 15th being the
emptied pending row).

Top
---

The top's checks that had ended when this record was written:

::

   FAIL  crossings    5 of 6 items passed
           fail reset/rst_n: reg_rst_n to u_hub.access_addr[0]: stage 1 of 2 (u_hub.access_addr[0])
           must feed one flip-flop of its own clock and nothing else
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row rockwood:slack: remove the row

Setup, hold, electrical rules, equivalence, placement, the power grid and
the macros passed. The slack row was removed, since the scan enable of run
10 now meets timing with its own budget. The crossing failure is new. The
hub's RTL and the top's constraints have not changed since run 06, whose
crossing check passed, and the 84 flops that the check now takes for the
first stage of a reset synchronizer are the hub's clk-domain holding and
handshake registers. Its cause was not
found in this run, and it stands in the pending list. On the shortened testbench (``--only bench,coverage,goals``, out folder
``build/so_top_bench``) the top's bench passed in 25.5 s, coverage reached
99.4% of lines (1,255 of 1,262) and 97.2% of branches (282 of 290), and the
throughput goal of 1,800 Gb/s was met.

The full run of the top was ended by the machine running out of memory
after about 90 minutes, with the checks above done and routing, DRC, LVS,
the clock, SDC and exception checks, power and IR drop not yet reported.
Those were started again on their own from the clean checkout, and by
the time of this record routing, LVS, clocks (16 of 16 items), SDC,
constraints and exceptions had passed. DRC had not reported. The top's
power passed with each slice counted at 90.87 mW, and IR drop had not
reported.
