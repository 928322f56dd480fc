First placement of both levels at E = 3
=======================================

The flow ran from synthesis through detailed placement at both levels in a clean checkout of
commit fb831df (``make ci``). Timing is read at the slow corner by placement estimates, with
ideal clocks, 5% derates, 3% setup uncertainty, scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Global-route overflow
   * - dbf_part
     - 1,510.08 x 873.18 µm
     - 61.79% at the floorplan before scan, 68.93% placed
     - +0.59
     - 0
     - 1 track
   * - dbf_top
     - L of 6.921 mm², bounding box 4,638 x 2,555 µm
     - 50.89% of the core, partitions and RAMs included
     - −2.20
     - −8.65
     - 21,302 tracks

.. image:: pictures/dbf_top_place.png

.. image:: pictures/dbf_part_place.png

The partition is closed at placement. Its three RAMs stand in two rows with their pins toward the
logic band, and the ports lie in the 100 µm window at the south edge. The scan chains are three
clk_bf chains of about 1,656 flops and one clk_qtr chain of 20, which is unbalanced.

The top fails on two counts.

* Every failing endpoint is a scan port in func mode. The worst is scan_out[12] (−2.20 ns),
  which runs from u_part2 in the south-east to the north edge against the 1.67 ns budget that
  the top's configuration gives scan ports in func. Functional endpoints are met, the tightest
  being u_part2/elem_valid at +0.08 ns.

  .. code-block:: text

     Endpoint                               Delay   Delay   Slack
     scan_out[12] (output)                   4.80    6.99   -2.20 (VIOLATED)

* Global routing overflows by 21,302 tracks. The router reports the tightest area at (3,010,
  1,829) µm, in the column between u_part1 and u_part3. At E = 3 u_part3's top edge stands above
  the channel under u_part0 and u_part1, so every wire between those partitions and the top
  region (about 166 nets, plus about 48 for elements 9 to 11) must pass that column, which has
  about 180 tracks at its 40 µm limit.

  .. code-block:: text

     [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 1415%
     near (3009.6, 1828.8) um.

The column cannot be widened past the 40 µm channel limit. The fix that follows is the plan's
fallback floorplan: u_part3 in the north-east corner with the top region below it, which takes
the neck away and brings APB, clock, reset and scan down the gap between u_part1 and u_part3.
It was not tried in this run. The scan ports' func budget needs either a repeated scan path or
a smaller share of the period, since the ports carry nothing in func.

Not run: clock tree, routing, parasitics, sign-off timing, IR drop.
