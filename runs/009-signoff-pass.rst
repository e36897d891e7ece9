Run 9: whole sign-off from a clean checkout, SIGNOFF PASS
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 3627ed4, with an empty build folder. The clone rebuilt synthesis and every layout stage to GDS in 16 minutes, and then ran the whole sign-off (100 minutes, with the DRC decks finishing last), the cold-cache line's power and drop, the project's own scripts and the hand-off views. The layout is the first whole one on the 2,240 um core, with the scan enable buffers of run 8.

Verdict::

    SIGNOFF PASS okenite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The lock check had nothing to compare in the clone, which holds the project alone. It passes in the project's own checkout, where CI runs it. Nothing failed, so no failure class is left open. The bench printed one note: its eight runs took 44 s together on the loaded machine, over the 40 s that keep gatesim and mutants quick.

.. list-table:: Worst paths of sign-off's slack check
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +1.088 ns, ``vid_fld`` to ``u_pixel.fld_in``
     - +0.240 ns, bank 0 address register to its SRAM's ``A_ADDR[1]``
   * - func, typical
     - +2.182 ns, ``vid_fld`` to ``u_pixel.fld_in``
     - +0.134 ns, walker 2 lane 1 ``word_ahead[48]`` to walker 1's ``word_current[48]`` (scan input)
   * - func, fast
     - +2.803 ns, ``vid_fld`` to ``u_pixel.fld_in``
     - +0.055 ns, ``u_channel_a.out_data[11]`` to walker 0 ``word_ahead[22]`` (scan input)
   * - shift, slow
     - +3.876 ns, ``rst_n`` to a blitter settings clock gate
     - +0.240 ns, as in func
   * - shift, typical
     - +6.197 ns, ``rst_n`` to a blitter settings clock gate
     - +0.134 ns, as in func
   * - shift, fast
     - +7.478 ns, ``rst_n`` to a blitter settings clock gate
     - +0.055 ns, as in func

The video outputs meet their budget against ``vid_clk_out`` with +1.354 ns of output setup (slow) and +0.453 ns of output hold (fast). Recovery and removal pass by 1.918 and 0.245 ns at least.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
     - from
   * - die, core
     - 3,000 × 3,000 um, 2,239.68 × 2,237.76 um
     - sign-off placement
   * - cells, area
     - 72,524 placed, 1.570 mm²; 52,749 synthesized
     - sign-off placement and size
   * - utilization of the core left by SRAMs, halos and pads
     - 50.7 %
     - own ``utilization``
   * - clock latency, skew, clock-pin slew
     - 2.18 ns, 0.309 ns, 67 ps
     - sign-off clocks
   * - SRAM clock lead over the mean core register, slow
     - 0.45 to 0.57 ns
     - tree stage log
   * - ``vid_clk_out`` tap lead, slow and fast
     - 2.07 and 0.95 ns
     - tree stage log
   * - pixel clock insertion from the pad, slow, typical, fast
     - 2.339, 1.501, 1.038 ns
     - own ``pix_insertion`` on sign-off's parasitics
   * - power, busy line (sign-off window)
     - 52.5 mW (pads 22.5, clock 11.8)
     - sign-off power
   * - power, cold-cache line
     - 46.1 mW (pads 13.9, clock 12.4)
     - ``make power-cold``
   * - static drop, busy and cold-cache line
     - 0.211 % and 0.223 %
     - sign-off ir
   * - drop at 1.25 ×, busy and cold-cache line
     - VDD 0.26 %, VSS 0.26 %; VDD 0.27 %, VSS 0.28 %
     - own ``em`` and ``em_cold``
   * - worst EM segment at 1.25 ×, busy and cold-cache line
     - 60.2 % and 64.0 % of the limit (VDD, Metal1), none over 70 %
     - own ``em`` and ``em_cold``
   * - TopMetal2 wide-line spacing
     - no place closer than 5 um
     - own ``tm2_spacing``
   * - scan chains
     - 16 chains of 171 to 1,135 registers shift through
     - own ``scan_shift`` on the final netlist
   * - control outputs after reset
     - none unknown in 21,935 samples, RTL and final netlist
     - own ``xprop``
   * - coverage, mutants
     - 99.7 % lines, 99.5 % branches; 30 of 30, 19 of 20 control
     - sign-off
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - sign-off
   * - wire length
     - 5.36 m, none on TopMetal1 or TopMetal2
     - sign-off routing

The own ``clock_slew`` script found no ``set_max_transition -clock_path`` in either mode's constraints and so had nothing to measure. The clock-pin slew target of 150 ps at the typical corner is judged by sign-off's clocks check (67 ps).

The one control mutant that survives (the outline store's SRAM selected while idle) cannot be caught from the pins, and sign-off keeps the bench out of the design. The testbench's README gives the details.

``build/views/`` holds the hand-off views of this layout: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and both modes' SDC.
