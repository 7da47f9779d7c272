Run 11: a timing ECO stage after the route repair, and the ECO's threshold on the enable of accept_q
===================================================================================================

Runs 09 and 10 left the same two misses at the base revision's sign-off: hold at two data inputs of ``u_lvu1.u_survivor.u_bank2`` (-0.0196 ns at the fast corner) and slew at a third (0.602 ns against 0.595 ns at the slow corner).
Run 10's larger hold margin and second slew repair changed neither, so this run looked for the cause before changing a margin again.
It also carries a change to the ECO patch for run 10's ECO setup miss at ``accept_q``.

The whole run is one ``make signoff`` in a fresh build folder.
Synthesis to the route repair ran at ae5e003, and the timing ECO stage, the final stage and both sign-offs at 71e8c25, whose changes touch no earlier stage's inputs (the content stamps of stages 1 to 11 did not change).

Cause of the base misses
------------------------

We opened the detailed route (``10_detail_route.odb``, before the route repair) in a fresh session and read the three SRAM pins twice: on placement estimates, as the route repair reads every net that it touches, and on the extracted route.

.. code-block:: text

    estimate  u_bank2/A_DIN[60] hold_fast 0.1711 slew_slow 0.3664
    estimate  u_bank2/A_DIN[56] hold_fast 0.2090 slew_slow 0.3954
    estimate  u_bank2/A_DIN[40] hold_fast 0.2385 slew_slow 0.4043
    extracted u_bank2/A_DIN[60] hold_fast 0.0032 slew_slow 0.4496
    extracted u_bank2/A_DIN[56] hold_fast 0.0458 slew_slow 0.4374
    extracted u_bank2/A_DIN[40] hold_fast 0.1703 slew_slow 0.5970

The estimates read these nets 0.17 ns better in hold and up to 0.19 ns lower in slew than the route.
The route repair starts from the extraction, but a net whose cells it resizes, moves or buffers is timed on its estimate from then on, and its detailed placement moves neighbours of every new cell.
Once a net near these pins was touched, the repair saw them well inside its margins (0.12 ns of hold, 15% of slew), and the rerouted nets came back at the extracted figures.
The data input at ``A_DIN[40]`` is driven by ``place22909`` (``sg13g2_buf_1``) over 70 fF of wire, whose slew grows from 0.447 ns at the driver to 0.597 ns at the pin.

Fix
---

A new stage, ``timing_eco`` (``flow/scripts/timing_eco_extract.tcl`` and ``timing_eco.tcl``), runs after the route repair:

- The repaired route is extracted in a session of its own. In the first try the extraction and the incremental route shared one session, and the detailed router stopped on 168 diagonal wire segments (DRT-1010) that the extraction had left in the stored wires.
- A second session reads the two SPEF files and puts one cell at each pin still short: a ``sg13g2_buf_4`` at each SRAM input whose slow-corner slew is over 0.50 ns (15% inside the SRAMs' limit), and a ``sg13g2_dlygate4sd3_1`` at each endpoint whose fast-corner hold is under 0.05 ns, where setup leaves 1 ns for it.
- Only the new cells are placed, with every other cell locked, and only their nets are routed again.

The stage's report (``reports/timing_eco.txt``):

.. code-block:: text

    Hold at fast below 0.050 ns, before:
      u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[60]                  -0.0122
      u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[56]                   0.0006
    SRAM input slew at slow above 0.500 ns, before:
      u_lvu0.u_survivor.u_bank1.u_macro/A_DIN[29]                   0.5522
      u_lvu0.u_survivor.u_bank2.u_macro/A_DIN[1]                    0.5188
      u_lvu0.u_survivor.u_bank2.u_macro/A_ADDR[7]                   0.5222
      u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[40]                   0.5972
      u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[1]                    0.5139
    timing_eco: 5 buffers, 2 delay cells, 14 nets changed, 7 wires taken out
    timing_eco: antenna round 0, 1 nets changed, 0 wires taken out
    router violations: 0

The final stage, in a fresh session, then read setup +0.093 ns at slow and hold +0.055 ns at fast (flow mode), with no slew violation.

ECO patch
---------

In run 10 the ECO's comparison sat in front of ``accept_q`` as a data input (``crc_pass && penalty_allowed``), in series with the CRC verdict, and the sign-off read -0.174 ns there.
The patch now puts the comparison on the register's enable (``last && penalty_allowed``) and keeps ``crc_pass`` as its data.
Both forms are equal in every reachable state, because a frame ends at its first acceptance (``lvu_ctrl`` launches no further candidate once ``accept`` is set), so a refused candidate always finds ``accept_q`` low.
The ECO's bench passed on the patched RTL before the run (``eco_threshold``, ``eco_zero``, ``eco_write``, ``eco_resets``, ``regs``, ``workload``, ``latency``, ``list``).

ECO run on run 11's base: 124 cells copied, 10 registers added, 10 endpoints changed.
Its repair, with the base locked and on placement estimates, read -1.147 ns before and +0.044 ns after at slow (``u_lvu0`` ``accept_q``), with 7 repair cells, 5 of them hold delay cells.

Results so far
--------------

Up to global route every figure equals runs 09 and 10 (placement +0.353 ns, tree mean 3.398 ns, global route +0.180 ns with no overflow and 5,705,899 um of wire), and the detailed route and route repair read exactly run 10's figures (``before slow max -0.165, fast min -0.034``; 7 clock repeaters, 2,430 nets changed; 0 router violations).

.. image:: img/run11_final.png

Room for the late change (``make eco_room`` on the base's final database, 20 um window):

.. code-block:: text

    register                                   density  clock_leaf                     sinks free
    u_lvu0.u_traceback.accept_q$_DFFE_PN0P_      38.0%  clknet_leaf_227_clk_regs           6    2
    u_lvu1.u_traceback.accept_q$_DFFE_PN0P_      35.6%  clknet_leaf_400_clk_regs           8    0
    u_regs configuration bank (16 registers)  37.9 to 79.2%  two leaves of u_regs.bank_clk, 7 sinks, 1 free each

Both acceptance registers lie below 60% local density, but ``u_lvu1``'s leaf has no free slot, and 7 of the configuration bank's 16 registers lie above 60% (up to 79.2% around ``max_rank[1]``).
The plan's room for the change (below about 60% and one free slot on each leaf) is therefore not met there. The ECO placed its cells all the same, and put its new flip-flops on the nearest leaves with room.
