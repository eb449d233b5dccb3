r05: stage scan chains, routing and ECO
=======================================

The stage was taken from global placement through scan stitching, the clock
tree of r04, global and detailed routing, fill, an ECO round and the final
DEF and GDS, with the SS and FF libraries loaded from the clock tree on.

Scan chains
-----------

The three chains are stitched after global placement. The flip-flops are
split into three stripes of equal count from west to east, and each chain
runs up the west half of its stripe and down the east half, so that both its
ends lie near the scan pins on the south edge::

    scan_stitch: scan_in[0] to scan_out[0], 2017 flip-flops, 2585 um between them
    scan_stitch: scan_in[1] to scan_out[1], 2017 flip-flops, 2862 um between them
    scan_stitch: scan_in[2] to scan_out[2], 2016 flip-flops, 2621 um between them

``scan_en`` reaches 6,177 enables through a tree of 435 buffers and
inverters with a largest fanout of 45. ``make scan-sim-stage`` shifts a
pattern through every chain of the final netlist in four states and passes.
On a copy of the netlist with the scan inputs of flip-flops 500 and 1500 of
chain 0 swapped, it failed as it should::

    scan_shift: chain 0 FAIL, 2017 flip-flops expected, output known after 1017 edges, 101 of 200 bits wrong
    scan_shift: chain 1 pass, 2017 flip-flops, 200 bits checked
    scan_shift: chain 2 pass, 2016 flip-flops, 201 bits checked

First route
-----------

Global routing ended without overflow, and detailed routing left four
violations, one beside each pair of banks::

    violation type: Metal Spacing
        srcs: inst:u_bank0.u_ram inst:u_bank4.u_ram
        bbox = (40.1560, 4.3200) - (40.1760, 46.3200) on Layer M4

The west column stood 0.02 um from the east column, because a bank is no
whole number of sites wide, and the banks' M4 obstruction is wide metal,
which needs 0.072 um. The floorplan now places the west column one site
further west, 0.074 um from the east column. Filling then stopped
(``DPL-0050``, no fillers for the low-threshold rows) until the fillers of
every threshold were given.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global route overflow
     - 0 (the first routes were 10,323 tracks over)
   * - global route usage
     - M2 14%, M3 38%, M4 20%, M5 26%, M6 21%
   * - tightest global-route area
     - 119% of what detailed routing can fill, 5.3% of the die over 100%
   * - detailed route violations
     - 0 after 8 rounds, 0 by the router's check after fill
   * - antenna violations
     - 0 (the kit has no antenna rules)
   * - hold buffers added
     - 2,882 after the tree, 1,836 at global route
   * - ECO
     - no repair needed: setup and hold met their ECO limits of 5 and 8 ps
   * - standard-cell area (sign-off)
     - 4,201 um2, about 54% of the rows
   * - runtime on 6 threads
     - clock tree and repair 35 s, global route 21 s, detailed route and fill 20 s, ECO 17 s, GDS 13 s

.. list-table:: Timing by the layout tool, extracted wires
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - +33.1 ps
     - 0
     - +31.8 ps
     - 0
   * - FF
     - +182.1 ps
     - 0
     - +12.3 ps
     - 0

Global route read the tightest area at 119% of what detailed routing can
fill, in the logic strips beside the banks, yet detailed routing closed in
eight rounds, so no setting was changed for it.

The ECO round extracts the routed stage and repairs only ends that miss. It
changed nothing on this layout. Forced on a copy with a hold limit of 15 ps,
it added 831 hold buffers, routed 2,021 nets again in 29 s and left no
router violation, and FF hold went from +12.3 to +14.8 ps::

    eco: 1008 cells new, resized or moved, 2021 nets to route again
    timing ff hold  worst     14.8 ps  total        0.0 ps

Equivalence of the final netlist with the RTL passed with ``scan_en`` held
at 0 and ``scan_out`` taken off both sides.
