Run 10: the release bars on run 9's layout
==========================================

``signoff run signoff/okenite.toml --release`` on the clean checkout and build of run 9 (layout of commit 3627ed4), with the configuration of commit ee27555 and the locked outline goal (die area at most 9,000,000 um²) copied in. The release bars run every check, count mutants by the design's own bench alone and hold the pending list empty of failures. The run took 50 minutes. DRC finished last (46 minutes), because the kit's extra rules are left out at a release of over 10,000 cells.

Verdict::

    SIGNOFF PASS okenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 559 s
            note: survivor 107 (control): rtl/outline_store.sv:42: 'wr_valid | desc_rd_valid' stuck at 1 ...
    PASS  drc          3 of 3 items passed, 2743 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s

The lock check had nothing to compare in the clone. The configuration lists no fault of its own, so the faults check had nothing to plant. Every recorded figure was within its tolerance of ``runs/signoff.csv``, as the layout was run 9's.

The run decided that the release bars add no failure to what run 9 passed, so the release run needs only the changes of the closure work: the post-route ECO stage, the clock transition limits and the narrowed shift exception (run 11).
