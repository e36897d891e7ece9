Run 27: release 2.4, the grade with its long clock net split
============================================================

Commits dc7b3ad (flow) and the release commit after it. Path groups of the 0.1.4 run: ``027-path-groups-kit.rst`` (written by ``make path-groups``). The RTL is that of commit d8bd813, as for releases 2.3 and 3.3.

Cause
-----

On release 2.3's layout one ``sg13g2_buf_8`` of the gated clock tree of compositor slot 1 (``clkbuf_3_0__f__001198_`` at x 1,047 um, net ``clknet_3_0__f__001198_``) drove four leaf buffers in two groups, at x 555 um and x 1,533 to 1,590 um. The router took the net east to x 1,444 um on Metal5 and back west along one track to x 556 um: 1,704 um of wire. The four leaf inputs read 0.2862 ns (cell Liberty 0.1.4) and 0.2836 ns (0.1.3) at the slow corner in both modes on the post-route stage's copy of sign-off's parasitics, over the constraints' 0.232 ns clock-path limit. The tree builder had priced the net at 0.165 ns on placement estimates, among many nets of 0.160 to 0.168 ns that route well, and the repair commands leave clock nets alone.

Change
------

The post-route stage (``flow/eco.tcl``) now finds clock nets with a load pin over its slew limit, groups each net's loads by single linkage within ``clock_split_reach`` (200 um, ``flow/setup.tcl``), and places an ``sg13g2_buf_8`` midway between the driver and each group whose centre lies farther than that. The timing repair after it sees the new delays. On the grade it split the one net::

    eco: clock net clknet_3_0__f__001198_ split, buffer clock_split2 at (804.3, 643.6) um for 2 loads 594.2 um from the driver
    eco: clock net clknet_3_0__f__001198_ split, buffer clock_split4 at (1307.0, 680.4) um for 2 loads 538.3 um from the driver
    eco changes: 130 cells added, 5 resized, 0 moved, 0 removed, 267 nets rerouted

