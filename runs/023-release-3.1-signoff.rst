Run 23: sign-off of release 3.1
================================

Run 22 laid out both shipped levels and signed off release 2.1, but release 3.1's DRC and LVS never ran to the end. This run signs off release 3.1 on run 22's layout under both cell revisions, as it stands in the project's build (``build/flow64/final.def`` sha256 6dea2ea9, ``final.gds`` merged from it), with the tree at commit d550699, whose RTL, constraints, flow and sign-off configuration are those of commit 9ac83a0. It also runs the planted-fault cases of the project's own scripts on both new layouts, runs the kit's extra DRC rules on the grade's GDS, and times the bench. Nothing in the design or the flow changed. Figures are under cell Liberty revision 0.1.4 unless named.

Memory
------

The first whole run of the derivative (``make``'s steps as ``make signoff RELEASE=3.1`` runs them after the layout: sign-off with ``--record``, the cold-cache line, the own scripts, the link reset assertion and the path groups) started with the grade's planted-fault cases beside it. Eighteen minutes in, the kit's extra DRC rules on the grade's GDS were started beside it as well. When the extra decks and the run's own DRC and LVS ran together, the kernel stopped the sign-off process (``Out of memory: Killed process ... (python3)``, anon-rss 16.9 GB) after 27 checks had passed, and the steps after it were stopped by hand. Its bench check had read 42 s. The second run had the machine to itself until its DRC ended. Its peak was 38.6 GB, while LVS and the DRC decks ran together, and the two extra-rule runs started afterwards side by side reached 39.7 GB before one of them was stopped. One sign-off or extra-rule run of this die at a time is what the machine holds.

Release 3.1 sign-off
--------------------

``signoff run signoff/okenite64.toml -D cells=kit --record``, alone, 78 minutes::

    PASS  routing      6 of 6 items passed, 1140 s
    PASS  rtl          7 of 7 items passed, 1258 s
            note: not a full proof: 155 of 59999 compare points rest on 20000 random cycles
    PASS  lvs          25 of 25 items passed, 2845 s
    PASS  drc          3 of 3 items passed, 4705 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS okenite64-kit: 30 passed; not applicable: rebuilt, levels, faults, record

DRC ran the kit's 863 rules and density with 0 markers (1,071 markers inside the pads' black boxes, where a bond pad meets its I/O cell, are not counted by sign-off). LVS compared 205,658 instances, 92,812 nets and 64 ports with no open, short or port fault. The 18 figures that ``--record`` wrote to ``runs/signoff.csv`` equal those of run 22's kit run on the same layout, so the file did not change: setup +0.183 ns (func) and +2.960 ns (shift) at the slow corner, hold +0.0299 ns at the fast corner in both modes, 59.5 mW on the busy line, 63,307 synthesized cells, the die area goal met at 10,445,824 um2 and the frozen pins and pin order unchanged. Coverage is 99.75% of lines and 99.50% of branches, and mutants 100% and 100%.

The steps after it, on this run's parasitics:

- Cold-cache line (``make power-cold RELEASE=3.1``): power and drop pass, 51.3 mW, drop 0.267%.
- Own scripts (``make own-checks RELEASE=3.1``): 8 passed, 1 failed, utilization being the miss (57.0% against 52%, a row of ``signoff/pending``). Scan 16 chains of 171 to 1,332 registers; no unknown control output after reset; pixel clock insertion 2.316 / 1.427 / 0.925 ns; drop at 1.25 times the peak 0.33% with the worst segment at 52.8% of its limit (VSS, Metal1, busy line); TopMetal2 spacing clean; worst clock-path slew 0.2133 ns at ``u_pad_pix_clk/p2c``; largest crossing bound 8.333 ns.
- Link reset assertion: host link +0.356 ns, pixel link +2.568 ns.
- Path groups: the same worst path in every group and the same exception endpoints as ``022-path-groups-64-kit.rst``, whose text differs from this run's output only in its generated header, so no new file is kept.
- Hand-off views (``make views RELEASE=3.1``) in ``build/views64``, read back 5 of 5 (``readback: PASS, 5 of 5 read-backs agree``); sta on the views gives sign-off's setup and hold at every mode and corner, and every board budget meets at each corner. The manifest names commit d550699.

