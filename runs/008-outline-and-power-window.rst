Run 8: power window, the outline from the utilization rule, and the scan enable's slew
======================================================================================

Three decisions came from partial sign-off runs (``signoff run --only``, each with its own ``--out``) between run 7 and the next whole run.

Power window
------------

On the layout of run 7 we measured the workload's busy line (four layers of hits while prefetched misses render) with ``--only power,ir -D window=busy_line``, beside the cold-cache line that run 7 had measured.

.. list-table:: The two marked lines on run 7's layout
   :header-rows: 1

   * - figure
     - cold-cache line (run 7)
     - busy line
   * - power
     - 45.7 mW
     - 52.1 mW
   * - pads
     - 13.9 mW
     - 22.5 mW
   * - clock
     - 12.0 mW
     - 11.4 mW
   * - core supplies (power less pads)
     - 31.8 mW
     - 29.5 mW
   * - static drop (sign-off ir)
     - 0.22 %
     - 0.21 %
   * - worst EM segment at 1.25 × (own ``em``)
     - 69.1 % of the limit
     - 67.5 % of the limit

The busy line draws more power, almost all of it in the output pads, whose current the drop check leaves out. The core supplies carry more on the cold-cache line. Sign-off's window is now the busy line, the higher power, and ``make signoff`` also measures the cold-cache line (``make power-cold``) so that the own drop and electromigration script judges both (``em`` and ``em_cold``).

Outline
-------

Run 7's routed cells took 1.566 mm², 52.2 % of the free core at 2,220 um. The rule of 52 % asks for at least 3.012 mm² of free core, a square core of 2,223 um with the SRAMs' keep-outs. We set the core to 2,240 um and the die to 3,000 um (derivation in the specification, section Floorplan and clocking). The first layout on it (commit 9b452e3) held 1.580 mm², 51.0 %.

Scan enable slew
----------------

On that layout ``--only slack,clocks,electrical,sdc,power,ir`` failed electrical only::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en/p2c 1.211 ns (at most 1.2)

The scan_en pad drove six video pad muxes directly, 2.3 mm away on the south and east sides, beside the first buffer of the scan enable tree. The resizer does not buffer a net toward dont_touch loads, and the muxes are dont_touch so that data and forwarded clock leave through the same cells. Run 7 had passed with the same structure on the smaller core, by a few picoseconds.

.. list-table:: Fixes tried, each judged by ``--only electrical,slack``
   :header-rows: 1

   * - placement change
     - electrical
     - setup, hold (slow, fast)
   * - none (commit 9b452e3)
     - pad output 1.211 ns against 1.2
     - +0.978, +0.051 ns
   * - a buffer beside the pad only
     - 8 mux selects at 3.153 ns against 2.507
     - +0.936, +0.052 ns
   * - buffers for the muxes on the pad's net
     - 9 mux selects at 3.102 ns (muxes on synthesis's scan enable buffers)
     - +0.866, +0.049 ns
   * - buffers for every video pad mux, grouped by net within 400 um (commit b9edb12)
     - 19 of 19 pass
     - +1.082, +0.066 ns

The kept fix puts a sg13g2_buf_16 at the core edge beside the scan_en pad and a sg13g2_buf_4 at the centre of each group of video pad muxes that share a scan enable net within 400 um (17 groups for 31 muxes). The nets feeding these buffers have no dont_touch load, so the resizer buffers them like any other. Utilization on that layout is 50.7 %. The equivalence proof of the placed netlist and the floorplan check pass on it.