(release 2.3: 128 cells added, 5 resized, 264 nets rerouted). The stage's timing sessions (``flow/eco_timing.tcl``) now report the worst slew over every input pin of the clock nets, pads and bond pads left out, and the stage's table (``flow/eco_library_table.py``) fails where it is over the clock-path limit in either mode. ``build/flow135/eco/figures.rst``, tree pin slew before and after the stage (setup and hold after it equal release 2.3's to 0.1 ps)::

    0.1.3 func/shift  slow +0.2836 -> +0.2169   typ +0.2167 -> +0.1387   fast +0.1759 -> +0.1006
    0.1.4 func/shift  slow +0.2862 -> +0.2178   typ +0.2195 -> +0.1404   fast +0.1789 -> +0.1022

``make eco-tree-slew-fault`` gives the table the routed layout ahead of the split as the layout after the stage, and it fails as it should::

    eco_library_table: MISS platform func slow: clock tree slew 0.2836 ns over 0.232 at clkbuf_leaf_0__001198_/A
    eco_library_table: MISS platform shift slow: clock tree slew 0.2836 ns over 0.232 at clkbuf_leaf_0__001198_/A
    eco_library_table: MISS kit func slow: clock tree slew 0.2862 ns over 0.232 at clkbuf_leaf_0__001198_/A
    eco_library_table: MISS kit shift slow: clock tree slew 0.2862 ns over 0.232 at clkbuf_leaf_0__001198_/A

Layouts
-------

* Release 2.4 (grade): ``build/flow135/final.def`` sha256 5bf6dace..., ``final.gds`` 2c40daef.... The stages up to routing gave release 2.3's layout again: a build of commit 8708aca at the start of this run ended at ``final.def`` a65fd0d3, release 2.3's checksum.
* Release 3.3 (derivative): a full rebuild with this flow ends at ``final.def`` f4498253, release 3.3's checksum. Its post-route stage finds no clock net over its limit (``eco: 0 clock nets over their slew limit before the split``); its worst tree pin reads 0.2039 ns at the slow corner.

Sign-off of release 2.4
-----------------------

Under revision 0.1.4, the whole run (``signoff/okenite135_main.toml -D cells=kit``), with the extra DRC rules run beside it::

    PASS  electrical   (slew/func and slew/shift at slow, typical and fast: 0 pins over)
    PASS  lvs          24 of 24 items passed, 3574 s
    PASS  drc          3 of 3 items passed, 4897 s
    SIGNOFF PASS okenite135-kit: 32 passed; not applicable: rebuilt, levels

Setup +0.067 ns (func, slow) and +2.514 ns (shift), hold +0.0298 ns in both modes, latency 3.60 ns, skew 0.424 ns, clock-pin slew 61 ps at typical, power 63.5 mW on the busy line and 56.0 mW on the cold-cache line: release 2.3's figures. The bench runs took 96 s together, with the extra DRC rules and the derivative's GDS merge running beside them. CI's runs of the bench with nothing beside them took 84 s for the grade and 98 s for the derivative (below).

Under revision 0.1.3 only the timing checks ran (``--only parasitics,slack,clocks,electrical``)::

    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 221 s
    PASS  slack        39 of 39 items passed, 222 s
    PASS  clocks       19 of 19 items passed, 408 s
    SIGNOFF PARTIAL okenite135-platform (not signed off): 4 passed

with setup +0.292 ns and hold +0.0458 ns. The whole run under 0.1.3 was not made.

The items ``okenite135-kit:electrical:slew/func/slow_1p08V_125C`` and ``okenite135-kit:electrical:slew/shift/slow_1p08V_125C`` pass in the whole run under 0.1.4, and ``okenite135-platform:electrical:slew/func/slow_1p08V_125C`` and ``okenite135-platform:electrical:slew/shift/slow_1p08V_125C`` in the partial run under 0.1.3: no pin over its limit, none of the four leaf inputs that release 2.3 held over 0.232 ns.

Own scripts:

* 0.1.4 (``make own-checks``): 8 passed, 1 failed, the utilization (58.2%, a listed miss). ``clock_slew: PASS``, worst 0.2178 ns of 0.232 at ``clkbuf_2_0_0__001223_/A`` (slow) in both modes.
* 0.1.3 (``make own-checks CELLS=platform``, on the partial run): ``clock_slew: PASS``, worst 0.2169 ns at the same pin; scan shift, X propagation, pixel insertion, TopMetal2 spacing and crossing bounds pass; utilization misses as listed; the two drop and electromigration scripts cannot run, because the partial run holds no drop result and no cold-cache run was made.
* Link reset assertion (``make reset-assertion``, 0.1.4): host link -0.366 ns at 20 scan converter endpoints, pixel link +0.809 ns, as on release 2.3. Not changed here.

The kit's extra DRC rules on release 2.4's GDS (``make drc-extra``), run beside the sign-off run: ``PASS  drc  3 of 3 items passed, 10307 s``, 863 rules, 0 markers; 1,071 markers inside the pads' black boxes, where a bond pad meets its I/O cell, are not counted, as in the earlier runs.

Spare reach (``make spare-reach``): 167 whole groups, farthest register 127.2 um, as on release 2.3. The post-route stage against sign-off under 0.1.4 (``make eco-correlation CELL_REVISIONS=kit``): within 0.8 ps of hold and 13.5 ps of setup at every mode and corner.

Not run: the release run on a clean checkout, the whole run under 0.1.3, the cold-cache line under 0.1.3 and the hand-off views of release 2.4. The host link reset assertion miss, the utilization misses and the derivative's items are unchanged and stay open (``signoff/pending``).

CI
--

``.ci/run`` in a clean clone of commit 6c6d533, with an empty home and the machine's PATH, PDK_ROOT and FLOW_HOME: ``12 passed, 0 failed`` in 19 minutes. Its bench runs took 98 s (derivative) and 84 s (grade) in all.