Release 3.1 is signed off under revision 0.1.4. Under 0.1.3 run 22 ran its layout, timing and power checks alone (20 passed), and this run added the same steps on that run's parasitics (``CELLS=platform``): the cold-cache line passes power and drop at 50.97 mW; the own scripts pass 8 of 9, utilization being the miss, with pixel clock insertion 2.304 / 1.418 / 0.918 ns, drop at 1.25 times the peak 0.33% with the worst segment at 52.4% of its limit, and the worst clock-path slew 0.2127 ns; the link reset assertion passes with +0.476 ns (host link) and +2.685 ns (pixel link); and the path groups are in ``023-path-groups-64-platform.rst``. Once these had run, the whole sign-off under 0.1.3 ran alone, ``signoff run signoff/okenite64.toml -D cells=platform --record``, in 69 minutes::

    PASS  lvs          25 of 25 items passed, 2410 s
    PASS  drc          3 of 3 items passed, 4109 s
    SIGNOFF PASS okenite64-platform: 30 passed; not applicable: rebuilt, levels, faults, record

Its recorded figures equal run 22's 0.1.3 rows (setup +0.297 ns, hold +0.043 ns, 59.2 mW), and its bench check read 42 s. The own scripts, cold-cache line, link reset assertion and path groups above had read run 22's 0.1.3 parasitics, which this run wrote again from the same layout.

Planted faults on the new layouts
---------------------------------

Each own script must fail on its planted fault. On both levels, with the parasitics of each level's 0.1.4 sign-off (run 22 for the grade, this run for the derivative)::

    target                   release 2.1                          release 3.1
    make checks-faults       9 passed, 0 failed                   9 passed, 0 failed
    reset-assertion-fault    FAIL at 5 ns, worst -2.089 ns        FAIL at 5 ns, worst -2.877 ns
    spare-reach-fault        FAIL, 126.5 um against 100 um        FAIL, 137.1 um against 100 um
    check-ties-fault         planted faults found: 2 misses       planted faults found: 2 misses
    path-groups-fault        planted faults found: 8 errors       planted faults found: 8 errors

Bench time
----------

The bench's twelve runs read 42 s in the stopped run, 56 s in the whole 0.1.4 run and 42 s in the 0.1.3 run, where coverage, mutants and the netlist simulations ran beside it. The grade's bench check alone (``signoff run signoff/okenite135.toml --only bench``), with one routing check of the derivative's run on the machine, read 48 s. Each of the grade's runs timed alone from sign-off's build, in seconds of user time::

    cache_wrap 13.44   workload 6.80   commit 3.75   dr12_135 3.70   render 3.45   dr11 3.22
    resets 2.39        dr1 2.18        packets 2.13  reload 2.04     underrun 1.57 dr13 1.53

That is 46 s, over the 40 s that sign-off asks for. cache_wrap simulates 89 lines, 68 of them in the two fields of 34 lines that the field wrap needs: the prefetch rule takes a field's length from the field before it, and tile row 2 begins on line 32. The other eleven runs are the cases that earlier releases kept passing. A profile of the simulation spread its time over the design's evaluation, with no single part of the bench standing out, so nothing was changed. It stays a row of ``signoff/pending``.

CI
--

``.ci/run`` in a clean clone of commit 9c3b47a, with an empty home, beside the grade's extra DRC rules::

    ci-signoff-derivative 160 s, ci-signoff-grade 173 s, ci-model 2 s, unit 0 s, ci-place 27 s,
    ci-floorplan 49 s, check-floorplan-fault 23 s, equiv-grade 9 s, equiv-derivative 10 s,
    equiv-fault 18 s, early-grade 53 s, early-derivative 56 s
    12 passed, 0 failed

The kit's extra DRC rules
-------------------------

Sign-off's DRC runs the kit's main and extra rules together unless ``--release`` is given, which for a design of over 10,000 cells leaves the extra ones out. Neither run 22's sign-off of the grade nor this run of the derivative was a release run, so each ran them: both read ``ran 863 KLayout rules, density``, and each of their six extra decks ends with ``Number of DRC errors for maximum rule set: 0``. Run 22's record lists the extra rules as not run, but its grade run had run them. ``make drc-extra`` on the grade's GDS ran them again in a run of its own in 4,776 s, with the same result (``PASS  drc  3 of 3 items passed``, 0 markers). The derivative's ``make drc-extra`` would only have repeated this run's own decks on the same GDS, so it was stopped after 48 minutes.

Not run
-------

The release run on a clean checkout (``make signoff SIGNOFF_FLAGS=--release``) of either level, and the whole sign-off of release 2.1 under revision 0.1.3.
