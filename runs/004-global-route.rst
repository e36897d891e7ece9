Run 4: global route capacity and the SRAM corners
=================================================

After commit c7f5867, on the tree of run 3. Each setting below was judged at global route alone, from the same clock-tree database, before any detailed routing (``build/route`` experiments, each about 10 s).

The first setting followed the kit's usual advice for large IHP blocks, with most of Metal2 and Metal3 held back. It left 107 tracks over the adjusted capacity on 78 gcell edges. Every setting we tried put its worst gcells in the same places: the gcell column from x = 1598.4 to 1605.6 um, at the west ends of the pin edges of the east SRAMs (``g_bank[1]``, ``g_bank[3]``, ``g_bank[7]``), where the channels meet the spine. The bank read-data nets turn into the spine there, beside the clock nets of the bank wrappers. The SRAM edge cuts that gcell column 0.16 um from its east side.

.. list-table:: Global route, capacity held back per layer
   :header-rows: 1

   * - Metal1 / 2 / 3 / 4 / 5
     - tracks over, on edges
     - tightest gcells
   * - 0.6 / 0.65 / 0.5 / 0.15 / 0.15
     - 107 on 78
     - 94 %
   * - 0.6 / 0.55 / 0.45 / 0.2 / 0.2
     - 68 on 58
     - 95 %
   * - 0.3 on every layer
     - 19 on 15
     - 101 %
   * - 0.6 / 0.5 / 0.4 / 0.15 / 0.15
     - 14 on 11
     - 97 %
   * - 0.6 / 0.5 / 0.3 / 0.1 / 0.1
     - 7 on 6
     - 101 %
   * - 0.6 / 0.4 / 0.2 / 0.1 / 0.05
     - 6 on 5
     - 108 %
   * - 0.5 / 0.4 / 0.3 / 0.1 / 0.1
     - 5 on 5
     - 110 %

Placement keep-outs of 30 x 20 um and 40 x 30 um at those corners, with the cells legalized out of them, changed nothing (6 and 7 tracks over). More congestion rounds and routing without timing did not either. We kept 0.6 / 0.5 / 0.3 / 0.1 / 0.1 (``flow/route.tcl``). The last few tracks are over the capacity after the adjustment, not over the real tracks: the router reports ``all have free tracks`` for them and ends without an error. Lower adjustments remove a track or two but pack the tightest gcells harder.

Detailed routing then started from 28,177 violations after its first pass and had none after the second, in 20 s on 8 threads::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 28177.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Antenna repair on the global routes added 14 diodes, and the routed design has no antenna violation.

Unchecked here: the few tracks over the adjusted capacity stay a risk for a later ECO in those corners. A floorplan that keeps the spine-side ends of the SRAM pin edges a little clearer would remove them, but the floorplan was left as it is.
