Runs 11 and 12: two release attempts
====================================

Both runs are ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone with an empty build folder, after the closure changes of this round: the post-route ECO stage, the clock-path slew limit of 0.232 ns in both modes, the narrowed shift-mode reset exception and the Liberty views written from sign-off's SPEF with propagated clocks (the record of run 13 describes each). Each failed on one item, and each fix went into the next run.

Run 11: hold on a scan input
----------------------------

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 41be08c, failed sign-off's slack check on one endpoint, and was stopped there::

    FAIL  slack        38 of 39 items passed, 152 s
            fail hold/shift/fast_1p32V_m40C: -0.02936 ns (at least 0), host_data[7] to
            u_core.u_glyph_cache.g_set[6].key[2][4]$_DFF_PN0_/SCD; 1 of 33822 endpoints miss

The path is the scan input of chain 7 into its first register. The flow read it at +0.032 ns, above the ECO stage's hold margin of 0.02 ns, so the stage left it. Sign-off times the fast corner with 0.88 times the nominal capacitance of the extraction rules, while the flow extracts nominal wires at both corners, and on this path that made 61 ps. The ECO stage now repairs hold to 0.1 ns, the margin of the routing stage. On the same routed database it added 204 hold buffers and rerouted 404 nets in 20 seconds, with no router or antenna violation, and sign-off's slack check then passed with hold at +0.065 ns in both modes. The recorded figures were renewed on that layout (``--only bench,size,placement,routing,power,slack,constrained,exceptions --record``) before run 12.

.. list-table:: The ECO stage on the routed database of commit f34780e (flow extraction)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func slow / shift slow
     - +1.153 / +3.172 ns
     - +1.153 / +3.172 ns
   * - hold WNS, func fast / shift fast
     - +0.066 / +0.032 ns
     - +0.100 / +0.100 ns
   * - hold WNS, func slow
     - +0.134 ns
     - +0.206 ns
   * - slew, capacitance and fanout violations (pads, bond pads and SRAMs left out)
     - 0, 0, 0
     - 0, 0, 0
   * - cells added, resized, moved; nets rerouted
     -
     - 204, 3, 0; 404

``make eco-fault`` plants a setup and a hold miss on a copy of the routed database: the worst core path through logic is slowed by downsizing seven cells, and the six hold buffers before ``u_pixel.de_in`` are removed. The stage must see both misses and repair them::

    fault: 7 cells downsized or delayed, core_clk setup slack at slow -0.225 ns at u_core.u_blitter.lookup_key[0]$_DFF_P_/D
    fault: hold buffers hold6076, ..., hold1615 removed before u_core.u_output_stage.u_pixel.de_in$_DFF_PN0_/D, hold slack at fast -0.802 ns
    eco setup WNS slow:                 -0.236 ns -> 0.289 ns
    eco hold WNS fast:                  -0.838 ns -> 0.100 ns
    eco changes: 209 cells added, 9 resized, 1 moved, 6 removed, 431 nets rerouted
    planted setup and hold misses found and repaired

Run with an empty edit, the same target fails ("setup at the slow corner met before the repair").

Run 12: electromigration beside a clock inverter
------------------------------------------------

The second release run, on commit f34780e, took 63 minutes and gave::

    SIGNOFF PASS okenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own drop and electromigration script then failed on both marked lines, and the other six scripts passed::

    em: FAIL, ... VSS worst 79.0% of the limit on Metal1 at (584.4, 1380.2), 2 of 530403 segments over 70% ...
    em_cold: FAIL, ... VSS worst 79.7% of the limit on Metal1 at (584.4, 1380.2), 3 of 530403 segments over 70% ...

The segment is the VSS rail under ``clkbuf_5_0_0__000818_``, a 16-drive inverter at level 5 of the core tree, which drew 50.5 uA through its supply pin at the busy line's power. Two 8-drive clock buffers share the same rail within 8 um. The tree of run 9 had its worst segment at 64.0% (VDD, cold-cache line), but the clock-path limit and the leaves' slew aim gave a tree with 144 inverters of drive 16, against 97 before.

The tree is now built from drive strengths up to 8 (``set_dont_use`` around ``clock_tree_synthesis``). On that layout, timed by sign-off with ``--only power,ir,slack,clocks,electrical``, the worst segment is 55.5% (VSS, busy line) and every other figure passes:

.. list-table:: The clock tree with and without 16-drive cells, sign-off figures
   :header-rows: 1

   * - figure
     - run 12
     - drive up to 8
   * - worst EM segment at 1.25 ×, busy line
     - 79.0% (VSS, Metal1)
     - 55.5% (VSS, Metal1)
   * - setup, func slow; hold, fast
     - +1.020 ns; +0.065 ns
     - +1.076 ns; +0.055 ns
   * - clock-pin slew at typical, skew, latency
     - 56 ps, 0.240 ns, 2.17 ns
     - 57 ps, 0.423 ns, 2.83 ns
   * - power, busy line
     - 53.39 mW
     - 52.54 mW
   * - worst clock-path slew (own)
     - 0.2308 ns at ``u_pad_vid_clk_out/c2p``
     - 0.2308 ns at ``u_pad_vid_clk_out/c2p``

The smaller drivers cost the core tree 0.65 ns of latency and raised its skew from 0.24 to 0.42 ns, which the setup and hold slack above already include. The pixel insertion stays at 2.331 ns (slow), and the routed utilization rises to 51.2% (own scripts on the same layout). The recorded figures were renewed on that layout before run 13.
