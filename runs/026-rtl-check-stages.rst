Run 26: the derivative's RTL check on its stage layouts, and runs left open by run 25
===================================================================================

No design, constraint or flow file changed. The layouts are those of run 25 (release 2.3, final.def a65fd0d3; release 3.3, final.def f4498253), built at commit 814c60f.

RTL check on the derivative's stages
------------------------------------

Sign-off's RTL check was run alone (``signoff run ... --only rtl -D cells=kit``, each with its own ``--out``) on configurations outside the project that differ from ``signoff/okenite64.toml`` only in ``files.def``::

    layout                               verdict   registers reported as differing
    build/flow64/placed.def              PASS      none (275 s; 156 of 62,108 points rest on 20,000 random cycles)
    build/flow64/cts.def                 FAIL      165 of 19,648
    build/flow64/routed.def              FAIL      165 of 19,648
    build/flow64/eco.def                 FAIL      165 of 19,648 (256 s)
    final.def, one tie cell renamed      FAIL      165 of 19,648

The same 165 glyph cache registers fail each time: ``g_set[3].current``, ``g_set[3].previous``, ``alloc_fail``, ``push_*`` and ``write_back_*``. The cause therefore comes in with the clock tree stage, which builds the trees and repairs timing after them. It is not found yet.

What was looked at and ruled out:

* The equivalence tool proves the final netlist (``build/flow64/final.v``) equal to ``rtl/`` at 16 sets with registers free, as CI's ``make equiv-derivative`` does for the placed netlist: ``Verdict: EQUIVALENT``.
* The post-route stage added one tie cell whose instance and net names begin with a register's name (``u_core.u_glyph_cache.write_back_key[3][14]$_DFFE_PP__7201_190``, driving the reset pin of ``write_back_key[0][1]``). A copy of final.def with that cell and net renamed fails the same way, and the cell is absent from cts.def, which fails too.
* A script written for this run and not kept evaluated the next-state logic of ``g_set[3].current[0..3]``, ``alloc_fail`` and ``g_set[2].current[0]``, and the enable, test enable and reset pins of set 3's clock gate and registers, in placed.v and final.v with the register outputs and inputs cut and set at random: 3,000 draws gave no difference. It was seen to report differences when the two sides were crossed. Its run over all 165 registers did not end in 25 minutes and gave no answer.
* The hit select of set 3's write-back register was traced by hand in both netlists: the timing repair rebuilt its inverter tree, and the mux of ``g_set[3].current[0]`` still takes the write-back value when ``write_back_valid`` is set with ``write_back_set`` 3.

The check names ``g_set[3].previous`` without a bit index, where the netlist holds ``g_set[3].previous[0]`` to ``[3]``; this was not followed up. The row ``okenite64:rtl:registers`` of ``signoff/pending`` stays open, and is not a tool row, because nothing here shows the check to be wrong.

Runs that run 25 left open
--------------------------

* The kit's extra DRC rules on release 3.3 (``make drc-extra RELEASE=3.3``): ``PASS drc 3 of 3 items passed, 3866 s``, 0 markers; 1,071 markers inside the pads' black boxes, where a bond pad meets its I/O cell, are not counted, as in the earlier runs.
* The own scripts' planted faults (``make checks-faults`` and ``make checks-faults RELEASE=3.3``): ``9 passed, 0 failed`` on each level; every check fails on its planted fault.

Not run: the release run, revision 0.1.3, the hand-off views, and any new layout. The grade's clock-path slew and host link reset assertion misses and the utilization misses are unchanged and open (``signoff/pending``).
