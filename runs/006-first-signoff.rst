Run 6: first whole sign-off run
===============================

``signoff run signoff/okenite.toml`` on the routed layout of run 5 (the flow of commit 96e0c34 on the RTL of 3a45318), with the sign-off configuration as it stood then. It took about 90 minutes, most of it in the DRC decks (extra rules on one core). The verdict was SIGNOFF FAIL, with 26 checks passing and four failing, and ``record`` unable to run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, coverage, mutants, gatesim
     - pass (coverage 99.7% of lines, 99.5% of branches; mutants 100% general, 95% control)
   * - equiv, rtl, structure, size
     - pass (52,719 synthesized cells, 50,560 logic cells)
   * - placement, macros, grid, routing, antenna, lvs
     - pass (0 router violations, LVS clean)
   * - slack, clocks, corners, parasitics
     - pass; worst setup +1.037 ns (func, slow), worst hold +0.050 ns (func, fast); clock skew 0.339 ns, latency 2.30 ns, slew 68 ps
   * - power, ir
     - pass; 46.0 mW over the cold-cache line, 0.21% (2.5 mV) static drop against the 1.6% limit
   * - crossings
     - fail; the raw reset pads reached registers through a consensus term in the synthesized reset bypass
   * - drc
     - fail; 63,741 fill markers (AFil.b, GFil.c, M2Fil.h, M3Fil.h)
   * - electrical
     - fail; the 33 output pads' own limits (2.1 pF, 1.2 ns) against the 5 pF board load
   * - sdc
     - fail; port budgets restated against the pin edge exceed the written ones by the clock insertion
   * - record
     - cannot run; runs/signoff.csv has no row yet

Some report lines::

    crossings reset/rst_n: rst_n to u_core.g_bank[0].u_bank.rd_ready: stage 1 of 2 (u_core.g_bank[0].u_bank.rd_ready) must feed one flip-flop of its own clock and nothing else
    drc rule/AFil.b: 31869 of 'Min. Activ:filler space = 0.42' at (1490.00, 110.07) in okenite_chip
    electrical slew/func/slow_1p08V_125C: 33 pins over; worst u_pad_host_ready/pad 2.084 ns (at most 1.2)
    sdc input_delay/func: host_data[0] ... [3.252, 13.25] ns against the pin edge at slow_1p08V_125C (min at most 2, max at least 12)

What followed. The reset bypass is now one mux cell behind ``reset_sync``, kept by synthesis, and the crossings check passed on a placed copy (5 of 5 items). The output pads' board-facing pins are listed under ``[[timing.macro_pin]]``, and ``--only electrical`` on the same layout then passed (19 of 19). The fill markers lie along the seam of the fill tiles at x = 1490 um and in Metal2 and Metal3 windows around the spine, and need the fill script changed. The port-budget restatement is not understood yet. Each stays in ``signoff/pending`` until the layout is rebuilt and run again.
