Run 07: one delay cell per word-register leaf, route repair on extracted wires
==============================================================================

Commit 23e2eea for the clock tree through detailed routing and commit 31442dd for the route repair, final database and hand-off views, in the clean checkout of run 06.
Synthesis through scan stitching were not rerun, because their inputs had not changed (content stamps).
Build folder ``clean_build`` under the build cache.

What changed against run 06
---------------------------

- A word-register leaf takes one delay cell at most, and the cell drives its registers through a ``sg13g2_buf_4``.
- ``11_route_repair`` follows detailed routing: extraction at each corner's RC, port buffers, a delay cell behind the ``rst_n`` port buffer, repair of slew, capacitance, fanout, hold and setup, then a new detailed route of every signal net and antenna repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 06
     - Run 07
   * - Word clock delay cells, hold buffers at the tree
     - 283, 1,764
     - 123, 1,464
   * - Register clock latency at slow, minimum, mean, maximum (estimates)
     - 3.466, 3.992, 5.750 ns
     - 3.466, 3.939, 4.739 ns
   * - Setup and hold after the tree (estimates)
     - -0.138 ns, -0.220 ns
     - -0.139 ns, +0.023 ns
   * - Global route after repair and antennas (estimates)
     - -0.436 ns, TNS -10.8 ns
     - -0.357 ns, TNS -3.0 ns, hold +0.062 / +0.049 ns
   * - Detailed route markers, first pass and last
     - 31,834 and 0
     - 31,111 and 0
   * - Extracted, before the route repair (slow setup, slow hold, fast hold)
     - -0.941, -0.208, -0.171 ns (run 06 route)
     - -0.783, -0.254, -0.173 ns
   * - Route repair
     - 526 hold buffers, 95 resized (run 06 route)
     - 267 hold buffers, 53 resized, 10 repair buffers; setup -0.042 ns on 1 endpoint
