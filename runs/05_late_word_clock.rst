Run 05: late word-register clock on the first floorplan
=======================================================

Commit 72632aa for synthesis through placement (the first floorplan, banks 2 and 3 of each unit in the inner rows), with the post-placement stages of commit 7822879: scan chains taking word registers in runs, the clock tree with delay cells in front of the survivor word registers, and repair on global routes.
Build folder ``runA`` under the build cache. Timed in the flow's mode (``scan_en`` and ``test_mode`` free), two corners in one session, parasitics estimated from placement and then from global routes.
The detailed route was started and is not part of this record. Not run here: extraction, GDS, sign-off.

What changed against run 04
---------------------------

- The survivor word registers take their clock through delay cells on leaves of their own. The flow added 149, then 142, then 38 cells in three rounds, judged by the hold slack at the SRAM data inputs.
- The 1,736 hold buffers of this run no longer sit at the SRAM data inputs. They went to shift paths (228 into word registers, 138 into traceback bit registers) and to 335 chained buffers, with 49 on the data inputs of word registers.
- Global routing is followed by repair on the routed wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 04
     - Run 05
   * - Hold buffers at the tree
     - 1,937, mostly at the SRAM data inputs
     - 1,736, none at the SRAM data inputs
   * - After the tree (slow, placement parasitics)
     - setup -0.669 ns, hold +0.060 ns
     - setup -0.214 ns, hold -0.243 ns
   * - Global route, before repair
     - setup -7.43 ns, TNS -3,289 ns (no repair stage in run 04)
     - setup -4.732 ns, 3,236 failing endpoints
   * - Global route, after repair and antennas
     - not run
     - setup -1.994 ns, TNS -1,415 ns, hold -0.495 ns fast
   * - Wire length, nets over 3 times their half-perimeter
     - 7.24 m, 351
     - 6.88 m, 113
   * - Slew at SRAM data inputs
     - 3.46 ns
     - 1.38 ns

Diagnosis
---------

The delay cells cleared the SRAM pin channels, and setup at global route improved by 5.4 ns.
The remaining misses are nets between the band around the keep-out and the unit bands, which still travel round the inner SRAM rows.
Run 06 takes the same post-placement stages on the changed floorplan.
