Run 19: release 2.0's open runs
===============================

Three items that release 2.0 left open were runs or tests rather than changes: the kit's extra DRC rules on its GDS, release 1.3's release sign-off from the tree that builds 2.0, and a test that sees an SRAM selected while idle. None of them changed the released layouts. The sign-off runs below were started from commit 2bd715d, the tree of release 2.0 with the derivative's lock copy and the extra-rule configuration of release 2.0 added.

The kit's extra DRC rules on release 2.0's GDS
----------------------------------------------

``signoff run signoff/drc_extra135.toml --only drc -D cells=kit`` (what ``make drc-extra`` runs for release 2.0, with every time-out stretched six times) checked ``build/flow135/final.gds`` (sha256 75cdfc44..., release 2.0's) in the project's checkout. It ran beside release 1.3's sign-off and finished after 104 minutes::

    PASS  drc          3 of 3 items passed, 6224 s
            note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. list-table:: Decks of the run, rules as categories of each deck's report, time from each deck's log
   :header-rows: 1

   * - deck
     - rules
     - markers
     - time, s
   * - main rules: front end, back end, wells
     - 41, 541, 9
     - 0; 1,071 ``Pad.fR`` markers inside the pads' black boxes, which sign-off does not count; 0
     - 509, 693, 396
   * - density
     - 7
     - 0
     - 2,329
   * - extra0 (wells, active, poly, implants, contacts and the other front-end extra rules)
     - 179
     - 0
     - 5,915
   * - extra1 to extra4 (latch-up ``LU.a``, ``LU.d``, ``LU.d1``, ``LU.c`` and ``LU.c1``)
     - 1, 1, 1, 2
     - 0
     - 467, 1,386, 1,779, 2,140
   * - extra5 (metal and via enclosure, area and fill rules of Metal1 to TopMetal2)
     - 88
     - 0
     - 1,267

Each of the 272 extra rules reads 0 markers. The tail of each extra deck's log::

    extra0: Number of DRC errors for maximum rule set: 0
            KLayout DRC run for maximum ruleSet completed in 5914.87 seconds
    extra1: Rule LU.a: 0 error(s)
    extra2: Rule LU.d: 0 error(s)
    extra3: Rule LU.d1: 0 error(s)
    extra4: Rule LU.c1: 0 error(s)
    extra5: Rule Slt.h4: 0 error(s)
            Number of DRC errors for maximum rule set: 0

Release 2.0 is therefore clean under every deck of the kit, and no release 2.0.1 is needed.

Release 1.3's release sign-off from this tree
---------------------------------------------

``make signoff RELEASE=1.3 SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 2bd715d with an empty build folder. The clone rebuilt releases 1.0 to 1.3 to ``eco_metal.gds`` with run 17's checksums (``eco_metal.def`` 47962db2, ``eco_metal.v`` 76d413ac, ``eco_metal.gds`` 7ec4587f) and ran both cell revisions side by side, while the extra-rule run above and other work shared the machine. Neither revision's first run counted:

- the run under revision 0.1.3 was stopped by the kernel for lack of memory after its slack check (``Out of memory: Killed process ... (python3)``, anon-rss 9.8 GB), so it gave no verdict, and the power, own-script and path group steps after it could not read its report;
- the run under revision 0.1.4 ended ``SIGNOFF FAIL okenite-kit: 29 passed; failed: equiv`` with ``error registers: 35 of 16306 registers' next states are undecided: u_core.u_blitter.u_compositor.round_product[0][10] ...``, after 1,071 s of proof at a load of up to 46 on 15 cores. The same proof passed in run 17.

Each revision then ran again on its own, in the same clone and on the same layout, with ``signoff run signoff/okenite.toml -D cells=CELLS -D layout=eco_metal --release`` followed by ``make own-checks`` and ``make path-groups``, at a load of 4 to 20 and with no other sign-off run beside it but the tail of the extra-rule run::

    SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 839 s (0.1.3); 634 s (0.1.4)
    PASS  frozen       11 of 11 items passed (both)
    PASS  drc          3 of 3 items passed (both; the extra rules not run, a release of over 10,000 cells)
    PASS  lvs          24 of 24 items passed (both)
    own scripts: 9 passed, 0 failed (both)
    readback: PASS, 5 of 5 read-backs agree (views of the first run, revision 0.1.4)

Every figure that run 17 recorded in ``runs/signoff.csv`` reads the same in both runs: setup +0.672 and +1.070 ns, hold +0.020 and +0.078 ns, power 52.92 and 52.59 mW, 52,728 synthesized cells, 86,088 timed endpoints, 5.398 m of wire. The twelve runs took 29.1 s (0.1.4) and 34.1 s (0.1.3) of simulation. The cold-cache line's power and drop of the first run passed under both revisions.

The SRAM select check
---------------------

The specification (section Memories) selects an SRAM only in a cycle that carries an access. Control mutant 107, which selects the outline store's SRAM in every idle cycle, survived because no pin shows it. The bench stays outside the design, so a ``bind`` to the SRAM cells failed sign-off's design check (``bench/inside: 1 places where the bench reaches inside the design``). The check therefore lives in the bench's own simulation models of both SRAM cells (``tb/sram_models.sv``), which the configurations name as the cells' model, so that the RTL, both netlists and every mutant simulate with them. Each selected SRAM must read or write, and a read must find a word written earlier in the run. The wrappers derive ``A_REN`` from the select, so an idle select shows as a read, and an idle select from power-up reads words that nobody has written. Each model counts itself, and the bench fails a run unless exactly eleven SRAMs ran the check.

.. list-table:: The check on the design, the mutant and planted faults
   :header-rows: 1

   * - run
     - result
   * - ``okenite135``: design, bench, gatesim (RTL, synthesized and final netlists, three random starts and all ones)
     - 14 of 14, 17 of 17, 24 of 24 (96 runs, each ``SRAMs under the select check: 11``)
   * - ``okenite``: design, bench
     - 14 of 14, 17 of 17
   * - ``okenite135``: mutants
     - 30 of 30 and 20 of 20 (before: 19 of 20); 107 caught by ``underrun``: ``u_core.u_outline_store.u_sram.u_macro selected to read word 511, which was never written (at 425.9 ns)``
   * - ``make sram-select-fault``: line buffers selected in every cycle, a select with neither read nor write, models that do not count themselves
     - ``PASS faults 3 of 3`` (each fails the bench), 89 s

The check sees an idle select only while the word it reads has not yet been written, so an idle select that starts later, on written words, would pass. The testbench README lists this among what is not checked.
